# ============================================================================
# part.mk : partition stages from synthesis through placement
# ============================================================================
# Include from the repository root after tools/tools.mk. Each stage reruns
# only when the content of its inputs changes: its .sha file is rewritten
# only when the sums of the inputs differ, and the stage depends on that file.

PART          := obmc_part
LANES         ?= 4
PART_BUILD    ?= build/$(PART)
PART_SYNTH    ?= build/synth/$(PART)
PART_WRAPPERS := rtl/obmc_sram_256x64.v rtl/obmc_clock_gate.v rtl/obmc_sync.v rtl/obmc_reset_sync.v
PART_RTL      ?= $(sort $(wildcard rtl/obmc_part*.v)) $(PART_WRAPPERS)
PART_SDC      := constraints/$(PART).sdc constraints/$(PART)_scan.sdc
PART_NETLIST  := $(PART_SYNTH)/$(PART).v

# Floorplan settings: the partition is nearly square so that the top keeps
# about 1.6:1, and the plan's partition area is the outline's limit.
PART_ASPECT   ?= 1.20
PART_CHANNEL  ?= 64.0
PART_PLAN_MM2 ?= 1.434
PART_FLOORPLAN_SETTINGS := PART_ASPECT=$(PART_ASPECT) PART_CHANNEL=$(PART_CHANNEL) PLAN_AREA_MM2=$(PART_PLAN_MM2)

PART_ENV      := BUILD_DIR=$(PART_BUILD) DESIGN=$(PART) NETLIST=$(PART_NETLIST) $(PART_FLOORPLAN_SETTINGS)

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------
# $(call content_sum,TARGET,FILES,WORDS): sums of FILES and WORDS into TARGET
define content_sum
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# $(call stage_run,NAME,SCRIPT,SETTINGS): one layout stage in its own session
define stage_run
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PART_ENV) $(3) $(ROUTER_RUN) $(2) > $(PART_BUILD)/$(1).log 2>&1 \
	    || { tail -20 $(PART_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PART_BUILD)/runtimes.txt
endef

.PHONY: part part-synth part-floorplan part-pdn part-rules part-scan part-place part-views part-picture FORCE
FORCE:

part: part-place part-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
part-synth: $(PART_NETLIST)

$(PART_SYNTH)/inputs.sha: FORCE
	$(call content_sum,$@,$(PART_RTL) $(PART_SDC) tools/synth_obmc_part.tcl,LANES=$(LANES))

$(PART_NETLIST): $(PART_SYNTH)/inputs.sha
	@mkdir -p $(PART_SYNTH)
	THREADS=$(THREADS) $(SYNTH_PART) $(LANES) $(PART_SYNTH) $(PART_RTL) > $(PART_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(PART_SYNTH)/synth.log; exit 1; }
	@mkdir -p $(PART_BUILD)
	cp $(PART_NETLIST) $(PART_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
part-floorplan: $(PART_BUILD)/1_floorplan.odb
part-pdn:       $(PART_BUILD)/2_pdn.odb
part-rules:     $(PART_BUILD)/3_rules.odb
part-scan:      $(PART_BUILD)/4_scan.odb
part-place:     $(PART_BUILD)/6_place.odb

$(PART_BUILD)/1_floorplan.sha: $(PART_NETLIST) FORCE
	$(call content_sum,$@,$(PART_NETLIST) $(PART_SDC) flow/common.tcl flow/scan.tcl flow/part_floorplan.tcl flow/pins.tcl,$(PART_FLOORPLAN_SETTINGS))
$(PART_BUILD)/1_floorplan.odb: $(PART_BUILD)/1_floorplan.sha
	$(call stage_run,1_floorplan,flow/part_floorplan.tcl)

$(PART_BUILD)/2_pdn.sha: $(PART_BUILD)/1_floorplan.odb FORCE
	$(call content_sum,$@,$(PART_BUILD)/1_floorplan.odb $(PART_SDC) flow/common.tcl flow/pdn_part.tcl)
$(PART_BUILD)/2_pdn.odb: $(PART_BUILD)/2_pdn.sha
	$(call stage_run,2_pdn,flow/pdn_part.tcl)

$(PART_BUILD)/3_rules.sha: $(PART_BUILD)/2_pdn.odb FORCE
	$(call content_sum,$@,$(PART_BUILD)/2_pdn.odb $(PART_SDC) flow/common.tcl flow/rules.tcl flow/part_rules.tcl)
$(PART_BUILD)/3_rules.odb: $(PART_BUILD)/3_rules.sha
	$(call stage_run,3_rules,flow/part_rules.tcl)

$(PART_BUILD)/4_scan.sha: $(PART_BUILD)/3_rules.odb FORCE
	$(call content_sum,$@,$(PART_BUILD)/3_rules.odb $(PART_SDC) flow/common.tcl flow/rules.tcl flow/scan.tcl flow/part_scan.tcl)
$(PART_BUILD)/4_scan.odb: $(PART_BUILD)/4_scan.sha
	$(call stage_run,4_scan,flow/part_scan.tcl)

# Global placement, stitching, detailed placement and repair, which also
# writes 5_global after the global placement
$(PART_BUILD)/6_place.sha: $(PART_BUILD)/4_scan.odb FORCE
	$(call content_sum,$@,$(PART_BUILD)/4_scan.odb $(PART_SDC) flow/common.tcl flow/rules.tcl flow/scan.tcl flow/place.tcl)
$(PART_BUILD)/6_place.odb: $(PART_BUILD)/6_place.sha
	$(call stage_run,6_place,flow/place.tcl)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
part-picture: $(PART_BUILD)/placed.png

$(PART_BUILD)/placed.png: $(PART_BUILD)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(PART_BUILD)/6_place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(PART_BUILD)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan, scan and rule checks of the placed partition
# ----------------------------------------------------------------------------
PYTHON        ?= python3
PART_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_LEFS     := $(PART_PLATFORM)/lef/sg13g2_tech.lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(PART_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
PART_TYP_LIB  := $(PART_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: part-checks part-flow-checks

# Each report is written whole before the next check runs; the target fails
# if any of the three does.
part-checks: $(PART_BUILD)/6_place.odb
	@failed=0; \
	$(PYTHON) scripts/utilization.py $(addprefix --lef ,$(PART_LEFS)) \
	    --def start=$(PART_BUILD)/4_scan.def --def placed=$(PART_BUILD)/6_place.def \
	    > $(PART_BUILD)/utilization.rpt || failed=1; \
	$(PYTHON) scripts/floorplan_check.py --level partition $(addprefix --lef ,$(PART_LEFS)) \
	    --def $(PART_BUILD)/6_place.def --start-def $(PART_BUILD)/4_scan.def --halo 3.36,0.5 --pending signoff/pending \
	    --setting CORE_UTILIZATION=0.62 --setting MAX_AREA_MM2=$(PART_PLAN_MM2) \
	    --setting MIN_ROUTING_LAYER=Metal2 --setting MAX_ROUTING_LAYER=Metal5 \
	    > $(PART_BUILD)/floorplan_check.rpt || failed=1; \
	$(PYTHON) scripts/rule_report.py --placed $(addprefix --lef ,$(PART_LEFS)) --liberty $(PART_TYP_LIB) \
	    --def $(PART_BUILD)/6_place.def --clock-layers Metal4,Metal5 \
	    > $(PART_BUILD)/rule_report.rpt || failed=1; \
	cat $(PART_BUILD)/utilization.rpt $(PART_BUILD)/floorplan_check.rpt; head -5 $(PART_BUILD)/rule_report.rpt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Flow checks of the placed partition in each sign-off mode
# ----------------------------------------------------------------------------
PART_CHECK_LIBS := $(PART_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PART_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

part-flow-checks: $(PART_BUILD)/6_place.odb
	@failed=0; \
	for mode in func shift; do \
	    rm -f $(PART_BUILD)/flow_checks.$$mode.rpt; \
	    LIB_FILES='$(PART_CHECK_LIBS)' PLACED_DB=$(PART_BUILD)/6_place.odb SDC_FILES='$(PART_SDC)' \
	    SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PART_PLATFORM) CHECK_REPORT=$(PART_BUILD)/flow_checks.$$mode.rpt \
	    $(ROUTER_RUN) flow/checks.tcl > $(PART_BUILD)/flow_checks.$$mode.log 2>&1 || failed=1; \
	    echo "$(PART) $$mode:"; cat $(PART_BUILD)/flow_checks.$$mode.rpt 2>/dev/null \
	        || { echo "no report"; tail -5 $(PART_BUILD)/flow_checks.$$mode.log; failed=1; }; \
	done; \
	exit $$failed
