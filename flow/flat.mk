# ============================================================================
# flat.mk : flat timing and clk tree of the top with its partitions
# ============================================================================
# Include from the repository root after flow/route.mk, whose CLOCK_LIMITS
# hold the specification's insertion delay and skew.

FLAT_PART_OUT ?= build/signoff/obmc_part
FLAT_TOP_OUT  ?= build/signoff/obmc
FLAT_BUILD    ?= build/flat_work
FLAT_BAD      := tests/cases/flat_timing_bad

# The script runs four single-thread sessions, one for each mode and corner
FLAT_STA = sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Sign-off layouts
# ----------------------------------------------------------------------------
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	$(CLOCK_LIMITS) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_PART_OUT=$(FLAT_PART_OUT) \
	    FLAT_REPORT=$(FLAT_BUILD)/flat_timing.rpt $(FLAT_STA) > $(FLAT_BUILD)/flat_timing.log 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/flat_timing.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A top whose data path is longer than its 1 ns clock, in two partitions
# whose clock reaches one flop through ten delay cells. Every check misses,
# so the script must end with 1. Listing every miss opens them all (0),
# and a listed check that is met must fail again (1). A missing netlist
# must end with 2. Each report must also name the cause.

# $(call flat_expect,NAME,STATUS,SETTINGS,CAUSE): one run on the bad case
define flat_expect
	@$(CLOCK_LIMITS) FLAT_PART_OUT=$(FLAT_BAD)/obmc_part FLAT_SDC=$(FLAT_BAD).sdc $(3) \
	    FLAT_REPORT=$(FLAT_BUILD)/bad/$(1).rpt $(FLAT_STA) > $(FLAT_BUILD)/bad/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(2) ] && grep -q '$(4)' $(FLAT_BUILD)/bad/$(1).rpt; then \
	    echo "flat timing, $(1): status $(2) as it must"; \
	else cat $(FLAT_BUILD)/bad/$(1).log; echo "flat timing, $(1): status $$status, expected $(2) with '$(4)'"; exit 1; fi
endef

flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	$(call flat_expect,misses,1,FLAT_TOP_OUT=$(FLAT_BAD)/obmc FLAT_PENDING=/dev/null,^FAIL  flat_clock_insertion)
	$(call flat_expect,listed,0,FLAT_TOP_OUT=$(FLAT_BAD)/obmc FLAT_PENDING=$(FLAT_BAD).pending,^OPEN  flat_hold_shift)
	$(call flat_expect,listed_met,1,FLAT_TOP_OUT=$(FLAT_BAD)/obmc FLAT_PENDING=$(FLAT_BAD).pending CLOCK_INSERTION_MAX=9.0,listed as open but met)
	$(call flat_expect,missing,2,FLAT_TOP_OUT=$(FLAT_BAD)/absent FLAT_PENDING=/dev/null,input not readable)
