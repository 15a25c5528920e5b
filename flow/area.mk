# ============================================================================
# area.mk : area breakdown of both levels by unit
# ============================================================================

# Both levels are synthesized again with their unit boundaries kept, and
# every cell is counted in its unit as placement sees it.
AREA_BUILD ?= build/area

.PHONY: area-breakdown
area-breakdown: $(TOP_PART_LIB)
	@mkdir -p $(AREA_BUILD)/obmc_part $(AREA_BUILD)/obmc
	KEEP_HIERARCHY=1 THREADS=$(THREADS) $(SYNTH_PART) $(LANES) $(AREA_BUILD)/obmc_part $(PART_RTL) \
	    > $(AREA_BUILD)/obmc_part/synth.log 2>&1 || { tail -20 $(AREA_BUILD)/obmc_part/synth.log; exit 1; }
	KEEP_HIERARCHY=1 THREADS=$(THREADS) $(SYNTH_TOP) $(TOP_PART_LIB) $(AREA_BUILD)/obmc $(TOP_RTL) \
	    > $(AREA_BUILD)/obmc/synth.log 2>&1 || { tail -20 $(AREA_BUILD)/obmc/synth.log; exit 1; }
	$(PYTHON) scripts/area_breakdown.py $(addprefix --lef ,$(PART_LEFS)) \
	    --netlist $(AREA_BUILD)/obmc_part/obmc_part.v --top obmc_part --out $(AREA_BUILD)/obmc_part.area.txt
	$(PYTHON) scripts/area_breakdown.py $(addprefix --lef ,$(PART_LEFS)) \
	    --skip obmc_part \
	    --netlist $(AREA_BUILD)/obmc/obmc.v --top obmc --out $(AREA_BUILD)/obmc.area.txt
