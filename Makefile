# ------------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the engine
# ------------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD   := build
THREADS ?= 4

# Equivalence proves the last netlist of the CI flow, the placed lane
EQCHECK_LANE_NETLIST ?= build/lane/4_place.v

include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk
include checks.mk
include model/murphi/model.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: test lock function-check early-check

lock:
	signoff lock

# Testbench, coverage and mutants run on the top, where the lanes stand
function-check:
	signoff run signoff/nce_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/top-function
	signoff run signoff/nce_lane.toml --only lock,design -j $(THREADS) --out $(BUILD)/ci/lane-function

early-check: $(LANE_PLACED_DEF) $(SYNTH_TOP_NETLIST)
	signoff run signoff/nce_lane.toml --early $(LANE_PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/lane-early
	signoff run signoff/nce_top.toml --early $(SYNTH_TOP_NETLIST) -j $(THREADS) --out $(BUILD)/ci/top-early

test: lock function-check place-lane eqcheck-lane early-check floorplan-check check-mix-bad check-scan-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top

signoff-lane: final-lane
	signoff run signoff/nce_lane.toml -j 8 --out $(BUILD)/signoff-lane

signoff-top: signoff-lane final-top
	signoff run signoff/nce_top.toml -j 8 --out $(BUILD)/signoff-top

signoff: signoff-top checks

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# Abstract, views, GDS, netlist, parasitics and constraints of each level; the
# top's GDS is the assembled engine
handoff: final-lane final-top abstract-top
	mkdir -p $(HANDOFF)/nce_lane $(HANDOFF)/nce_top
	cp $(LANE_BUILD)/nce_lane.lef $(LANE_BUILD)/nce_lane_*.lib $(HANDOFF)/nce_lane/
	cp $(LANE_BUILD)/6_final.gds $(HANDOFF)/nce_lane/nce_lane.gds
	cp $(LANE_BUILD)/6_final.v $(HANDOFF)/nce_lane/nce_lane.v
	cp $(LANE_BUILD)/6_final.spef $(HANDOFF)/nce_lane/nce_lane.spef
	cp constraints/nce_lane.sdc $(HANDOFF)/nce_lane/
	cp $(TOP_BUILD)/nce_top.lef $(TOP_BUILD)/nce_top_*.lib $(HANDOFF)/nce_top/
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/nce_top/nce_top.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/nce_top/nce_top.v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/nce_top/nce_top.spef
	cp constraints/nce_top.sdc $(HANDOFF)/nce_top/

# ------------------------------------------------------------------------------
# Stage order across the includes
# ------------------------------------------------------------------------------

$(LANE_BUILD)/1_floorplan.inputs: $(SYNTH_LANE_NETLIST)
$(TOP_BUILD)/1_floorplan.inputs: $(SYNTH_TOP_NETLIST)
