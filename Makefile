# ============================================================================
# Makefile : Seaspray-OBMC build, check and hand-off targets
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk
include model/murphi/murphi.mk
include tb/bench.mk
include flow/part.mk
include flow/route.mk
include flow/eco.mk
include flow/top.mk
include flow/flat.mk
include flow/gds.mk
include flow/area.mk
include tools/checks.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT ?= build/signoff
LEVELS      := obmc_part obmc

.PHONY: help ci test function flow early floorplan-check signoff

help:
	@echo "make ci         checks of every landing (the README's test command)"
	@echo "make function   sign-off function checks of both levels (lock, design, bench, mutants, coverage)"
	@echo "make flow       both levels from synthesis through detailed routing"
	@echo "make flow-checks  placed levels: constraints, macros, supplies, connections"
	@echo "make early      sign-off early checks on each placed level"
	@echo "make part-route partition clock tree and routing"
	@echo "make part-eco   ECO round on the routed partition, with its gate and clock report"
	@echo "make top-route  top clock tree, global and detailed routing on the partition views"
	@echo "make signoff    both levels to GDS, the sign-off command at each level, and the own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "make part-gds   partition GDS from the ECO layout, with metal fill (top-gds: the top's)"
	@echo "make part-density  the kit's density rules on the partition GDS (top-density: the top's)"
	@echo "make flat-timing  flat setup, hold and clk tree of the top with its partitions"
	@echo "make logic-checks  equivalence, reset X simulation and scan flush of both levels"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make pictures   reduced layout pictures for doc/images"
	@echo "make area-breakdown  placed area by unit of both levels, with unit boundaries kept"

# ----------------------------------------------------------------------------
# Sign-off function checks
# ----------------------------------------------------------------------------
# Each level runs in its own output folder, since a run empties its folder.
# Mutants run since both benches pass, and coverage since RTL freeze.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$*.function

# ----------------------------------------------------------------------------
# Flow through detailed routing
# ----------------------------------------------------------------------------
# The partition is routed and repaired first, and the top is built on the
# views of that database.
flow: part part-eco part-views top-route top-picture

# ----------------------------------------------------------------------------
# Early sign-off on the placed levels
# ----------------------------------------------------------------------------
early: early-obmc_part early-obmc

early-obmc_part: part-place
	$(SIGNOFF) run signoff/obmc_part.toml --early $(PART_BUILD)/6_place.def --out $(SIGNOFF_OUT)/obmc_part.early

early-obmc: top-place
	$(SIGNOFF) run signoff/obmc.toml --early $(TOP_BUILD)/3_place.def --out $(SIGNOFF_OUT)/obmc.early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
floorplan-check: part-checks top-checks

# ----------------------------------------------------------------------------
# Flow checks on the placed levels
# ----------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies and undriven inputs fail here. Negative slack is
# reported and judged after routing.
.PHONY: flow-checks
flow-checks: part-flow-checks top-flow-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model-selftest check-scripts route-gate-bad part-clock-report-bad flat-timing-bad gds-scripts-bad bench-units \
    function flow flow-checks early floorplan-check part-eco-gate part-eco-clock-report top-route-gate logic-checks
	@echo "ci: $(words $^) passed, 0 failed"

test: ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are built to GDS where their inputs changed, with the
# partition's three timing views, which the top's run reads. The command
# runs on the partition and then on the top, whose levels check reads the
# partition's run, and the project's own checks follow. Every step runs, and
# the target fails at the end if any of them failed. Each whole run adds its
# row to runs/signoff.csv.
SIGNOFF_JOBS   ?= 8
SIGNOFF_RECORD ?= --record

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory part-gds part-views top-gds || failed=1; \
	$(SIGNOFF) run signoff/obmc_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/obmc_part || failed=1; \
	$(SIGNOFF) run signoff/obmc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/obmc || failed=1; \
	$(MAKE) --no-print-directory -k own-checks || failed=1; \
	exit $$failed

# Hand-off views: both GDS files, the partition's abstract and timing views,
# the constraints, and each level's netlist and parasitics as the sign-off
# run extracted them
HANDOFF ?= build/handoff

.PHONY: handoff
handoff: part-gds top-gds part-views
	@for level in $(LEVELS); do \
	    test -f $(SIGNOFF_OUT)/$$level/layout/final.v \
	        || { echo "handoff: no sign-off layout of $$level; run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(PART_GDS) $(HANDOFF)/$(PART).gds
	cp $(TOP_GDS) $(HANDOFF)/obmc.gds
	cp $(PART_VIEWS) constraints/*.sdc $(HANDOFF)/
	@for level in $(LEVELS); do \
	    cp $(SIGNOFF_OUT)/$$level/layout/final.v $(HANDOFF)/$$level.v; \
	    for spef in $(SIGNOFF_OUT)/$$level/parasitics/*.spef; do \
	        cp $$spef $(HANDOFF)/$$level.$$(basename $$spef); \
	    done; \
	done
	@ls $(HANDOFF)

# The project's own checks of what the command leaves out, on the routed
# levels and their sign-off outputs, and each script on its bad input
.PHONY: own-checks
own-checks: floorplan-check part-eco-rules top-route-rules part-eco-clock-report flat-timing \
    part-density top-density logic-checks check-scripts route-gate-bad part-clock-report-bad \
    flat-timing-bad gds-scripts-bad

# ----------------------------------------------------------------------------
# Layout pictures for the documents
# ----------------------------------------------------------------------------
# Reduced copies of the stage pictures, made with ImageMagick's convert
.PHONY: pictures
pictures: top-route-picture part-route-picture
	@mkdir -p doc/images
	convert $(TOP_BUILD)/routed.png -resize 640x -colors 64 doc/images/obmc_routed.png
	convert $(ROUTE_BUILD)/routed.png -resize 480x -colors 64 doc/images/obmc_part_routed.png
