# Slack of every endpoint as the finish stage times it, from a given SPEF
# usage: the router, with the flow's environment, SPEF and SLACK_DIR

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
open_stage_at_corners final
set_propagated_clock [all_clocks]

# Timing on the given wires, read as in the finish stage
set spef $::env(SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Every endpoint, setup at the slow corner and hold at the fast one
set out $::env(SLACK_DIR)
file mkdir $out
report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -digits 3 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 1000000 -digits 3 > $out/hold_fast.rpt
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
