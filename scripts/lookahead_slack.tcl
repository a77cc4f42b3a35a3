# Setup slack at SS of the crossing's abort look-ahead: the paths into
# u_ingress.u_fifo.abort_ahead and the paths from it, with the reserved-track
# coupling as the SPEF gives it

source $::env(PLATFORM_DIR)/platform.tcl

read_lef $platform_tech_lef
foreach lef [concat $platform_sc_lef $platform_macro_lef] {
    read_lef $lef
}
foreach lib [concat $platform_lib_ss $platform_macro_lib] {
    read_liberty $lib
}
read_def $::env(DEF)

# The constraints read the mean clock arrival from the timer, so the wires come first
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set register [get_cells -quiet $::env(LOOKAHEAD)]
if {[llength $register] != 1} {
    error "lookahead_slack: [llength $register] cells match $::env(LOOKAHEAD)"
}
set name [get_full_name $register]
set result [open $::env(RESULT) w]
foreach {label pins} [list into [get_pins -of_objects $register -filter "direction == input"] \
                           from [get_pins -of_objects $register -filter "direction == output"]] {
    if {$label eq "into"} {
        set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1000 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        error "lookahead_slack: no path $label $name"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    puts $result [format "%s %d %.2f %s" $label [llength $paths] $worst $end]
}
close $result
report_checks -path_delay max -through [get_pins -of_objects $register -filter "direction == output"] \
    -format full_clock_expanded -digits 2 > $::env(REPORT)
