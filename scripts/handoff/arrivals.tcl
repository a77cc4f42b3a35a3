# Clock arrivals and port slacks of the routed block under a project SDC, timed as sign-off times it
# usage: sta, with PLATFORM_DIR, LAYOUT_DIR, HANDOFF_DIR, CORNER, MODE and SDC in the environment

set here [file dirname [info script]]
source [file join $here ports.tcl]
source $::env(PLATFORM_DIR)/platform.tcl
set corner $::env(CORNER)
set libs platform_lib_[string tolower $corner]
foreach lib [concat [set $libs] $platform_macro_lib] {
    read_liberty $lib
}
read_verilog $::env(LAYOUT_DIR)/final.v
link_design bfw
read_spef $::env(HANDOFF_DIR)/work/bfw.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Each budget counts from the register that at_mean_arrival names, from its early arrival for -min and
# its late one for -max, so both are kept beside the mean.
set stem $::env(HANDOFF_DIR)/work/$::env(MODE)_[string tolower $corner]
set out [open $stem.arrivals w]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set words [at_mean_arrival $name]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "arrivals: $name has no reference register: $words"
    }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [join [list $name [format %.2f [mean_clock_arrival $name]] [format %.2f $early] [format %.2f $late] \
        [get_full_name $pin]] "\t"]
}
close $out
write_port_slacks $stem.project_slacks
