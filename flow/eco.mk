# ============================================================================
# eco.mk : timing repair round on the routed partition
# ============================================================================
# Include from the repository root after tools/tools.mk, flow/part.mk and
# flow/route.mk. The routed database is read by content, as the routing
# stages read theirs.

ECO_HOOKS         ?= tools/eco_hooks.tcl
ECO_SETUP_MARGIN  ?= 0.05

# The SRAM data inputs need 0.4 ns of hold at the fast corner, and the new
# wires of the round moved them by up to 0.07 ns: at 0.05 one input of bank 2
# missed by 0.029 ns at sign-off (run 39).
ECO_HOLD_MARGIN   ?= 0.10
ECO_SETTINGS      := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: part-eco part-eco-gate part-eco-rules part-eco-clock-report

part-eco: $(ROUTE_BUILD)/10_eco.odb

# ----------------------------------------------------------------------------
# Repair, placement of new cells and incremental route
# ----------------------------------------------------------------------------
# Sign-off's extraction of the routed stage, each corner's SPEF
ECO_EXTRACTION := $(ROUTE_BUILD)/signoff_9_route
ECO_SPEF       := ECO_SPEF_SLOW=$(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
                  ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

# The command empties its output folder, so the stamp lies beside it. The
# extraction follows the layout and the locked corners, not the rest of the
# configuration.
$(ROUTE_BUILD)/extraction.sha: $(ROUTE_BUILD)/9_route.odb FORCE
	$(call content_sum,$@,$(ROUTE_BUILD)/9_route.def signoff/$(PART).limits.toml)
$(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(ROUTE_BUILD)/extraction.sha
	$(SIGNOFF) run signoff/$(PART).toml --only parasitics -D stage=9_route -j $(THREADS) \
	    --out $(ECO_EXTRACTION) > $(ROUTE_BUILD)/extraction.log 2>&1 \
	    || { tail -20 $(ROUTE_BUILD)/extraction.log; exit 1; }

$(ROUTE_BUILD)/10_eco.sha: $(ROUTE_BUILD)/9_route.odb $(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef FORCE
	$(call content_sum,$@,$(ROUTE_BUILD)/9_route.odb $(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
	    $(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef $(PART_SDC) flow/common.tcl flow/rules.tcl flow/clock_nets.tcl flow/trunk_routes.tcl flow/eco.tcl \
	    $(ROUTE_HOOKS) $(ECO_HOOKS),$(ECO_SETTINGS))
$(ROUTE_BUILD)/10_eco.odb: $(ROUTE_BUILD)/10_eco.sha
	$(call route_run,10_eco,flow/eco.tcl,ECO_HOOKS=$(ECO_HOOKS) $(ECO_SETTINGS) $(ECO_SPEF))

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

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------
# The abstract and timing views come from the ECO database with its
# extracted wires. Each corner's timing view is written in a session of its
# own, since a session with several corners loaded gives every view the slow
# clock-to-output, and from the constraints without driving cells.
PART_CORNERS := slow typ fast
PART_VIEWS   := $(PART_BUILD)/$(PART).lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/$(PART)_$(corner).lib)

.PHONY: part-views
part-views: $(PART_VIEWS)

$(PART_BUILD)/views.sha: $(ROUTE_BUILD)/10_eco.odb FORCE
	$(call content_sum,$@,$(ROUTE_BUILD)/10_eco.odb $(ROUTE_BUILD)/10_eco.spef $(PART_SDC) flow/common.tcl flow/part_views.tcl)
$(PART_BUILD)/$(PART)_%.lib: $(PART_BUILD)/views.sha
	$(call route_run,views_$*,flow/part_views.tcl,VIEW_CORNER=$* VIEW_DIR=$(PART_BUILD) PORT_DRIVERS=0)
$(PART_BUILD)/$(PART).lef: $(PART_BUILD)/$(PART)_slow.lib
