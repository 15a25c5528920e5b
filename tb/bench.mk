# ============================================================================
# bench.mk : Verilator builds and runs of the testbenches
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD  ?= 6.45

SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS   := $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELLS   := tb/cells/sg13g2_slgcp_1.v
RTL_FILES     := $(wildcard rtl/*.v)
BENCH_SHARED  := tb/obmc_tb_pkg.sv tb/obmc_tb_ring_master.sv
TOP_BENCH     := $(BENCH_SHARED) tb/obmc_tb_axi_memory.sv tb/obmc_tb.sv
PART_BENCH    := $(BENCH_SHARED) tb/obmc_part_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
                   --x-initial unique --x-assign unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
                   -j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

# Runtime options of our own runs: report every error, not only the first
CASE_ROOT   ?= tests/cases
RUN_OPTIONS := +case_root=$(CASE_ROOT) +verilator+seed+1 +verilator+error+limit+50

# ============================================================================
# Runs
# ============================================================================

TOP_RUNS := \
    "+case=pan +test=narrow" \
    "+case=crowd +test=frames" \
    "+case=edges +test=frames" \
    "+case=twoframes +test=frames" \
    "+case=collide +test=frames +stall=2 +pause=1500" \
    "+case=burst +test=frames" \
    "+case=error +test=error" \
    "+case=shear +test=frames +gap=200 +stall=2 +then=split" \
    "+case=still +test=registers" \
    "+case=still +test=clk_reset" \
    "+case=far +test=ring_reset" \
    "+case=wide +test=workload"

PART_RUNS := \
    "+case=wide +test=workload +part=3 +stall=0 +latency=1 +watchdog_us=2000" \
    "+case=pan +test=latency +part=3 +stall=0" \
    "+case=edges +test=latency +part=3 +stall=0" \
    "+case=edges +test=latency +part=0 +stall=0" \
    "+case=collide +test=frames +part=2 +full" \
    "+case=collide +test=frames +part=0 +stress +hold_last" \
    "+case=twoframes +test=frames +part=3" \
    "+case=shear +test=frames +part=2 +pace=sweep +then=split" \
    "+case=burst +test=frames +part=0 +stress +then=collide +tail_hold" \
    "+case=still +test=registers +part=3" \
    "+case=still +test=clk_reset +part=1" \
    "+case=far +test=ring_reset +part=0"

# Directed run of review item C4 (window 4 resident outside the phase-1
# areas). It stays out of the design's bench list, which holds its limit of
# twelve runs.
PART_OPEN_RUNS := \
    "+case=resident +test=resident +part=1 +stall=0 +latency=1"

# ============================================================================
# Builds
# ============================================================================

$(BENCH_DIR)/top/obj/bench: $(TOP_BENCH) $(RTL_FILES) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)/top
	verilator $(VERILATOR_FLAGS) --top-module obmc_tb --Mdir $(BENCH_DIR)/top/obj -o bench \
	    $(SRAM_MODELS) $(BENCH_CELLS) $(RTL_FILES) $(TOP_BENCH) > $(BENCH_DIR)/top/build.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/top/build.log; exit 1)

$(BENCH_DIR)/part/obj/bench: $(PART_BENCH) $(RTL_FILES) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)/part
	verilator $(VERILATOR_FLAGS) --top-module obmc_part_tb --Mdir $(BENCH_DIR)/part/obj -o bench \
	    $(SRAM_MODELS) $(BENCH_CELLS) $(RTL_FILES) $(PART_BENCH) > $(BENCH_DIR)/part/build.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/part/build.log; exit 1)

# A run passes when its last line, leaving out those of Verilator, is BENCH PASS
# and it printed no error
define run_bench
	@failed=0; \
	for run in $(2); do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/$(1)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/$(1)/obj/bench $$run $(RUN_OPTIONS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	        result=PASS; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-4s %-58s %6.1f s  %s\n' $$result "$$name" $$seconds "$$(grep '^FIGURE ' $$log | tr '\n' ' ')"; \
	done; \
	echo "$(1) bench: $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: bench-top bench-part bench-part-open

bench-top: $(BENCH_DIR)/top/obj/bench
	$(call run_bench,top,$(TOP_RUNS))

bench-part: $(BENCH_DIR)/part/obj/bench
	$(call run_bench,part,$(PART_RUNS))

bench-part-open: $(BENCH_DIR)/part/obj/bench
	$(call run_bench,part,$(PART_OPEN_RUNS))

# ============================================================================
# Partition bench at two and six lanes
# ============================================================================
# The sign-off bench may not set the design's parameters, so each of these
# builds compiles a copy of the partition top with another LANES default.
LANE_COUNTS := 2 6

LANE_RUNS := \
    "+case=pan +test=workload +part=3 +stall=0 +latency=1" \
    "+case=pan +test=latency +part=3 +stall=0" \
    "+case=edges +test=latency +part=3 +stall=0" \
    "+case=edges +test=latency +part=0 +stall=0" \
    "+case=edges +test=latency +part=1 +stall=0"

define lane_bench
LANES$(1)_DIR := $$(BENCH_DIR)/part_lanes$(1)
LANES$(1)_TOP := $$(LANES$(1)_DIR)/obmc_part.v
LANES$(1)_RTL := $$(filter-out rtl/obmc_part.v,$$(RTL_FILES)) $$(LANES$(1)_TOP)

$$(LANES$(1)_TOP): rtl/obmc_part.v
	mkdir -p $$(LANES$(1)_DIR)
	sed 's/^\(    parameter LANES *= *\)4,$$$$/\1$(1),/' $$< > $$@
	grep -q "^    parameter LANES = $(1),$$$$" $$@ || { rm -f $$@; echo "bench-part-lanes$(1): LANES default not found in $$<"; exit 1; }

$$(LANES$(1)_DIR)/obj/bench: $$(PART_BENCH) $$(LANES$(1)_RTL) $$(BENCH_CELLS)
	verilator $$(VERILATOR_FLAGS) --top-module obmc_part_tb --Mdir $$(LANES$(1)_DIR)/obj -o bench \
	    $$(SRAM_MODELS) $$(BENCH_CELLS) $$(LANES$(1)_RTL) $$(PART_BENCH) > $$(LANES$(1)_DIR)/build.log 2>&1 \
	    || (tail -20 $$(LANES$(1)_DIR)/build.log; exit 1)

.PHONY: bench-part-lanes$(1)
bench-part-lanes$(1): $$(LANES$(1)_DIR)/obj/bench
	$$(call run_bench,part_lanes$(1),$$(LANE_RUNS))
endef

$(foreach lanes,$(LANE_COUNTS),$(eval $(call lane_bench,$(lanes))))

# ============================================================================
# Unit bench of the lookup pipeline
# ============================================================================
# Forces protocol scenarios S3 and S4 on one table, which the top bench can't
# place from the ports, and checks every token entry against the allocations.
UNIT_DIR := $(BENCH_DIR)/unit

.PHONY: bench-units
bench-units:
	@mkdir -p $(UNIT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module obmc_fetch_table_tb --Mdir $(UNIT_DIR)/obj -o fetch_table \
	    tb/unit/obmc_fetch_table_tb.sv rtl/obmc_fetch_table.v rtl/obmc_clock_gate.v $(BENCH_CELLS) \
	    > $(UNIT_DIR)/build.log 2>&1 || { tail -20 $(UNIT_DIR)/build.log; exit 1; }
	$(UNIT_DIR)/obj/fetch_table > $(UNIT_DIR)/fetch_table.log 2>&1; \
	grep -E "^S4 events|^third request" $(UNIT_DIR)/fetch_table.log; \
	grep -qx "LOOKUP PASS" $(UNIT_DIR)/fetch_table.log || { tail -20 $(UNIT_DIR)/fetch_table.log; exit 1; }
	@echo "bench-units: lookup pipeline scenarios passed"

# ============================================================================
# Proofs of two flags without their reset
# ============================================================================
# Mutants 18 of the partition and 12 of the top leave a flag out of the
# reset. Each proof checks that a copy of the flag with no reset equals it
# wherever the logic reads it, so that neither mutant can change an output.
FORMAL_DIR    := $(BENCH_DIR)/formal
FORMAL_PROOFS := readpath_flag fetch_flag

.PHONY: bench-formal
bench-formal:
	@mkdir -p $(FORMAL_DIR)
	@for proof in $(FORMAL_PROOFS); do \
	    sby -f -d $(FORMAL_DIR)/$$proof tb/formal/$$proof.sby > $(FORMAL_DIR)/$$proof.log 2>&1 \
	        || { tail -20 $(FORMAL_DIR)/$$proof.log; exit 1; }; \
	    grep -h "summary: successful proof" $(FORMAL_DIR)/$$proof.log | sed "s/^.*summary: /$$proof: /"; \
	done

# ============================================================================
# Block rate over more workloads
# ============================================================================
# model/rate_cases.py writes the workloads into the build folder with their
# run list: the named pans and still frames, fixed inputs on 24 bench seeds,
# and seeded random draws of each frame size. The top runs every workload,
# and the partition, at four and at two lanes, runs partition 3 of the frames
# at the 1080p width and partition 0 of those 64 blocks wide. Each class's
# range goes to results.txt, with every run's figure.
RATE_DIR     := $(BENCH_DIR)/rate
RATE_JOBS    ?= 6
RATE_BENCHES := $(BENCH_DIR)/top/obj/bench $(BENCH_DIR)/part/obj/bench $(BENCH_DIR)/part_lanes2/obj/bench

.PHONY: bench-rate
bench-rate:
	@$(MAKE) --no-print-directory -j3 $(RATE_BENCHES)
	@mkdir -p $(RATE_DIR)
	rm -rf $(RATE_DIR)/cases $(RATE_DIR)/logs
	python3 model/rate_cases.py --out $(RATE_DIR)/cases --runs $(RATE_DIR)/runs.txt \
	    --jobs $(RATE_JOBS) > $(RATE_DIR)/workloads.txt
	python3 scripts/rate_sweep.py --runs $(RATE_DIR)/runs.txt --benches $(BENCH_DIR) \
	    --cases $(RATE_DIR)/cases --logs $(RATE_DIR)/logs --results $(RATE_DIR)/results.txt \
	    --jobs $(RATE_JOBS) --period $(BENCH_PERIOD)
