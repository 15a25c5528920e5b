# ============================================================================
# checks.mk : equivalence, reset X and scan flush checks
# ============================================================================
# Include from the repository root after tools/tools.mk, flow/part.mk and
# flow/top.mk. Every target reads the flow's outputs as they stand and fails
# with a message when one is missing; none of them reruns a flow stage.

CHECK_DIR     := build/checks
CHECK_REAL    := $(shell realpath -m build)/checks
CHECK_THREADS ?= 4
CHECK_BUDGET  ?= 1200

# ----------------------------------------------------------------------------
# Kit views and models
# ----------------------------------------------------------------------------
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM     := RM_IHPSG13_1P_256x64_c2_bm_bist

# The synthesis scripts' libraries
CHECK_LIBS     := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib

CHECK_MODELS   := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_SRAM).v
CHECK_CELLS    := $(addprefix --cells ,$(filter-out %_udp.v %_behavioral_bm_bist.v,$(CHECK_MODELS)))

# Layouts are read with the LEF files of their own stage scripts
CHECK_PART_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(CHECK_PLATFORM)/lef/$(CHECK_SRAM).lef
CHECK_TOP_LEFS  := $(TOP_TECH_LEF) $(TOP_SC_LEF) $(TOP_SRAM_LEF) $(TOP_PART_LEF)

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
CHECK_PART_DEF    := $(ROUTE_BUILD)/10_eco.def
CHECK_PART_SYNTH  := build/synth/obmc_part/obmc_part.v
CHECK_PART_LAYOUT := $(CHECK_DIR)/obmc_part/routed.v
CHECK_PART_RTL    := $(PART_RTL)

CHECK_TOP_DEF     := $(TOP_BUILD)/final.def
CHECK_TOP_SYNTH   := build/synth/obmc/obmc.v
CHECK_TOP_LAYOUT  := $(CHECK_DIR)/obmc/routed.v
CHECK_TOP_RTL     := $(filter-out rtl/obmc_part_%.v,$(sort $(wildcard rtl/*.v)))
CHECK_TOP_PART_LIB := $(PART_BUILD)/obmc_part_slow.lib

# $(call check_inputs,FILES): fail on the first missing file
define check_inputs
	@for file in $(1); do \
	    test -f $$file || { echo "$@: missing input $$file, so the check cannot run"; exit 1; }; \
	done
endef

# $(call layout_netlist,DEF,LEFS,NETLIST): netlist written from a layout
define layout_netlist
	@mkdir -p $(dir $(3))
	LEF_FILES='$(2)' DEF_FILE=$(1) NETLIST=$(3) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/def_netlist.tcl > $(3).log 2>&1 \
	    || { tail -5 $(3).log; exit 1; }
endef

.PHONY: logic-checks equivalence-obmc_part equivalence-obmc reset-xsim-obmc_part reset-xsim-obmc \
        scan-flush-obmc_part scan-flush-obmc check-own-failures

logic-checks: equivalence-obmc_part equivalence-obmc reset-xsim-obmc_part reset-xsim-obmc \
        scan-flush-obmc_part scan-flush-obmc

# ============================================================================
# Equivalence
# ============================================================================
# Each level is proved in its real folder, since eqcheck refuses symbolic
# links, with its inputs one folder below. The stages come from a rerun of
# the flow's synthesis script, which writes the same netlist. The scan
# outputs leave the reference and a copy of each netlist, and scan_en and
# scan_mode are held at 0.
EQ_PART := $(CHECK_REAL)/obmc_part/eq
EQ_TOP  := $(CHECK_REAL)/obmc/eq

EQ_OPTIONS = $(addprefix --lib ,$(CHECK_LIBS)) --clock clk --clock ring_clk --drop scan_out \
             --const scan_en=0 --const scan_mode=0 --threads $(CHECK_THREADS) --budget $(CHECK_BUDGET) \
             --pending signoff/pending

# Partition stages and reference, both from one copy of the RTL, which
# others may be editing while synthesis runs
$(EQ_PART)/in/inputs.done: $(CHECK_PART_RTL) tools/synth_obmc_part.tcl tools/synth_stages.tcl
	rm -rf $(EQ_PART)/rtl $(EQ_PART)/in/stages $(EQ_PART)/in/ref.v $@
	mkdir -p $(EQ_PART)/rtl $(EQ_PART)/in
	cp $(CHECK_PART_RTL) $(EQ_PART)/rtl/
	$(SYNTH) tools/synth_stages.tcl tools/synth_obmc_part.tcl $(EQ_PART)/in/stages $(CHECK_THREADS) \
	    $(LANES) $(EQ_PART)/synth $(addprefix $(EQ_PART)/rtl/,$(notdir $(CHECK_PART_RTL))) \
	    > $(EQ_PART)/stages.log 2>&1 || { tail -20 $(EQ_PART)/stages.log; exit 1; }
	$(SYNTH) ref --top obmc_part -G LANES=$(LANES) $(addprefix --lib ,$(CHECK_LIBS)) --remove-port scan_out \
	    --threads $(CHECK_THREADS) --findings $(EQ_PART)/in/ref.findings -o $(EQ_PART)/in/ref.v \
	    $(addprefix $(EQ_PART)/rtl/,$(notdir $(CHECK_PART_RTL))) \
	    > $(EQ_PART)/ref.log 2>&1 || { tail -20 $(EQ_PART)/ref.log; exit 1; }
	touch $@

equivalence-obmc_part: $(EQ_PART)/in/inputs.done
	$(call check_inputs,$(CHECK_PART_DEF) $(CHECK_PART_SYNTH))
	@cmp -s $(EQ_PART)/synth/obmc_part.v $(CHECK_PART_SYNTH) \
	    || echo "note: the stages come from other RTL than the flow's netlist, so they guide the proof less"
	$(call layout_netlist,$(CHECK_PART_DEF),$(CHECK_PART_LEFS),$(CHECK_PART_LAYOUT))
	@failed=0; \
	tools/equivalence.sh --work $(EQ_PART) --top obmc_part --name synthesized --candidate $(CHECK_PART_SYNTH) \
	    $(EQ_OPTIONS) || failed=1; \
	tools/equivalence.sh --work $(EQ_PART) --top obmc_part --name routed --candidate $(CHECK_PART_LAYOUT) \
	    --golden $(EQ_PART)/in/synthesized.v $(EQ_OPTIONS) || failed=1; \
	exit $$failed

# Top stages and reference, with the partitions as black boxes
$(EQ_TOP)/in/inputs.done: $(CHECK_TOP_RTL) tools/synth_obmc.tcl tools/synth_stages.tcl
	$(call check_inputs,$(CHECK_TOP_PART_LIB))
	rm -rf $(EQ_TOP)/rtl $(EQ_TOP)/in/stages $(EQ_TOP)/in/ref.v $@
	mkdir -p $(EQ_TOP)/rtl $(EQ_TOP)/in
	cp $(CHECK_TOP_RTL) $(EQ_TOP)/rtl/
	$(SYNTH) tools/synth_stages.tcl tools/synth_obmc.tcl $(EQ_TOP)/in/stages $(CHECK_THREADS) \
	    $(CHECK_TOP_PART_LIB) $(EQ_TOP)/synth $(addprefix $(EQ_TOP)/rtl/,$(notdir $(CHECK_TOP_RTL))) \
	    > $(EQ_TOP)/stages.log 2>&1 || { tail -20 $(EQ_TOP)/stages.log; exit 1; }
	$(SYNTH) ref --top obmc --blackbox obmc_part $(addprefix --lib ,$(CHECK_LIBS)) --remove-port scan_out \
	    --threads $(CHECK_THREADS) --findings $(EQ_TOP)/in/ref.findings -o $(EQ_TOP)/in/ref.v \
	    $(addprefix $(EQ_TOP)/rtl/,$(notdir $(CHECK_TOP_RTL))) \
	    > $(EQ_TOP)/ref.log 2>&1 || { tail -20 $(EQ_TOP)/ref.log; exit 1; }
	touch $@

equivalence-obmc: $(EQ_TOP)/in/inputs.done
	$(call check_inputs,$(CHECK_TOP_DEF) $(CHECK_TOP_SYNTH) $(TOP_PART_LEF))
	@cmp -s $(EQ_TOP)/synth/obmc.v $(CHECK_TOP_SYNTH) \
	    || echo "note: the stages come from other RTL or another partition view than the flow's netlist, so they guide the proof less"
	$(call layout_netlist,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),$(CHECK_TOP_LAYOUT))
	@failed=0; \
	tools/equivalence.sh --work $(EQ_TOP) --top obmc --name synthesized --candidate $(CHECK_TOP_SYNTH) \
	    $(EQ_OPTIONS) || failed=1; \
	tools/equivalence.sh --work $(EQ_TOP) --top obmc --name routed --candidate $(CHECK_TOP_LAYOUT) \
	    --golden $(EQ_TOP)/in/synthesized.v $(EQ_OPTIONS) || failed=1; \
	exit $$failed

# ============================================================================
# Four-state reset simulation
# ============================================================================
# The synthesized netlists start from X. The top runs with the partition's
# synthesized netlist in place of each black box.
reset-xsim-obmc_part:
	$(call check_inputs,$(CHECK_PART_SYNTH))
	tools/gate_sim.sh --work $(CHECK_DIR)/obmc_part/xsim --top obmc_part_reset_tb --pass "reset check passed" \
	    --threads $(CHECK_THREADS) $(CHECK_MODELS) $(CHECK_PART_SYNTH) tb/xsim/obmc_part_reset_tb.sv

reset-xsim-obmc:
	$(call check_inputs,$(CHECK_PART_SYNTH) $(CHECK_TOP_SYNTH))
	tools/gate_sim.sh --work $(CHECK_DIR)/obmc/xsim --top obmc_reset_tb --pass "reset check passed" \
	    --threads $(CHECK_THREADS) $(CHECK_MODELS) $(CHECK_PART_SYNTH) $(CHECK_TOP_SYNTH) tb/xsim/obmc_reset_tb.sv

# ============================================================================
# Scan flush
# ============================================================================
# Chains follow interface section 1: 0 and 1 for the level's own clk and
# ring_clk flops, 2+2p and 3+2p through partition p.
SCAN_PART_CHAINS := --chain 0=clk --chain 1=ring_clk
SCAN_TOP_CHAINS  := $(SCAN_PART_CHAINS) \
                    $(foreach p,0 1 2 3,--chain $(shell echo $$((2 + 2 * $(p))))=u_part$(p):0 \
                                        --chain $(shell echo $$((3 + 2 * $(p))))=u_part$(p):1) \
                    --block obmc_part=$(CHECK_PART_LAYOUT) \
                    --block-chain obmc_part:0=clk --block-chain obmc_part:1=ring_clk

# $(call scan_flush,WORK,NETLIST,TOP,CHAINS,OTHER NETLISTS): trace, then
# shift, as one shell command whose status fails if either fails
scan_flush = mkdir -p $(1) && { failed=0; \
	python3 scripts/scan_flush.py --netlist $(2) --top $(3) $(4) $(CHECK_CELLS) \
	    --bench $(1)/scan_tb.sv --report $(1)/chains.txt || failed=1; \
	test -f $(1)/scan_tb.sv && tools/gate_sim.sh --work $(1) --top scan_tb --pass "scan flush passed" \
	    --threads $(CHECK_THREADS) $(CHECK_MODELS) $(5) $(2) $(1)/scan_tb.sv || failed=1; \
	test $$failed -eq 0; }

scan-flush-obmc_part:
	$(call check_inputs,$(CHECK_PART_DEF))
	$(call layout_netlist,$(CHECK_PART_DEF),$(CHECK_PART_LEFS),$(CHECK_PART_LAYOUT))
	@$(call scan_flush,$(CHECK_DIR)/obmc_part/scan,$(CHECK_PART_LAYOUT),obmc_part,$(SCAN_PART_CHAINS))

scan-flush-obmc:
	$(call check_inputs,$(CHECK_PART_DEF) $(CHECK_TOP_DEF) $(TOP_PART_LEF))
	$(call layout_netlist,$(CHECK_PART_DEF),$(CHECK_PART_LEFS),$(CHECK_PART_LAYOUT))
	$(call layout_netlist,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),$(CHECK_TOP_LAYOUT))
	@$(call scan_flush,$(CHECK_DIR)/obmc/scan,$(CHECK_TOP_LAYOUT),obmc,$(SCAN_TOP_CHAINS),$(CHECK_PART_LAYOUT))

# ============================================================================
# Each check on a deliberately bad input
# ============================================================================
# Copies of the partition's netlists with one fault each: a gate replaced by
# its complement, a control flop without reset and a scan chain tied low
# halfway. Each check must fail, and fail for that fault. The equivalence
# case starts from the netlist that the stages run wrote from the current
# RTL, which must first prove equal as it stands.
FAULT_DIR  := $(CHECK_DIR)/faults
EQ_FRESH   := $(EQ_PART)/synth/obmc_part.v

check-own-failures: $(EQ_PART)/in/inputs.done
	$(call check_inputs,$(CHECK_PART_DEF) $(CHECK_PART_SYNTH) $(EQ_FRESH))
	$(call layout_netlist,$(CHECK_PART_DEF),$(CHECK_PART_LEFS),$(CHECK_PART_LAYOUT))
	@mkdir -p $(FAULT_DIR)
	@unexpected=0; \
	echo "== equivalence: one inverted gate"; \
	python3 scripts/netlist_fault.py $(EQ_FRESH) $(FAULT_DIR)/inverted.v --top obmc_part \
	    --invert pix_out_valid $(CHECK_CELLS) || exit 1; \
	tools/equivalence.sh --work $(EQ_PART) --top obmc_part --name fresh --candidate $(EQ_FRESH) \
	    $(EQ_OPTIONS) || { echo "UNEXPECTED: the netlist without the fault does not prove equal"; exit 1; }; \
	tools/equivalence.sh --work $(EQ_PART) --top obmc_part --name inverted --candidate $(FAULT_DIR)/inverted.v \
	    $(EQ_OPTIONS); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Found difference for PO" $(EQ_PART)/inverted.out; then \
	    echo "equivalence failed as expected"; \
	else echo "UNEXPECTED: equivalence exit $$status, expected 1 with a difference at an output"; unexpected=1; fi; \
	echo "== reset X: control flop without reset"; \
	python3 scripts/netlist_fault.py $(CHECK_PART_SYNTH) $(FAULT_DIR)/unreset.v --top obmc_part \
	    --unreset pix_out_valid $(CHECK_CELLS) || exit 1; \
	tools/gate_sim.sh --work $(FAULT_DIR)/xsim --top obmc_part_reset_tb --pass "reset check passed" \
	    --threads $(CHECK_THREADS) $(CHECK_MODELS) $(FAULT_DIR)/unreset.v tb/xsim/obmc_part_reset_tb.sv; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "pix_out_valid is x" $(FAULT_DIR)/xsim/sim.log; then \
	    echo "reset X check failed as expected"; \
	else echo "UNEXPECTED: reset X check exit $$status, expected 1 with pix_out_valid unknown"; unexpected=1; fi; \
	echo "== scan flush: chain 1 tied low halfway"; \
	python3 scripts/netlist_fault.py $(CHECK_PART_LAYOUT) $(FAULT_DIR)/broken.v --top obmc_part \
	    --break-chain 1 $(CHECK_CELLS) || exit 1; \
	$(call scan_flush,$(FAULT_DIR)/scan,$(FAULT_DIR)/broken.v,obmc_part,$(SCAN_PART_CHAINS)); status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^chain 1: FAIL chain 1 is broken" $(FAULT_DIR)/scan/chains.txt \
	    && grep -q "^chain 1: length [0-9]*, .* [1-9][0-9]* mismatches" $(FAULT_DIR)/scan/sim.log; then \
	    echo "scan flush failed as expected"; \
	else echo "UNEXPECTED: scan flush exit $$status, expected a broken chain 1 in the trace and the shift"; unexpected=1; fi; \
	test $$unexpected -eq 0 && echo "check-own-failures: each check failed on its bad input as expected"; \
	exit $$unexpected
