# Project check scripts, included by the top Makefile

CHECKS_DIR := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_init -threads 1 -exit

# Each check reads the latest stage database of each level unless told
latest_db = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,final.odb route.odb cts.odb place.odb)))
SLICE_DB ?= $(call latest_db,sce_slice)
TOP_DB ?= $(call latest_db,sce_top)
SLICE_FLOORPLAN_DB ?= $(BUILD)/sce_slice/floorplan.odb

# Sign-off's own output of each level: extracted parasitics and the
# workload's power of every instance
SLICE_SIGNOFF ?= $(BUILD)/signoff/sce_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/sce_top

# The reset synchronizer's first stage, which no chain may end on
SYNC_FIRST_STAGE ?= *u_sync.stage?0?*

OWN_CHECKS := scan-sim xsim flat-timing physical-figures ir-map

.PHONY: own-checks own-checks-bad check-databases $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Stop with a clear line when a level has no database
check-databases:
	@test -n "$(SLICE_DB)" || (echo "own-checks: FAIL no database of sce_slice (final, route, cts or place) in $(BUILD)/sce_slice"; exit 1)
	@test -n "$(TOP_DB)" || (echo "own-checks: FAIL no database of sce_top (final, route, cts or place) in $(BUILD)/sce_top"; exit 1)
	@echo "own-checks: sce_slice from $(SLICE_DB), sce_top from $(TOP_DB)"

# Run every check, go on past failures, and count them
own-checks: check-databases
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run every check on a damaged input; each must fail
own-checks-bad: check-databases
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks-bad: $$check-bad"; \
		if $(MAKE) --no-print-directory $$check-bad; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain of both levels
scan-sim: check-databases
	SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' flow/checks/scan_sim.sh $(SLICE_DB) $(TOP_DB) $(CHECKS_DIR)/scan

# A bypassed slice flop and a top chain moved onto the synchronizer. Each
# must be reported for itself, so stale port nets are renamed here.
scan-sim-bad: check-databases
	@mkdir -p $(CHECKS_DIR)/scan_bad
	set -o pipefail; ! SCAN_RENAME_STALE=1 SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' flow/checks/scan_sim.sh $(SLICE_DB) $(TOP_DB) $(CHECKS_DIR)/scan_bad damage | tee $(CHECKS_DIR)/scan_bad/run.log
	grep -q "scan_sim: FAIL chain .* shifts out after" $(CHECKS_DIR)/scan_bad/run.log
	grep -q "scan_trace: FAIL .* synchronizer first stage" $(CHECKS_DIR)/scan_bad/run.log
	@echo "scan-sim-bad: both faults reported"

# Four-state simulation of the RTL after reset
xsim:
	flow/checks/xsim.sh $(CHECKS_DIR)/xsim

# An unknown forced onto a slice's out_valid for one cycle, which must be
# reported by name
xsim-bad:
	@mkdir -p $(CHECKS_DIR)/xsim_bad
	set -o pipefail; ! flow/checks/xsim.sh $(CHECKS_DIR)/xsim_bad +force_x | tee $(CHECKS_DIR)/xsim_bad/run.log
	grep -q "xsim: dut.u_slice_5.out_valid unknown in 1 cycles" $(CHECKS_DIR)/xsim_bad/run.log
	@echo "xsim-bad: the forced unknown is reported"

# Flat timing of the top with the slice in every copy
flat-timing: check-databases
	flow/checks/flat_timing.sh $(SLICE_DB) $(TOP_DB) $(SLICE_SIGNOFF)/parasitics $(TOP_SIGNOFF)/parasitics $(CHECKS_DIR)/flat

# A slice netlist whose module name matches no copy, so that each is left
# a black box
flat-timing-bad: check-databases
	@mkdir -p $(CHECKS_DIR)/flat_bad
	set -o pipefail; ! flow/checks/flat_timing.sh $(SLICE_DB) $(TOP_DB) $(SLICE_SIGNOFF)/parasitics $(TOP_SIGNOFF)/parasitics $(CHECKS_DIR)/flat_bad damage | tee $(CHECKS_DIR)/flat_bad/run.log
	grep -q "flat_timing: FAIL u_slice_0 holds no cells" $(CHECKS_DIR)/flat_bad/run.log
	@echo "flat-timing-bad: the unlinked slice is reported"

# Utilization, channels, SLVT share, clock skew and insertion delay
physical-figures: check-databases
	@mkdir -p $(CHECKS_DIR)/physical
	@status=0; \
	for level in sce_slice sce_top; do \
		db=$(SLICE_DB); test $$level = sce_top && db=$(TOP_DB); \
		DESIGN=$$level BUILD_DIR=$$(dirname $$db) THREADS=1 VIEW_CORNER=ss CHECK_DB=$$db FLOORPLAN_DB=$(SLICE_FLOORPLAN_DB) \
			$(CHECK_OPENROAD) flow/checks/physical_figures.tcl > $(CHECKS_DIR)/physical/$$level.log 2>&1 || status=1; \
		grep "^physical:" $(CHECKS_DIR)/physical/$$level.log || (tail -5 $(CHECKS_DIR)/physical/$$level.log; echo "physical: FAIL $$level ended without a verdict"); \
	done; \
	exit $$status

# Every LVT cell of the slice swapped to SLVT
physical-figures-bad: check-databases
	@mkdir -p $(CHECKS_DIR)/physical_bad
	! DESIGN=sce_slice BUILD_DIR=$$(dirname $(SLICE_DB)) THREADS=1 VIEW_CORNER=ss CHECK_DB=$(SLICE_DB) FLOORPLAN_DB=$(SLICE_FLOORPLAN_DB) CHECK_DAMAGE=1 \
		$(CHECK_OPENROAD) flow/checks/physical_figures.tcl > $(CHECKS_DIR)/physical_bad/sce_slice.log 2>&1
	@grep "^physical:" $(CHECKS_DIR)/physical_bad/sce_slice.log
	grep -q "physical: FAIL sce_slice SLVT" $(CHECKS_DIR)/physical_bad/sce_slice.log
	@echo "physical-figures-bad: the SLVT share is reported"

# IR map at 1.25 times the workload's power, with pictures in runs/
IR_ESTIMATE ?=
ir-map: check-databases
	IR_ESTIMATE=$(IR_ESTIMATE) flow/checks/ir_map.sh $(SLICE_DB) $(TOP_DB) $(SLICE_SIGNOFF)/power/instances.tsv $(TOP_SIGNOFF)/power/instances.tsv $(CHECKS_DIR)/ir runs

# The slice's VDD straps on M5 removed, and at the top the vias of VDD
# from M6 to M7 over u_slice_0, which the analysis must each refuse
ir-map-bad: check-databases
	@mkdir -p $(CHECKS_DIR)/ir_bad
	set -o pipefail; ! flow/checks/ir_map.sh $(SLICE_DB) $(TOP_DB) damage damage $(CHECKS_DIR)/ir_bad $(CHECKS_DIR)/ir_bad | tee $(CHECKS_DIR)/ir_bad/run.log
	grep -q "ir_map: FAIL sce_slice, the analysis warned of open grid pieces\|ir_map: FAIL sce_slice gave no drop figure" $(CHECKS_DIR)/ir_bad/run.log
	grep -q "ir_map: FAIL VDD, u_slice_0 is reached at 0 of" $(CHECKS_DIR)/ir_bad/run.log
	@echo "ir-map-bad: the open grid and the unreached slice copy are refused"
