# ------------------------------------------------------------------------------
# gate_equiv.mk : gated macro wrappers equal to release 1.1
# ------------------------------------------------------------------------------

# The low-power revision changes only the three macro wrappers and keeps their
# ports, so the lane and the top equal release 1.1 at their ports when each
# wrapper does. The source check fails on any other difference between the
# two source trees. For each wrapper an induction task proves rdata equal at
# every step, and a cover task reaches a written word that is read and
# delivered while the gated macro holds it.
GATE_EQUIV          := $(CHECKS)/gate_equiv
GATE_EQUIV_BAD      := $(CHECKS)/bad/gate_equiv
GATE_EQUIV_RELEASE  := $(GATE_EQUIV)/release
GATE_EQUIV_COMMON   := $(LP_SRC)/rtl/common
GATE_EQUIV_WRAPPERS := nce_sram_64x256 nce_rf_128x64 nce_rf_64x64
GATE_EQUIV_HARNESS  := sram rf_128x64 rf_64x64

# $(call gate_sources,REVISION): the revision's tree against release 1.1's
gate_sources = $(PYTHON) scripts/gate_sources.py --release $(ECO_SRC) --revision $(1) \
	$(addprefix --changed rtl/common/,$(addsuffix .sv,$(GATE_EQUIV_WRAPPERS)))

# $(call gate_equiv,FOLDER,TASK,HARNESS,MODE,DEPTH,WRAPPERS,DEFINES): one task
# in its own folder, with its verdict
gate_equiv = (mkdir -p $(1) && sed -e 's|@MODE@|$(4)|' -e 's|@DEPTH@|$(5)|' -e 's|@TOP@|gate_equiv_$(3)|g' \
	-e 's|@DEFINES@|$(7)|' -e 's|@REVISION@|$(abspath $(6))|' -e 's|@RELEASE@|$(abspath $(GATE_EQUIV_RELEASE))|' \
	-e 's|@ROOT@|$(CURDIR)|' formal/gate_equiv.sby > $(1)/$(2).sby || exit 1; \
	status=0; sby -f $(1)/$(2).sby > $(1)/$(2).log 2>&1 || status=$$?; \
	echo "$(2): $$(grep -o 'DONE ([A-Z]*' $(1)/$(2).log | tail -n 1 | cut -c 7-)"; \
	grep -o 'failed assertion [^ ]*' $(1)/$(2).log | sort -u; exit $$status)

# Release 1.1's wrappers, renamed release_* to stand beside the revision's
define gate_release
	@mkdir -p $(GATE_EQUIV_RELEASE)
	@for wrapper in $(GATE_EQUIV_WRAPPERS); do \
	  sed -e 's/^module nce_/module release_/' $(ECO_SRC)/rtl/common/$$wrapper.sv > $(GATE_EQUIV_RELEASE)/$$wrapper.sv; \
	  grep -q '^module release_' $(GATE_EQUIV_RELEASE)/$$wrapper.sv || { echo "$$wrapper: no module renamed"; exit 1; }; \
	done
endef

.PHONY: check-gate-equiv check-gate-equiv-bad

check-gate-equiv: $(ECO_SRC)/patched $(LP_SRC)/patched
	$(gate_release)
	@passed=0; { \
	  if $(call gate_sources,$(LP_SRC)); then passed=$$((passed + 1)); fi; \
	  $(foreach harness,$(GATE_EQUIV_HARNESS), \
	    if $(call gate_equiv,$(GATE_EQUIV),prove_$(harness),$(harness),prove,2,$(GATE_EQUIV_COMMON)); then \
	      passed=$$((passed + 1)); fi; \
	    if $(call gate_equiv,$(GATE_EQUIV),reach_$(harness),$(harness),cover,12,$(GATE_EQUIV_COMMON)); then \
	      passed=$$((passed + 1)); fi;) \
	  echo "gate_equiv_tasks_passed $$passed of 7"; } > $(CHECKS)/gate_equiv.txt 2>&1; \
	  cat $(CHECKS)/gate_equiv.txt; test $$passed -eq 7

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Copies of the revision's wrappers with one sed expression each: the SRAM
# gate's enable inverted, and the 128 x 64 register file's output register
# loaded at the edge of the read instead of the edge after it. Each fails the
# proof from the common start, and a bounded run of the port assertion alone
# shows rdata differ. The source check is given a copy of the revision's
# tree whose lane takes a CRC result from every line.
GATE_EQUIV_INVERT := s/\.enable    (enable),/.enable    (~enable),/
GATE_EQUIV_EARLY  := s/if (read_q) begin/if (read) begin/
GATE_EQUIV_LANE   := /assign event_crc/s/(event_op == OP_CRC)/1'b1/

# $(call gate_equiv_mutant,NAME,FILE,EXPRESSION): the revision's wrappers with
# one fault in FILE
define gate_equiv_mutant
	@rm -rf $(GATE_EQUIV_BAD)/$(1)_rtl && mkdir -p $(GATE_EQUIV_BAD)/$(1)_rtl
	@cp $(GATE_EQUIV_COMMON)/*.sv $(GATE_EQUIV_BAD)/$(1)_rtl/
	@sed -e "$(3)" $(GATE_EQUIV_COMMON)/$(2) > $(GATE_EQUIV_BAD)/$(1)_rtl/$(2)
	@if cmp -s $(GATE_EQUIV_COMMON)/$(2) $(GATE_EQUIV_BAD)/$(1)_rtl/$(2); then echo "$(1): the fault does not apply to $(2)"; exit 1; fi
endef

check-gate-equiv-bad: $(ECO_SRC)/patched $(LP_SRC)/patched
	$(gate_release)
	$(call gate_equiv_mutant,invert,nce_sram_64x256.sv,$(GATE_EQUIV_INVERT))
	$(call expect_failure,gate_equiv_invert,$(call gate_equiv,$(GATE_EQUIV_BAD),invert,sram,prove,2, \
	  $(GATE_EQUIV_BAD)/invert_rtl),invert: FAIL)
	$(call expect_failure,gate_equiv_invert_port,$(call gate_equiv,$(GATE_EQUIV_BAD),invert_port,sram,bmc,12, \
	  $(GATE_EQUIV_BAD)/invert_rtl,-D PORT_ONLY),failed assertion gate_equiv_sram\.rdata_equal)
	$(call gate_equiv_mutant,early,nce_rf_128x64.sv,$(GATE_EQUIV_EARLY))
	$(call expect_failure,gate_equiv_early,$(call gate_equiv,$(GATE_EQUIV_BAD),early,rf_128x64,prove,2, \
	  $(GATE_EQUIV_BAD)/early_rtl),early: FAIL)
	$(call expect_failure,gate_equiv_early_port,$(call gate_equiv,$(GATE_EQUIV_BAD),early_port,rf_128x64,bmc,12, \
	  $(GATE_EQUIV_BAD)/early_rtl,-D PORT_ONLY),failed assertion gate_equiv_rf_128x64\.rdata_equal)
	@rm -rf $(GATE_EQUIV_BAD)/lane_src && mkdir -p $(GATE_EQUIV_BAD)/lane_src && cp -r $(LP_SRC)/. $(GATE_EQUIV_BAD)/lane_src/
	@sed -i -e "$(GATE_EQUIV_LANE)" $(GATE_EQUIV_BAD)/lane_src/rtl/lane/nce_lane.sv
	@if cmp -s $(LP_SRC)/rtl/lane/nce_lane.sv $(GATE_EQUIV_BAD)/lane_src/rtl/lane/nce_lane.sv; then \
	  echo "lane: the fault does not apply to nce_lane.sv"; exit 1; fi
	$(call expect_failure,gate_sources,$(call gate_sources,$(GATE_EQUIV_BAD)/lane_src),FAIL rtl/lane/nce_lane.sv differs)
