# Implementation flow, included by the top Makefile

FLOW_THREADS ?= 5
PLACE_DENSITY ?= 0.60
# 1 moves the slice's port registers into its port strip after global
# placement (flow/scripts/port_registers.tcl); off, see place.tcl (run 30)
PORT_REGISTERS ?= 0
# The top's spine is a third full. At the slice's density its placer packed
# the stream directory into the middle of the spine, across which every
# column link runs, and global routing overflowed there.
TOP_PLACE_DENSITY ?= 0.45
REPAIR_TNS ?= 20
REPAIR_ITERATIONS ?= 50
HOLD_MARGIN ?= 10
# Setup repair after the tree is bounded. The slice now places within
# 80 ps of the clock, where a pass takes minutes (it did not finish one in
# 25 minutes at -878 ps).
CTS_ITERATIONS ?= 20
# The tree builder's largest leaf cluster, in um. At its default a slice
# leaf clocked stat_stream[5] 53 um from the rest of its cluster, and on
# the global routes that leaf and the long tree nets gained 100 to 170 ps:
# hold -163.5 ps before the repair there. At 20 um it was -73.1 ps and
# setup -282.8 ps against -335.7 ps (run 24).
CTS_CLUSTER_DIAMETER ?= 20
# Repair after global route, on the global routes' parasitics
GROUTE_REPAIR_ITERATIONS ?= 20
GROUTE_ITERATIONS ?= 10
# The slice's last overflow went at the seventeenth congestion iteration
SLICE_GROUTE_ITERATIONS ?= 30
# The slice's route converged to 238 markers by its twelfth pass and then
# spent over two hours in one worker of its thirteenth (run 20d). It is
# bounded to ten passes, and the post-route stage routes again.
SLICE_ROUTE_ITERATIONS ?= 10
# The top's first pass alone took over 100 minutes at four threads
# (run 20t), and 78 minutes at six (run 21t). Its route is bounded to eight
# passes, so that it ends with its markers written and the post-route
# stage, GDS and sign-off follow within a working session.
TOP_ROUTE_ITERATIONS ?= 8
# The earlier stages leave a hold margin, so the routed database is repaired
# for real misses, with a few setup iterations to keep the ECO small. The
# rounds time ss and ff in one session, where the port budgets refer to
# one register for both corners, and sign-off picks one a corner: on run
# 34's slice that put the rounds' hold within 0.9 ps of sign-off's, so the
# rounds keep 2 ps.
ECO_ITERATIONS ?= 10
ECO_HOLD_MARGIN ?= 2
# The rounds' setup repair aims this far past zero. The slice's second
# round read +2.1 ps on the first round's extraction, and the extraction
# after its own route -25.5 ps, on paths that its repair had left at the
# edge (run 35).
ECO_SETUP_MARGIN ?= 20
ECO_SPEF_DIR ?=
# Rounds of the post-route stage at each level (1 or 2). The second repairs
# the first's routed database on its own extraction, since the first
# round's route moves the nets that its repair timed: at the top it took
# hold from -35.5 ps to +0.1 ps (run 24). The slice's single round read
# +0.5 ps on the parasitics it repaired on, and the extraction after its
# route -136.3 ps, at an AOI221x1 driving 27.3 fF to a wire buffer that
# the round had added (run 27; why the round's estimate missed that wire
# was not traced). The slice's second round had raised the router's markers from
# 617 to 3,482 in the crowded port strip (run 25), but since run 27 the
# slice's route ends with 6 markers and its first round with none, so
# both levels take two rounds. A round of slew and load repair alone
# follows them (eco_electrical.tcl), because a round's route can lengthen
# a net that its repair saw short.
SLICE_ECO_ROUNDS ?= 2
TOP_ECO_ROUNDS ?= 2
# The slice's views for the top come from its clock tree database until
# its detailed route completes; final takes them from the routed database
ABSTRACT_SOURCE ?= cts
SLICE_DIR := $(BUILD)/sce_slice
TOP_DIR := $(BUILD)/sce_top
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit

# RTL file lists from the design descriptions
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
SLICE_FILES ?= $(call design_files,designs/sce_slice.json)
TOP_FILES ?= $(call design_files,designs/sce_top.json)

# Rewrite a stage's input hash only when the content changes, so make redoes
# the stage only then
define input_hash
	@mkdir -p $(@D)
	@sha1sum $(1) /dev/null > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

FLOW_COMMON := flow/scripts/platform.tcl flow/scripts/load.tcl
SLICE_ENV := DESIGN=sce_slice BUILD_DIR=$(SLICE_DIR) THREADS=$(FLOW_THREADS)
TOP_ENV := DESIGN=sce_top BUILD_DIR=$(TOP_DIR) THREADS=$(FLOW_THREADS)

.PHONY: flow-force slice-synth slice-floorplan slice-pdn slice-place slice-abstract \
	top-synth top-floorplan top-pdn top-place flow-ci slice-early top-early \
	slice-check top-check check-floorplan-bad slice-picture top-picture top-early-synth flow-clean \
	slice-route-picture top-route-picture signoff own-checks-missing
flow-force:

# Run-time SRAM views
%/views/fakeregfile_128x64.lib: flow/scripts/sram_views.tcl
	tclsh flow/scripts/sram_views.tcl $(@D)

# Slice synthesis
$(SLICE_DIR)/synth.hash: flow-force
	$(call input_hash,$(SLICE_FILES) $(FLOW_COMMON) flow/scripts/synth.tcl flow/scripts/abc.script flow/scripts/dff_inverted.v,$(SLICE_FILES))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.hash | $(SLICE_DIR)/views/fakeregfile_128x64.lib
	printf '%s\n' $(SLICE_FILES) > $(SLICE_DIR)/files.f
	$(SLICE_ENV) PERIOD_PS=1176 FILE_LIST=$(SLICE_DIR)/files.f EXTRA_LIBS= BLACKBOXES= INVERT_FLOPS=1 \
		yosys -c flow/scripts/synth.tcl > $(SLICE_DIR)/synth.log 2>&1 || (tail -20 $(SLICE_DIR)/synth.log; exit 1)
	@grep -A3 "=== design hierarchy ===" $(SLICE_DIR)/reports/synth_cells.txt || true
	@grep "Chip area" $(SLICE_DIR)/reports/synth_cells.txt | tail -1

# Slice floorplan, grid and placement
$(SLICE_DIR)/floorplan.hash: $(SLICE_DIR)/synth.v flow-force
	$(call input_hash,$(SLICE_DIR)/synth.v $(FLOW_COMMON) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/macro_plan/sce_slice.tcl flow/sdc/sce_slice.sdc flow/sdc/sce_slice.func.sdc)

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.hash
	$(SLICE_ENV) EXTRA_LEFS= SCAN_EXCLUDE= $(OPENROAD) flow/scripts/floorplan.tcl > $(SLICE_DIR)/floorplan.log 2>&1 || (tail -20 $(SLICE_DIR)/floorplan.log; exit 1)
	@grep -E "^(floorplan|scan_swap):" $(SLICE_DIR)/floorplan.log

$(SLICE_DIR)/pdn.hash: $(SLICE_DIR)/floorplan.odb flow-force
	$(call input_hash,$(SLICE_DIR)/floorplan.odb $(FLOW_COMMON) flow/scripts/slice_pdn.tcl)

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.hash
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl > $(SLICE_DIR)/pdn.log 2>&1 || (tail -20 $(SLICE_DIR)/pdn.log; exit 1)
	@grep -E "PSM-00" $(SLICE_DIR)/pdn.log

$(SLICE_DIR)/place.hash: $(SLICE_DIR)/pdn.odb flow-force
	$(call input_hash,$(SLICE_DIR)/pdn.odb $(FLOW_COMMON) flow/scripts/place.tcl flow/scripts/port_registers.tcl flow/scripts/scan_stitch.tcl flow/sdc/sce_slice.sdc flow/sdc/sce_slice.func.sdc,$(PLACE_DENSITY) $(REPAIR_TNS) $(REPAIR_ITERATIONS) $(PORT_REGISTERS))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.hash
	$(SLICE_ENV) PORT_REGISTERS=$(PORT_REGISTERS) PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_TNS=$(REPAIR_TNS) REPAIR_ITERATIONS=$(REPAIR_ITERATIONS) SCAN_OFFSET=0 $(OPENROAD) flow/scripts/place.tcl > $(SLICE_DIR)/place.log 2>&1 || (tail -20 $(SLICE_DIR)/place.log; exit 1)
	@grep -E "^(place|scan_stitch|port_registers):" $(SLICE_DIR)/place.log

# Abstract and timing views of the routed slice for the top, one corner per
# session
$(SLICE_DIR)/abstract.hash: $(SLICE_DIR)/$(ABSTRACT_SOURCE).odb flow-force
	$(call input_hash,$(SLICE_DIR)/$(ABSTRACT_SOURCE).odb $(FLOW_COMMON) flow/scripts/abstract.tcl flow/sdc/sce_slice.sdc flow/sdc/sce_slice.func.sdc)

$(SLICE_DIR)/sce_slice.lef: $(SLICE_DIR)/abstract.hash
	for corner in ss tt ff; do \
		$(SLICE_ENV) VIEW_CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/scripts/abstract.tcl > $(SLICE_DIR)/abstract_$$corner.log 2>&1 || (tail -20 $(SLICE_DIR)/abstract_$$corner.log; exit 1); \
	done
	@grep -h "^abstract:" $(SLICE_DIR)/abstract_*.log

slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-place: $(SLICE_DIR)/place.odb
slice-abstract: $(SLICE_DIR)/sce_slice.lef

# Top synthesis, with the slice as a black box
$(TOP_DIR)/synth.hash: flow-force
	$(call input_hash,$(TOP_FILES) $(FLOW_COMMON) flow/scripts/synth.tcl flow/scripts/abc.script flow/scripts/dff_inverted.v,$(TOP_FILES))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash | $(TOP_DIR)/views/fakeregfile_128x64.lib
	printf '%s\n' $(TOP_FILES) > $(TOP_DIR)/files.f
	$(TOP_ENV) PERIOD_PS=1176 FILE_LIST=$(TOP_DIR)/files.f EXTRA_LIBS= BLACKBOXES=sce_slice INVERT_FLOPS=0 \
		yosys -c flow/scripts/synth.tcl > $(TOP_DIR)/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth.log; exit 1)
	@grep "Chip area" $(TOP_DIR)/reports/synth_cells.txt | tail -1

# Top floorplan, grid and placement on the slice's abstract
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v $(SLICE_DIR)/sce_slice.lef flow-force
	$(call input_hash,$(TOP_DIR)/synth.v $(SLICE_DIR)/sce_slice.lef $(FLOW_COMMON) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/macro_plan/sce_top.tcl flow/sdc/sce_top.sdc flow/sdc/sce_top.func.sdc)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(TOP_ENV) EXTRA_LEFS=$(SLICE_DIR)/sce_slice.lef SCAN_EXCLUDE= $(OPENROAD) flow/scripts/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/floorplan.log; exit 1)
	@grep -E "^(floorplan|scan_swap):" $(TOP_DIR)/floorplan.log

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/floorplan.odb flow-force
	$(call input_hash,$(TOP_DIR)/floorplan.odb $(FLOW_COMMON) flow/scripts/top_pdn.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.hash
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_pdn.tcl > $(TOP_DIR)/pdn.log 2>&1 || (tail -20 $(TOP_DIR)/pdn.log; exit 1)
	@grep -E "^top_pdn:|PSM-00" $(TOP_DIR)/pdn.log

$(TOP_DIR)/place.hash: $(TOP_DIR)/pdn.odb $(SLICE_DIR)/sce_slice.lef flow-force
	$(call input_hash,$(TOP_DIR)/pdn.odb $(SLICE_DIR)/views/sce_slice_ss.lib $(SLICE_DIR)/views/sce_slice_ff.lib $(FLOW_COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/sdc/sce_top.sdc flow/sdc/sce_top.func.sdc,$(TOP_PLACE_DENSITY) $(REPAIR_TNS) $(REPAIR_ITERATIONS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash
	$(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) REPAIR_TNS=$(REPAIR_TNS) REPAIR_ITERATIONS=$(REPAIR_ITERATIONS) SCAN_OFFSET=32 $(OPENROAD) flow/scripts/place.tcl > $(TOP_DIR)/place.log 2>&1 || (tail -20 $(TOP_DIR)/place.log; exit 1)
	@grep -E "^(place|scan_stitch):" $(TOP_DIR)/place.log

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb

# Unplaced database of each synthesized netlist, which sign-off's logic
# checks read in place of the routed one (-D database=synth). The top needs
# the slice's abstract, which ABSTRACT_SOURCE=floorplan gives before the
# slice is placed.
$(SLICE_DIR)/synth.odb: $(SLICE_DIR)/synth.v flow/scripts/netlist_db.tcl $(FLOW_COMMON)
	$(SLICE_ENV) EXTRA_LEFS= $(OPENROAD) flow/scripts/netlist_db.tcl > $(SLICE_DIR)/netlist_db.log 2>&1 || (tail -20 $(SLICE_DIR)/netlist_db.log; exit 1)
	@grep "^netlist_db:" $(SLICE_DIR)/netlist_db.log

$(TOP_DIR)/synth.odb: $(TOP_DIR)/synth.v $(SLICE_DIR)/sce_slice.lef flow/scripts/netlist_db.tcl $(FLOW_COMMON)
	$(TOP_ENV) EXTRA_LEFS=$(SLICE_DIR)/sce_slice.lef $(OPENROAD) flow/scripts/netlist_db.tcl > $(TOP_DIR)/netlist_db.log 2>&1 || (tail -20 $(TOP_DIR)/netlist_db.log; exit 1)
	@grep "^netlist_db:" $(TOP_DIR)/netlist_db.log

slice-netlist-checks: $(SLICE_DIR)/synth.odb
	signoff run signoff/sce_slice.toml --only logic -D database=synth --out $(SLICE_DIR)/netlist_checks -j $(FLOW_THREADS)

top-netlist-checks: $(TOP_DIR)/synth.odb
	signoff run signoff/sce_top.toml --only logic -D database=synth --out $(TOP_DIR)/netlist_checks -j $(FLOW_THREADS)

.PHONY: slice-netlist-checks top-netlist-checks

# One round of the post-route stage: $(1) the level's folder, $(2) its
# environment, $(3) its detailed route passes, $(4) the round
define eco_round
	$(2) REPAIR_TNS=$(REPAIR_TNS) ECO_ITERATIONS=$(ECO_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_ROUND=$(4) \
		$(OPENROAD) flow/scripts/eco.tcl > $(1)/eco$(4).log 2>&1 || (tail -20 $(1)/eco$(4).log; exit 1)
	@grep -E "^eco:" $(1)/eco$(4).log
	$(call eco_route_round,$(1),$(2),$(3),$(4))
endef

# The slew and load round after the timing rounds, with the same arguments
define electrical_round
	$(2) REPAIR_TNS=$(REPAIR_TNS) ECO_ITERATIONS=$(ECO_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUND=$(4) $(OPENROAD) flow/scripts/eco_electrical.tcl > $(1)/eco$(4).log 2>&1 || (tail -20 $(1)/eco$(4).log; exit 1)
	@grep -E "^eco:" $(1)/eco$(4).log
	$(call eco_route_round,$(1),$(2),$(3),$(4))
endef

# The route of a round's changed nets. A route that stops on a pin without
# access is started again with more wires taken off (exit status 3).
define eco_route_round
	: > $(1)/eco$(4)_route.log; for attempt in 1 2 3 4; do \
		$(2) ROUTE_ITERATIONS=$(3) ECO_ROUND=$(4) ECO_ATTEMPT=$$attempt $(OPENROAD) flow/scripts/eco_route.tcl >> $(1)/eco$(4)_route.log 2>&1; \
		status=$$?; [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ] || (tail -20 $(1)/eco$(4)_route.log; exit 1)
	@grep -E "^eco_route:|DRT-0267" $(1)/eco$(4)_route.log
endef

# The round after the last of $(1) timing rounds
last_round = $(shell expr $(1) + 1)

# Clock tree, routing, post-route repair and GDS, alike at both levels.
# $(1) is the level's folder, $(2) its environment, $(3) its target prefix,
# $(4) what its GDS needs beyond its own DEF and $(5) its congestion
# iterations at global route, $(6) its detailed route passes, $(7) its
# post-route rounds and $(8) the scripts that edit its tree database after
# the tree stage, if any.
define route_stages
$(1)/cts.hash: $(1)/place.odb flow-force
	$$(call input_hash,$(1)/place.odb $(FLOW_COMMON) flow/scripts/cts.tcl flow/scripts/cts_repair.tcl flow/scripts/top_trunk.tcl flow/scripts/scan_restitch.tcl $(8) $(wildcard flow/sdc/$(notdir $(1)).*),$(REPAIR_TNS) $(CTS_ITERATIONS) $(HOLD_MARGIN) $(CTS_CLUSTER_DIAMETER) $(5))

$(1)/cts.odb: $(1)/cts.hash
	$(2) REPAIR_TNS=$(REPAIR_TNS) CTS_ITERATIONS=$(CTS_ITERATIONS) HOLD_MARGIN=$(HOLD_MARGIN) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) $(OPENROAD) flow/scripts/cts.tcl > $(1)/cts.log 2>&1 || (tail -20 $(1)/cts.log; exit 1)
	$(if $(8),: > $(1)/cts_after.log; for script in $(8); do $(2) GROUTE_ITERATIONS=$(5) REPAIR_TNS=$(REPAIR_TNS) CTS_ITERATIONS=$(CTS_ITERATIONS) HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) $$$$script >> $(1)/cts_after.log 2>&1 || (tail -20 $(1)/cts_after.log; rm -f $$@; exit 1) || exit 1; done)
	@grep -E "^(cts|port_clocks)" $(1)/cts.log $(if $(8),$(1)/cts_after.log)

$(1)/groute.hash: $(1)/cts.odb flow-force
	$$(call input_hash,$(1)/cts.odb $(FLOW_COMMON) flow/scripts/groute.tcl flow/scripts/port_clocks.tcl flow/scripts/legalize_new.tcl $(wildcard flow/sdc/$(notdir $(1)).*),$(5) $(REPAIR_TNS) $(GROUTE_REPAIR_ITERATIONS) $(HOLD_MARGIN))

$(1)/groute.odb: $(1)/groute.hash
	$(2) GROUTE_ITERATIONS=$(5) REPAIR_TNS=$(REPAIR_TNS) GROUTE_REPAIR_ITERATIONS=$(GROUTE_REPAIR_ITERATIONS) HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/scripts/groute.tcl > $(1)/groute.log 2>&1 || (tail -20 $(1)/groute.log; exit 1)
	@grep -E "^groute:|GRT-0096|^Total" $(1)/groute.log

$(1)/groute_repair.hash: $(1)/groute.odb flow-force
	$$(call input_hash,$(1)/groute.odb $(FLOW_COMMON) flow/scripts/groute_repair.tcl flow/scripts/legalize_new.tcl $(wildcard flow/sdc/$(notdir $(1)).*),$(REPAIR_TNS) $(GROUTE_REPAIR_ITERATIONS) $(HOLD_MARGIN))

$(1)/groute_repair.odb: $(1)/groute_repair.hash
	$(2) GROUTE_ITERATIONS=$(5) REPAIR_TNS=$(REPAIR_TNS) GROUTE_REPAIR_ITERATIONS=$(GROUTE_REPAIR_ITERATIONS) HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/scripts/groute_repair.tcl > $(1)/groute_repair.log 2>&1 || (tail -20 $(1)/groute_repair.log; exit 1)
	@grep -E "^groute_repair:" $(1)/groute_repair.log

$(1)/route.hash: $(1)/groute_repair.odb flow-force
	$$(call input_hash,$(1)/groute_repair.odb $(FLOW_COMMON) flow/scripts/route.tcl,$(6))

$(1)/route.odb: $(1)/route.hash
	$(2) ROUTE_ITERATIONS=$(6) $(OPENROAD) flow/scripts/route.tcl > $(1)/route.log 2>&1 || (tail -20 $(1)/route.log; exit 1)
	@grep -E "^route:|DRT-0199" $(1)/route.log

$(1)/final.hash: $(1)/route.odb flow-force
	$$(call input_hash,$(1)/route.odb $(1)/route.spef $(FLOW_COMMON) flow/scripts/eco.tcl flow/scripts/eco_route.tcl $(wildcard flow/sdc/$(notdir $(1)).*),$(REPAIR_TNS) $(ECO_ITERATIONS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(6) $(ECO_SPEF_DIR))

$(1)/eco1.odb: $(1)/final.hash
	$$(call eco_round,$(1),$(2),$(6),1)

$(1)/eco2.odb: $(1)/eco1.odb
	$$(call eco_round,$(1),$(2),$(6),2)

$(1)/electrical.hash: flow-force
	$$(call input_hash,flow/scripts/eco_electrical.tcl flow/scripts/eco_route.tcl $(FLOW_COMMON) $(wildcard flow/sdc/$(notdir $(1)).*),$(6) $(REPAIR_TNS) $(ECO_ITERATIONS) $(ECO_HOLD_MARGIN))

$(1)/eco$(call last_round,$(7)).odb: $(1)/eco$(7).odb $(1)/electrical.hash
	$$(call electrical_round,$(1),$(2),$(6),$(call last_round,$(7)))

$(1)/rounds.hash: flow-force
	$$(call input_hash,/dev/null,$(7))

$(1)/final.odb: $(1)/eco$(call last_round,$(7)).odb $(1)/rounds.hash
	cp $$< $$@

$(1)/final.def: $(1)/final.odb flow/scripts/finish.tcl
	$(2) ECO_ROUNDS=$(call last_round,$(7)) $(OPENROAD) flow/scripts/finish.tcl > $(1)/finish.log 2>&1 || (tail -20 $(1)/finish.log; exit 1)
	@grep -E "^finish:" $(1)/finish.log

$(1)/final.gds: $(1)/final.def flow/scripts/gds.py $(4)
	GDS_ALLOW_EMPTY='^fake' GDS_LEFS="$$(GDS_LEFS) $(filter %.lef,$(4))" GDS_FILES="$$(GDS_CELLS) $(filter %.gds,$(4))" \
		$(PYTHON_EXE) flow/scripts/gds.py $(notdir $(1)) $(1)/final.def $(1)/final.gds > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)
	@grep -E "^gds:" $(1)/gds.log

$(3)-cts: $(1)/cts.odb
$(3)-groute: $(1)/groute.odb
$(3)-groute-repair: $(1)/groute_repair.odb
$(3)-route: $(1)/route.odb
$(3)-final: $(1)/final.def
$(3)-gds: $(1)/final.gds
.PHONY: $(3)-cts $(3)-groute $(3)-groute-repair $(3)-route $(3)-final $(3)-gds
endef

# Views that the GDS is streamed with
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(KIT)/lef/$(name).lef)
GDS_CELLS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call route_stages,$(SLICE_DIR),$(SLICE_ENV),slice,,$(SLICE_GROUTE_ITERATIONS),$(SLICE_ROUTE_ITERATIONS),$(SLICE_ECO_ROUNDS),flow/scripts/port_clocks.tcl flow/scripts/cts_repair.tcl flow/scripts/cts_branch_sinks.tcl))
$(eval $(call route_stages,$(TOP_DIR),$(TOP_ENV),top,$(SLICE_DIR)/sce_slice.lef $(SLICE_DIR)/final.gds,$(GROUTE_ITERATIONS),$(TOP_ROUTE_ITERATIONS),$(TOP_ECO_ROUNDS),))

# Floorplan and scan checks on the placed design
slice-check: $(SLICE_DIR)/place.odb
	DESIGN=sce_slice BUILD_DIR=$(SLICE_DIR) THREADS=$(FLOW_THREADS) $(OPENROAD) flow/scripts/check_floorplan.tcl

top-check: $(TOP_DIR)/place.odb
	DESIGN=sce_top BUILD_DIR=$(TOP_DIR) THREADS=$(FLOW_THREADS) $(OPENROAD) flow/scripts/check_floorplan.tcl

# Show that the check fails on a known bad placement (must exit non-zero)
check-floorplan-bad: $(SLICE_DIR)/place.odb
	! DESIGN=sce_slice BUILD_DIR=$(SLICE_DIR) THREADS=$(FLOW_THREADS) CHECK_DAMAGE=1 $(OPENROAD) flow/scripts/check_floorplan.tcl

# Slice through global placement and legalization, without timing repair,
# with its constraints and floorplan held to the targets
flow-ci:
	$(MAKE) slice-place REPAIR_ITERATIONS=0
	@! grep -E "WARNING STA-[0-9]+\] .* not found\." $(SLICE_DIR)/place.log || (echo "flow-ci: a constraint matches nothing"; exit 1)
	@! grep . $(SLICE_DIR)/reports/place_check_setup.txt || (echo "flow-ci: check_setup is not clean (unconstrained endpoints or missing delays)"; exit 1)
	$(MAKE) slice-check REPAIR_ITERATIONS=0

# Early sign-off on each level's placed database
slice-early: $(SLICE_DIR)/place.odb
	signoff run signoff/sce_slice.toml --early $(SLICE_DIR)/place.odb --out $(SLICE_DIR)/early -j $(FLOW_THREADS)

top-early: $(TOP_DIR)/place.odb
	signoff run signoff/sce_top.toml --early $(TOP_DIR)/place.odb --out $(TOP_DIR)/early -j $(FLOW_THREADS)

# Early sign-off of the top on its synthesized netlist, for CI, which does
# not place the top
top-early-synth: $(TOP_DIR)/synth.v
	signoff run signoff/sce_top.toml --early $(TOP_DIR)/synth.v --out $(TOP_DIR)/early_synth -j $(FLOW_THREADS)

# Placed layout pictures for the run records
slice-picture: $(SLICE_DIR)/place.odb
	DESIGN=sce_slice BUILD_DIR=$(SLICE_DIR) PICTURE_LAYERS="M5 M6" PICTURE_STAGE=place $(OPENROAD) flow/scripts/picture.tcl > $(SLICE_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/picture.py $(SLICE_DIR)/picture.txt runs/sce_slice_place.png

top-picture: $(TOP_DIR)/place.odb
	DESIGN=sce_top BUILD_DIR=$(TOP_DIR) PICTURE_LAYERS="M8 M9" PICTURE_STAGE=place $(OPENROAD) flow/scripts/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/scripts/picture.py $(TOP_DIR)/picture.txt runs/sce_top_place.png

# Routed layout pictures for the run records
slice-route-picture: $(SLICE_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/gds_picture.py $(SLICE_DIR)/final.gds runs/sce_slice_route.png

top-route-picture: $(TOP_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/gds_picture.py $(TOP_DIR)/final.gds runs/sce_top_route.png

# Full build and sign-off of both levels. Both runs and the project's own
# checks go ahead when one fails, and the target fails at the end.
# The own checks read each level's parasitics and power from its run's folder.
# The variable has a name of its own: flow/checks.mk lists the checks in
# OWN_CHECKS, and with that name here too run 29 called the five checks as
# goals of one make, which -j 2 ran side by side, without the count of
# 'make own-checks', and which would stop starting checks after the
# first that failed.
ifneq ($(wildcard flow/checks.mk),)
SIGNOFF_OWN_TARGET := own-checks
else
SIGNOFF_OWN_TARGET := own-checks-missing
endif

# make -j 2 signoff runs the slice's sign-off beside the top's flow, which
# needs only the slice's GDS and views. The top's sign-off reads the
# slice's report, so it follows. Each level's exit status is kept in a
# file, so that a failing level does not stop the rest, and the target
# fails at the end if any part failed.
SIGNOFF_JOBS ?= $(FLOW_THREADS)

signoff:
	$(MAKE) signoff-levels ABSTRACT_SOURCE=final

.PHONY: signoff-levels
signoff-levels: $(BUILD)/so-slice.status $(BUILD)/so-top.status
	status=0; \
	for level in slice top; do \
		echo "signoff: sce_$$level exit status $$(cat $(BUILD)/so-$$level.status)"; \
		grep -qx 0 $(BUILD)/so-$$level.status || status=1; \
	done; \
	$(MAKE) $(SIGNOFF_OWN_TARGET) SLICE_SIGNOFF=$(BUILD)/so-slice TOP_SIGNOFF=$(BUILD)/so-top || status=1; \
	exit $$status

$(BUILD)/so-slice.status: $(SLICE_DIR)/final.gds $(SLICE_DIR)/sce_slice.lef
	signoff run signoff/sce_slice.toml --out $(BUILD)/so-slice -j $(SIGNOFF_JOBS) > $(BUILD)/so-slice.out 2>&1; echo $$? > $@
	@tail -3 $(BUILD)/so-slice.out

$(BUILD)/so-top.status: $(TOP_DIR)/final.gds $(BUILD)/so-slice.status
	signoff run signoff/sce_top.toml --out $(BUILD)/so-top -j $(SIGNOFF_JOBS) > $(BUILD)/so-top.out 2>&1; echo $$? > $@
	@tail -3 $(BUILD)/so-top.out

own-checks-missing:
	@echo "signoff: flow/checks.mk with the target own-checks is missing, so the project's own checks did not run"
	@exit 1

flow-clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)
