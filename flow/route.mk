# ============================================================================
# route.mk : partition clock tree, global and detailed routing
# ============================================================================
# Include from the repository root after tools/tools.mk and flow/part.mk.
# The stages read the placed partition by content, so a rerun follows only a
# changed placement, constraint or script.

ROUTE_BUILD   ?= build/$(PART)_route
ROUTE_PLACED  ?= $(PART_BUILD)/6_place.odb
ROUTE_HOOKS   ?= tools/route_hooks.tcl
# Settings by stage. An exploratory run can take a global route with
# overflow on to detailed routing, or cut the router's iterations.
ROUTE_ALLOW_OVERFLOW ?= 0
ROUTE_END_ITER       ?= 64
ROUTE_GLOBAL_SETTINGS := ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW)
ROUTE_DETAIL_SETTINGS := ROUTE_END_ITER=$(ROUTE_END_ITER)
ROUTE_ENV     := BUILD_DIR=$(ROUTE_BUILD) DESIGN=$(PART) ROUTE_HOOKS=$(ROUTE_HOOKS)

# $(call route_run,NAME,SCRIPT,SETTINGS): one routing stage in its own session
define route_run
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(ROUTE_ENV) $(3) $(ROUTER_RUN) $(2) > $(ROUTE_BUILD)/$(1).log 2>&1 \
	    || { tail -20 $(ROUTE_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ROUTE_BUILD)/runtimes.txt
endef

.PHONY: part-cts part-groute part-route part-route-picture part-route-rules \
        part-clock-report part-clock-report-bad

part-cts:    $(ROUTE_BUILD)/7_cts.odb
part-groute: $(ROUTE_BUILD)/8_groute.odb
part-route:  $(ROUTE_BUILD)/9_route.odb

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The placed database is copied first, so that a placement written meanwhile
# cannot change under the session.
$(ROUTE_BUILD)/7_cts.sha: $(ROUTE_PLACED) FORCE
	$(call content_sum,$@,$(ROUTE_PLACED) $(PART_SDC) flow/common.tcl flow/rules.tcl flow/clock_nets.tcl flow/trunk_pins.tcl flow/cts.tcl)
$(ROUTE_BUILD)/7_cts.odb: $(ROUTE_BUILD)/7_cts.sha
	cp $(ROUTE_PLACED) $(ROUTE_BUILD)/6_place.odb
	$(call route_run,7_cts,flow/cts.tcl,PLACED_DB=$(ROUTE_BUILD)/6_place.odb)

# ----------------------------------------------------------------------------
# Global route and antenna repair
# ----------------------------------------------------------------------------
$(ROUTE_BUILD)/8_groute.sha: $(ROUTE_BUILD)/7_cts.odb FORCE
	$(call content_sum,$@,$(ROUTE_BUILD)/7_cts.odb $(PART_SDC) flow/common.tcl flow/rules.tcl flow/clock_nets.tcl flow/edge_diodes.tcl flow/route.tcl $(ROUTE_HOOKS),$(ROUTE_GLOBAL_SETTINGS))
$(ROUTE_BUILD)/8_groute.odb: $(ROUTE_BUILD)/8_groute.sha
	$(call route_run,8_groute,flow/route.tcl,ROUTE_STAGE=global $(ROUTE_GLOBAL_SETTINGS))

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
$(ROUTE_BUILD)/9_route.sha: $(ROUTE_BUILD)/8_groute.odb FORCE
	$(call content_sum,$@,$(ROUTE_BUILD)/8_groute.odb $(PART_SDC) flow/common.tcl flow/rules.tcl flow/clock_nets.tcl flow/trunk_routes.tcl flow/route.tcl $(ROUTE_HOOKS),$(ROUTE_DETAIL_SETTINGS))
$(ROUTE_BUILD)/9_route.odb: $(ROUTE_BUILD)/9_route.sha
	$(call route_run,9_route,flow/route.tcl,ROUTE_STAGE=detail $(ROUTE_DETAIL_SETTINGS))

# ----------------------------------------------------------------------------
# Picture and rule report of the routed partition
# ----------------------------------------------------------------------------
part-route-picture: $(ROUTE_BUILD)/routed.png

$(ROUTE_BUILD)/routed.png: $(ROUTE_BUILD)/10_eco.odb flow/route_picture.tcl
	PICTURE_DEF=$(ROUTE_BUILD)/10_eco.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/route_picture.tcl > $(ROUTE_BUILD)/picture.log 2>&1

part-route-rules: $(ROUTE_BUILD)/9_route.odb
	$(PYTHON) scripts/rule_report.py $(addprefix --lef ,$(PART_LEFS)) --liberty $(PART_TYP_LIB) \
	    --def $(ROUTE_BUILD)/9_route.def --clock-layers Metal4,Metal5 \
	    > $(ROUTE_BUILD)/rule_report.rpt || { cat $(ROUTE_BUILD)/rule_report.rpt; exit 1; }
	cat $(ROUTE_BUILD)/rule_report.rpt

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------
# Insertion delay and skew to every flop and SRAM clock pin of clk, from the
# routed DEF with extracted wires at the slow corner.
CLOCK_LIMITS := CLOCK_INSERTION_MAX=5.1 CLOCK_SKEW_MAX=0.7

part-clock-report: $(ROUTE_BUILD)/9_route.odb
	CLOCK_DEF=$(ROUTE_BUILD)/9_route.def CLOCK_REPORT=$(ROUTE_BUILD)/clock_report.rpt $(CLOCK_LIMITS) \
	    openroad -threads $(THREADS) -no_splash -exit flow/clock_report.tcl > $(ROUTE_BUILD)/clock_report.log 2>&1 \
	    || { cat $(ROUTE_BUILD)/clock_report.rpt 2>/dev/null || tail -5 $(ROUTE_BUILD)/clock_report.log; exit 1; }
	cat $(ROUTE_BUILD)/clock_report.rpt

# A layout whose clock tree misses both limits: the report must fail it on
# the limits (status 1), not on reading it (status 2)
part-clock-report-bad:
	@mkdir -p $(ROUTE_BUILD)
	@CLOCK_DEF=tests/cases/clock_report_bad.def CLOCK_REPORT=$(ROUTE_BUILD)/clock_report_bad.rpt $(CLOCK_LIMITS) \
	    openroad -threads 1 -no_splash -exit flow/clock_report.tcl > $(ROUTE_BUILD)/clock_report_bad.log 2>&1; \
	status=$$?; cat $(ROUTE_BUILD)/clock_report_bad.rpt 2>/dev/null; \
	if [ $$status -eq 1 ]; then echo "clock report failed the bad layout on its limits, as it must"; \
	else echo "clock report ended with status $$status on the bad layout, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# Routed gate
# ----------------------------------------------------------------------------
# Router DRC markers and negative routed slack fail unless signoff/pending
# lists them. The gate must also fail on its deliberately bad input.
.PHONY: part-route-gate route-gate-bad
part-route-gate: $(ROUTE_BUILD)/9_route.odb
	$(PYTHON) scripts/route_gate.py --level partition --drc $(ROUTE_BUILD)/9_route.drc.rpt \
	    --timing $(ROUTE_BUILD)/9_route.timing.txt --pending signoff/pending

route-gate-bad:
	@$(PYTHON) scripts/route_gate.py --level partition --drc tests/cases/route_gate_bad.drc.rpt \
	    --timing tests/cases/route_gate_bad.timing.txt --pending signoff/pending; status=$$?; \
	test $$status -eq 1 || { echo "route_gate.py: exit $$status, expected 1"; exit 1; }
	@echo "route-gate-bad: the gate failed on its bad input as expected"
