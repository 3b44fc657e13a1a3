# ------------------------------------------------------------------------------
# eco.mk : functional ECO of release 1.1 on the routed top of release 1.0
# ------------------------------------------------------------------------------

ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_TOP        := $(ECO_DIR)/top
# REPLAY_COUNT, then the failed-line marks of the line release
ECO_PATCH      ?= eco/replay_count.patch eco/order_release.patch
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/nce_top/synth.v
ECO_TREES      := rtl tb tests model
ECO_TOP_SOURCES ?= $(addprefix $(ECO_SRC)/,$(SYNTH_TOP_SOURCES))

.PHONY: eco-source eco-synth eco-route eco-final eco-abstract eco

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

# The released sources stay as they are; the patches are applied to a copy,
# in order.
$(ECO_DIR)/source.inputs: FORCE
	$(call stage_inputs,$(ECO_PATCH) $(shell find $(ECO_TREES) -type f | sort),patch)
$(ECO_SRC)/patched: $(ECO_DIR)/source.inputs
	@echo "eco: patching a copy of $(ECO_TREES)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@cd $(ECO_SRC) && for patch in $(ECO_PATCH); do \
	  patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The stamp has the content of the released top's, so that a make that takes
# the ECO's synthesis folder as its own (SYNTH_DIR) keeps it.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/nce_top/inputs.sha256: $(ECO_SRC)/patched synth-recheck
	$(call synth_stamp,$(ECO_TOP_SOURCES) $(LANE_LIB) constraints/nce_top.sdc tools/synth.tcl, \
	  $(SYNTH_SETTINGS) vt=$(SYNTH_TOP_VT) lane=$(LANE_LIB))
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/nce_top/inputs.sha256
	$(call synth_run,nce_top,$(ECO_TOP_SOURCES),$(SYNTH_TOP_VT))
endif

# ------------------------------------------------------------------------------
# Patch of the routed netlist
# ------------------------------------------------------------------------------

ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
            $(LANE_BUILD)/nce_lane.lef
ECO_LIBS := $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
              OA_RVT_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

# Branches of release 1.1's patch where structure leaves a choice
ECO_BRANCHES ?= eco/release_branches.txt

$(ECO_TOP)/edits.inputs: $(ECO_NETLIST) $(TOP_BUILD)/6_final.odb FORCE
	$(call stage_inputs,$(ECO_NETLIST) $(TOP_BUILD)/6_final.v $(ECO_LEFS) scripts/eco_patch.py $(ECO_BRANCHES),$(ECO_LIBS))
ECO_NETLIST_PATCH = $(PYTHON) scripts/eco_patch.py --routed $(TOP_BUILD)/6_final.v --new $(ECO_NETLIST) --top nce_top \
  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
  $(addprefix --macro ,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 nce_lane)

$(ECO_TOP)/edits.tcl: $(ECO_TOP)/edits.inputs
	@echo "eco: patch of the routed netlist"
	$(ECO_NETLIST_PATCH) --branches $(ECO_BRANCHES) --tcl $@ --plan $(ECO_TOP)/plan.txt

# One patch for one input: the patch written again under two other string
# hash seeds must equal the stage's to the byte
.PHONY: eco-repeat eco-repeat-bad
eco-repeat: $(ECO_TOP)/edits.tcl
	@for seed in 1 2; do \
	  mkdir -p $(ECO_DIR)/repeat/$$seed; \
	  PYTHONHASHSEED=$$seed $(ECO_NETLIST_PATCH) --branches $(ECO_BRANCHES) --tcl $(ECO_DIR)/repeat/$$seed/edits.tcl \
	    --plan $(ECO_DIR)/repeat/$$seed/plan.txt > $(ECO_DIR)/repeat/$$seed/log.txt 2>&1 \
	    || { cat $(ECO_DIR)/repeat/$$seed/log.txt; exit 1; }; \
	  cmp $(ECO_TOP)/edits.tcl $(ECO_DIR)/repeat/$$seed/edits.tcl || exit 1; \
	  cmp $(ECO_TOP)/plan.txt $(ECO_DIR)/repeat/$$seed/plan.txt || exit 1; \
	  echo "eco_repeat: hash seed $$seed gives the stage's patch, $$(wc -l < $(ECO_TOP)/edits.tcl) lines of edits"; \
	done

# A kept branch that is no equal branch of its net is refused
eco-repeat-bad: $(ECO_TOP)/edits.tcl
	@mkdir -p $(ECO_DIR)/bad
	@printf '_065791_ net6587\n' > $(ECO_DIR)/bad/branches.txt
	$(call expect_failure,eco_branches,$(ECO_NETLIST_PATCH) --branches $(ECO_DIR)/bad/branches.txt \
	  --tcl $(ECO_DIR)/bad/edits.tcl --plan $(ECO_DIR)/bad/plan.txt,(reads no net of branch|are kept for one net))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(ECO_TOP)/6_eco.inputs: $(ECO_TOP)/edits.tcl $(TOP_BUILD)/6_final.odb $(LANE_REPAIR_VIEW) FORCE
	$(call stage_inputs,$(ECO_TOP)/edits.tcl $(TOP_BUILD)/6_final.odb $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) \
	  flow/top/settings.tcl flow/common/report.tcl flow/top/eco.tcl,$(TOP_ENV) $(REPAIR_CORNERS) $(PNR_ECO_REPAIR))
$(ECO_TOP)/6_eco.odb: export ECO_EDITS = $(ECO_TOP)/edits.tcl
$(ECO_TOP)/6_eco.odb: export ECO_REPAIR_OPTIONS = $(PNR_ECO_REPAIR)
$(ECO_TOP)/6_eco.odb: $(ECO_TOP)/6_eco.inputs
	$(call stage_run,top,$(ECO_TOP),flow/top/eco.tcl,6_eco,$(TOP_BUILD)/6_final.odb,,$(TOP_SDC),,$(REPAIR_CORNERS))

$(ECO_TOP)/6_final.inputs: $(ECO_TOP)/6_eco.odb FORCE
	$(call stage_inputs,$(ECO_TOP)/6_eco.odb $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) flow/top/settings.tcl \
	  flow/common/report.tcl flow/top/eco_final.tcl,$(TOP_ENV) $(REPAIR_CORNERS))
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.inputs
	$(call stage_run,top,$(ECO_TOP),flow/top/eco_final.tcl,6_final,$(ECO_TOP)/6_eco.odb,,$(TOP_SDC),,$(REPAIR_CORNERS))

# The lanes take their layout from the lane's own GDS of release 1.0
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(LANE_BUILD)/6_final.gds flow/common/stream.py
	$(KLAYOUT) -zz -rd layout_def=$(ECO_TOP)/6_final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd gds="$(abspath $(KIT_GDS) $(LANE_BUILD)/6_final.gds)" -r flow/common/stream.py \
	  > $(ECO_TOP)/logs/6_stream.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/6_stream.log; exit 1; }

# Engine views of the changed top, one corner a session
$(ECO_TOP)/7_abstract.inputs: $(ECO_TOP)/6_final.odb $(LANE_ALL_VIEWS) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_ALL_VIEWS) $(COMMON_TCL) flow/top/settings.tcl flow/common/abstract.tcl,$(TOP_ENV) $(VIEW_CORNERS))
$(ECO_TOP)/nce_top_%.lib: $(ECO_TOP)/7_abstract.inputs
	$(call stage_run,top,$(ECO_TOP),flow/common/abstract.tcl,7_abstract_$*,$(ECO_TOP)/6_final.odb,,$(TOP_SDC),$*)
$(ECO_TOP)/nce_top.lef: $(ECO_TOP)/nce_top_ss.lib

eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-route: $(ECO_TOP)/6_eco.odb
eco-final: $(ECO_TOP)/6_final.gds
eco-abstract: $(ECO_TOP)/nce_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/nce_top_$(corner).lib)
eco: eco-final eco-abstract

# The changed top's floorplan, with the cells that the ECO added marked. A
# speed grade has no ECO, so its pictures leave this one out.
.PHONY: eco-pictures
ifeq ($(GRADE),)
pictures: eco-pictures
endif
eco-pictures:
	@if [ -f $(ECO_TOP)/6_final.def ] && [ -f $(TOP_BUILD)/6_final.def ]; then \
	  $(PYTHON) scripts/floorplan_picture.py --def $(ECO_TOP)/6_final.def --new-since $(TOP_BUILD)/6_final.def \
	    --new-label "cells added by the ECO (REPLAY_COUNT, failed-line marks)" $(addprefix --lef ,$(TOP_LEFS)) \
	    --width 1600 --out $(ECO_TOP)/top_floorplan.png; \
	else echo "no $(ECO_TOP)/6_final.def, so no picture of the changed top"; fi

# ------------------------------------------------------------------------------
# Sign-off exceptions against the plan
# ------------------------------------------------------------------------------

.PHONY: eco-except eco-except-bad
eco-except: $(ECO_TOP)/edits.tcl
	$(PYTHON) scripts/eco_except.py --plan $(ECO_TOP)/plan.txt --config signoff/nce_top_eco.toml

# A configuration with the first removed gate that it names taken out of its
# exceptions
eco-except-bad: $(ECO_TOP)/edits.tcl
	@mkdir -p $(ECO_DIR)/bad
	@first=$$(sed -n '/^# gates removed/,/^$$/p' $(ECO_TOP)/plan.txt | sed 1d | cut -d' ' -f1 \
	    | while read -r name; do grep -qF "\"$$name\"" signoff/nce_top_eco.toml && { echo "$$name"; break; }; done); \
	  test -n "$$first"; \
	  sed "s/\"$$first\", //; s/\"$$first\",$$//" signoff/nce_top_eco.toml > $(ECO_DIR)/bad/nce_top_eco.toml
	$(call expect_failure,eco_except,$(PYTHON) scripts/eco_except.py --plan $(ECO_TOP)/plan.txt \
	  --config $(ECO_DIR)/bad/nce_top_eco.toml,FAIL removed gate .* is not excepted)
