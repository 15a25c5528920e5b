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
	@echo "make release    both levels again under the release bars, after make signoff"
	@echo "make handoff    GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "make part-gds   partition GDS from the ECO layout, with metal fill (top-gds: the top's)"
	@echo "make part-density  the kit's density rules on the partition GDS (top-density: the top's)"
	@echo "make part-antenna  a strict copy of the kit's antenna deck on the partition GDS (top-antenna: the top's)"
	@echo "make flat-timing  flat setup, hold and clk tree of the top with its partitions"
	@echo "make logic-checks  equivalence, reset X simulation and scan flush of both levels"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench-rate  block rate of both levels over more workloads (outside CI)"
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
ci: model-selftest check-scripts route-gate-bad part-clock-report-bad flat-timing-bad gds-scripts-bad handoff-bad antenna-bad bench-units bench-part-lanes2 bench-part-lanes6 \
    function flow flow-checks early floorplan-check part-eco-gate part-eco-clock-report top-route-gate logic-checks
	@echo "ci: $(words $^) passed, 0 failed"

test: ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are built to GDS where their inputs changed, with the
# partition's three timing views, which the top's run reads. The command
# runs on the partition while the top is built, and on the top once the
# partition's run has ended, since its levels check reads that run. The
# strict antenna deck of each level runs beside that level's sign-off run,
# on one thread, and the other own checks follow. Every step runs, and the
# target fails at the end if any of them failed. Each whole run adds its
# row to runs/signoff.csv.
SIGNOFF_JOBS      ?= 8
SIGNOFF_PART_JOBS ?= 6
SIGNOFF_RECORD    ?= --record
SIGNOFF_PHASE      = $(MAKE) --no-print-directory -k --output-sync=target

.PHONY: signoff-part signoff-top
signoff-part:
	$(SIGNOFF) run signoff/obmc_part.toml -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/obmc_part

signoff-top:
	$(SIGNOFF) run signoff/obmc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/obmc

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory part-gds part-views || failed=1; \
	$(SIGNOFF_PHASE) -j3 top-gds signoff-part part-antenna || failed=1; \
	$(SIGNOFF_PHASE) -j2 signoff-top top-antenna || failed=1; \
	$(MAKE) --no-print-directory -k own-checks || failed=1; \
	exit $$failed

# Release bars
# ------------
# After make signoff, each level again with the release bars, under which a
# listed miss fails too. The top's levels check reads the partition's run
# under $(SIGNOFF_OUT).
SIGNOFF_RELEASE_OUT ?= build/release

.PHONY: release
release:
	@failed=0; \
	$(SIGNOFF) run signoff/obmc_part.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RELEASE_OUT)/obmc_part || failed=1; \
	$(SIGNOFF) run signoff/obmc.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RELEASE_OUT)/obmc || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the databases that the sign-off run judged. The GDS
# files, the partition's views, the synthesized netlists and the constraints
# are inputs of that run, and the final netlists and parasitics come from its
# own folders, so make signoff must have run on the present layouts. The
# check compares each database with the sums in the run's report, reads
# every view back, and writes the manifest.
HANDOFF         ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF    := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# $(call signoff_spef,LEVEL,CORNER): the sign-off run's parasitics of a corner
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(patsubst $(2):%,%,$(filter $(2):%,$(HANDOFF_SPEF))).spef

HANDOFF_SIGNOFF := $(foreach level,$(LEVELS),$(addprefix $(SIGNOFF_OUT)/$(level)/,report.json layout/final.v \
    layout/final.pg.v) $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,$(level),$(corner))))

$(HANDOFF_SIGNOFF):
	@echo "handoff: no $@; make signoff writes the sign-off run's folders"; exit 1

# Top views
# ---------
# The abstract and the timing view of each corner, from the repaired top
# with the sign-off run's parasitics of that corner and the partition's view
# of the same corner. The sessions run one after another, since each takes
# the layout threads.
TOP_VIEWS         := $(TOP_BUILD)/obmc.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/obmc_$(corner).lib)
TOP_VIEW_SPEF     := $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,obmc,$(corner)))
TOP_VIEW_SETTINGS := RESERVED_PERIOD=1.68 RESERVED_KEEPOUT=0.34

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_BUILD)/views.sha: $(TOP_BUILD)/final.def $(PART_VIEWS) $(TOP_VIEW_SPEF) FORCE
	$(call content_sum,$@,$(TOP_BUILD)/7_eco.odb $(TOP_VIEW_SPEF) $(PART_VIEWS) $(TOP_SDC) flow/common.tcl \
	    flow/top_views.tcl,$(TOP_VIEW_SETTINGS))
$(TOP_BUILD)/obmc_%.lib: $(TOP_BUILD)/views.sha
	@echo "top view $*"
	@BUILD_DIR=$(TOP_BUILD) DESIGN=obmc VIEW_CORNER=$* VIEW_DIR=$(TOP_BUILD) PORT_DRIVERS=0 \
	    PART_VIEW_LIB=$(PART_BUILD)/$(PART)_$*.lib VIEW_SPEF=$(call signoff_spef,obmc,$*) $(TOP_VIEW_SETTINGS) \
	    $(ROUTER_RUN) flow/top_views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/views_$*.log; exit 1; }
$(TOP_BUILD)/obmc.lef: $(TOP_BUILD)/obmc_slow.lib
$(TOP_BUILD)/obmc_typ.lib: | $(TOP_BUILD)/obmc_slow.lib
$(TOP_BUILD)/obmc_fast.lib: | $(TOP_BUILD)/obmc_typ.lib

# Views and their sources
# -----------------------
# $(call handoff_view,KIND,LEVEL,CORNER,SOURCE,NAME,DATABASE): copy one view
# and list it with the file it came from and the judged database behind it
define handoff_view
	@cp $(4) $(HANDOFF)/$(5)
	@echo "$(1) $(2) $(3) $(HANDOFF)/$(5) $(4) $(6)" >> $(HANDOFF)/sources.txt

endef

# $(call handoff_level,LEVEL,GDS,DEF,LEF,VIEW FOLDER): every view of a level
define handoff_level
	$(call handoff_view,gds,$(1),-,$(2),$(1).gds,$(2))
	$(call handoff_view,lef,$(1),-,$(4),$(1).lef,$(3))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,liberty,$(1),$(corner),$(5)/$(1)_$(corner).lib,$(1)_$(corner).lib,$(3)))
	$(call handoff_view,netlist-synth,$(1),-,$(5)/synth.v,$(1).synth.v,$(5)/synth.v)
	$(call handoff_view,netlist-final,$(1),-,$(SIGNOFF_OUT)/$(1)/layout/final.v,$(1).v,$(3))
	$(call handoff_view,netlist-power,$(1),-,$(SIGNOFF_OUT)/$(1)/layout/final.pg.v,$(1).pg.v,$(3))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,spef,$(1),$(corner),$(call signoff_spef,$(1),$(corner)),$(1).$(corner).spef,$(3)))
	$(foreach sdc,$(filter constraints/$(1).sdc constraints/$(1)_scan.sdc,$(TOP_SDC) $(PART_SDC)),$(call handoff_view,sdc,$(1),-,$(sdc),$(notdir $(sdc)),$(sdc)))
endef

# The top's GDS holds the four partitions, each with its four SRAMs, and the
# two row buffers, all merged.
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py \
    --report obmc=$(SIGNOFF_OUT)/obmc/report.json --report $(PART)=$(SIGNOFF_OUT)/$(PART)/report.json \
    --def obmc=$(TOP_GDS_DEF) --def $(PART)=$(PART_GDS_DEF) \
    --config obmc=signoff/obmc.toml --config $(PART)=signoff/$(PART).toml \
    --cells obmc:$(PART)=4 --cells obmc:$(TOP_SRAM)=18 --cells $(PART):$(TOP_SRAM)=4 \
    --open-tracks obmc:Metal5:1.68:0.31

.PHONY: handoff handoff-bad
handoff: part-gds top-gds part-views top-views $(HANDOFF_SIGNOFF)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(call handoff_level,obmc,$(TOP_GDS),$(TOP_GDS_DEF),$(TOP_BUILD)/obmc.lef,$(TOP_BUILD))
	$(call handoff_level,$(PART),$(PART_GDS),$(PART_GDS_DEF),$(PART_BUILD)/$(PART).lef,$(PART_BUILD))
	$(HANDOFF_CHECK) --sources $(HANDOFF)/sources.txt --manifest $(HANDOFF)/manifest.txt

# Tables of the integration notes, from the hand-off views
.PHONY: integration-tables
HANDOFF_RUN ?= run 51
integration-tables: handoff
	$(PYTHON) scripts/integration_tables.py --handoff $(HANDOFF) --report $(SIGNOFF_OUT)/obmc/report.json \
	    --run "$(HANDOFF_RUN)" --out doc/handoff

# A hand-off whose abstract has a pin on the wrong side and a Metal5 bar
# over a reserved track, whose fast view has the slow delays, whose SPEF is
# missing, and whose layout is not the one that the sign-off run judged
HANDOFF_BAD := tests/cases/handoff_bad

handoff-bad:
	@mkdir -p build/handoff_bad
	@$(PYTHON) scripts/handoff_check.py --sources $(HANDOFF_BAD)/sources.txt --manifest build/handoff_bad/manifest.txt \
	    --report bad=$(HANDOFF_BAD)/report.json --def bad=$(HANDOFF_BAD)/bad.def --config bad=$(HANDOFF_BAD)/bad.toml \
	    --open-tracks bad:Metal5:1.68:0.31 > build/handoff_bad/check.log 2>&1; status=$$?; \
	cat build/handoff_bad/check.log; \
	test $$status -eq 1 || { echo "handoff_check.py: exit $$status on the bad hand-off, expected 1"; exit 1; }; \
	for cause in "pins differ from the DEF" "reach into a reserved track" "is not below the slow view" \
	    "FAIL missing" "is not the database"; do \
	    grep -q "$$cause" build/handoff_bad/manifest.txt || { echo "handoff_check.py: no '$$cause' failure"; exit 1; }; \
	done
	@echo "handoff-bad: the check failed the bad hand-off as expected"

# The project's own checks of what the command leaves out, on the routed
# levels and their sign-off outputs, and each script on its bad input
.PHONY: own-checks
own-checks: floorplan-check part-eco-rules top-route-rules part-eco-clock-report flat-timing \
    part-density top-density logic-checks check-scripts route-gate-bad part-clock-report-bad \
    flat-timing-bad gds-scripts-bad handoff-bad antenna-bad bench-part-open part-antenna top-antenna

# ----------------------------------------------------------------------------
# Layout pictures for the documents
# ----------------------------------------------------------------------------
# Reduced copies of the stage pictures, made with ImageMagick's convert
.PHONY: pictures
pictures: top-route-picture part-route-picture
	@mkdir -p doc/images
	convert $(TOP_BUILD)/routed.png -resize 640x -colors 64 doc/images/obmc_routed.png
	convert $(ROUTE_BUILD)/routed.png -resize 480x -colors 64 doc/images/obmc_part_routed.png
