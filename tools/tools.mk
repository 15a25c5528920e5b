# ============================================================================
# tools.mk : commands of the installed synthesis, layout and check tools
# ============================================================================

# Threads of one tool run. The two levels run side by side on four each.
THREADS     ?= 4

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
# Synthesis scripts take LANES or the partition view, the output folder and
# the RTL files, and their thread count from THREADS in the environment.
SYNTH_PART  = $(SYNTH) tools/synth_obmc_part.tcl
SYNTH_TOP   = $(SYNTH) tools/synth_obmc.tcl

# A layout stage script runs in one session on a pinned thread count, since
# laypnr repeats its results exactly only at a fixed count. Every layout
# stage of both levels runs on eight threads, whatever THREADS says.
LAYOUT_THREADS := 8
ROUTER_RUN  = $(ROUTER) -threads $(LAYOUT_THREADS) -no_splash -exit
