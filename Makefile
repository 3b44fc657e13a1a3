# ------------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the engine
# ------------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD   := build
THREADS ?= 4

# Equivalence proves the last netlist of the CI flow, the placed lane
EQUIV_LANE_NETLIST ?= build/lane/4_place.v

SIGNOFF_LANE_CONFIG ?= signoff/nce_lane.toml
SIGNOFF_TOP_CONFIG  ?= signoff/nce_top.toml

include flow/grade.mk
include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk
include flow/eco.mk
include checks.mk
include checks_gates.mk
include formal/gate_equiv.mk
include flow/power.mk
include model/murphi/model.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: test lock function-check function-checks early-check function-check-1.0 early-check-grade early-check-synth test-1250 \
        function-check-1250lp test-1250lp test-3to1

lock:
	signoff lock

# Testbench, coverage and mutants run on the top, where the lanes stand. The
# product is the patched RTL, whose testbench holds every run of release 1.0.
FUNCTION_ECO = signoff run signoff/nce_top_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
  --out $(BUILD)/ci/top-function

function-check: eco-source
	$(FUNCTION_ECO)
	signoff run signoff/nce_lane.toml --only lock,design -j $(THREADS) --out $(BUILD)/ci/lane-function

# CI runs the two function checks side by side, each on its own threads, with
# their output kept apart until both have ended
FUNCTION_LOGS := $(BUILD)/ci/function-logs
function-checks: eco-source lp-source
	@mkdir -p $(FUNCTION_LOGS)
	@( $(FUNCTION_ECO) > $(FUNCTION_LOGS)/eco.log 2>&1; echo $$? > $(FUNCTION_LOGS)/eco.rc ) & \
	 ( $(FUNCTION_LP) > $(FUNCTION_LOGS)/lp.log 2>&1; echo $$? > $(FUNCTION_LOGS)/lp.rc ) & \
	 wait; cat $(FUNCTION_LOGS)/eco.log $(FUNCTION_LOGS)/lp.log; \
	 test "$$(cat $(FUNCTION_LOGS)/eco.rc)" = 0 && test "$$(cat $(FUNCTION_LOGS)/lp.rc)" = 0
	signoff run signoff/nce_lane.toml --only lock,design -j $(THREADS) --out $(BUILD)/ci/lane-function

# The released RTL and its own testbench, for the 1.0 target
function-check-1.0:
	signoff run signoff/nce_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/top-function-1.0

# Release 1.1 is laid out by make signoff alone, so its early checks read the
# synthesized netlists
early-check: $(SYNTH_LANE_NETLIST) $(ECO_NETLIST)
	signoff run signoff/nce_lane.toml --early $(SYNTH_LANE_NETLIST) -j $(THREADS) --out $(BUILD)/ci/lane-early
	signoff run signoff/nce_top_eco.toml --early $(ECO_NETLIST) -j $(THREADS) --out $(BUILD)/ci/top-early

# The 1.25 GHz grade's lane is placed and proved, and both grade levels get
# their early checks
early-check-grade: $(LANE_PLACED_DEF) $(SYNTH_TOP_NETLIST)
	signoff run $(SIGNOFF_LANE_CONFIG) --early $(LANE_PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/lane-early
	signoff run $(SIGNOFF_TOP_CONFIG) --early $(SYNTH_TOP_NETLIST) -j $(THREADS) --out $(BUILD)/ci/top-early

# The 1.25 GHz grade, whose inputs stay as released, gets its early checks on
# its synthesized netlists
early-check-synth: $(SYNTH_LANE_NETLIST) $(SYNTH_TOP_NETLIST)
	signoff run $(SIGNOFF_LANE_CONFIG) --early $(SYNTH_LANE_NETLIST) -j $(THREADS) --out $(BUILD)/ci/lane-early
	signoff run $(SIGNOFF_TOP_CONFIG) --early $(SYNTH_TOP_NETLIST) -j $(THREADS) --out $(BUILD)/ci/top-early

test-1250: eco-source
	$(GRADE_MAKE) early-check-synth

# The low-power revision's RTL gets the testbench, coverage and mutants
# (function-check-1250lp, in CI beside release 1.1's), both its levels get
# their early checks, and the gating check runs on its RTL with its failing
# inputs
LP_MAKE := $(MAKE) --no-print-directory GRADE=1250lp

FUNCTION_LP = signoff run signoff/nce_top_1250lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
  --out $(BUILD)/ci/top-function-1250lp

function-check-1250lp: lp-source
	$(FUNCTION_LP)

test-1250lp: lp-source
	$(LP_MAKE) early-check-synth check-gates-rtl check-gates-bad check-gate-equiv check-gate-equiv-bad

# The derivative shares the revision's RTL, so its lane is the one placed and
# proved in CI, with its spare cells under the floorplan check
DERIVATIVE_MAKE := $(MAKE) --no-print-directory GRADE=3to1

test-3to1: lp-source
	$(DERIVATIVE_MAKE) spares-lane equiv-lane floorplan-check early-check-grade

test: lock function-checks early-check test-1250 test-1250lp test-3to1 check-mix-bad check-scan-bad check-d5 check-d5-bad \
      check-fields check-fields-bad check-lane-ports check-lane-ports-bad check-replay-wrap check-replay-wrap-bad \
      check-order-release check-order-release-bad check-arrival-bad check-flat-bad check-clock-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top signoff-eco signoff-checks signoff-1.0 signoff-checks-1.0 signoff-levels \
        signoff-checks-levels signoff-1250 signoff-1250lp handoff-1250lp signoff-1.1 signoff-grades signoff-first \
        signoff-3to1 handoff-3to1

# Whole runs in both modes, their figures written to runs/signoff.csv
SIGNOFF_JOBS ?= 8
SIGNOFF_ECO  := $(BUILD)/signoff-eco

signoff-lane: final-lane
	signoff run $(SIGNOFF_LANE_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff-lane

# The top after the REPLAY_COUNT ECO, whose frozen start is the routed top of
# release 1.0
signoff-eco: signoff-lane eco-final eco-except eco-except-bad eco-repeat eco-repeat-bad
	signoff run signoff/nce_top_eco.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_ECO)

# The checks read the routed layouts, which a clean build does not have when
# make reads checks.mk, so they run in a make of their own once both exist.
ECO_CHECKS := LANE_STAGE=6_final TOP_STAGE=6_final CHECK_TOP=$(ECO_TOP) CHECKS=$(BUILD)/eco/checks \
              CHECK_DESIGN=designs/nce_top_eco.json
signoff-checks: final-lane eco-final
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# Two chains, the derivative and then release 1.1 beside the grade and then
# its low-power revision: three sign-offs of a top side by side ran out of
# memory. make -j2 signoff runs the two chains at once; the derivative, the
# newest layout, comes first so that its checks report early.
signoff: signoff-first signoff-grades

signoff-1.1: signoff-eco signoff-checks eco-abstract

signoff-first: lp-source
	$(MAKE) --no-print-directory signoff-3to1
	$(MAKE) --no-print-directory signoff-1.1

signoff-grades: eco-source lp-source final-top
	$(MAKE) --no-print-directory signoff-1250
	$(MAKE) --no-print-directory signoff-1250lp

# Both levels laid out afresh: release 1.0 as it was signed off, with its own
# testbench and checks, or the speed grade in a make of its own
SIGNOFF_TOP_RECORD ?=
signoff-top: signoff-lane final-top
	signoff run $(SIGNOFF_TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_TOP_RECORD) --out $(BUILD)/signoff-top

CHECKS_AFTER ?=
signoff-checks-levels: final-lane final-top
	$(MAKE) --no-print-directory checks LANE_STAGE=6_final TOP_STAGE=6_final
	$(if $(CHECKS_AFTER),$(MAKE) --no-print-directory $(CHECKS_AFTER) LANE_STAGE=6_final TOP_STAGE=6_final)

signoff-levels: signoff-top signoff-checks-levels abstract-top
signoff-1.0: signoff-levels
signoff-checks-1.0: signoff-checks-levels

# The 1.25 GHz grade reads the patched sources, and its frozen item the
# routed top of release 1.0
GRADE_MAKE := $(MAKE) --no-print-directory GRADE=1250

signoff-1250: eco-source final-top
	$(GRADE_MAKE) signoff-levels

handoff-1250:
	$(GRADE_MAKE) handoff

# The low-power revision reads the sources of release 1.1 with the macro
# clock gates, and its frozen item the routed top of release 1.0
signoff-1250lp: lp-source final-top
	$(LP_MAKE) signoff-levels

handoff-1250lp:
	$(LP_MAKE) handoff

# The derivative in the 3 to 1 outline reads the revision's sources and has
# no frozen item
signoff-3to1: lp-source
	$(DERIVATIVE_MAKE) signoff-levels FLOORPLAN_TOP_REQUIRED=1

handoff-3to1:
	$(DERIVATIVE_MAKE) handoff

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_JOBS    ?= 4
HANDOFF_LANE    := $(HANDOFF)/nce_lane
HANDOFF_TOP     := $(HANDOFF)/nce_top
SIGNOFF_LANE    := $(BUILD)/signoff-lane
SIGNOFF_TOP     ?= $(BUILD)/signoff-eco
HANDOFF_BUILD   ?= $(ECO_TOP)
HANDOFF_VIEWS   ?= release 1.1, the routed top of release 1.0 with the ECO of REPLAY_COUNT and the failed-line marks \
                   (signoff/nce_top_eco.toml)
LANE_COPIES     := u_lane0 u_lane1 u_lane2 u_lane3
HANDOFF_CORNERS := ss ff
VIEW_LIBS        = $(foreach corner,ss tt ff,$(1)_$(corner).lib)

HANDOFF_FILES := $(addprefix nce_lane/,nce_lane.lef nce_lane.gds nce_lane.v nce_lane.spef \
                   $(call VIEW_LIBS,nce_lane) nce_lane.sdc nce_lane.ss.sdc nce_lane.ff.sdc nce_lane_budgets.csv) \
                 $(addprefix nce_top/,nce_top.lef nce_top.gds nce_top.v nce_top.spef $(addsuffix .spef,$(LANE_COPIES)) \
                   $(call VIEW_LIBS,nce_top) nce_top.sdc nce_top.ss.sdc nce_top.ff.sdc nce_top_budgets.csv) \
                 $(foreach corner,slow fast,nce_top/clock/clock_$(corner).txt nce_top/clock/clock_$(corner)_top.rpt \
                   nce_top/clock/clock_$(corner)_interfaces.rpt $(foreach copy,$(LANE_COPIES),nce_top/clock/clock_$(corner)_$(copy).rpt)) \
                 $(foreach corner,$(HANDOFF_CORNERS),arrivals/nce_lane.$(corner).txt arrivals/nce_top.$(corner).txt \
                   $(foreach view,lane top flat,readback/$(view)_$(corner).txt) \
                   $(foreach view,lane top,readback/$(view)_$(corner).signoff_rc.txt)) \
                 readback.txt

HANDOFF_SESSIONS := $(addprefix $(HANDOFF)/,$(filter %.sdc %.csv readback/% arrivals/% nce_top/clock/clock_slow.txt \
                      nce_top/clock/clock_fast.txt,$(filter-out nce_lane/nce_lane.sdc nce_top/nce_top.sdc,$(HANDOFF_FILES))))

.PHONY: handoff handoff-copy handoff-sessions handoff-bad handoff-1250

# Views are taken as the last layout run left them, which sign-off passed; the
# layout stages are never started from here. The parasitics are sign-off's own
# extraction, which is one RC corner and the same file at every corner. install -C keeps a copy's date
# while it is unchanged, so the timing sessions rerun only on new views.
handoff:
	@$(MAKE) --no-print-directory handoff-copy
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sessions
	$(PYTHON) scripts/handoff_compare.py --readback $(HANDOFF)/readback --arrivals $(HANDOFF)/arrivals \
	  --signoff-lane $(SIGNOFF_LANE)/report.json --signoff-top $(SIGNOFF_TOP)/report.json | tee $(HANDOFF)/readback.txt
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --signoff-lane $(SIGNOFF_LANE) \
	  --signoff-top $(SIGNOFF_TOP) --top-build $(HANDOFF_BUILD) --top-views "$(HANDOFF_VIEWS)" \
	  --lane-build $(LANE_BUILD) --lane-sdc $(LANE_SDC) --top-sdc $(TOP_SDC) --out $(HANDOFF)/MANIFEST.txt $(HANDOFF_FILES)

handoff-copy:
	@mkdir -p $(HANDOFF_LANE) $(HANDOFF_TOP)/clock $(HANDOFF)/arrivals $(HANDOFF)/readback $(HANDOFF)/logs
	install -C -m 644 $(LANE_BUILD)/nce_lane.lef $(LANE_BUILD)/nce_lane_ss.lib $(LANE_BUILD)/nce_lane_tt.lib \
	  $(LANE_BUILD)/nce_lane_ff.lib $(HANDOFF_LANE)/
	install -C -m 644 $(LANE_SDC) $(HANDOFF_LANE)/nce_lane.sdc
	install -C -m 644 $(LANE_BUILD)/6_final.gds $(HANDOFF_LANE)/nce_lane.gds
	install -C -m 644 $(LANE_BUILD)/6_final.v $(HANDOFF_LANE)/nce_lane.v
	install -C -m 644 $(SIGNOFF_LANE)/parasitics/SS.spef $(HANDOFF_LANE)/nce_lane.spef
	install -C -m 644 $(HANDOFF_BUILD)/nce_top.lef $(HANDOFF_BUILD)/nce_top_ss.lib $(HANDOFF_BUILD)/nce_top_tt.lib \
	  $(HANDOFF_BUILD)/nce_top_ff.lib $(HANDOFF_TOP)/
	install -C -m 644 $(TOP_SDC) $(HANDOFF_TOP)/nce_top.sdc
	install -C -m 644 $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_TOP)/nce_top.gds
	install -C -m 644 $(HANDOFF_BUILD)/6_final.v $(HANDOFF_TOP)/nce_top.v
	install -C -m 644 $(SIGNOFF_TOP)/parasitics/SS.spef $(HANDOFF_TOP)/nce_top.spef
	for copy in $(LANE_COPIES); do install -C -m 644 $(SIGNOFF_LANE)/parasitics/SS.spef $(HANDOFF_TOP)/$$copy.spef; done

handoff-sessions: $(HANDOFF_SESSIONS)

# $(call handoff_session,SCRIPT,VIEW,CORNER,NETLISTS,SPEF,SDC,LOG,SETTINGS): one
# corner a session, one thread each
handoff_session = PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$(2) CORNER=$(3) NETLISTS="$(strip $(4))" SPEF=$(strip $(5)) \
	SDC=$(strip $(6)) $(8) \
	$(STA) -threads 1 -no_init -no_splash -exit scripts/$(1).tcl > $(HANDOFF)/logs/$(7).log 2>&1 \
	|| { grep -v '^Warning' $(HANDOFF)/logs/$(7).log | tail -n 20; exit 1; }

upper = $(subst ss,SS,$(subst ff,FF,$(1)))
COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain),+dirty)

LANE_HANDOFF_VIEW := $(HANDOFF_LANE)/nce_lane.v $(HANDOFF_LANE)/nce_lane.spef
TOP_HANDOFF_VIEW  := $(HANDOFF_TOP)/nce_top.v $(HANDOFF_TOP)/nce_top.spef
INSTANCE_SPEFS    := $(foreach copy,$(LANE_COPIES),$(copy)=$(HANDOFF_TOP)/$(copy).spef)
HANDOFF_TCL       := scripts/handoff_views.tcl flow/common/kit.tcl

# Port budgets, from the SDC as written
$(HANDOFF_LANE)/nce_lane_budgets.csv: $(LANE_SDC)
$(HANDOFF_TOP)/nce_top_budgets.csv: $(TOP_SDC)
$(HANDOFF_LANE)/nce_lane_budgets.csv $(HANDOFF_TOP)/nce_top_budgets.csv: scripts/handoff_budgets.tcl
	tclsh scripts/handoff_budgets.tcl $(filter %.sdc,$^) $@

# Stand-alone SDCs. The top's arrivals are taken with the lanes' Liberty
# views, as sign-off takes them.
$(HANDOFF_LANE)/nce_lane.%.sdc $(HANDOFF)/arrivals/nce_lane.%.txt: $(LANE_HANDOFF_VIEW) $(LANE_SDC) \
    scripts/handoff_sdc.tcl $(HANDOFF_TCL)
	$(call handoff_session,handoff_sdc,lane,$*,$(HANDOFF_LANE)/nce_lane.v,$(HANDOFF_LANE)/nce_lane.spef, \
	  $(LANE_SDC),arrivals_lane_$*,OUT=$(HANDOFF_LANE)/nce_lane.$*.sdc \
	  FIGURES=$(HANDOFF)/arrivals/nce_lane.$*.txt COMMIT=$(COMMIT))

$(HANDOFF_TOP)/nce_top.%.sdc $(HANDOFF)/arrivals/nce_top.%.txt: $(TOP_HANDOFF_VIEW) $(HANDOFF_LANE)/nce_lane_%.lib \
    $(TOP_SDC) scripts/handoff_sdc.tcl $(HANDOFF_TCL)
	$(call handoff_session,handoff_sdc,top,$*,$(HANDOFF_TOP)/nce_top.v,$(HANDOFF_TOP)/nce_top.spef, \
	  $(TOP_SDC),arrivals_top_$*,LANE_LIB=$(HANDOFF_LANE)/nce_lane_$*.lib \
	  OUT=$(HANDOFF_TOP)/nce_top.$*.sdc FIGURES=$(HANDOFF)/arrivals/nce_top.$*.txt COMMIT=$(COMMIT))

# Read-back of the hand-off views and SDCs in fresh sessions. A second run
# with the sign-off's own extraction tells parasitics from other differences.
$(HANDOFF)/readback/lane_%.txt: $(LANE_HANDOFF_VIEW) $(HANDOFF_LANE)/nce_lane.%.sdc scripts/handoff_readback.tcl $(HANDOFF_TCL)
	$(call handoff_session,handoff_readback,lane,$*,$(HANDOFF_LANE)/nce_lane.v,$(HANDOFF_LANE)/nce_lane.spef, \
	  $(HANDOFF_LANE)/nce_lane.$*.sdc,readback_lane_$*,FIGURES=$@)

$(HANDOFF)/readback/lane_%.signoff_rc.txt: $(LANE_HANDOFF_VIEW) $(HANDOFF_LANE)/nce_lane.%.sdc scripts/handoff_readback.tcl \
    $(HANDOFF_TCL)
	$(call handoff_session,handoff_readback,lane,$*,$(HANDOFF_LANE)/nce_lane.v,$(SIGNOFF_LANE)/parasitics/$(call upper,$*).spef, \
	  $(HANDOFF_LANE)/nce_lane.$*.sdc,readback_lane_$*_signoff_rc,FIGURES=$@)

$(HANDOFF)/readback/top_%.txt: $(TOP_HANDOFF_VIEW) $(HANDOFF_LANE)/nce_lane_%.lib $(HANDOFF_TOP)/nce_top.%.sdc \
    scripts/handoff_readback.tcl $(HANDOFF_TCL)
	$(call handoff_session,handoff_readback,top,$*,$(HANDOFF_TOP)/nce_top.v,$(HANDOFF_TOP)/nce_top.spef, \
	  $(HANDOFF_TOP)/nce_top.$*.sdc,readback_top_$*,LANE_LIB=$(HANDOFF_LANE)/nce_lane_$*.lib FIGURES=$@)

$(HANDOFF)/readback/top_%.signoff_rc.txt: $(TOP_HANDOFF_VIEW) $(HANDOFF_LANE)/nce_lane_%.lib $(HANDOFF_TOP)/nce_top.%.sdc \
    scripts/handoff_readback.tcl $(HANDOFF_TCL)
	$(call handoff_session,handoff_readback,top,$*,$(HANDOFF_TOP)/nce_top.v,$(SIGNOFF_TOP)/parasitics/$(call upper,$*).spef, \
	  $(HANDOFF_TOP)/nce_top.$*.sdc,readback_top_$*_signoff_rc,LANE_LIB=$(HANDOFF_LANE)/nce_lane_$*.lib FIGURES=$@)

$(HANDOFF)/readback/flat_%.txt: $(TOP_HANDOFF_VIEW) $(LANE_HANDOFF_VIEW) $(HANDOFF_TOP)/nce_top.%.sdc \
    $(addprefix $(HANDOFF_TOP)/,$(addsuffix .spef,$(LANE_COPIES))) scripts/handoff_readback.tcl $(HANDOFF_TCL)
	$(call handoff_session,handoff_readback,flat,$*,$(HANDOFF_LANE)/nce_lane.v $(HANDOFF_TOP)/nce_top.v, \
	  $(HANDOFF_TOP)/nce_top.spef,$(HANDOFF_TOP)/nce_top.$*.sdc,readback_flat_$*,INSTANCE_SPEFS="$(INSTANCE_SPEFS)" FIGURES=$@)

# Clock figures of the flat engine, as check-clock takes them
$(HANDOFF_TOP)/clock/clock_%.txt: $(TOP_HANDOFF_VIEW) $(LANE_HANDOFF_VIEW) scripts/clock_report.tcl scripts/flat_timing.tcl
	$(call flat_session,clock_report,$*,func,$(HANDOFF_TOP)/nce_top.v $(HANDOFF_LANE)/nce_lane.v \
	  $(HANDOFF_TOP)/nce_top.spef $(HANDOFF_LANE)/nce_lane.spef,$(TOP_SDC),$(HANDOFF_TOP)/clock) \
	  > $(HANDOFF)/logs/clock_$*.log 2>&1 || { grep -v '^Warning' $(HANDOFF)/logs/clock_$*.log; exit 1; }
	grep -v '^Warning' $(HANDOFF)/logs/clock_$*.log > $@

# The manifest step must fail on a hand-off with a file missing
BAD_HANDOFF := $(CHECKS)/bad/handoff

handoff-bad:
	@rm -rf $(BAD_HANDOFF) && mkdir -p $(BAD_HANDOFF)
	@for name in $(filter-out nce_top/u_lane3.spef,$(HANDOFF_FILES)); do \
	  mkdir -p $(BAD_HANDOFF)/$$(dirname $$name); echo stand-in > $(BAD_HANDOFF)/$$name; done
	$(call expect_failure,handoff_manifest,$(PYTHON) scripts/handoff_manifest.py --handoff $(BAD_HANDOFF) \
	  --signoff-lane $(SIGNOFF_LANE) --signoff-top $(SIGNOFF_TOP) --top-build $(HANDOFF_BUILD) \
	  --lane-build $(LANE_BUILD) --lane-sdc $(LANE_SDC) --top-sdc $(TOP_SDC) \
	  --out $(BAD_HANDOFF)/MANIFEST.txt $(HANDOFF_FILES), \
	  FAIL missing nce_top/u_lane3.spef)

# ------------------------------------------------------------------------------
# Stage order across the includes
# ------------------------------------------------------------------------------

$(LANE_BUILD)/1_floorplan.inputs: $(SYNTH_LANE_NETLIST)
$(TOP_BUILD)/1_floorplan.inputs: $(SYNTH_TOP_NETLIST)
