# ------------------------------------------------------------------------------
# flow.mk : layout stages of the lane and the top
# ------------------------------------------------------------------------------

ifndef pnr_run
include tools/pnr.mk
endif

FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
KLAYOUT        ?= klayout

LANE_BUILD     := build/lane
TOP_BUILD      := build/top
LANE_NETLIST   ?= build/synth/nce_lane/synth.v
LANE_SDC       ?= constraints/nce_lane.sdc
TOP_NETLIST    ?= build/synth/nce_top/synth.v
TOP_SDC        ?= constraints/nce_top.sdc
VIEW_CORNERS   ?= ss tt ff
REPAIR_CORNERS ?= ss ff

COMMON_TCL     := flow/common/kit.tcl flow/common/setup.tcl

# Settings of each level, by folder under flow/; a speed grade's settings
# read those of release 1.0 and change some
FLOW_LEVEL_lane ?= lane
FLOW_LEVEL_top  ?= top
LANE_SETTINGS   ?= flow/lane/settings.tcl
TOP_SETTINGS    ?= flow/top/settings.tcl
TOP_ANCHORS     ?= flow/top/anchors.tcl
LANE_FLOORPLAN  ?= flow/lane/floorplan.tcl
TOP_FLOORPLAN   ?= flow/top/floorplan.tcl
TOP_FLOORPLAN_INPUTS ?= $(TOP_FLOORPLAN)

# Routed database that the final stage fills and extracts; a grade can put a
# stage of its own between
TOP_ROUTED      ?= $(TOP_BUILD)/6_route.odb

# Placed databases that the clock-tree stage starts from; a grade can put a
# stage of its own between
LANE_CTS_INPUT  ?= $(LANE_BUILD)/4_place.odb
TOP_CTS_INPUT   ?= $(TOP_BUILD)/4_place.odb
CTS_SCRIPT      ?= flow/common/cts.tcl

LANE_PLACED_DEF := $(LANE_BUILD)/4_place.def
TOP_PLACED_DEF  := $(TOP_BUILD)/4_place.def

.PHONY: floorplan-lane place-lane cts-lane route-lane final-lane abstract-lane floorplan-top place-top \
        cts-top route-top final-top abstract-top floorplan-check pictures FORCE

# ------------------------------------------------------------------------------
# Stage inputs by content
# ------------------------------------------------------------------------------

# $(call stage_inputs,FILES,WORDS): the hash file is rewritten only when the
# files' contents or the words change, so a stage reruns on content alone.
define stage_inputs
	@mkdir -p $(dir $@)
	@test -z "$(filter-out $(wildcard $(1)),$(1))" || { echo "missing: $(filter-out $(wildcard $(1)),$(1))"; exit 1; }
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage_run,LEVEL,BUILD,SCRIPT,STAGE,INPUT_DB,NETLIST,SDC,CORNER,CORNERS)
define stage_run
	@echo "$(1): $(4)"
	@mkdir -p $(2)/logs
	@FLOW_DIR=flow LEVEL=$(FLOW_LEVEL_$(1)) BUILD_DIR=$(2) DESIGN=nce_$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST=$(6) SDC_FILE=$(7) $(if $(5),INPUT_DB=$(5)) $(if $(8),CORNER=$(8)) $(if $(9),CORNERS="$(9)") \
	  LANE_BUILD=$(LANE_BUILD) $(call pnr_run,$(3),$(2)/logs/$(4).log)
endef

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

LANE_ENV := $(PLATFORM_DIR)

$(LANE_BUILD)/1_floorplan.inputs: FORCE
	$(call stage_inputs,$(LANE_NETLIST) $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) $(LANE_FLOORPLAN),$(LANE_ENV))
$(LANE_BUILD)/1_floorplan.odb: $(LANE_BUILD)/1_floorplan.inputs
	$(call stage_run,lane,$(LANE_BUILD),$(LANE_FLOORPLAN),1_floorplan,,$(LANE_NETLIST),$(LANE_SDC))

$(LANE_BUILD)/2_pdn.inputs: $(LANE_BUILD)/1_floorplan.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/grid.tcl flow/lane/pdn.tcl,$(LANE_ENV))
$(LANE_BUILD)/2_pdn.odb: $(LANE_BUILD)/2_pdn.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/lane/pdn.tcl,2_pdn,$(LANE_BUILD)/1_floorplan.odb,,$(LANE_SDC))

$(LANE_BUILD)/3_scan.inputs: $(LANE_BUILD)/2_pdn.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/scan.tcl,$(LANE_ENV))
$(LANE_BUILD)/3_scan.odb: $(LANE_BUILD)/3_scan.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/scan.tcl,3_scan,$(LANE_BUILD)/2_pdn.odb,,$(LANE_SDC))

$(LANE_BUILD)/4_place.inputs: $(LANE_BUILD)/3_scan.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/place.tcl flow/common/scan_stitch.tcl,$(LANE_ENV))
$(LANE_BUILD)/4_place.odb: $(LANE_BUILD)/4_place.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/place.tcl,4_place,$(LANE_BUILD)/3_scan.odb,,$(LANE_SDC))

$(LANE_BUILD)/5_cts.inputs: $(LANE_CTS_INPUT) FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/report.tcl $(CTS_SCRIPT),$(LANE_ENV) $(REPAIR_CORNERS))
$(LANE_BUILD)/5_cts.odb: $(LANE_BUILD)/5_cts.inputs
	$(call stage_run,lane,$(LANE_BUILD),$(CTS_SCRIPT),5_cts,$(LANE_CTS_INPUT),,$(LANE_SDC),,$(REPAIR_CORNERS))

$(LANE_BUILD)/6_route.inputs: $(LANE_BUILD)/5_cts.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/report.tcl flow/common/route.tcl,$(LANE_ENV) $(REPAIR_CORNERS))
$(LANE_BUILD)/6_route.odb: $(LANE_BUILD)/6_route.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/route.tcl,6_route,$(LANE_BUILD)/5_cts.odb,,$(LANE_SDC),,$(REPAIR_CORNERS))

$(LANE_BUILD)/6_final.inputs: $(LANE_BUILD)/6_route.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/report.tcl flow/common/final.tcl,$(LANE_ENV) $(REPAIR_CORNERS))
$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_final.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/final.tcl,6_final,$(LANE_BUILD)/6_route.odb,,$(LANE_SDC),,$(REPAIR_CORNERS))

# Cells' layout from the kit; the SRAMs keep their LEF pins, since the kit has
# no layout for them
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb flow/common/stream.py
	$(KLAYOUT) -zz -rd layout_def=$(LANE_BUILD)/6_final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LANE_LEFS)" -rd gds="$(KIT_GDS)" -r flow/common/stream.py > $(LANE_BUILD)/logs/6_stream.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/6_stream.log; exit 1; }

# Placed netlist, which continuous integration proves equal to the RTL
$(LANE_BUILD)/4_place.v: $(LANE_BUILD)/4_place.odb flow/common/netlist.tcl
	$(call stage_run,lane,$(LANE_BUILD),flow/common/netlist.tcl,4_netlist,$(LANE_BUILD)/4_place.odb,,$(LANE_SDC))

# Block views for the top, one corner a session, without the port drivers
$(LANE_BUILD)/7_abstract.inputs: $(LANE_BUILD)/6_final.odb FORCE
	$(call stage_inputs,$< $(LANE_SDC) $(COMMON_TCL) $(LANE_SETTINGS) flow/common/abstract.tcl,$(LANE_ENV) $(VIEW_CORNERS))
$(LANE_BUILD)/nce_lane_%.lib: $(LANE_BUILD)/7_abstract.inputs
	$(call stage_run,lane,$(LANE_BUILD),flow/common/abstract.tcl,7_abstract_$*,$(LANE_BUILD)/6_final.odb,,$(LANE_SDC),$*)
$(LANE_BUILD)/nce_lane.lef: $(LANE_BUILD)/nce_lane_ss.lib

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_ENV          := $(PLATFORM_DIR)
LANE_VIEW        := $(LANE_BUILD)/nce_lane.lef $(LANE_BUILD)/nce_lane_ss.lib
LANE_REPAIR_VIEW := $(LANE_BUILD)/nce_lane.lef $(foreach corner,$(REPAIR_CORNERS),$(LANE_BUILD)/nce_lane_$(corner).lib)

$(TOP_BUILD)/1_floorplan.inputs: $(LANE_VIEW) FORCE
	$(call stage_inputs,$(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) $(TOP_FLOORPLAN_INPUTS),$(TOP_ENV) $(PNR_TOP_SETTINGS))
$(TOP_BUILD)/1_floorplan.odb: export ROUTER_SETTINGS = $(PNR_TOP_SETTINGS)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.inputs
	$(call stage_run,top,$(TOP_BUILD),$(TOP_FLOORPLAN),1_floorplan,,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/2_pdn.inputs: $(TOP_BUILD)/1_floorplan.odb $(LANE_VIEW) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/grid.tcl flow/top/pdn.tcl,$(TOP_ENV))
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/top/pdn.tcl,2_pdn,$(TOP_BUILD)/1_floorplan.odb,,$(TOP_SDC))

$(TOP_BUILD)/3_scan.inputs: $(TOP_BUILD)/2_pdn.odb $(LANE_VIEW) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/scan.tcl,$(TOP_ENV))
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/scan.tcl,3_scan,$(TOP_BUILD)/2_pdn.odb,,$(TOP_SDC))

$(TOP_BUILD)/4_place.inputs: $(TOP_BUILD)/3_scan.odb $(LANE_VIEW) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/place.tcl flow/common/scan_stitch.tcl $(TOP_ANCHORS),$(TOP_ENV))
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/place.tcl,4_place,$(TOP_BUILD)/3_scan.odb,,$(TOP_SDC))

# Repair stages time the lanes at both repair corners
$(TOP_BUILD)/5_cts.inputs: $(TOP_CTS_INPUT) $(LANE_REPAIR_VIEW) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/report.tcl $(CTS_SCRIPT),$(TOP_ENV) $(REPAIR_CORNERS))
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.inputs
	$(call stage_run,top,$(TOP_BUILD),$(CTS_SCRIPT),5_cts,$(TOP_CTS_INPUT),,$(TOP_SDC),,$(REPAIR_CORNERS))

$(TOP_BUILD)/6_route.inputs: $(TOP_BUILD)/5_cts.odb $(LANE_REPAIR_VIEW) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/report.tcl flow/common/route.tcl,$(TOP_ENV) $(REPAIR_CORNERS))
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/route.tcl,6_route,$(TOP_BUILD)/5_cts.odb,,$(TOP_SDC),,$(REPAIR_CORNERS))

$(TOP_BUILD)/6_final.inputs: $(TOP_ROUTED) $(LANE_REPAIR_VIEW) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_REPAIR_VIEW) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/report.tcl flow/common/final.tcl,$(TOP_ENV) $(REPAIR_CORNERS))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/final.tcl,6_final,$(TOP_ROUTED),,$(TOP_SDC),,$(REPAIR_CORNERS))

# The lanes take their layout from the lane's own GDS. The reader looks for
# files from the DEF's folder, so the lane's views are given in full.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds flow/common/stream.py
	$(KLAYOUT) -zz -rd layout_def=$(TOP_BUILD)/6_final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd gds="$(abspath $(KIT_GDS) $(LANE_BUILD)/6_final.gds)" -r flow/common/stream.py \
	  > $(TOP_BUILD)/logs/6_stream.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/6_stream.log; exit 1; }

# Engine views for the chip, one corner a session, without the port drivers
LANE_ALL_VIEWS := $(LANE_BUILD)/nce_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_BUILD)/nce_lane_$(corner).lib)
$(TOP_BUILD)/7_abstract.inputs: $(TOP_BUILD)/6_final.odb $(LANE_ALL_VIEWS) FORCE
	$(call stage_inputs,$< $(TOP_SDC) $(LANE_ALL_VIEWS) $(COMMON_TCL) $(TOP_SETTINGS) flow/common/abstract.tcl,$(TOP_ENV) $(VIEW_CORNERS))
$(TOP_BUILD)/nce_top_%.lib: $(TOP_BUILD)/7_abstract.inputs
	$(call stage_run,top,$(TOP_BUILD),flow/common/abstract.tcl,7_abstract_$*,$(TOP_BUILD)/6_final.odb,,$(TOP_SDC),$*)
$(TOP_BUILD)/nce_top.lef: $(TOP_BUILD)/nce_top_ss.lib

# The lane is routed first, since the top reads its views
$(LANE_REPAIR_VIEW): $(LANE_BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

KIT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_LEFS := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS  := $(LANE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_BUILD)/nce_lane.lef

# Stage and settings under the floorplan check, its options, and the sets of
# bad copies that it runs beyond the common ones: column (the lane's SRAM
# column, pin layers and settings), spares (spare clusters and the chains
# around them) and clock (the top's clock pin)
FLOORPLAN_STAGE         ?= 4_place
FLOORPLAN_LANE_SETTINGS ?= flow/lane/settings.tcl
FLOORPLAN_TOP_SETTINGS  ?= flow/top/settings.tcl
FLOORPLAN_OPTIONS       ?=
FLOORPLAN_FAULTS        ?=
FLOORPLAN_SCAN_PIN_X    ?= 380000
FLOORPLAN_TOP_REQUIRED  ?=

FLOORPLAN_LANE_DEF = $(LANE_BUILD)/$(FLOORPLAN_STAGE).def
FLOORPLAN_TOP_DEF  = $(TOP_BUILD)/$(FLOORPLAN_STAGE).def

# $(call floorplan_lane,DEF,EXTRA_SETTINGS) and $(call floorplan_top,DEF)
floorplan_lane = $(PYTHON) scripts/check_floorplan.py --level lane --def $(1) \
  $(addprefix --settings ,$(FLOORPLAN_LANE_SETTINGS) $(2)) $(addprefix --lef ,$(LANE_LEFS)) $(FLOORPLAN_OPTIONS)
floorplan_top = $(PYTHON) scripts/check_floorplan.py --level top --def $(1) \
  $(addprefix --settings ,$(FLOORPLAN_TOP_SETTINGS)) $(addprefix --lef ,$(TOP_LEFS)) $(FLOORPLAN_OPTIONS)

# $(call drop_cells,PREFIX,DEF,COPY): the copy lacks the components so named
drop_cells = awk 'NR == FNR {if (/^COMPONENTS /) c = 1; if (/^END COMPONENTS/) c = 0; if (c && $$2 ~ /^$(1)/) n++; next} \
  /^COMPONENTS /{c = 1; $$2 -= n} /^END COMPONENTS/{c = 0} !(c && $$2 ~ /^$(1)/)' $(2) $(2) > $(3)

# $(call fault_lines,NAME,PATTERNS): a caught bad copy names every fault
fault_lines = for fault in $(2); do grep -E "^FAIL $$fault" $(CHECKS)/bad/$(1).txt \
  || { echo "$(1): no FAIL line for $$fault"; exit 1; }; done

# Lane: SRAMs off the edge, off the column and turned, no channel blockage,
# a bus port on the twins' layer; settings with a narrow channel and no
# outer edge; settings that source a missing file or themselves
define floorplan_column_faults
	@awk '/^BLOCKAGES /{print "BLOCKAGES 0 ;"; skip = 1; next} /^END BLOCKAGES/{skip = 0} skip {next} \
	  $$3 == "fakeram7_64x256" && /FIXED/ {sram++; if (sram == 1) $$10 = "N"; if (sram == 2) $$7 += 1000; if (sram == 3) $$8 += 1000} \
	  {print}' $(FLOORPLAN_LANE_DEF) | sed '/^    - lin_data\[0\] /,/FIXED/ s/LAYER M6/LAYER M4/' > $(LANE_BUILD)/column_faults.def
	$(call expect_failure,floorplan_column,$(call floorplan_lane,$(LANE_BUILD)/column_faults.def),^FAIL macro [^ ]+ is 1.00 um off)
	@$(call fault_lines,floorplan_column,'macro [^ ]+ is 1.00 um off the west core edge' 'macro [^ ]+ starts at y' \
	  'pin channel beside the SRAM column is not kept sparse' 'pin lin_data\[0\] on M4$(comma) not M6')
	@printf 'set macro_channel 8.0\nset outer_edge north\n' > $(LANE_BUILD)/narrow_settings.tcl
	$(call expect_failure,floorplan_settings,$(call floorplan_lane,$(FLOORPLAN_LANE_DEF),$(LANE_BUILD)/narrow_settings.tcl),^FAIL settings: pin)
	@$(call fault_lines,floorplan_settings,'settings: pin-access channel 8.0 um' 'settings: outer edge north')
	@printf 'source $$::env(FLOW_DIR)/lane_none/settings.tcl\n' > $(LANE_BUILD)/unread_settings.tcl
	$(call expect_failure,floorplan_unread,$(call floorplan_lane,$(FLOORPLAN_LANE_DEF),$(LANE_BUILD)/unread_settings.tcl),cannot read input)
	@printf 'source $$::env(FLOW_DIR)/$(notdir $(LANE_BUILD))/loop_settings.tcl\n' > $(LANE_BUILD)/loop_settings.tcl
	$(call expect_failure,floorplan_loop,$(call floorplan_lane,$(FLOORPLAN_LANE_DEF),$(LANE_BUILD)/loop_settings.tcl),cannot read input)
endef

# Spare cells: none; one flop renamed as a functional flop off the chains;
# the central cluster gone; the central cluster alone; and one fault in each
# of several clusters, among them a chain flop swapped with a spare flop
define floorplan_spare_faults
	@$(call drop_cells,spare_[0-9]+_,$(FLOORPLAN_LANE_DEF),$(LANE_BUILD)/no_spares.def)
	$(call expect_failure,spares_none,$(call floorplan_lane,$(LANE_BUILD)/no_spares.def),^FAIL spare count: no spare clusters)
	@$(call fault_lines,spares_none,'spare count: 0 cells' 'spare spread: no complete cluster')
	@sed 's/spare_1_flop1/u_out.hold_valid_q/g' $(FLOORPLAN_LANE_DEF) > $(LANE_BUILD)/renamed_spare.def
	$(call expect_failure,spares_renamed,$(call floorplan_lane,$(LANE_BUILD)/renamed_spare.def),^FAIL 2 scan flops in no chain)
	@$(call fault_lines,spares_renamed,'2 scan flops not on scan_en' 'spare cluster 1 lacks flop1')
	@$(call drop_cells,spare_0_,$(FLOORPLAN_LANE_DEF),$(LANE_BUILD)/no_cluster.def)
	$(call expect_failure,spares_cluster,$(call floorplan_lane,$(LANE_BUILD)/no_cluster.def),^FAIL spare clusters: numbers \[0\] missing)
	@$(call drop_cells,spare_[1-9][0-9]*_,$(FLOORPLAN_LANE_DEF),$(LANE_BUILD)/one_cluster.def)
	$(call expect_failure,spares_spread,$(call floorplan_lane,$(LANE_BUILD)/one_cluster.def),^FAIL spare spread: row site)
	@awk 'NR == FNR {if (/^COMPONENTS /) c = 1; if (/^END COMPONENTS/) c = 0; \
	    if (c && $$2 !~ /^spare_/ && !($$3 in first)) first[$$3] = $$2; if ($$2 == "spare_7_flop0") master = $$3; next} \
	  FNR == 1 {flop = first[master]} \
	  {for (i = 1; i <= NF; i++) if ($$i == flop) {$$i = "spare_7_flop0"} else if ($$i == "spare_7_flop0") {$$i = flop}} \
	  $$1 == "-" && $$2 == "spare_8_ao22" {$$7 += ($$7 > 50000) ? -20000 : 20000} {print}' $(FLOORPLAN_LANE_DEF) $(FLOORPLAN_LANE_DEF) \
	  | sed -e '/^    - spare_2_nand2 /s/+ FIXED/+ PLACED/' -e 's/^\(    - spare_3_nor2 \)NOR2x1/\1NAND2x1/' \
	    -e 's/ ( spare_4_inv A )//' -e 's/( spare_5_buf A )/& ( spare_5_buf Y )/' \
	    -e 's/ ( spare_6_flop0 CLK )//' -e 's/( spare_6_flop0 D )/& ( spare_6_flop0 CLK )/' \
	    -e 's/spare_9_xor2/spare_9_mux2/g' -e 's/^\(    - spare_10_flop1 \)[^ ]*/\1DFFHQNx1_ASAP7_75t_R/' \
	  > $(LANE_BUILD)/broken_spares.def
	$(call expect_failure,spares_broken,$(call floorplan_lane,$(LANE_BUILD)/broken_spares.def),^FAIL spare_2_nand2 is PLACED)
	@$(call fault_lines,spares_broken,'spare_3_nor2 is NAND2x1' 'spare_4_inv/A is not on the tie of cluster 4' \
	  'spare_5_buf/Y is connected' 'spare_6_flop0/CLK is not on a clock net' '1 spare flops in scan chains' \
	  'spare cluster 8 spreads over' 'spare cell spare_9_mux2 has no cluster role' 'spare_10_flop1 is DFFHQNx1')
endef

# Top: the clock pin a few tracks off the die's middle
define floorplan_clock_faults
	@if [ -f $(FLOORPLAN_TOP_DEF) ]; then \
	  awk '/^    - clk /{moved = 1} moved && /(PLACED|FIXED) \(/{$$4 += 5000; moved = 0} {print}' \
	    $(FLOORPLAN_TOP_DEF) > $(TOP_BUILD)/moved_clock_pin.def; \
	  if $(call floorplan_top,$(TOP_BUILD)/moved_clock_pin.def) > $(TOP_BUILD)/moved_clock_pin.log; \
	  then echo "check passed a clock pin off the middle"; exit 1; \
	  elif grep '^FAIL clk at x' $(TOP_BUILD)/moved_clock_pin.log; then echo "clock pin off the middle caught"; \
	  else cat $(TOP_BUILD)/moved_clock_pin.log; echo "clock pin off the middle failed for another reason"; exit 1; fi; fi
endef

# Copies of the lane with one outer-edge pin moved, and with rows a fifth
# shorter, must fail the check, and so must a top with a lane's scan pin
# moved into the centre
floorplan-check: $(LANE_BUILD)/$(FLOORPLAN_STAGE).odb
	$(call floorplan_lane,$(FLOORPLAN_LANE_DEF))
	@sed '/^    - fto_lin_data\[0\] /,/FIXED/ s/FIXED ( \([0-9]*\) \([0-9]*\) )/FIXED ( \1 1000 )/' \
	  $(FLOORPLAN_LANE_DEF) > $(LANE_BUILD)/moved_pin.def
	@if $(call floorplan_lane,$(LANE_BUILD)/moved_pin.def) > $(LANE_BUILD)/moved_pin.log; \
	  then echo "check passed a moved pin"; exit 1; else echo "moved pin caught"; fi
	@awk '/^ROW /{$$8 = int($$8 * 0.8)} {print}' $(FLOORPLAN_LANE_DEF) > $(LANE_BUILD)/short_rows.def
	@if $(call floorplan_lane,$(LANE_BUILD)/short_rows.def) > $(LANE_BUILD)/short_rows.log; \
	  then echo "check passed a smaller core"; exit 1; \
	  elif grep -q '^FAIL utilization' $(LANE_BUILD)/short_rows.log; then echo "smaller core caught"; \
	  else cat $(LANE_BUILD)/short_rows.log; echo "smaller core failed for another reason"; exit 1; fi
	$(if $(filter column,$(FLOORPLAN_FAULTS)),$(floorplan_column_faults))
	$(if $(filter spares,$(FLOORPLAN_FAULTS)),$(floorplan_spare_faults))
	@if [ -f $(FLOORPLAN_TOP_DEF) ]; then \
	  $(call floorplan_top,$(FLOORPLAN_TOP_DEF)) || exit 1; \
	  awk '/^    - scan_in\[8\] /{moved = 1} moved && /PLACED \(/{sub(/PLACED \( [0-9]+/, "PLACED ( $(FLOORPLAN_SCAN_PIN_X)"); moved = 0} {print}' \
	    $(FLOORPLAN_TOP_DEF) > $(TOP_BUILD)/moved_scan_pin.def; \
	  if $(call floorplan_top,$(TOP_BUILD)/moved_scan_pin.def) > $(TOP_BUILD)/moved_scan_pin.log; \
	  then echo "check passed a scan pin moved into the centre"; exit 1; \
	  elif grep -q '^FAIL scan pin scan_in\[8\]' $(TOP_BUILD)/moved_scan_pin.log; then echo "moved scan pin caught"; \
	  else cat $(TOP_BUILD)/moved_scan_pin.log; echo "moved scan pin failed for another reason"; exit 1; fi; \
	elif [ -n "$(FLOORPLAN_TOP_REQUIRED)" ]; then echo "no $(FLOORPLAN_TOP_DEF) to check"; exit 1; \
	else echo "no $(FLOORPLAN_TOP_DEF), so the top is not checked"; fi
	$(if $(filter clock,$(FLOORPLAN_FAULTS)),$(floorplan_clock_faults))

# $(call picture,DEF,LEFS,PNG,MARKERS): drawn once its inputs are there.
# Congestion pictures mark the global route's overflowing edges on the tree's
# placement.
picture = if [ -f $(1) ] $(if $(4),&& [ -f $(4) ]); then \
	$(PYTHON) scripts/layout_picture.py --def $(1) $(addprefix --lef ,$(2)) $(if $(4),--markers $(4)) --out $(3); fi

# Clock tree depth by unit and the length of the top's lane bus nets, for the
# run records
.PHONY: clock-depth bus-length
clock-depth: $(TOP_BUILD)/6_final.odb
	DATABASE=$< $(call pnr_run,scripts/clock_depth.tcl,$(TOP_BUILD)/reports/clock_depth.log)
	@grep -A1000 '^unit ' $(TOP_BUILD)/reports/clock_depth.log

bus-length: $(TOP_BUILD)/6_final.odb
	$(PYTHON) scripts/bus_length.py --def $(TOP_BUILD)/6_final.def

pictures: $(LANE_BUILD)/4_place.odb
	@$(call picture,$(LANE_BUILD)/4_place.def,$(LANE_LEFS),$(LANE_BUILD)/lane_place.png)
	@$(call picture,$(LANE_BUILD)/5_cts.def,$(LANE_LEFS),$(LANE_BUILD)/lane_congestion.png,$(LANE_BUILD)/reports/6_congestion.rpt)
	@$(call picture,$(LANE_BUILD)/6_final.def,$(LANE_LEFS),$(LANE_BUILD)/lane_route.png)
	@$(call picture,$(TOP_BUILD)/4_place.def,$(TOP_LEFS),$(TOP_BUILD)/top_place.png)
	@$(call picture,$(TOP_BUILD)/5_cts.def,$(TOP_LEFS),$(TOP_BUILD)/top_congestion.png,$(TOP_BUILD)/reports/6_congestion.rpt)
	@$(call picture,$(TOP_BUILD)/6_final.def,$(TOP_LEFS),$(TOP_BUILD)/top_route.png)
	@if [ -f $(LANE_BUILD)/6_final.def ]; then \
	  $(PYTHON) scripts/floorplan_picture.py --def $(LANE_BUILD)/6_final.def $(addprefix --lef ,$(LANE_LEFS)) \
	    --width 800 --out $(LANE_BUILD)/lane_floorplan.png; \
	else echo "no $(LANE_BUILD)/6_final.def, so no lane floorplan picture"; fi
	@if [ -f $(TOP_BUILD)/6_final.def ]; then \
	  $(PYTHON) scripts/floorplan_picture.py --def $(TOP_BUILD)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
	    --width 1600 --out $(TOP_BUILD)/top_floorplan.png; \
	else echo "no $(TOP_BUILD)/6_final.def, so no top floorplan picture"; fi

floorplan-lane: $(LANE_BUILD)/2_pdn.odb
place-lane: $(LANE_BUILD)/4_place.odb
cts-lane: $(LANE_BUILD)/5_cts.odb
route-lane: $(LANE_BUILD)/6_final.odb
final-lane: $(LANE_BUILD)/6_final.gds abstract-lane
abstract-lane: $(LANE_BUILD)/nce_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_BUILD)/nce_lane_$(corner).lib)
floorplan-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
cts-top: $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_route.odb
final-top: $(TOP_BUILD)/6_final.gds
abstract-top: $(TOP_BUILD)/nce_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/nce_top_$(corner).lib)
