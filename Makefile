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
include tools/checks.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT ?= build/signoff
LEVELS      := obmc_part obmc

.PHONY: help ci test function flow early floorplan-check signoff-function signoff clean-signoff

help:
	@echo "make ci         checks of every landing (the README's test command)"
	@echo "make function   sign-off function checks of both levels (lock, design, bench)"
	@echo "make flow       both levels from synthesis through placement"
	@echo "make flow-checks  placed levels: constraints, macros, supplies, connections"
	@echo "make early      sign-off early checks on each placed level"
	@echo "make part-route partition clock tree and routing"
	@echo "make part-eco   ECO round on the routed partition, with its gate and clock report"
	@echo "make logic-checks  equivalence, reset X simulation and scan flush of both levels"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make pictures   reduced layout pictures for doc/images"

# ----------------------------------------------------------------------------
# Sign-off function checks
# ----------------------------------------------------------------------------
# Each level runs in its own output folder, since a run empties its folder.
# Mutants run since both benches pass; coverage joins at RTL freeze.
FUNCTION_CHECKS ?= lock,design,bench,mutants

function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$*.function

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------
flow: part top-place top-picture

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
ci: model-selftest check-scripts route-gate-bad part-clock-report-bad bench-units function flow flow-checks early \
    floorplan-check part-eco part-eco-gate part-eco-clock-report logic-checks
	@echo "ci: $(words $^) passed, 0 failed"

test: ci

# ----------------------------------------------------------------------------
# Layout pictures for the documents
# ----------------------------------------------------------------------------
# Reduced copies of the stage pictures, made with ImageMagick's convert
.PHONY: pictures
pictures: top-picture part-picture part-route-picture
	@mkdir -p doc/images
	convert $(TOP_BUILD)/placed.png -resize 640x -colors 64 doc/images/obmc_placed.png
	convert $(PART_BUILD)/placed.png -resize 480x -colors 64 doc/images/obmc_part_placed.png
	convert $(ROUTE_BUILD)/routed.png -resize 480x -colors 64 doc/images/obmc_part_routed.png
