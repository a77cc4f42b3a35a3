# Slack through the driver of each net that the STATUS flag change taps, and clock arrivals

source $::env(PLATFORM_DIR)/platform.tcl
set corner $::env(CORNER)

read_lef $platform_tech_lef
foreach lef [concat $platform_sc_lef $platform_macro_lef] {
    read_lef $lef
}
foreach lib [concat [set platform_lib_$corner] $platform_macro_lib] {
    read_liberty $lib
}
read_def $::env(DEF)

# The constraints read the mean clock arrival as they are sourced, so the
# wires come first, and again after them for the loads that they set.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]

# Nets: worst setup and hold slack through the driver's output, driver, fanout
set nets [open $::env(NETS)]
foreach name [split [string trim [read $nets]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "status_taps: no net $name"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set master [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$driver eq ""} {
        error "status_taps: net $name has no cell driver"
    }
    set pin [get_pins $driver]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]
    set slew [get_property $pin slew_max]
    puts $out [format "net %s driver %s %s fanout %d setup %.2f hold %.2f" $name $driver $master \
        [expr {[llength [$net getITerms]] - 1}] [expr {$setup * 1000}] [expr {$hold * 1000}]]
}
close $nets

# Clock arrival at every clk_core register clock pin, for the spread
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    puts $out [format "clock %s %s %.2f" [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] [expr {$arrival * 1000}]]
}
close $out
