# ============================================================================
# gds.mk : GDS of both levels with metal fill
# ============================================================================
# Include from the repository root after flow/part.mk, flow/route.mk,
# flow/eco.mk and flow/top.mk, whose variables name each level's files.
# A level's GDS is streamed again only when the content of its DEF, its
# cell layouts, its LEF files or the scripts change.

GDS_BUILD    ?= build/gds_work
GDS_KIT      := $(PDK_ROOT)/ihp-sg13g2
GDS_MAP      := $(PLATFORM_DIR)/sg13g2.map
GDS_CELLS    := $(GDS_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_SRAM     := $(GDS_KIT)/libs.ref/sg13g2_sram/gds/$(TOP_SRAM).gds
GDS_DRC      := $(GDS_KIT)/libs.tech/klayout/tech/drc/run_drc.py
GDS_SCRIPTS  := scripts/stream_gds.py scripts/metal_fill.py

PART_GDS     := $(PART_BUILD)/final.gds
PART_GDS_DEF := $(ROUTE_BUILD)/10_eco.def
TOP_GDS      := $(TOP_BUILD)/final.gds
TOP_GDS_DEF  := $(TOP_BUILD)/final.def

# Fill settings by level
# ----------------------
# The partition routes signals up to Metal5 and has its grid on Metal5 and
# TopMetal1. TopMetal2 above it carries the top's power grid, so the
# partition fills TopMetal2 only between the top's straps. The top's cells
# and partitions alone bring Activ barely over the kit's minimum, so the top
# fills Activ too, outside every cell.
GDS_PART_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
GDS_TOP_LAYERS  := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2,Activ

# Every fourth Metal5 track (1.68 um from the die's lower edge) stays empty
# for the chip's feedthroughs. Fill keeps 0.34 um from each track's centre:
# half the 0.20 um wire and the 0.24 um that the technology LEF's spacing
# table asks next to a 1 um bar, which leaves exactly 1 um bars between two
# tracks.
GDS_RESERVED := Metal5:1.68:0.34

# The top's TopMetal2 straps (2.2 um, 37.8 um apart) cross a partition at
# 13.60 um (mod 37.8) from its lower edge in R0 and at 30.08 um in MX.
# Partition fill keeps 4.2 um from both centres: half the strap, the kit's
# 3 um fill space and 0.1 um to spare.
GDS_PART_RESERVED := $(GDS_RESERVED) TopMetal2:37.8:4.2:13.60,30.08

GDS_FILL_SETTINGS = --jobs $(THREADS)

# $(call gds_stream,DEF,LEFS,CELL GDS FILES,OUT): merge a DEF with its cells
define gds_stream
	$(PYTHON) scripts/stream_gds.py --def $(1) --map $(GDS_MAP) $(addprefix --lef ,$(2)) \
	    $(addprefix --gds ,$(3)) --out $(4)
endef

.PHONY: part-gds top-gds part-density top-density gds-scripts-bad part-antenna top-antenna antenna-bad

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
part-gds: $(PART_GDS)

$(GDS_BUILD)/$(PART).sha: $(ROUTE_BUILD)/10_eco.odb FORCE
	$(call content_sum,$@,$(PART_GDS_DEF) $(PART_LEFS) $(GDS_MAP) $(GDS_CELLS) $(GDS_SRAM) $(GDS_SCRIPTS),$(GDS_PART_LAYERS) $(GDS_PART_RESERVED))

$(PART_GDS): $(GDS_BUILD)/$(PART).sha
	$(call gds_stream,$(PART_GDS_DEF),$(PART_LEFS),$(GDS_CELLS) $(GDS_SRAM),$(GDS_BUILD)/$(PART).streamed.gds) \
	    > $(GDS_BUILD)/$(PART).stream.log 2>&1 || { tail -5 $(GDS_BUILD)/$(PART).stream.log; exit 1; }
	$(PYTHON) scripts/metal_fill.py --gds $(GDS_BUILD)/$(PART).streamed.gds --out $@ \
	    --layers $(GDS_PART_LAYERS) $(addprefix --reserved ,$(GDS_PART_RESERVED)) $(GDS_FILL_SETTINGS) --report $(GDS_BUILD)/$(PART).fill.rpt \
	    > $(GDS_BUILD)/$(PART).fill.log 2>&1 || { tail -5 $(GDS_BUILD)/$(PART).fill.log; exit 1; }
	@cat $(GDS_BUILD)/$(PART).fill.rpt

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The partition enters as its own filled GDS, the cells and SRAMs from the kit.
top-gds: $(TOP_GDS)

$(GDS_BUILD)/obmc.sha: $(TOP_GDS_DEF) $(PART_GDS) FORCE
	$(call content_sum,$@,$(TOP_GDS_DEF) $(TOP_LEFS) $(GDS_MAP) $(GDS_CELLS) $(GDS_SRAM) $(PART_GDS) $(GDS_SCRIPTS),$(GDS_TOP_LAYERS) $(GDS_RESERVED))

$(TOP_GDS): $(GDS_BUILD)/obmc.sha
	$(call gds_stream,$(TOP_GDS_DEF),$(TOP_LEFS),$(GDS_CELLS) $(GDS_SRAM) $(PART_GDS),$(GDS_BUILD)/obmc.streamed.gds) \
	    > $(GDS_BUILD)/obmc.stream.log 2>&1 || { tail -5 $(GDS_BUILD)/obmc.stream.log; exit 1; }
	$(PYTHON) scripts/metal_fill.py --gds $(GDS_BUILD)/obmc.streamed.gds --out $@ \
	    --layers $(GDS_TOP_LAYERS) $(addprefix --reserved ,$(GDS_RESERVED)) $(GDS_FILL_SETTINGS) --report $(GDS_BUILD)/obmc.fill.rpt \
	    > $(GDS_BUILD)/obmc.fill.log 2>&1 || { tail -5 $(GDS_BUILD)/obmc.fill.log; exit 1; }
	@cat $(GDS_BUILD)/obmc.fill.rpt

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------
# The kit's density rules alone, run from the kit. Rules listed as open are
# reported and pass; any other broken rule, an open rule that no longer
# breaks, or a run without its closing line fails.
GDS_PART_DENSITY_OPEN :=
GDS_TOP_DENSITY_OPEN  :=

# $(call gds_density,GDS,TOP,FOLDER,OPEN RULES)
define gds_density
	@rm -rf $(3) && mkdir -p $(3)
	@$(PYTHON) $(GDS_DRC) --path=$(abspath $(1)) --topcell=$(2) --run_dir=$(abspath $(3)) \
	    --density_only --density_thr=$(THREADS) > $(3)/density.log 2>&1; status=$$?; \
	grep -q "density table completed" $(3)/density.log \
	    || { tail -5 $(3)/density.log; echo "density: the deck did not finish on $(1)"; exit 1; }; \
	test $$status -eq 0 || grep -q "Violated rules are" $(3)/density.log \
	    || { tail -5 $(3)/density.log; echo "density: the deck ended with status $$status and named no rule"; exit 1; }; \
	grep -E "(Area|Density %) +=" $(3)/density.log | sed 's/.*: //'; \
	broken=$$(sed -n "s/.*Violated rules are : {\(.*\)}.*/\1/p" $(3)/density.log | tr -d "' " | tr ',' '\n' | sort); \
	open=$$(echo "$(4)" | tr ' ' '\n' | sed '/^$$/d' | sort); \
	unexpected=$$(comm -23 <(echo "$$broken" | sed '/^$$/d') <(echo "$$open")); \
	stale=$$(comm -13 <(echo "$$broken" | sed '/^$$/d') <(echo "$$open")); \
	echo "density of $(2): broken $$(echo $$broken), open $(or $(4),none)"; \
	test -z "$$unexpected" || { echo "FAIL  density rules broken: $$(echo $$unexpected)"; exit 1; }; \
	test -z "$$stale" || { echo "FAIL  open density rules that no longer break: $$(echo $$stale)"; exit 1; }; \
	echo "PASS  density of $(2)"
endef

part-density: $(PART_GDS)
	$(call gds_density,$(PART_GDS),$(PART),$(GDS_BUILD)/$(PART).density,$(GDS_PART_DENSITY_OPEN))

top-density: $(TOP_GDS)
	$(call gds_density,$(TOP_GDS),obmc,$(GDS_BUILD)/obmc.density,$(GDS_TOP_DENSITY_OPEN))

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------
# The kit's antenna deck counts a driver that only a higher metal joins, so
# nets across the partition's edge pass it. A strict copy, made at run time
# from the installed kit, judges each layer until a diffusion is joined. A
# ratio up to 220 against the rule's 200 may stand. A marker above that
# fails unless signoff/pending lists antenna_strict_partition or
# antenna_strict_top. The deck runs on one thread and takes long on the
# top, so its report database is kept until the GDS, the kit's deck or the
# deck script change. The GDS and the DEF that names the cells at the
# markers can be pointed elsewhere.
ANTENNA_KIT_DECK := $(GDS_KIT)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS  ?= 1
ANTENNA_TIMEOUT  ?= 14400
ANTENNA_PART_GDS ?= $(PART_GDS)
ANTENNA_TOP_GDS  ?= $(TOP_GDS)
ANTENNA_PART_DEF ?= $(PART_GDS_DEF)
ANTENNA_TOP_DEF  ?= $(TOP_GDS_DEF)
ANTENNA_PART_RUN := $(GDS_BUILD)/$(PART).antenna
ANTENNA_TOP_RUN  := $(GDS_BUILD)/obmc.antenna

# $(call antenna_deck,GDS,TOP,FOLDER)
define antenna_deck
	scripts/antenna_strict.sh $(ANTENNA_KIT_DECK) $(1) $(2) $(3) $(ANTENNA_THREADS) $(ANTENNA_TIMEOUT)
endef

# $(call antenna_report,TOP,LEVEL,FOLDER,GDS,LOCATOR ARGUMENTS)
define antenna_report
	$(PYTHON) scripts/antenna_strict.py --lyrdb $(3)/antenna.lyrdb --topcell $(1) --level $(2) \
	    --pending signoff/pending --out $(3)/antenna_strict.rpt --gds $(4) $(5)
endef

$(ANTENNA_PART_RUN)/antenna.lyrdb: $(ANTENNA_PART_GDS) $(ANTENNA_KIT_DECK) scripts/antenna_strict.sh
	$(call antenna_deck,$(ANTENNA_PART_GDS),$(PART),$(ANTENNA_PART_RUN))

$(ANTENNA_TOP_RUN)/antenna.lyrdb: $(ANTENNA_TOP_GDS) $(ANTENNA_KIT_DECK) scripts/antenna_strict.sh
	$(call antenna_deck,$(ANTENNA_TOP_GDS),obmc,$(ANTENNA_TOP_RUN))

part-antenna: $(ANTENNA_PART_RUN)/antenna.lyrdb
	$(call antenna_report,$(PART),partition,$(ANTENNA_PART_RUN),$(ANTENNA_PART_GDS), \
	    --def $(ANTENNA_PART_DEF) $(addprefix --lef ,$(PART_LEFS)))

top-antenna: $(ANTENNA_TOP_RUN)/antenna.lyrdb
	$(call antenna_report,obmc,top,$(ANTENNA_TOP_RUN),$(ANTENNA_TOP_GDS), \
	    --def $(ANTENNA_TOP_DEF) $(addprefix --lef ,$(TOP_LEFS)) --child $(PART)=$(ANTENNA_PART_DEF))

# ----------------------------------------------------------------------------
# Script checks
# ----------------------------------------------------------------------------
# A layout whose cells lack their GDS or whose layer the map leaves out must
# not stream, and a GDS that holds fill already must not be filled again.
GDS_BAD := $(GDS_BUILD)/bad

gds-scripts-bad:
	@mkdir -p $(GDS_BAD)
	@$(call gds_stream,tests/cases/clock_report_bad.def,$(PART_LEFS),$(GDS_SRAM),$(GDS_BAD)/no_cells.gds) \
	    > $(GDS_BAD)/no_cells.log 2>&1; status=$$?; tail -1 $(GDS_BAD)/no_cells.log; \
	test $$status -eq 1 || { echo "stream_gds.py: exit $$status without the cells' GDS, expected 1"; exit 1; }
	@grep -v -e "^Metal2 " -e "Metal2/PIN" $(GDS_MAP) > $(GDS_BAD)/no_metal2.map
	@$(PYTHON) scripts/stream_gds.py --def tests/cases/clock_report_bad.def --map $(GDS_BAD)/no_metal2.map \
	    $(addprefix --lef ,$(PART_LEFS)) --gds $(GDS_CELLS) --out $(GDS_BAD)/no_metal2.gds \
	    > $(GDS_BAD)/no_metal2.log 2>&1; status=$$?; tail -1 $(GDS_BAD)/no_metal2.log; \
	test $$status -eq 1 || { echo "stream_gds.py: exit $$status with Metal2 unmapped, expected 1"; exit 1; }
	@$(call gds_stream,tests/cases/clock_report_bad.def,$(PART_LEFS),$(GDS_CELLS),$(GDS_BAD)/small.gds) \
	    > $(GDS_BAD)/small.log 2>&1 || { cat $(GDS_BAD)/small.log; exit 1; }
	@$(PYTHON) scripts/metal_fill.py --gds $(GDS_BAD)/small.gds --out $(GDS_BAD)/small_fill.gds \
	    --layers Metal2 --jobs 1 > $(GDS_BAD)/small_fill.log 2>&1 || { cat $(GDS_BAD)/small_fill.log; exit 1; }
	@$(PYTHON) scripts/metal_fill.py --gds $(GDS_BAD)/small_fill.gds --out $(GDS_BAD)/twice.gds \
	    --layers Metal2 --jobs 1 > $(GDS_BAD)/twice.log 2>&1; status=$$?; tail -1 $(GDS_BAD)/twice.log; \
	test $$status -eq 1 || { echo "metal_fill.py: exit $$status on filled input, expected 1"; exit 1; }
	@echo "gds-scripts-bad: both scripts failed on their bad inputs as expected"

# Gates of 0.13 um2 on long wires: at ratio 500 on Metal1, at 400 on Metal2
# with the driver joined on Metal3 only, which the kit's deck passes, and at
# 210 within the allowance. The check must fail on them, pass with them
# listed, fail on a listed row with only the gate at 210 left, and fail where
# klayout stops (a top cell that the GDS lacks) or the report database is
# cut off.
ANTENNA_BAD := $(GDS_BAD)/antenna

antenna-bad:
	@mkdir -p $(ANTENNA_BAD)
	@$(PYTHON) tests/cases/antenna_bad_gds.py --out $(ANTENNA_BAD)/bad.gds
	@$(PYTHON) tests/cases/antenna_bad_gds.py --clean --out $(ANTENNA_BAD)/clean.gds
	@$(call antenna_deck,$(ANTENNA_BAD)/bad.gds,antenna_bad,$(ANTENNA_BAD)/bad) > /dev/null
	@$(call antenna_deck,$(ANTENNA_BAD)/clean.gds,antenna_bad,$(ANTENNA_BAD)/clean) > /dev/null
	@$(call antenna_deck,$(ANTENNA_BAD)/bad.gds,no_such_cell,$(ANTENNA_BAD)/no_cell); status=$$?; \
	test $$status -eq 2 || { echo "antenna_strict.sh: exit $$status when klayout fails, expected 2"; exit 1; }
	@$(call antenna_report,antenna_bad,bad,$(ANTENNA_BAD)/bad,$(ANTENNA_BAD)/bad.gds) > /dev/null; status=$$?; \
	tail -1 $(ANTENNA_BAD)/bad/antenna_strict.rpt; \
	test $$status -eq 1 || { echo "antenna_strict.py: exit $$status on the bad GDS, expected 1"; exit 1; }; \
	grep -qE "^over 220 +2$$" $(ANTENNA_BAD)/bad/antenna_strict.rpt \
	    || { echo "antenna_strict.py: expected two gates over 220"; exit 1; }; \
	grep -qE "^200 to 220 +1$$" $(ANTENNA_BAD)/bad/antenna_strict.rpt \
	    || { echo "antenna_strict.py: expected one gate from 200 to 220"; exit 1; }; \
	grep -qE "^ +40[0-9.]+ +Metal2 " $(ANTENNA_BAD)/bad/antenna_strict.rpt \
	    || { echo "antenna_strict.py: the gate whose driver joins on Metal3 was not seen"; exit 1; }
	@$(PYTHON) scripts/antenna_strict.py --lyrdb $(ANTENNA_BAD)/bad/antenna.lyrdb --topcell antenna_bad --level bad \
	    --pending tests/cases/antenna_bad.pending --out $(ANTENNA_BAD)/listed.rpt > /dev/null; status=$$?; \
	tail -1 $(ANTENNA_BAD)/listed.rpt; \
	test $$status -eq 0 || { echo "antenna_strict.py: exit $$status with the markers listed, expected 0"; exit 1; }
	@$(PYTHON) scripts/antenna_strict.py --lyrdb $(ANTENNA_BAD)/clean/antenna.lyrdb --topcell antenna_bad --level bad \
	    --pending tests/cases/antenna_bad.pending --out $(ANTENNA_BAD)/stale.rpt > /dev/null; status=$$?; \
	tail -1 $(ANTENNA_BAD)/stale.rpt; \
	test $$status -eq 1 || { echo "antenna_strict.py: exit $$status on a stale row, expected 1"; exit 1; }
	@head -c 4000 $(ANTENNA_BAD)/bad/antenna.lyrdb > $(ANTENNA_BAD)/cut.lyrdb
	@$(PYTHON) scripts/antenna_strict.py --lyrdb $(ANTENNA_BAD)/cut.lyrdb --topcell antenna_bad --level bad \
	    --pending signoff/pending --out $(ANTENNA_BAD)/cut.rpt; status=$$?; \
	test $$status -eq 2 || { echo "antenna_strict.py: exit $$status on a cut-off report, expected 2"; exit 1; }
	@echo "antenna-bad: the strict antenna check failed on its bad inputs as expected"
