# ============================================================================
# tools.mk : commands of the installed synthesis, layout and check tools
# ============================================================================

THREADS     ?= 6

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH       := gatesyn
ROUTER      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# Synthesis scripts take LANES, the output folder and the RTL files.
SYNTH_PART  = $(SYNTH) tools/synth_obmc_part.tcl
SYNTH_TOP   = $(SYNTH) tools/synth_obmc.tcl

# A layout stage script runs in one session with a pinned thread count.
ROUTER_RUN  = $(ROUTER) -threads $(THREADS) -no_splash -exit
