# =============================================================================
# top.mk : obmc top level from floorplan to placement
# =============================================================================

# Include after tools/tools.mk, which gives ROUTER_RUN. Top stages run on
# TOP_THREADS threads.
PYTHON        ?= python3
TOP_THREADS   ?= 4

TOP_BUILD     ?= build/obmc
PART_BUILD    ?= build/obmc_part
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Inputs
# ------

# The platform's views, which the partition flow and sign-off read too, so
# the DEF names the same via rules.
TOP_TECH_LEF  ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TOP_SC_LEF    ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOP_SRAM      ?= RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAM_LEF  ?= $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef
TOP_PART_LEF  ?= $(PART_BUILD)/obmc_part.lef
TOP_PART_LIB  ?= $(PART_BUILD)/obmc_part_slow.lib
TOP_PART_DEF  ?= $(PART_BUILD)/6_place.def
TOP_LIBS      ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                 $(TOP_PART_LIB)
TOP_TYP_LIB   ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TOP_SYNTH     ?= build/synth/obmc
TOP_RTL       ?= $(filter-out rtl/obmc_part_%.v,$(sort $(wildcard rtl/*.v)))
TOP_NETLIST   ?= $(TOP_SYNTH)/obmc.v
TOP_SDC       ?= constraints/obmc.sdc constraints/obmc_scan.sdc
TOP_RULES_TCL ?= flow/rules.tcl
TOP_SCAN_TCL  ?= flow/scan.tcl

# Settings by stage
# -----------------

TOP_UTILIZATION  ?= 0.62
TOP_CHANNEL      ?= 30
TOP_MAX_AREA_MM2 ?= 7.0
TOP_MACRO_HALO   ?= 5
TOP_MIN_LAYER    ?= Metal2
TOP_MAX_LAYER    ?= TopMetal1

TOP_FLOORPLAN_SETTINGS = \
  CORE_UTILIZATION=$(TOP_UTILIZATION) \
  CHANNEL_WIDTH=$(TOP_CHANNEL) \
  EAST_STRIP_WIDTH=60 \
  EDGE_MARGIN=15 \
  MACRO_HALO=$(TOP_MACRO_HALO) \
  SRAM_PIN_CHANNEL=20 \
  MAX_AREA_MM2=$(TOP_MAX_AREA_MM2) \
  PLACE_SITE=CoreSite \
  PARTITION_MASTER=obmc_part

TOP_GRID_SETTINGS = \
  RESERVED_PERIOD=1.68

TOP_PLACE_SETTINGS = \
  PLACE_DENSITY=0.80 \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
  CLOCK_LAYERS=Metal4-TopMetal1

TOP_ENV = \
  RULES_TCL='$(TOP_RULES_TCL)' SCAN_TCL='$(TOP_SCAN_TCL)' \
  TECH_LEF='$(TOP_TECH_LEF)' SC_LEF='$(TOP_SC_LEF)' \
  MACRO_LEFS='$(TOP_SRAM_LEF) $(TOP_PART_LEF)' LIB_FILES='$(strip $(TOP_LIBS))' \
  NETLIST='$(TOP_NETLIST)' SDC_FILE='$(TOP_SDC)' PLATFORM_DIR='$(PLATFORM_DIR)' \
  RESULTS='$(TOP_BUILD)' \
  $(TOP_FLOORPLAN_SETTINGS) $(TOP_GRID_SETTINGS) $(TOP_PLACE_SETTINGS)

TOP_RUN = $(TOP_ENV) $(ROUTER_RUN)

$(addprefix $(TOP_BUILD)/,1_floorplan.odb 2_grid.odb 3_place.odb 4_groute.odb): THREADS = $(TOP_THREADS)

# Content hashes
# --------------

# A stage's hash file changes only when the content of its inputs or its
# settings change, so a touched but unchanged file reruns nothing.
define content_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(TOP_SYNTH)/inputs.sha: $(TOP_PART_LIB) FORCE
	$(call content_hash,$(TOP_RTL) $(TOP_SDC) tools/synth_obmc.tcl $(TOP_PART_LIB),THREADS=$(TOP_THREADS))

$(TOP_BUILD)/floorplan.sha: $(TOP_NETLIST) $(TOP_PART_LEF) $(TOP_PART_LIB) FORCE
	$(call content_hash,flow/top_floorplan.tcl $(TOP_SCAN_TCL) $(TOP_NETLIST) $(TOP_SDC) $(TOP_TECH_LEF) $(TOP_SC_LEF) \
	  $(TOP_SRAM_LEF) $(TOP_PART_LEF) $(TOP_LIBS),$(TOP_FLOORPLAN_SETTINGS))

$(TOP_BUILD)/grid.sha: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call content_hash,flow/pdn_top.tcl $(TOP_BUILD)/1_floorplan.def,$(TOP_GRID_SETTINGS))

$(TOP_BUILD)/place.sha: $(TOP_BUILD)/2_grid.odb FORCE
	$(call content_hash,flow/top_place.tcl $(TOP_RULES_TCL) $(TOP_SCAN_TCL) $(TOP_BUILD)/2_grid.def $(TOP_SDC) $(TOP_LIBS), \
	  $(TOP_PLACE_SETTINGS))

$(TOP_BUILD)/groute.sha: $(TOP_BUILD)/3_place.odb FORCE
	$(call content_hash,flow/top_groute.tcl $(TOP_RULES_TCL) $(TOP_BUILD)/3_place.def $(TOP_SDC) $(TOP_LIBS), \
	  $(TOP_PLACE_SETTINGS))

# Synthesis
# ---------

# The partitions are hardened blocks, timed by the partition's slow view.
.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	@mkdir -p $(TOP_SYNTH) $(TOP_BUILD)
	THREADS=$(TOP_THREADS) $(SYNTH_TOP) $(TOP_PART_LIB) $(TOP_SYNTH) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	cp $(TOP_NETLIST) $(TOP_BUILD)/synth.v

# Stages
# ------

.PHONY: top-floorplan top-grid top-place top-groute top-picture top-checks top-clean

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-grid:      $(TOP_BUILD)/2_grid.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-groute:    $(TOP_BUILD)/4_groute.odb

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set: include tools/tools.mk"; exit 1; }
	$(TOP_RUN) flow/top_floorplan.tcl > $(TOP_BUILD)/1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/1_floorplan.log; exit 1; }

$(TOP_BUILD)/2_grid.odb: $(TOP_BUILD)/grid.sha
	$(TOP_RUN) flow/pdn_top.tcl > $(TOP_BUILD)/2_grid.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/2_grid.log; exit 1; }

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.sha
	$(TOP_RUN) flow/top_place.tcl > $(TOP_BUILD)/3_place.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/3_place.log; exit 1; }

$(TOP_BUILD)/4_groute.odb: $(TOP_BUILD)/groute.sha
	rm -f $(TOP_BUILD)/4_groute.congestion.rpt
	$(TOP_RUN) flow/top_groute.tcl > $(TOP_BUILD)/4_groute.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/4_groute.log; exit 1; }

# Pictures and checks
# -------------------

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_place.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$(TOP_BUILD)/3_place.def IMAGE=$@ \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top_picture.tcl

top-picture: $(TOP_BUILD)/placed.png

TOP_LEFS = $(TOP_TECH_LEF) $(TOP_SC_LEF) $(TOP_SRAM_LEF) $(TOP_PART_LEF)

# Each report is written whole before the next check runs; the target fails
# if any of the three does.
top-checks: $(TOP_BUILD)/3_place.odb $(TOP_PART_DEF)
	@failed=0; \
	$(PYTHON) scripts/utilization.py --scan-twins $(addprefix --lef ,$(TOP_LEFS)) \
	  --def start=$(TOP_BUILD)/2_grid.def --def placed=$(TOP_BUILD)/3_place.def \
	  > $(TOP_BUILD)/utilization.rpt || failed=1; \
	$(PYTHON) scripts/floorplan_check.py --level top $(addprefix --lef ,$(TOP_LEFS)) \
	  --def $(TOP_BUILD)/3_place.def --start-def $(TOP_BUILD)/2_grid.def --pending signoff/pending \
	  --halo $(TOP_MACRO_HALO),$(TOP_MACRO_HALO) \
	  --setting MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) --setting MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
	  --setting CORE_UTILIZATION=$(TOP_UTILIZATION) --setting CHANNEL_WIDTH=$(TOP_CHANNEL) \
	  --setting MAX_AREA_MM2=$(TOP_MAX_AREA_MM2) \
	  > $(TOP_BUILD)/floorplan_check.rpt || failed=1; \
	$(PYTHON) scripts/rule_report.py --placed $(addprefix --lef ,$(TOP_LEFS)) --liberty $(TOP_TYP_LIB) \
	  --def $(TOP_BUILD)/3_place.def --child obmc_part=$(TOP_PART_DEF) --clock-layers Metal4,Metal5,TopMetal1 \
	  > $(TOP_BUILD)/rule_report.rpt || failed=1; \
	cat $(TOP_BUILD)/utilization.rpt $(TOP_BUILD)/floorplan_check.rpt; head -5 $(TOP_BUILD)/rule_report.rpt; \
	exit $$failed

# Flow checks of the placed top in each sign-off mode
# ---------------------------------------------------

.PHONY: top-flow-checks
top-flow-checks: $(TOP_BUILD)/3_place.odb
	@failed=0; \
	for mode in func shift; do \
	  rm -f $(TOP_BUILD)/flow_checks.$$mode.rpt; \
	  LIB_FILES='$(strip $(TOP_LIBS))' PLACED_DB=$(TOP_BUILD)/3_place.odb SDC_FILES='$(TOP_SDC)' \
	  SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(TOP_BUILD)/flow_checks.$$mode.rpt \
	  $(ROUTER) -threads $(TOP_THREADS) -no_splash -exit flow/checks.tcl > $(TOP_BUILD)/flow_checks.$$mode.log 2>&1 || failed=1; \
	  echo "obmc $$mode:"; cat $(TOP_BUILD)/flow_checks.$$mode.rpt 2>/dev/null \
	    || { echo "no report"; tail -5 $(TOP_BUILD)/flow_checks.$$mode.log; failed=1; }; \
	done; \
	exit $$failed

# Script checks
# -------------

# Every check script must be seen to fail on a deliberately bad input:
# one exception of each rule, a missing file, a partition that misses its
# targets, and a level without rows.
CHECK_LEFS = --lef $(TOP_TECH_LEF) --lef $(TOP_SC_LEF)

.PHONY: check-scripts
check-scripts:
	@out=$$($(PYTHON) scripts/rule_report.py $(CHECK_LEFS) --liberty $(TOP_TYP_LIB) \
	  --def tests/cases/rule_report_bad.def); status=$$?; echo "$$out"; \
	test $$status -eq 1 || { echo "rule_report.py: exit $$status, expected 1"; exit 1; }; \
	for rule in 1 2 3; do \
	  test $$(echo "$$out" | grep -c "^rule $$rule:") -eq 1 || { echo "rule $$rule: expected one exception"; exit 1; }; \
	done
	@$(PYTHON) scripts/rule_report.py $(CHECK_LEFS) --liberty $(TOP_TYP_LIB) \
	  --def tests/cases/absent.def; status=$$?; \
	test $$status -eq 2 || { echo "rule_report.py: exit $$status on a missing file, expected 2"; exit 1; }
	@$(PYTHON) scripts/floorplan_check.py --level partition $(CHECK_LEFS) \
	  --def tests/cases/floorplan_check_bad.def; status=$$?; \
	test $$status -eq 1 || { echo "floorplan_check.py: exit $$status, expected 1"; exit 1; }
	@$(PYTHON) scripts/utilization.py $(CHECK_LEFS) --def tests/cases/utilization_bad.def; status=$$?; \
	test $$status -eq 2 || { echo "utilization.py: exit $$status, expected 2"; exit 1; }
	@echo "check-scripts: every script failed on its bad input as expected"

top-clean:
	rm -f $(TOP_BUILD)/*.sha $(TOP_BUILD)/[1-4]_*.odb $(TOP_BUILD)/[1-4]_*.def
