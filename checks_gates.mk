# ------------------------------------------------------------------------------
# checks_gates.mk : macro clock gates of the low-power revision
# ------------------------------------------------------------------------------

# Every run of the revision's testbench is made with a checker in each of the
# 16 SRAM and register-file wrappers: a macro clock pin rises at exactly the
# edges that access its port, and the output register loads only at the edge
# after a read. The RTL runs bind the checker into the wrappers. The netlist
# runs read the routed top and lane, in which the wrappers are flattened, and
# connect the checker to the macro pins and output-register flops by name.
# Runs are made one at a time (GATES_JOBS), because the simulator takes about
# three cores to compile a run even on one thread.
GATES_DESIGN       ?= designs/nce_top_1250lp.json
# The routed netlists of the level being checked: the derivative's own, or the
# revision's where no gated grade is named
GATES_BUILD        := $(if $(filter 3to1,$(GRADE)),$(GRADE_BUILD),$(LP_DIR))
GATES_TOP_NETLIST  ?= $(GATES_BUILD)/top/6_final.v
GATES_LANE_NETLIST ?= $(GATES_BUILD)/lane/6_final.v
GATES_JOBS         ?= 1
GATES              := $(CHECKS)/macro_gates
GATES_MUTANTS      := $(CHECKS)/bad/macro_gates
GATES_COMMON       := $(LP_SRC)/rtl/common

macro_gates = $(PYTHON) scripts/macro_gates.py --name $(1) --design $(GATES_DESIGN) --cells $(KIT_MODELS) \
	--jobs $(GATES_JOBS) --work $(2) $(3)

# Bad inputs, one sed expression each on a copy of a wrapper: the SRAM gate
# always open, the descriptor register files' read gate always shut, and the
# SRAM output register loaded one edge late behind a second read register
GATE_OPEN := s/\.enable    (enable),/.enable    (1'b1),/
GATE_SHUT := s/\.enable    (read),/.enable    (1'b0),/
GATE_LATE := s/read_q <= enable \& ~write;/logic read_late; read_q <= read_late; read_late <= enable \& ~write;/

# $(call gate_mutant,NAME,FILE,EXPRESSION): a wrapper with one fault
define gate_mutant
	@mkdir -p $(GATES_MUTANTS)/$(1)
	@sed -e "$(3)" $(GATES_COMMON)/$(2) > $(GATES_MUTANTS)/$(1)/$(2)
	@if cmp -s $(GATES_COMMON)/$(2) $(GATES_MUTANTS)/$(1)/$(2); then echo "$(1): the fault does not apply to $(2)"; exit 1; fi
endef

.PHONY: check-gates check-gates-rtl check-gates-netlist check-gates-bad check-gates-netlist-bad check-gate-mutants

check-gates: check-gates-rtl $(if $(strip $(GATES_TOP_NETLIST)),check-gates-netlist)

check-gates-rtl: $(LP_SRC)/patched
	$(call run_check,macro_gates_rtl,$(call macro_gates,macro_gates_rtl,$(GATES)/rtl,--simulator '$(SIM_RTL)'))

# The netlists are read as the layout left them and never built from here
check-gates-netlist: $(LP_SRC)/patched
	$(call run_check,macro_gates_netlist,$(call macro_gates,macro_gates_netlist,$(GATES)/netlist, \
	  --netlist $(GATES_TOP_NETLIST) --netlist $(GATES_LANE_NETLIST) --simulator '$(SIM_GATE)'))

check-gates-bad: $(LP_SRC)/patched
	$(call gate_mutant,open,nce_sram_64x256.sv,$(GATE_OPEN))
	$(call expect_failure,macro_gates_open,$(call macro_gates,macro_gates_open,$(GATES_MUTANTS)/open/run, \
	  --source $(GATES_MUTANTS)/open/nce_sram_64x256.sv --simulator '$(SIM_RTL)'), \
	  FAIL [a-z0-9_]+ u_lane0.u_src_sram: [0-9]+ rises of a macro clock at edges that do not access it)
	$(call gate_mutant,shut,nce_rf_128x64.sv,$(GATE_SHUT))
	$(call expect_failure,macro_gates_shut,$(call macro_gates,macro_gates_shut,$(GATES_MUTANTS)/shut/run, \
	  --source $(GATES_MUTANTS)/shut/nce_rf_128x64.sv --simulator '$(SIM_RTL)'), \
	  FAIL [a-z0-9_]+ u_dq.u_desc_lo: [0-9]+ accesses at which the macro clock does not rise)
	$(call gate_mutant,late,nce_sram_64x256.sv,$(GATE_LATE))
	$(call expect_failure,macro_gates_late,$(call macro_gates,macro_gates_late,$(GATES_MUTANTS)/late/run, \
	  --source $(GATES_MUTANTS)/late/nce_sram_64x256.sv --simulator '$(SIM_RTL)'), \
	  FAIL [a-z0-9_]+ u_[a-z0-9_.]+: [0-9]+ edges after a read at which rdata does not take the read word)

# The netlist path on release 1.2's routed top and lane, whose macros are
# clocked at every edge; one short run is enough to see it fail
GATES_UNGATED_TOP  ?= build/1250/top/6_final.v
GATES_UNGATED_LANE ?= build/1250/lane/6_final.v

check-gates-netlist-bad: $(LP_SRC)/patched
	$(call expect_failure,macro_gates_ungated,$(call macro_gates,macro_gates_ungated,$(GATES_MUTANTS)/ungated, \
	  --netlist $(GATES_UNGATED_TOP) --netlist $(GATES_UNGATED_LANE) --run delta --simulator '$(SIM_GATE)'), \
	  FAIL delta u_lane0.u_dst_sram: [0-9]+ rises of a macro clock at edges that do not access it)

# Hand mutants of the gates and output registers against this check and the
# testbench; every mutant that survives both is listed
check-gate-mutants: $(LP_SRC)/patched
	$(call run_check,gate_mutants,$(PYTHON) eco/gate_mutants.py --design $(GATES_DESIGN) --cells $(KIT_MODELS) \
	  --simulator '$(SIM_RTL)' --jobs $(GATES_JOBS) --work $(CHECKS)/gate_mutants)
