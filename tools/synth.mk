# ------------------------------------------------------------------------------
# synth.mk : synthesis and equivalence rules for both levels
# ------------------------------------------------------------------------------

SYNTH_DIR            ?= build/synth
SYNTH_LANE_NETLIST   := $(SYNTH_DIR)/nce_lane/synth.v
SYNTH_TOP_NETLIST    := $(SYNTH_DIR)/nce_top/synth.v

# Settings
# Both levels meet the clock with LVT and RVT, keeping SLVT for layout repair.
SYNTH_LANE_VT        ?= LVT RVT
SYNTH_TOP_VT         ?= LVT RVT
SYNTH_EFFORT         ?= medium
SYNTH_THREADS        ?= 4
SLVT_LIMIT           ?= 28
LANE_LIB             ?=
SYNTH_LANE_SDC       ?= constraints/nce_lane.sdc
SYNTH_TOP_SDC        ?= constraints/nce_top.sdc
EQCHECK_THREADS      ?= 8
EQCHECK_BUDGET       ?= 3600
# Layout repair adds SLVT cells and scan flops of every flavour, so placed and
# routed netlists need all three
EQCHECK_VT           ?= LVT RVT SLVT
EQUIV_LANE_NETLIST   ?= $(SYNTH_LANE_NETLIST)
EQUIV_TOP_NETLIST    ?= $(SYNTH_TOP_NETLIST)
EQCHECK_LANE_NETLIST ?= $(EQUIV_LANE_NETLIST)
EQCHECK_TOP_NETLIST  ?= $(EQUIV_TOP_NETLIST)

# Sources, packages first
synth_sorted = $(filter %_pkg.sv,$(sort $(1))) $(filter-out %_pkg.sv,$(sort $(1)))

SYNTH_LANE_SOURCES   ?= $(call synth_sorted,$(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv))
SYNTH_TOP_SOURCES    ?= $(call synth_sorted,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) \
                          $(if $(LANE_LIB),,$(wildcard rtl/lane/*.sv)))

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SYNTH_LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_MACRO_LIBS     := $(SYNTH_LIB_DIR)/fakeram7_64x256.lib \
                        $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib \
                        $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_TOOL_VERSIONS  := $(shell gatesyn --version 2>/dev/null; eqcheck --version 2>/dev/null)
synth_comma          := ,

# $(call synth_cell_libs,FLAVOURS): slow libraries, flops of the first flavour only
synth_cell_libs = $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(1))_SS_nldm_220123.lib \
                  $(foreach vt,$(1), \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# $(call eqcheck_seq_libs,FLAVOURS): flops of the flavours after the first
eqcheck_seq_libs = $(foreach vt,$(wordlist 2,9,$(1)),$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# Each stage keeps a stamp with the sha256 of its inputs and settings. The stamp
# is rewritten only when that content changes, so dates alone never rerun a stage.

.PHONY: synth-recheck
synth-recheck:

# $(call synth_stamp,FILES,SETTINGS) as the recipe of a stamp that depends on synth-recheck
define synth_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth-lane synth-top
synth-lane: $(SYNTH_LANE_NETLIST)
synth-top: $(SYNTH_TOP_NETLIST)

SYNTH_SETTINGS = $(SYNTH_TOOL_VERSIONS) effort=$(SYNTH_EFFORT) slvt=$(SLVT_LIMIT) threads=$(SYNTH_THREADS) flow=$(FLOW_HOME)

$(SYNTH_DIR)/nce_lane/inputs.sha256: synth-recheck
	$(call synth_stamp,$(SYNTH_LANE_SOURCES) $(SYNTH_LANE_SDC) tools/synth.tcl, \
	  $(SYNTH_SETTINGS) vt=$(SYNTH_LANE_VT))

$(SYNTH_DIR)/nce_top/inputs.sha256: synth-recheck
	$(call synth_stamp,$(SYNTH_TOP_SOURCES) $(LANE_LIB) $(SYNTH_TOP_SDC) tools/synth.tcl, \
	  $(SYNTH_SETTINGS) vt=$(SYNTH_TOP_VT) lane=$(LANE_LIB))

# The sources are copied first, so that the netlist and its equivalence
# reference come from the same text while the RTL is being edited.

# The script reads constraints/LEVEL.sdc from the folder it runs in. With
# other constraints (a speed grade's), it runs in run/ beside the netlist,
# where a copy of them stands under that name.
synth_folder = $(if $(2),$(if $(filter constraints/$(1).sdc,$(2)),,$(@D)/run))

# $(call synth_run,LEVEL,SOURCES,FLAVOURS,SDC)
define synth_run
	@echo "synthesis: $(1)"
	@rm -rf $(@D)/stages $(@D)/rtl $(@D)/run
	@mkdir -p $(@D)/rtl
	@cp $(2) $(@D)/rtl/
	@test $$(ls $(@D)/rtl | wc -l) -eq $(words $(2)) || { echo "synthesis: two sources share a name"; exit 1; }
	@printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(2))) > $(@D)/sources.f
	@$(if $(call synth_folder,$(1),$(4)),mkdir -p $(@D)/run/constraints && cp $(4) $(@D)/run/constraints/$(1).sdc && cd $(@D)/run &&) \
	  SYNTH_VT='$(3)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	  SLVT_LIMIT='$(SLVT_LIMIT)' LANE_LIB='$(LANE_LIB)' $(if $(call synth_folder,$(1),$(4)), \
	  gatesyn $(CURDIR)/tools/synth.tcl $(1) $(CURDIR)/$(@D) $(addprefix $(CURDIR)/$(@D)/rtl/,$(notdir $(2))) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1, \
	  gatesyn tools/synth.tcl $(1) $(@D) $$(cat $(@D)/sources.f) > $(@D)/synth.log 2>&1) \
	  || { rm -f $(CURDIR)/$@; tail -n 30 $(CURDIR)/$(@D)/synth.log; exit 1; }
	@grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log
	@cat $(@D)/vt.txt
endef

$(SYNTH_LANE_NETLIST): $(SYNTH_DIR)/nce_lane/inputs.sha256
	$(call synth_run,nce_lane,$(SYNTH_LANE_SOURCES),$(SYNTH_LANE_VT),$(SYNTH_LANE_SDC))

$(SYNTH_TOP_NETLIST): $(SYNTH_DIR)/nce_top/inputs.sha256
	$(call synth_run,nce_top,$(SYNTH_TOP_SOURCES),$(SYNTH_TOP_VT),$(SYNTH_TOP_SDC))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The check runs in the real folder behind the build link, with its inputs in
# in/, because eqcheck refuses paths through links and inputs beside the job.
# Scan outputs are taken off both sides and scan_en is held at 0.

# equiv-lane and equiv-top are the names the project's Makefile uses
.PHONY: eqcheck-lane eqcheck-top equiv-lane equiv-top
eqcheck-lane: $(SYNTH_DIR)/nce_lane/eqcheck/passed
eqcheck-top: $(SYNTH_DIR)/nce_top/eqcheck/passed
equiv-lane: eqcheck-lane
equiv-top: eqcheck-top

EQCHECK_SETTINGS = $(SYNTH_TOOL_VERSIONS) budget=$(EQCHECK_BUDGET) flow=$(FLOW_HOME)

$(SYNTH_DIR)/nce_lane/eqcheck/inputs.sha256: $(EQCHECK_LANE_NETLIST) $(SYNTH_LANE_NETLIST) synth-recheck
	$(call synth_stamp,$(EQCHECK_LANE_NETLIST) $(SYNTH_DIR)/nce_lane/stages/hints.lec $(SYNTH_DIR)/nce_lane/rtl/* \
	  tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py,$(EQCHECK_SETTINGS) vt=$(EQCHECK_VT))

$(SYNTH_DIR)/nce_top/eqcheck/inputs.sha256: $(EQCHECK_TOP_NETLIST) $(SYNTH_TOP_NETLIST) synth-recheck
	$(call synth_stamp,$(EQCHECK_TOP_NETLIST) $(SYNTH_DIR)/nce_top/stages/hints.lec $(SYNTH_DIR)/nce_top/rtl/* $(LANE_LIB) \
	  tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py,$(EQCHECK_SETTINGS) vt=$(EQCHECK_VT) lane=$(LANE_LIB))

# The reference is read from the sources that synthesis copied.

# $(call eqcheck_run,LEVEL,NETLIST,REFERENCE OPTIONS,LIBRARIES)
define eqcheck_run
	@echo "equivalence: $(1), $(2)"
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $@
	@mkdir -p $(@D)/in
	@gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(3) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v -f $(SYNTH_DIR)/$(1)/sources.f > $(@D)/ref.log 2>&1 \
	  || { tail -n 30 $(@D)/ref.log; exit 1; }
	@python3 tools/eqcheck/drop_ports.py $(2) $(@D)/in/net.v --top $(1) --port scan_out
	@cp -r $(SYNTH_DIR)/$(1)/stages $(@D)/in/stages
	@golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.found; then golden_x=dont_care; fi; \
	  sed -e "s|@TOP@|$(1)|" \
	      -e "s|@LIBS@|$(subst ' ','$(synth_comma) ',$(strip $(foreach lib,$(realpath $(4)),'$(lib)')))|" \
	      -e "s|@GOLDEN_X@|$$golden_x|" \
	      -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	      -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	      tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed with exit $$status"; exit 1; fi
	@touch $@
endef

$(SYNTH_DIR)/nce_lane/eqcheck/passed: $(SYNTH_DIR)/nce_lane/eqcheck/inputs.sha256
	$(call eqcheck_run,nce_lane,$(EQCHECK_LANE_NETLIST),, \
	  $(call synth_cell_libs,$(EQCHECK_VT)) $(call eqcheck_seq_libs,$(EQCHECK_VT)) $(SYNTH_MACRO_LIBS))

$(SYNTH_DIR)/nce_top/eqcheck/passed: $(SYNTH_DIR)/nce_top/eqcheck/inputs.sha256
	$(call eqcheck_run,nce_top,$(EQCHECK_TOP_NETLIST),$(if $(LANE_LIB),,--blackbox nce_lane), \
	  $(call synth_cell_libs,$(EQCHECK_VT)) $(call eqcheck_seq_libs,$(EQCHECK_VT)) $(SYNTH_MACRO_LIBS) $(LANE_LIB))
