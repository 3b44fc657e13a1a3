# ------------------------------------------------------------------------------
# grade.mk : builds and settings of the 1.25 GHz speed grade
# ------------------------------------------------------------------------------

# make GRADE=1250 runs every rule of the project on the grade's own sources,
# constraints, settings and build folders. The values are set ahead of the
# includes and override theirs, so that release 1.0 and 1.1 keep their inputs.
GRADE ?=

ifeq ($(GRADE),1250)

GRADE_BUILD ?= build/1250

override BUILD              := $(GRADE_BUILD)
override SYNTH_DIR          := $(GRADE_BUILD)/synth
override LANE_BUILD         := $(GRADE_BUILD)/lane
override TOP_BUILD          := $(GRADE_BUILD)/top
override CHECKS             := $(GRADE_BUILD)/checks
override CHECK_LANE         := $(LANE_BUILD)
override CHECK_TOP          := $(TOP_BUILD)

# Synthesis at 0.800 ns of the patched RTL, with SLVT among the flavours
override SYNTH_LANE_SDC     := constraints/nce_lane_1250.sdc
override SYNTH_TOP_SDC      := constraints/nce_top_1250.sdc
override SYNTH_LANE_VT      := LVT RVT SLVT
override SYNTH_TOP_VT       := LVT RVT SLVT
override SYNTH_TOP_SOURCES   = $(addprefix build/eco/src/,$(call synth_sorted,$(wildcard rtl/common/*.sv) \
                                 $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv)))

# Layout
override LANE_NETLIST       := $(SYNTH_DIR)/nce_lane/synth.v
override TOP_NETLIST        := $(SYNTH_DIR)/nce_top/synth.v
override LANE_SDC           := constraints/nce_lane_1250.sdc
override TOP_SDC            := constraints/nce_top_1250.sdc
override FLOW_LEVEL_lane    := lane_1250
override FLOW_LEVEL_top     := top_1250
override LANE_SETTINGS      := flow/lane/settings.tcl flow/lane_1250/settings.tcl
override TOP_SETTINGS       := flow/top/settings.tcl flow/top_1250/settings.tcl
override TOP_ANCHORS        := flow/top/anchors.tcl flow/top_1250/anchors.tcl
override TOP_ROUTED         := $(TOP_BUILD)/6_clock.odb

# The top takes its signal pins from the routed top of release 1.0, which the
# frozen item of its sign-off holds
override TOP_FLOORPLAN        := flow/top_1250/floorplan.tcl
override TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl flow/top_1250/floorplan.tcl build/top/6_final.def
export FROZEN_DEF := build/top/6_final.def

# Sign-off and checks
override SIGNOFF_LANE_CONFIG := signoff/nce_lane_1250.toml
override SIGNOFF_TOP_CONFIG  := signoff/nce_top_1250.toml
override SIGNOFF_TOP_RECORD  := --record
override CHECK_SDC           := constraints/nce_top_1250.sdc
override CHECK_DESIGN        := designs/nce_top_1250.json
override EQUIV_LANE_NETLIST  := $(LANE_BUILD)/4_place.v
override CHECK_MIX_OPTIONS   := --lane-utilization-max 53.0
override CHECKS_AFTER        := check-arrival

# Hand-off
override SIGNOFF_TOP         := $(BUILD)/signoff-top
override HANDOFF_BUILD       := $(TOP_BUILD)
override HANDOFF_VIEWS       := release 1.2, the 1.25 GHz grade laid out afresh (signoff/nce_top_1250.toml)

# ------------------------------------------------------------------------------
# Clock root of the routed top
# ------------------------------------------------------------------------------

$(TOP_BUILD)/6_clock.inputs: $(TOP_BUILD)/6_route.odb FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/top_1250/clock_root.tcl,$(TOP_ENV))
$(TOP_BUILD)/6_clock.odb: $(TOP_BUILD)/6_clock.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/top_1250/clock_root.tcl,6_clock,$(TOP_BUILD)/6_route.odb,,$(TOP_SDC))

endif
