# Antenna mute: fill, final database, DEF and netlist, timing at both corners

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_eco_stage $layout_dir 3_repair

# Fill
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Final views
save_stage final
write_verilog -remove_cells $fill_cells $layout_dir/final.v

# Timing on extracted wires
set reports $layout_dir/reports
file mkdir $reports
extract_wires final
report_design_area
foreach corner {slow fast} {
    puts "finish: corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/final_func_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/final_func_hold.rpt

save_picture final
