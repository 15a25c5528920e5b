# ============================================================================
# synth_stages.tcl : flow synthesis with inner stages for eqcheck
# ============================================================================
# Usage: gatesyn tools/synth_stages.tcl SCRIPT STAGES_DIR THREADS WORDS..
# Runs a synthesis script of the flow unchanged but for two commands. The
# stages only guide the proof and leave the netlist as the flow writes it.

set flow_script [lindex $argv 0]
set stages_dir  [lindex $argv 1]
set threads     [lindex $argv 2]
set argv        [lrange $argv 3 end]
set argc        [llength $argv]

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::stages_dir
}

# Thread count of the check, not of the flow
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count $::threads
}

source $flow_script
