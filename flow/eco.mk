# ============================================================================
# eco.mk : timing repair round on the routed partition
# ============================================================================
# Include from the repository root after tools/tools.mk, flow/part.mk and
# flow/route.mk. The routed database is read by content, as the routing
# stages read theirs.

ECO_HOOKS         ?= tools/eco_hooks.tcl
ECO_SETUP_MARGIN  ?= 0.05
ECO_HOLD_MARGIN   ?= 0.05
ECO_SETTINGS      := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: part-eco part-eco-gate part-eco-rules part-eco-clock-report

part-eco: $(ROUTE_BUILD)/10_eco.odb

# ----------------------------------------------------------------------------
# Repair, placement of new cells and incremental route
# ----------------------------------------------------------------------------
$(ROUTE_BUILD)/10_eco.sha: $(ROUTE_BUILD)/9_route.odb FORCE
	$(call content_sum,$@,$(ROUTE_BUILD)/9_route.odb $(ROUTE_BUILD)/9_route.spef $(PART_SDC) flow/common.tcl flow/rules.tcl flow/eco.tcl $(ROUTE_HOOKS) $(ECO_HOOKS),$(ECO_SETTINGS))
$(ROUTE_BUILD)/10_eco.odb: $(ROUTE_BUILD)/10_eco.sha
	$(call route_run,10_eco,flow/eco.tcl,ECO_HOOKS=$(ECO_HOOKS) $(ECO_SETTINGS))

# ----------------------------------------------------------------------------
# Rule report and clock report
# ----------------------------------------------------------------------------
part-eco-rules: $(ROUTE_BUILD)/10_eco.odb
	$(PYTHON) scripts/rule_report.py $(addprefix --lef ,$(PART_LEFS)) --liberty $(PART_TYP_LIB) \
	    --def $(ROUTE_BUILD)/10_eco.def --clock-layers Metal4,Metal5 \
	    > $(ROUTE_BUILD)/10_eco.rule_report.rpt || { cat $(ROUTE_BUILD)/10_eco.rule_report.rpt; exit 1; }
	cat $(ROUTE_BUILD)/10_eco.rule_report.rpt

part-eco-clock-report: $(ROUTE_BUILD)/10_eco.odb
	CLOCK_DEF=$(ROUTE_BUILD)/10_eco.def CLOCK_REPORT=$(ROUTE_BUILD)/10_eco.clock_report.rpt $(CLOCK_LIMITS) \
	    openroad -threads $(THREADS) -no_splash -exit flow/clock_report.tcl > $(ROUTE_BUILD)/10_eco.clock_report.log 2>&1 \
	    || { cat $(ROUTE_BUILD)/10_eco.clock_report.rpt 2>/dev/null || tail -5 $(ROUTE_BUILD)/10_eco.clock_report.log; exit 1; }
	cat $(ROUTE_BUILD)/10_eco.clock_report.rpt

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
part-eco-gate: $(ROUTE_BUILD)/10_eco.odb
	$(PYTHON) scripts/route_gate.py --level partition --drc $(ROUTE_BUILD)/10_eco.drc.rpt \
	    --timing $(ROUTE_BUILD)/10_eco.timing.txt --pending signoff/pending
