# ============================================================================
# part.mk : partition stages from synthesis through placement
# ============================================================================
# Include from the repository root after tools/tools.mk. Each stage reruns
# only when the content of its inputs changes: its .sha file is rewritten
# only when the sums of the inputs differ, and the stage depends on that file.

PART          := obmc_part
LANES         ?= 4
PART_BUILD    := build/$(PART)
PART_SYNTH    := build/synth/$(PART)
PART_WRAPPERS := rtl/obmc_sram_256x64.v rtl/obmc_clock_gate.v rtl/obmc_sync.v rtl/obmc_reset_sync.v
PART_RTL      ?= $(sort $(wildcard rtl/obmc_part*.v)) $(PART_WRAPPERS)
PART_SDC      := constraints/$(PART).sdc constraints/$(PART)_scan.sdc
PART_NETLIST  := $(PART_SYNTH)/$(PART).v
PART_ENV      := BUILD_DIR=$(PART_BUILD) DESIGN=$(PART) NETLIST=$(PART_NETLIST)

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

part: part-place part-views part-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
part-synth: $(PART_NETLIST)

$(PART_SYNTH)/inputs.sha: FORCE
	$(call content_sum,$@,$(PART_RTL) $(PART_SDC) tools/synth_obmc_part.tcl,LANES=$(LANES))

$(PART_NETLIST): $(PART_SYNTH)/inputs.sha
	@mkdir -p $(PART_SYNTH)
	$(SYNTH_PART) $(LANES) $(PART_SYNTH) $(PART_RTL) > $(PART_SYNTH)/synth.log 2>&1 \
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
	$(call content_sum,$@,$(PART_NETLIST) $(PART_SDC) flow/common.tcl flow/part_floorplan.tcl flow/pins.tcl)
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
# Views for the top level
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, from the
# constraints without driving cells.
PART_CORNERS := slow typ fast
PART_VIEWS   := $(PART_BUILD)/$(PART).lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/$(PART)_$(corner).lib)

part-views: $(PART_VIEWS)

$(PART_BUILD)/views.sha: $(PART_BUILD)/6_place.odb FORCE
	$(call content_sum,$@,$(PART_BUILD)/6_place.odb $(PART_SDC) flow/common.tcl flow/part_views.tcl)
$(PART_BUILD)/$(PART)_%.lib: $(PART_BUILD)/views.sha
	$(call stage_run,views_$*,flow/part_views.tcl,VIEW_CORNER=$* PORT_DRIVERS=0)
$(PART_BUILD)/$(PART).lef: $(PART_BUILD)/$(PART)_slow.lib

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
part-picture: $(PART_BUILD)/placed.png

$(PART_BUILD)/placed.png: $(PART_BUILD)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(PART_BUILD)/6_place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(PART_BUILD)/picture.log 2>&1
