# Cuyo-SCE build

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build

.PHONY: all model ci ci-model ci-function ci-function-slice ci-function-top ci-regress ci-flow ci-early help regress

all: help

help:
	@echo "make model      protocol models (rumur)"
	@echo "make ci         checks run on every landing"
	@echo "make own-checks the project's own checks (about an hour)"

# Checks run on every landing
CI_DIR := $(BUILD)/ci

ci: ci-model ci-function ci-regress ci-flow ci-early
	@echo "ci: every step finished"

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

# The two levels are independent, so make -j 2 runs them side by side
ci-function: ci-function-slice ci-function-top

ci-function-slice:
	signoff run signoff/sce_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI_DIR)/sce_slice-function

ci-function-top:
	signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI_DIR)/sce_top-function

# Regression runs of the engine testbench, outside the twelve that sign-off reads
REGRESS_RUNS := +test=slot_release +test=frame_start_order +test=lz4_large_block \
	+test=zstd_window_block +test=oversize_packet +test=spill_fill_rate +test=lz4_token_rate \
	+test=lz4_literal_rate +test=lz4_long_literals +test=fse_low_symbols

regress ci-regress:
	BUILD=$(BUILD) bash tests/bench/run.sh $(REGRESS_RUNS)

ci-flow:
	$(MAKE) flow-ci

ci-early: ci-flow
	signoff run signoff/sce_slice.toml --early $(BUILD)/sce_slice/place.odb --out $(CI_DIR)/sce_slice-early
	$(MAKE) top-synth
	signoff run signoff/sce_top.toml --early $(BUILD)/sce_top/synth.v --out $(CI_DIR)/sce_top-early

include flow/flow.mk
include murphi/model.mk
include flow/checks.mk
