# ------------------------------------------------------------------------------
# power.mk : sign-off power by macro, unit and kind of cell
# ------------------------------------------------------------------------------

# Sign-off folders of the top and the lane. Release 1.1 signs its top off into
# signoff-eco, so it is read with POWER_TOP_SIGNOFF=build/signoff-eco.
POWER_TOP_SIGNOFF  ?= $(BUILD)/signoff-top
POWER_LANE_SIGNOFF ?= $(BUILD)/signoff-lane

# A base build turns on the comparison, whose "given back" column is the base
# less this build. The low-power revision is compared with release 1.2.
ifeq ($(GRADE),1250lp)
POWER_BASE_TOP  ?= build/1250/signoff-top
POWER_BASE_LANE ?= build/1250/signoff-lane
endif
POWER_BASE_TOP  ?=
POWER_BASE_LANE ?=

power_breakdown = $(PYTHON) scripts/power_breakdown.py --top $(1) --lane $(2) \
	$(if $(POWER_BASE_TOP),--base-top $(POWER_BASE_TOP) --base-lane $(POWER_BASE_LANE))

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	$(call run_check,power_breakdown,$(call power_breakdown,$(POWER_TOP_SIGNOFF),$(POWER_LANE_SIGNOFF)))

# The bad input is a copy of the files of the top's folder that the breakdown
# reads, with instances.tsv cut at half its length
POWER_BAD := $(CHECKS)/bad/power_breakdown

power-breakdown-bad:
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)/power $(POWER_BAD)/activity $(POWER_BAD)/layout
	@cp $(POWER_TOP_SIGNOFF)/report.json $(POWER_BAD)/
	@cp $(POWER_TOP_SIGNOFF)/power/power.tcl $(POWER_TOP_SIGNOFF)/power/clocks.log $(POWER_TOP_SIGNOFF)/power/macro*.lib \
	  $(POWER_BAD)/power/
	@cp $(POWER_TOP_SIGNOFF)/activity/activity.tcl $(POWER_BAD)/activity/
	@cp $(POWER_TOP_SIGNOFF)/layout/final.v $(POWER_BAD)/layout/
	@size=$$(stat -c %s $(POWER_TOP_SIGNOFF)/power/instances.tsv); \
	  head -c $$((size / 2)) $(POWER_TOP_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	$(call expect_failure,power_breakdown,$(PYTHON) scripts/power_breakdown.py --top $(POWER_BAD) \
	  --lane $(POWER_LANE_SIGNOFF),FAIL .*instances\.tsv)
