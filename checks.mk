# ------------------------------------------------------------------------------
# checks.mk : simulation, proof, cell mix, clock and flat timing checks
# ------------------------------------------------------------------------------

ifndef pnr_run
include tools/pnr.mk
endif
include tools/sim.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
STA          ?= sta

CHECKS       ?= build/checks
CHECK_LANE   ?= build/lane
CHECK_TOP    ?= build/top
CHECK_DESIGN ?= designs/nce_top.json
CHECK_SDC    ?= constraints/nce_top.sdc
CHECK_MIX_OPTIONS ?=
KIT_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
CHECK_LEFS   := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(KIT_LEF_DIR)/$(macro).lef)

# ------------------------------------------------------------------------------
# Layouts under check
# ------------------------------------------------------------------------------

# Each level is checked on its routed layout once that exists, else on its
# placed one. Placed layouts carry parasitics estimated from placement, routed
# ones the extracted SPEF beside the DEF.
LANE_STAGE ?= $(if $(wildcard $(CHECK_LANE)/6_final.def),6_final,4_place)
TOP_STAGE  ?= $(if $(wildcard $(CHECK_TOP)/6_final.def),6_final,4_place)

check_dir  = $(if $(filter top,$(1)),$(CHECK_TOP),$(CHECK_LANE))
check_spef = $(if $(filter 4_place,$(2)),$(CHECKS)/layout/$(1)_4_place.estimate.spef,$(call check_dir,$(1))/$(2).spef)

CHECK_LANE_DEF     := $(CHECK_LANE)/$(LANE_STAGE).def
CHECK_TOP_DEF      := $(CHECK_TOP)/$(TOP_STAGE).def
CHECK_LANE_NETLIST := $(CHECKS)/layout/lane_$(LANE_STAGE).v
CHECK_TOP_NETLIST  := $(CHECKS)/layout/top_$(TOP_STAGE).v
CHECK_LANE_SPEF    ?= $(call check_spef,lane,$(LANE_STAGE))
CHECK_TOP_SPEF     ?= $(call check_spef,top,$(TOP_STAGE))

# $(call layout_netlist,LEVEL,STAGE): netlist and estimated parasitics of a DEF
define layout_netlist
	@mkdir -p $(@D)
	@echo "netlist: $(1) $(2)"
	@FLOW_DIR=flow LEVEL=$(1) LANE_BUILD=$(CHECK_LANE) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(call check_dir,$(1))/$(2).def \
	  VERILOG=$(CHECKS)/layout/$(1)_$(2).v SPEF=$(CHECKS)/layout/$(1)_$(2).estimate.spef \
	  $(call pnr_run,scripts/layout_netlist.tcl,$(CHECKS)/layout/$(1)_$(2).log)
endef

$(CHECKS)/layout/lane_%.v $(CHECKS)/layout/lane_%.estimate.spef: $(CHECK_LANE)/%.def scripts/layout_netlist.tcl
	$(call layout_netlist,lane,$*)

# The top reads the lane's LEF as it stands, so that a check never starts the flow
$(CHECKS)/layout/top_%.v $(CHECKS)/layout/top_%.estimate.spef: $(CHECK_TOP)/%.def scripts/layout_netlist.tcl
	$(call layout_netlist,top,$*)

# ------------------------------------------------------------------------------
# Runs and expected failures
# ------------------------------------------------------------------------------

# $(call run_check,NAME,COMMAND): keeps the figures and the command's status
define run_check
	@mkdir -p $(CHECKS)
	@status=0; $(2) > $(CHECKS)/$(1).txt 2>&1 || status=$$?; cat $(CHECKS)/$(1).txt; exit $$status
endef

comma := ,

# $(call expect_failure,NAME,COMMAND,PATTERN): passes only when the command
# fails and its output names the fault
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@if $(2) > $(CHECKS)/bad/$(1).txt 2>&1; then \
	  cat $(CHECKS)/bad/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '$(strip $(3))' $(CHECKS)/bad/$(1).txt || { cat $(CHECKS)/bad/$(1).txt; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): bad input caught"
endef

.PHONY: checks checks-bad check-scan check-xprop check-d5 check-fields check-fields-bad check-mix check-clock check-flat \
        check-scan-bad check-xprop-bad check-d5-bad check-mix-bad check-clock-bad check-flat-bad

checks: check-scan check-xprop check-d5 check-mix check-clock check-flat
checks-bad: check-scan-bad check-xprop-bad check-d5-bad check-mix-bad check-clock-bad check-flat-bad

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The lane alone has its 8 chains, the flat top all 40. The spare flops of the
# layouts that have them stay off the chains and are exempted by exact name.
SPARE_FLOPS := spare_[0-9]+_flop[01]

check-scan: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call run_check,scan_lane,$(PYTHON) scripts/scan_shift.py --name scan_lane --top nce_lane --chains 8 \
	  --netlist $(CHECK_LANE_NETLIST) $(addprefix --model ,$(MACRO_MODELS)) --cells $(KIT_MODELS) \
	  --simulator '$(SIM_GATE)' --spares '$(SPARE_FLOPS)' --work $(CHECKS)/scan_lane)
	$(call run_check,scan_top,$(PYTHON) scripts/scan_shift.py --name scan_top --top nce_top --chains 40 \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST) $(addprefix --model ,$(MACRO_MODELS)) \
	  --cells $(KIT_MODELS) --simulator '$(SIM_GATE)' --spares '$(SPARE_FLOPS)' --work $(CHECKS)/scan_top)

check-scan-bad:
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py --name scan_case --top scan_case --chains 2 \
	  --netlist tests/cases/scan_broken.v --cells $(KIT_MODELS) --simulator '$(SIM_GATE)' \
	  --work $(CHECKS)/bad/scan_shift,FAIL chain 1:)
	$(call run_check,scan_spare_kept,$(PYTHON) scripts/scan_shift.py --name scan_spare --top scan_spare_kept \
	  --chains 1 --netlist tests/cases/scan_spare.v --cells $(KIT_MODELS) --simulator '$(SIM_GATE)' \
	  --spares '$(SPARE_FLOPS)' --work $(CHECKS)/bad/scan_spare_kept)
	$(call expect_failure,scan_spare_lost,$(PYTHON) scripts/scan_shift.py --name scan_spare --top scan_spare_lost \
	  --chains 1 --netlist tests/cases/scan_spare.v --cells $(KIT_MODELS) --simulator '$(SIM_GATE)' \
	  --spares '$(SPARE_FLOPS)' --work $(CHECKS)/bad/scan_spare_lost,FAIL chains hold 2 flops of 3)

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

check-xprop: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call run_check,xprop_rtl,$(PYTHON) scripts/four_state.py --name xprop_rtl --design $(CHECK_DESIGN) \
	  --cells $(KIT_MODELS) --simulator '$(SIM_RTL)' --work $(CHECKS)/xprop_rtl)
	$(call run_check,xprop_netlist,$(PYTHON) scripts/four_state.py --name xprop_netlist --design $(CHECK_DESIGN) \
	  --source $(CHECK_TOP_NETLIST) --source $(CHECK_LANE_NETLIST) --cells $(KIT_MODELS) \
	  --simulator '$(SIM_GATE)' --work $(CHECKS)/xprop_netlist)

check-xprop-bad:
	$(call expect_failure,four_state,$(PYTHON) scripts/four_state.py --name xprop_case --design designs/nce_top.json \
	  --source tests/cases/four_state_unreset.sv --source tests/cases/four_state_lane.sv --cells $(KIT_MODELS) \
	  --simulator '$(SIM_RTL)' --work $(CHECKS)/bad/four_state,FAIL unknown cpl_valid)

# ------------------------------------------------------------------------------
# CLOSE mode behind a parked read (design review D5)
# ------------------------------------------------------------------------------

# A checker bound into the sequencer counts the cycles of the state and fails
# on an own read while the parked read waits. The ops case never reaches it.
PARKED_CLOSE_DESIGN ?= designs/nce_top.json
parked_close = $(PYTHON) scripts/parked_close.py --name $(1) --design $(PARKED_CLOSE_DESIGN) \
	--case tests/cases/$(2).hex --cells $(KIT_MODELS) --simulator '$(SIM_RTL)' --work $(3)

check-d5:
	$(call run_check,parked_close,$(call parked_close,parked_close,order,$(CHECKS)/parked_close))

check-d5-bad:
	$(call expect_failure,parked_close,$(call parked_close,parked_close_ops,ops,$(CHECKS)/bad/parked_close), \
	  FAIL no cycle of CLOSE mode behind a parked read)

# ------------------------------------------------------------------------------
# Completion record fields, equivalence of the mutant that loads them always
# ------------------------------------------------------------------------------

# Each invariant of the proof is one induction task, and the two queue
# invariants one task per entry. Three cover tasks reach a written record
# under the assumptions of the tasks. The bad input is the mutant that never
# loads the fields, which must fail from reset.
FIELDS         := $(CHECKS)/record_fields
FIELD_THREADS  ?= 4
FIELD_SOURCES  := formal/record_fields.sby formal/record_fields.sv formal/models.sv rtl/top/nce_top_pkg.sv \
                  rtl/top/nce_dq_seq.sv rtl/top/nce_order_lines.sv rtl/top/nce_cpl.sv
FIELD_TASKS    := $(addprefix lemma,$(shell seq 0 17) 20) $(addprefix line,$(shell seq 0 31)) \
                  $(addprefix token,$(shell seq 0 31)) reach0 reach1 reach20
FIELD_PASSED   := $(addprefix $(FIELDS)/,$(addsuffix .passed,$(FIELD_TASKS)))

field_defines = $(strip $(if $(filter lemma%,$(1)),-D LEMMA=$(patsubst lemma%,%,$(1))) \
	$(if $(filter line%,$(1)),-D LEMMA=18 -D ENTRY=$(patsubst line%,%,$(1))) \
	$(if $(filter token%,$(1)),-D LEMMA=19 -D ENTRY=$(patsubst token%,%,$(1))) \
	$(if $(filter reach%,$(1)),-D LEMMA=$(patsubst reach%,%,$(1)) -D REACH) \
	$(if $(filter load_never,$(1)),-D LEMMA=0 -D LOAD_NEVER))

# $(call field_task,TASK,MODE,DEPTH): one proof task in its own folder
define field_task
	@mkdir -p $(FIELDS)
	@sed -e 's|@MODE@|$(2)|' -e 's|@DEPTH@|$(3)|' -e 's|@DEFINES@|$(call field_defines,$(1))|' \
	  -e 's|@ROOT@|$(CURDIR)|' formal/record_fields.sby > $(FIELDS)/$(1).sby
	@status=0; sby -f $(FIELDS)/$(1).sby > $(FIELDS)/$(1).log 2>&1 || status=$$?; \
	  echo "$(1): $$(grep -o 'DONE ([A-Z]*' $(FIELDS)/$(1).log | tail -n 1 | cut -c 7-)"; exit $$status
endef

$(FIELDS)/%.passed: $(FIELD_SOURCES)
	$(call field_task,$*,prove,1)
	@touch $@

# Covers show that the assumptions of a task leave written records reachable
$(FIELDS)/reach%.passed: $(FIELD_SOURCES)
	$(call field_task,reach$*,cover,20)
	@touch $@

check-fields:
	@mkdir -p $(FIELDS)
	@$(MAKE) --no-print-directory -s -k -j $(FIELD_THREADS) $(FIELD_PASSED) > $(CHECKS)/record_fields.txt 2>&1 || true
	@passed=0; for task in $(FIELD_PASSED); do if [ -e $$task ]; then passed=$$((passed + 1)); fi; done; \
	  echo "record_fields_tasks_passed $$passed of $(words $(FIELD_TASKS))" >> $(CHECKS)/record_fields.txt; \
	  cat $(CHECKS)/record_fields.txt; test $$passed -eq $(words $(FIELD_TASKS))

check-fields-bad:
	$(call expect_failure,record_fields,$(MAKE) --no-print-directory field-load-never,load_never: FAIL)

.PHONY: field-load-never
field-load-never:
	$(call field_task,load_never,bmc,24)

# ------------------------------------------------------------------------------
# Replay count of the ECO, wrap modulo 2^32
# ------------------------------------------------------------------------------

# The harness holds the resets inactive and gives the patched register no
# initial value, so one induction task covers every count and a cover task
# reaches all ones followed by zero. The bad input is a mutant that saturates
# at all ones, made from the patched register by one expression.
WRAP        := $(CHECKS)/replay_wrap
WRAP_RTL    := $(ECO_SRC)/rtl/top
WRAP_MUTANT := $(WRAP)/saturate_rtl

# $(call replay_wrap,TASK,MODE,DEPTH,RTL): one task in its own folder, with its verdict
replay_wrap = (mkdir -p $(WRAP) && sed -e 's|@MODE@|$(2)|' -e 's|@DEPTH@|$(3)|' -e 's|@RTL@|$(abspath $(4))|' \
	-e 's|@ROOT@|$(CURDIR)|' formal/replay_wrap.sby > $(WRAP)/$(1).sby || exit 1; \
	status=0; sby -f $(WRAP)/$(1).sby > $(WRAP)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): $$(grep -o 'DONE ([A-Z]*' $(WRAP)/$(1).log | tail -n 1 | cut -c 7-)"; \
	grep -o 'failed assertion [^ ]*' $(WRAP)/$(1).log | sort -u; exit $$status)

.PHONY: check-replay-wrap check-replay-wrap-bad
check-replay-wrap: $(ECO_SRC)/patched
	@mkdir -p $(WRAP)
	@passed=0; { \
	  if $(call replay_wrap,prove,prove,3,$(WRAP_RTL)); then passed=$$((passed + 1)); fi; \
	  if $(call replay_wrap,reach,cover,6,$(WRAP_RTL)); then passed=$$((passed + 1)); fi; \
	  echo "replay_wrap_tasks_passed $$passed of 2"; } > $(CHECKS)/replay_wrap.txt 2>&1; \
	  cat $(CHECKS)/replay_wrap.txt; test $$passed -eq 2

check-replay-wrap-bad: $(ECO_SRC)/patched
	@mkdir -p $(WRAP_MUTANT)
	@cp $(WRAP_RTL)/nce_top_pkg.sv $(WRAP_MUTANT)/
	@sed -e 's/<= replay_count + /<= (\&replay_count) ? replay_count : replay_count + /' \
	  $(WRAP_RTL)/nce_dq_regs.sv > $(WRAP_MUTANT)/nce_dq_regs.sv
	$(call expect_failure,replay_wrap,$(call replay_wrap,saturate,prove,3,$(WRAP_MUTANT)), \
	  failed assertion replay_wrap.wrap_to_zero)

# ------------------------------------------------------------------------------
# Failed lines at the line release
# ------------------------------------------------------------------------------

# Two case files of the patched tree, also part of the replay run, are run on
# their own because a hang ends a run. The bad input is the patched tree with
# release 1.1's ordering check, whose four-slot failure table hangs the first
# and lets a failed line behind an end marker be written.
ORDER_RELEASE := $(CHECKS)/order_release
ORDER_FAULTY  := $(ORDER_RELEASE)/faulty
ORDER_PATCH   := eco/order_release.patch
ORDER_FILES   := nce_order.sv nce_order_lines.sv nce_top.sv
ORDER_HANG    := ERROR cycle [0-9]+: (hang: no transfer|watchdog: no end)
ORDER_STALE   := ERROR cycle [0-9]+: (descriptor [0-9]+ record [0-9a-f]{16}$(comma) expected [0-9a-f]{13}4[0-9a-f]{2}|unexpected write of line)

# $(call order_case,NAME,CASE,WORK,OPTIONS): one case file of the patched tree
order_case = $(PYTHON) scripts/bench_case.py --name $(1) --design designs/nce_top_eco.json --case $(2) \
	--cells $(KIT_MODELS) --simulator '$(SIM_RTL)' --work $(3) $(4)

.PHONY: check-order-release check-order-release-bad
check-order-release: $(ECO_SRC)/patched
	$(call run_check,order_release_fail,$(call order_case,order_release_fail,release_fail,$(ORDER_RELEASE)/fail))
	$(call run_check,order_release_marker,$(call order_case,order_release_marker,release_marker,$(ORDER_RELEASE)/marker))

check-order-release-bad: $(ECO_SRC)/patched
	@rm -rf $(ORDER_FAULTY)
	@mkdir -p $(ORDER_FAULTY)/release
	@cp -r $(ECO_TREES) $(ORDER_FAULTY)/release/
	@cd $(ORDER_FAULTY)/release && for patch in $(filter-out $(ORDER_PATCH),$(ECO_PATCH)); do \
	  patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(ORDER_FAULTY)/
	@for file in $(ORDER_FILES); do \
	  cp $(ORDER_FAULTY)/release/rtl/top/$$file $(ORDER_FAULTY)/rtl/top/$$file || exit 1; \
	  if cmp -s $(ECO_SRC)/rtl/top/$$file $(ORDER_FAULTY)/rtl/top/$$file; then \
	    echo "$$file: release 1.1 has the patched file"; exit 1; fi; done
	$(call expect_failure,order_release_fail,$(call order_case,order_release_fail,release_fail, \
	  $(ORDER_FAULTY)/fail,--tree $(ORDER_FAULTY)),$(ORDER_HANG))
	$(call expect_failure,order_release_marker,$(call order_case,order_release_marker,release_marker, \
	  $(ORDER_FAULTY)/marker,--tree $(ORDER_FAULTY)),$(ORDER_STALE))

# ------------------------------------------------------------------------------
# Cell mix, utilization and channels
# ------------------------------------------------------------------------------

check-mix: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	$(call run_check,cell_mix,$(PYTHON) scripts/cell_mix.py --lane-def $(CHECK_LANE_DEF) --top-def $(CHECK_TOP_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_LANE)/nce_lane.lef) $(CHECK_MIX_OPTIONS))

check-mix-bad:
	$(call expect_failure,cell_mix,$(PYTHON) scripts/cell_mix.py --lane-def tests/cases/cell_mix_lane.def \
	  --top-def tests/cases/cell_mix_top.def $(addprefix --lef ,$(CHECK_LEFS) tests/cases/cell_mix_lane.lef), \
	  FAIL lane: hold cells take)
	$(call expect_failure,cell_mix_ceiling,$(PYTHON) scripts/cell_mix.py --lane-def tests/cases/cell_mix_lane.def \
	  --top-def tests/cases/cell_mix_top.def $(addprefix --lef ,$(CHECK_LEFS) tests/cases/cell_mix_lane.lef) \
	  --lane-utilization-max 0.2,FAIL lane utilization 0.28%$(comma) at most 0.2%)

# ------------------------------------------------------------------------------
# Clock and flat timing
# ------------------------------------------------------------------------------

# $(call flat_session,SCRIPT,CORNER,MODE,LAYOUT,SDC,REPORTS): one corner a
# session and one thread each. LAYOUT lists the top and lane netlists and then
# their SPEFs.
flat_session = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LANE_BUILD=$(CHECK_LANE) CORNER=$(2) MODE=$(3) SPARE_FLOPS='$(SPARE_FLOPS)' \
	TOP_NETLIST=$(word 1,$(4)) LANE_NETLIST=$(word 2,$(4)) TOP_SPEF=$(word 3,$(4)) LANE_SPEF=$(word 4,$(4)) \
	SDC=$(strip $(5)) REPORTS=$(6) $(STA) -threads 1 -no_init -no_splash -exit scripts/$(1).tcl

CHECK_LAYOUT := $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_SPEF)
CASE_LAYOUT  := tests/cases/clock_case_top.v tests/cases/clock_case_lane.v tests/cases/clock_case.spef tests/cases/clock_case.spef
SCAN_EN_CASE := tests/cases/scan_en_case_top.v tests/cases/scan_en_case_lane.v tests/cases/clock_case.spef \
                tests/cases/clock_case.spef
SCAN_EN_SPARE := tests/cases/scan_en_case_top.v tests/cases/scan_en_spare_lane.v tests/cases/clock_case.spef \
                 tests/cases/clock_case.spef

# Insertion and skew limits hold at both corners, each a session of its own,
# run side by side
check-clock: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)/clock
	@status=0; \
	  for corner in slow fast; do \
	    ( $(call flat_session,clock_report,$$corner,func,$(CHECK_LAYOUT),$(CHECK_SDC),$(CHECKS)/clock) \
	      > $(CHECKS)/clock/$$corner.log 2>&1 ) & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	  grep -h -v '^Warning' $(CHECKS)/clock/slow.log $(CHECKS)/clock/fast.log | tee $(CHECKS)/clock.txt; \
	  exit $$status

# The four sessions run side by side, one thread each. The shift sessions
# also time the scan enable from its port at the shift period.
check-flat: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	  for mode in func shift; do for corner in slow fast; do \
	    ( $(call flat_session,flat_timing,$$corner,$$mode,$(CHECK_LAYOUT),$(CHECK_SDC),$(CHECKS)/flat) \
	      > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 ) & \
	  done; done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	  grep -h -v '^Warning' $(CHECKS)/flat/*_*.log | tee $(CHECKS)/flat.txt; \
	  exit $$status

check-clock-bad:
	$(call expect_failure,clock_report_slow,$(call flat_session,clock_report,slow,func,$(CASE_LAYOUT), \
	  tests/cases/clock_case.sdc,$(CHECKS)/bad/clock_report),FAIL slow skew)
	$(call expect_failure,clock_report_fast,$(call flat_session,clock_report,fast,func,$(CASE_LAYOUT), \
	  tests/cases/clock_case.sdc,$(CHECKS)/bad/clock_report),FAIL fast skew)

check-flat-bad:
	$(call expect_failure,flat_timing,$(call flat_session,flat_timing,slow,func,$(CASE_LAYOUT), \
	  tests/cases/clock_case.sdc,$(CHECKS)/bad/flat_timing),flat_func_slow_setup_wns_ps -)
	$(call expect_failure,scan_en_slow,$(call flat_session,flat_timing,slow,shift,$(SCAN_EN_CASE), \
	  tests/cases/scan_en_case.sdc,$(CHECKS)/bad/scan_en),flat_scan_en_slow_setup_wns_ps -)
	$(call expect_failure,scan_en_fast,$(call flat_session,flat_timing,fast,shift,$(SCAN_EN_CASE), \
	  tests/cases/scan_en_case.sdc,$(CHECKS)/bad/scan_en),flat_scan_en_fast_hold_wns_ps -)
	$(call expect_failure,scan_en_spare,$(call flat_session,flat_timing,slow,shift,$(SCAN_EN_SPARE), \
	  tests/cases/scan_en_case.sdc,$(CHECKS)/bad/scan_en_spare),first u_lane[0-3]/held/SE)
	@grep -q '^flat_scan_en_slow_spare_se_pins 4$$' $(CHECKS)/bad/scan_en_spare.txt && \
	  grep -q '^flat_scan_en_slow_untimed_se_pins 4$$' $(CHECKS)/bad/scan_en_spare.txt || \
	  { echo "scan_en_spare: spare and tied flops not counted apart"; exit 1; }

# ------------------------------------------------------------------------------
# Port-register clock arrival against release 1.1
# ------------------------------------------------------------------------------

# The mean arrival of each interface's port registers, at both corners, stays
# within 10 ps of release 1.1. The check reads the reports that check-clock
# leaves and never starts it. The bad input is the reference written back as
# reports, with the slow mean of the spine outputs moved 10.1 ps late.
ARRIVAL_REFERENCE  ?= flow/top_1250/clock_arrival.csv
ARRIVAL_BAD_SOURCE ?= $(ARRIVAL_REFERENCE)
ARRIVAL_BAD        := $(CHECKS)/bad/clock_arrival

clock_arrival = $(PYTHON) scripts/clock_arrival.py --reports $(1) --reference $(ARRIVAL_REFERENCE)

.PHONY: check-arrival check-arrival-bad
check-arrival:
	$(call run_check,clock_arrival,$(call clock_arrival,$(CHECKS)/clock))

check-arrival-bad:
	@mkdir -p $(ARRIVAL_BAD)
	@rm -f $(ARRIVAL_BAD)/clock_*_interfaces.rpt
	@awk -F, -v folder=$(ARRIVAL_BAD) '/^#/ || $$1 == "corner" { next } \
	  { report = folder "/clock_" $$1 "_interfaces.rpt"; mean = $$4 + ($$1 == "slow" && $$2 == "spine_outputs") * 10.1; \
	    if (!(report in started)) printf "%-18s %9s %10s %10s %10s\n", "group", "registers", "min_ps", "max_ps", "mean_ps" > report; \
	    started[report] = 1; printf "%-18s %9d %10.1f %10.1f %10.1f\n", $$2, $$3, mean, mean, mean > report }' \
	  $(ARRIVAL_BAD_SOURCE)
	$(call expect_failure,clock_arrival,$(call clock_arrival,$(ARRIVAL_BAD)),FAIL slow spine_outputs)

# Mean port-register arrivals with the leaf buffers of the interfaces swapped
# in flavour step by step, at SS: a report for choosing the clock stage's
# leaf flavours, which judges nothing
.PHONY: leaf-trial
leaf-trial: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)/leaf_trial
	$(call flat_session,leaf_trial,slow,func,$(CHECK_LAYOUT),$(CHECK_SDC),$(CHECKS)/leaf_trial) \
	  > $(CHECKS)/leaf_trial/slow.log 2>&1 || { grep -v '^Warning' $(CHECKS)/leaf_trial/slow.log | tail -n 20; exit 1; }
	@grep -E '^(GROUPS|MEANS)' $(CHECKS)/leaf_trial/slow.log | awk '!seen[$$0]++'

# ------------------------------------------------------------------------------
# Lane port rules
# ------------------------------------------------------------------------------

# A checker holds the lane's port rules. The lane testbench drives one lane at
# its own ports, and a case of the top testbench runs with the checker bound
# into every lane. The bad inputs are three lanes with one fault each, made
# from the RTL by one sed expression.
LANE_PORTS   := $(CHECKS)/lane_ports
LANE_MUTANTS := $(CHECKS)/bad/lane_ports
LANE_BENCH   := --design designs/nce_lane.json --bench nce_lane_tb
LANE_TOP     := --design designs/nce_top.json --bench nce_tb --case tests/cases/random_1.hex

MUTANT_CRC   := /assign event_crc/s/(event_op == OP_CRC)/1'b1/
MUTANT_OUT   := /u_out_gate (/{n;n;s/(out_load)/(1'b1)/}
MUTANT_SLOT  := s/command_valid \&\& command_slot == 4'(s)/command_valid \&\& ((s == 14) ? command_slot | 4'd2 : command_slot) == 4'(s)/

lane_ports = $(PYTHON) tb/lane_ports.py --name $(1) $(2) --cells $(KIT_MODELS) --simulator '$(SIM_RTL)' --work $(3)

# $(call lane_mutant,NAME,FILE,EXPRESSION): a lane file with one fault
define lane_mutant
	@mkdir -p $(LANE_MUTANTS)/$(1)
	@sed -e "$(3)" rtl/lane/$(2) > $(LANE_MUTANTS)/$(1)/$(2)
	@if cmp -s rtl/lane/$(2) $(LANE_MUTANTS)/$(1)/$(2); then echo "$(1): the fault does not apply to $(2)"; exit 1; fi
endef

.PHONY: check-lane-ports check-lane-ports-bad

check-lane-ports:
	$(call run_check,lane_ports_lane,$(call lane_ports,lane_ports_lane,$(LANE_BENCH),$(LANE_PORTS)/lane))
	$(call run_check,lane_ports_top,$(call lane_ports,lane_ports_top,$(LANE_TOP),$(LANE_PORTS)/top))

# CRC result of every line, output registers loaded every cycle, and slot 12's
# command also written into slot 14
check-lane-ports-bad:
	$(call lane_mutant,crc,nce_lane.sv,$(MUTANT_CRC))
	$(call expect_failure,lane_ports_crc,$(call lane_ports,lane_ports_crc,$(LANE_BENCH) \
	  --source $(LANE_MUTANTS)/crc/nce_lane.sv,$(LANE_MUTANTS)/crc),lane_port_check [^:]+: lres_crc [0-9a-fx]+ for slot)
	$(call lane_mutant,out,lane_out.sv,$(MUTANT_OUT))
	$(call expect_failure,lane_ports_out,$(call lane_ports,lane_ports_out,$(LANE_BENCH) \
	  --source $(LANE_MUTANTS)/out/lane_out.sv,$(LANE_MUTANTS)/out),lane_port_check [^:]+: lout_data or lout_be changed)
	$(call lane_mutant,slot,lane_seq.sv,$(MUTANT_SLOT))
	$(call expect_failure,lane_ports_slot,$(call lane_ports,lane_ports_slot,$(LANE_BENCH) \
	  --source $(LANE_MUTANTS)/slot/lane_seq.sv,$(LANE_MUTANTS)/slot),lane_port_check [^:]+: lres_crc [0-9a-f]+ for slot 14)
