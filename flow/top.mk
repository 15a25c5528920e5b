# =============================================================================
# top.mk : obmc top level from synthesis to detailed route
# =============================================================================

# Include after tools/tools.mk, which gives ROUTER_RUN and its pinned thread
# count. Synthesis, pictures and checks run on TOP_THREADS threads.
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
TOP_PART_DEF  ?= $(ROUTE_BUILD)/10_eco.def
TOP_LIBS      ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                 $(TOP_PART_LIB)
TOP_FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
                 $(PART_BUILD)/obmc_part_fast.lib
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
  ASPECT=1.6 \
  ASPECT_TOLERANCE=0.1 \
  MERGER_SPAN=1200 \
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
  MERGER_DENSITY=0.55 \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
  CLOCK_LAYERS=Metal4-TopMetal1

# The tree's skew bound leaves the rest of the core domain's 0.7 ns to the
# partitions' own trees.
TOP_CTS_SETTINGS = \
  CTS_MAX_SKEW=0.2

# Global-route capacity cuts by layer, and the detailed router's last pass
TOP_ROUTE_SETTINGS = \
  LAYER_CUTS='Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15' \
  ROUTE_END_ITER=64 \
  ROUTE_CALLS=3

TOP_ENV = \
  RULES_TCL='$(TOP_RULES_TCL)' SCAN_TCL='$(TOP_SCAN_TCL)' \
  TECH_LEF='$(TOP_TECH_LEF)' SC_LEF='$(TOP_SC_LEF)' \
  MACRO_LEFS='$(TOP_SRAM_LEF) $(TOP_PART_LEF)' LIB_FILES='$(strip $(TOP_LIBS))' \
  FAST_LIB_FILES='$(strip $(TOP_FAST_LIBS))' ROUTE_HOOKS=$(ROUTE_HOOKS) \
  NETLIST='$(TOP_NETLIST)' SDC_FILE='$(TOP_SDC)' PLATFORM_DIR='$(PLATFORM_DIR)' \
  RESULTS='$(TOP_BUILD)' \
  $(TOP_FLOORPLAN_SETTINGS) $(TOP_GRID_SETTINGS) $(TOP_PLACE_SETTINGS) \
  $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS)

TOP_RUN = $(TOP_ENV) $(ROUTER_RUN)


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

$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/3_place.odb $(TOP_FAST_LIBS) FORCE
	$(call content_hash,flow/top_cts.tcl flow/clock_nets.tcl flow/trunk_pins.tcl $(TOP_RULES_TCL) $(TOP_BUILD)/3_place.def $(TOP_SDC) $(TOP_LIBS) $(TOP_FAST_LIBS), \
	  $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS))

$(TOP_BUILD)/groute.sha: $(TOP_BUILD)/4_cts.odb FORCE
	$(call content_hash,flow/top_route.tcl flow/clock_nets.tcl flow/edge_diodes.tcl $(ROUTE_HOOKS) $(TOP_RULES_TCL) $(TOP_BUILD)/4_cts.def \
	  $(TOP_SDC) $(TOP_LIBS) $(TOP_FAST_LIBS),$(TOP_PLACE_SETTINGS) $(TOP_ROUTE_SETTINGS))

$(TOP_BUILD)/route.sha: $(TOP_BUILD)/5_groute.odb FORCE
	$(call content_hash,flow/top_route.tcl flow/clock_nets.tcl flow/trunk_routes.tcl $(ROUTE_HOOKS) $(TOP_RULES_TCL) $(TOP_BUILD)/5_groute.def \
	  $(TOP_SDC) $(TOP_LIBS) $(TOP_FAST_LIBS),$(TOP_PLACE_SETTINGS) $(TOP_ROUTE_SETTINGS))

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

.PHONY: top-floorplan top-grid top-place top-cts top-groute top-route top-picture top-checks top-clean

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-grid:      $(TOP_BUILD)/2_grid.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-groute:    $(TOP_BUILD)/5_groute.odb
top-route:     $(TOP_BUILD)/final.def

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

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.sha
	$(TOP_RUN) flow/top_cts.tcl > $(TOP_BUILD)/4_cts.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/4_cts.log; exit 1; }

$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/groute.sha
	rm -f $(TOP_BUILD)/5_groute.congestion.rpt
	ROUTE_STAGE=global $(TOP_RUN) flow/top_route.tcl > $(TOP_BUILD)/5_groute.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/5_groute.log; exit 1; }

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/route.sha
	ROUTE_STAGE=detail $(TOP_RUN) flow/top_route.tcl > $(TOP_BUILD)/6_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_route.log; exit 1; }

# Timing repair round on the routed top, read on sign-off's extraction of
# the routed stage. On the router's own extraction the round reached
# +0.110 ns, where sign-off then read -0.068 ns (run 19).
TOP_ECO_SETTINGS = \
  ECO_SETUP_MARGIN=0.05 \
  ECO_HOLD_MARGIN=0.05 \
  ECO_PORT_HOLD_MARGIN=0.15

TOP_ECO_EXTRACTION := $(TOP_BUILD)/signoff_6_route
TOP_ECO_SPEF       := ECO_SPEF_SLOW=$(TOP_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
                      ECO_SPEF_FAST=$(TOP_ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

# The command empties its output folder, so the stamp lies beside it
$(TOP_BUILD)/extraction.sha: $(TOP_BUILD)/6_route.odb FORCE
	$(call content_hash,$(TOP_BUILD)/6_route.def signoff/obmc.limits.toml)
$(TOP_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(TOP_BUILD)/extraction.sha
	$(SIGNOFF) run signoff/obmc.toml --only parasitics -D stage=6_route -j $(THREADS) \
	  --out $(TOP_ECO_EXTRACTION) > $(TOP_BUILD)/extraction.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/extraction.log; exit 1; }

$(TOP_BUILD)/eco.sha: $(TOP_BUILD)/6_route.odb $(TOP_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef FORCE
	$(call content_hash,flow/top_eco.tcl flow/clock_nets.tcl flow/trunk_routes.tcl $(ROUTE_HOOKS) $(ECO_HOOKS) $(TOP_RULES_TCL) $(TOP_BUILD)/6_route.def \
	  $(TOP_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef $(TOP_ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef \
	  $(TOP_SDC) $(TOP_LIBS) $(TOP_FAST_LIBS),$(TOP_PLACE_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS))

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/eco.sha
	ECO_HOOKS=$(ECO_HOOKS) $(TOP_ECO_SETTINGS) $(TOP_ECO_SPEF) $(TOP_RUN) flow/top_eco.tcl > $(TOP_BUILD)/7_eco.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/7_eco.log; exit 1; }

# The repaired top is the layout that sign-off reads
$(TOP_BUILD)/final.def: $(TOP_BUILD)/7_eco.odb
	cp $(TOP_BUILD)/7_eco.def $@

# Pictures and checks
# -------------------

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_place.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$(TOP_BUILD)/3_place.def IMAGE=$@ \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top_picture.tcl

top-picture: $(TOP_BUILD)/placed.png

# The routed top, drawn by the same script
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$(TOP_BUILD)/final.def IMAGE=$@ \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top_picture.tcl

.PHONY: top-route-picture
top-route-picture: $(TOP_BUILD)/routed.png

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

# Rule report of the routed top
# -----------------------------

# The partitions' own routed layout is read through their DEF, in both
# orientations, for the reserved tracks across the whole outline.
.PHONY: top-route-rules
top-route-rules: $(TOP_BUILD)/final.def $(TOP_PART_DEF)
	$(PYTHON) scripts/rule_report.py $(addprefix --lef ,$(TOP_LEFS)) --liberty $(TOP_TYP_LIB) \
	  --def $(TOP_BUILD)/final.def --child obmc_part=$(TOP_PART_DEF) --clock-layers Metal4,Metal5,TopMetal1 \
	  > $(TOP_BUILD)/final.rule_report.rpt || { cat $(TOP_BUILD)/final.rule_report.rpt; exit 1; }
	cat $(TOP_BUILD)/final.rule_report.rpt

# Routed top gate
# ---------------

# Router DRC markers and negative slack fail unless signoff/pending lists
# them under route_top_*.
.PHONY: top-route-gate
top-route-gate: $(TOP_BUILD)/final.def
	$(PYTHON) scripts/route_gate.py --level top --drc $(TOP_BUILD)/7_eco.drc.rpt \
	  --timing $(TOP_BUILD)/7_eco.timing.txt --pending signoff/pending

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
	rm -f $(TOP_BUILD)/*.sha $(TOP_BUILD)/[1-7]_*.odb $(TOP_BUILD)/[1-7]_*.def $(TOP_BUILD)/final.def
