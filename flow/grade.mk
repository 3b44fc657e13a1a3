# ------------------------------------------------------------------------------
# grade.mk : builds and settings of the 1.25 GHz speed grade
# ------------------------------------------------------------------------------

# make GRADE=1250 runs every rule of the project on the grade's own sources,
# constraints, settings and build folders, make GRADE=1250lp on those of its
# low-power revision, and make GRADE=3to1 on those of the revision's
# derivative in the 3 to 1 outline. The values are set ahead of the includes
# and override theirs, so that releases 1.0 to 1.3 keep their inputs.
GRADE ?=

# Sources of the low-power revision: the patched sources of release 1.1 with
# the macro clock gates applied, in a copy of their own
LP_DIR   := build/1250lp
LP_SRC   := $(LP_DIR)/src
LP_PATCH := eco/macro_clock_gate.patch

.PHONY: lp-source
lp-source: $(LP_SRC)/patched

$(LP_DIR)/source.inputs: build/eco/src/patched FORCE
	$(call stage_inputs,$(LP_PATCH) $(shell find $(ECO_SRC) -type f -not -name patched | sort),patch)
$(LP_SRC)/patched: $(LP_DIR)/source.inputs
	@echo "low-power revision: patching a copy of the release 1.1 sources"
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(LP_SRC)/
	@cd $(LP_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(LP_PATCH)
	@touch $@

ifneq ($(filter 1250 1250lp 3to1,$(GRADE)),)

GRADE_BUILD ?= build/$(GRADE)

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
ifeq ($(GRADE),1250)
override SYNTH_TOP_SOURCES   = $(addprefix build/eco/src/,$(call synth_sorted,$(wildcard rtl/common/*.sv) \
                                 $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv)))
else
override SYNTH_LANE_SOURCES  = $(addprefix $(LP_SRC)/,$(call synth_sorted,$(wildcard rtl/common/*.sv) \
                                 $(wildcard rtl/lane/*.sv)))
override SYNTH_TOP_SOURCES   = $(addprefix $(LP_SRC)/,$(call synth_sorted,$(wildcard rtl/common/*.sv) \
                                 $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv)))
endif

# Layout
override LANE_NETLIST       := $(SYNTH_DIR)/nce_lane/synth.v
override TOP_NETLIST        := $(SYNTH_DIR)/nce_top/synth.v
override LANE_SDC           := constraints/nce_lane_1250.sdc
override TOP_SDC            := constraints/nce_top_1250.sdc
override FLOW_LEVEL_lane    := lane_$(GRADE)
override FLOW_LEVEL_top     := top_$(GRADE)
override LANE_SETTINGS      := flow/lane/settings.tcl flow/lane_1250/settings.tcl
override TOP_SETTINGS       := flow/top/settings.tcl flow/top_1250/settings.tcl
override TOP_ANCHORS        := flow/top/anchors.tcl flow/top_1250/anchors.tcl
ifneq ($(filter 1250lp 3to1,$(GRADE)),)
override LANE_SETTINGS      += flow/lane_1250lp/settings.tcl
override TOP_SETTINGS       += flow/top_1250lp/settings.tcl
override TOP_ANCHORS        += flow/top_1250lp/anchors.tcl
endif

ifeq ($(GRADE),3to1)
# The derivative is floorplanned afresh in its own outline
override LANE_SETTINGS        += flow/lane_3to1/settings.tcl
override TOP_SETTINGS         += flow/top_3to1/settings.tcl
override TOP_ANCHORS          += flow/top_3to1/anchors.tcl
override LANE_FLOORPLAN       := flow/lane_3to1/floorplan.tcl
override TOP_FLOORPLAN        := flow/top_3to1/floorplan.tcl
override TOP_FLOORPLAN_INPUTS := flow/top_3to1/floorplan.tcl
override TOP_ROUTED           := $(TOP_BUILD)/6_eco.odb

# The floorplan check reads the layouts with their spare cells
override FLOORPLAN_STAGE         := 4_spares
override FLOORPLAN_LANE_SETTINGS := $(LANE_SETTINGS)
override FLOORPLAN_TOP_SETTINGS  := $(TOP_SETTINGS)
override FLOORPLAN_OPTIONS       := --spares
override FLOORPLAN_FAULTS        := column spares clock
override FLOORPLAN_SCAN_PIN_X    := 260000
else
override TOP_ROUTED         := $(TOP_BUILD)/$(if $(filter 1250lp,$(GRADE)),6_eco,6_clock).odb

# The top takes its signal pins from the routed top of release 1.0, which the
# frozen item of its sign-off holds
override TOP_FLOORPLAN        := flow/top_1250/floorplan.tcl
override TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl flow/top_1250/floorplan.tcl build/top/6_final.def
export FROZEN_DEF := build/top/6_final.def
endif

# Sign-off and checks
override SIGNOFF_LANE_CONFIG := signoff/nce_lane_$(GRADE).toml
override SIGNOFF_TOP_CONFIG  := signoff/nce_top_$(GRADE).toml
override SIGNOFF_TOP_RECORD  := --record
override CHECK_SDC           := constraints/nce_top_1250.sdc
override CHECK_DESIGN        := designs/nce_top_$(GRADE).json
ifneq ($(filter 1250lp 3to1,$(GRADE)),)
override PARKED_CLOSE_DESIGN := $(CHECK_DESIGN)
endif
override EQUIV_LANE_NETLIST  := $(LANE_BUILD)/4_place.v
override CHECK_MIX_OPTIONS   := --lane-utilization-max 53.0
override CHECKS_AFTER        := $(if $(filter 3to1,$(GRADE)),check-gates floorplan-check,check-arrival $(if $(filter 1250lp,$(GRADE)),check-gates))

# Hand-off
override SIGNOFF_TOP         := $(BUILD)/signoff-top
override HANDOFF_BUILD       := $(TOP_BUILD)
ifeq ($(GRADE),1250)
override HANDOFF_VIEWS       := release 1.2, the 1.25 GHz grade laid out afresh (signoff/nce_top_1250.toml)
else ifeq ($(GRADE),1250lp)
override HANDOFF_VIEWS       := release 1.3, the low-power revision of the 1.25 GHz grade laid out afresh \
                                (signoff/nce_top_1250lp.toml)
else
override HANDOFF_VIEWS       := release 1.4, the low-power revision in the 3 to 1 outline with spare cells \
                                (signoff/nce_top_3to1.toml)
endif

# ------------------------------------------------------------------------------
# Clock root of the routed top
# ------------------------------------------------------------------------------

# The grade moves its whole tree at the root; the low-power revision swaps
# the flavour of the leaf buffers of some interfaces
CLOCK_STAGE_TCL := $(if $(filter 1250lp,$(GRADE)),flow/top_1250lp/clock_leaves.tcl,flow/top_1250/clock_root.tcl)

$(TOP_BUILD)/6_clock.inputs: $(TOP_BUILD)/6_route.odb FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) $(CLOCK_STAGE_TCL),$(TOP_ENV))
$(TOP_BUILD)/6_clock.odb: $(TOP_BUILD)/6_clock.inputs
	$(call stage_run,top,$(TOP_BUILD),$(CLOCK_STAGE_TCL),6_clock,$(TOP_BUILD)/6_route.odb,,$(TOP_SDC))

# The low-power revision's last setup misses at the ports, and the
# derivative's last setup misses, are mended on the routed top: one
# session times the extracted top and lists the edits, another makes them
# and routes the changed nets
ECO_START     := $(TOP_BUILD)/$(if $(filter 3to1,$(GRADE)),6_route,6_clock).odb
ECO_PLAN_TCL  := $(if $(filter 3to1,$(GRADE)),flow/top_3to1/eco_skew_plan.tcl,flow/top_1250lp/eco_ports_plan.tcl)
ECO_EDITS_TCL := $(if $(filter 3to1,$(GRADE)),flow/top_3to1/eco_skew.tcl,flow/top_1250lp/eco_ports.tcl)

$(TOP_BUILD)/6_eco_plan.inputs: $(ECO_START) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) \
	  $(ECO_PLAN_TCL),$(TOP_ENV) $(REPAIR_CORNERS))
$(TOP_BUILD)/6_eco_plan.tcl: $(TOP_BUILD)/6_eco_plan.inputs
	$(call stage_run,top,$(TOP_BUILD),$(ECO_PLAN_TCL),6_eco_plan,$(ECO_START),,$(TOP_SDC),,$(REPAIR_CORNERS))

$(TOP_BUILD)/6_eco.inputs: $(ECO_START) $(TOP_BUILD)/6_eco_plan.tcl FORCE
	$(call stage_inputs,$< $(TOP_BUILD)/6_eco_plan.tcl $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) \
	  flow/common/report.tcl $(ECO_EDITS_TCL),$(TOP_ENV) $(REPAIR_CORNERS))
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco.inputs
	$(call stage_run,top,$(TOP_BUILD),$(ECO_EDITS_TCL),6_eco,$(ECO_START),,$(TOP_SDC),,$(REPAIR_CORNERS))

# ------------------------------------------------------------------------------
# Macro clock gates of the low-power revision
# ------------------------------------------------------------------------------

# Each macro's clock gate is moved to its clock pin between placement and
# the tree, and the tree stage hangs it on a register leaf
ifneq ($(filter 1250lp 3to1,$(GRADE)),)
GATES_STAGE := $(if $(filter 3to1,$(GRADE)),4_spares,4_place)

override LANE_CTS_INPUT := $(LANE_BUILD)/4_gates.odb
override TOP_CTS_INPUT  := $(TOP_BUILD)/4_gates.odb
override CTS_SCRIPT     := flow/common/cts_gated.tcl

$(LANE_BUILD)/4_gates.inputs: $(LANE_BUILD)/$(GATES_STAGE).odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/macro_gates.tcl,$(LANE_ENV))
$(LANE_BUILD)/4_gates.odb: $(LANE_BUILD)/4_gates.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/macro_gates.tcl,4_gates,$(LANE_BUILD)/$(GATES_STAGE).odb,,$(LANE_SDC))

$(TOP_BUILD)/4_gates.inputs: $(TOP_BUILD)/$(GATES_STAGE).odb FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/macro_gates.tcl,$(TOP_ENV))
$(TOP_BUILD)/4_gates.odb: $(TOP_BUILD)/4_gates.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/macro_gates.tcl,4_gates,$(TOP_BUILD)/$(GATES_STAGE).odb,,$(TOP_SDC))
endif

# ------------------------------------------------------------------------------
# Spare cells of the derivative
# ------------------------------------------------------------------------------

# Clusters are added to the legalized placement and fixed there
ifeq ($(GRADE),3to1)
$(LANE_BUILD)/4_spares.inputs: $(LANE_BUILD)/4_place.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/spares.tcl,$(LANE_ENV))
$(LANE_BUILD)/4_spares.odb: $(LANE_BUILD)/4_spares.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/spares.tcl,4_spares,$(LANE_BUILD)/4_place.odb,,$(LANE_SDC))

$(TOP_BUILD)/4_spares.inputs: $(TOP_BUILD)/4_place.odb FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/spares.tcl,$(TOP_ENV))
$(TOP_BUILD)/4_spares.odb: $(TOP_BUILD)/4_spares.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/spares.tcl,4_spares,$(TOP_BUILD)/4_place.odb,,$(TOP_SDC))

spares-lane: $(LANE_BUILD)/4_spares.odb
spares-top: $(TOP_BUILD)/4_spares.odb
endif

endif
