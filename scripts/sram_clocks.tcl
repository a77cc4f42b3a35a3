# SRAM clock lead and the slack of each macro's read and write paths
#
# usage: STAGE=final $(PNR) scripts/sram_clocks.tcl
# Prints one line per macro: the lead of its clock pin on the mean register
# arrival at SS and FF, and the worst slack of the paths into its inputs
# (write) and out of rd_out (read), setup at SS and hold at FF, and read hold
# at SS, since the macro's clock-to-output is the same at every corner. Exits 1 when a
# lead lies outside the window of the implementation plan, SRAM clock window,
# or a path is missing.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
open_stage_at_corners $stage
set_propagated_clock [all_clocks]
# Parasitics
#
# Routed stages are timed on sign-off's extraction, which the open extractor
# gives from the stage's DEF (flow/extract.tcl); the finish stage has written
# it already. The router's own extraction puts 1.6 times the capacitance on
# the wide clock trunks. The kit has one set of rules, so one SPEF serves
# both corners.
if {$stage eq "final" || [string match 9_* $stage]} {
    set spef [file join $layout_dir $stage.spef]
    if {$stage ne "final"} {
        set spef [file join $layout_dir reports sram_clocks.spef]
        file mkdir [file dirname $spef]
        file delete $spef
        set ::env(DEF) [file join $layout_dir $stage.def]
        set ::env(SPEF) $spef
        exec {*}$::env(OPENROAD) -no_splash -no_init -threads $threads -exit $flow_dir/extract.tcl \
            > [file join $layout_dir reports sram_clocks_extract.log] 2>@1
    }
    if {![file exists $spef]} {
        error "no extraction $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {$stage eq "8_global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no clk_core arrival at [get_full_name $pin] at $corner"
}

proc worst_slack {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}

set window_slow [list $macro_lead_min_slow $macro_lead_max_slow]
set window_fast [list $macro_lead_min_fast $macro_lead_max_fast]
set mean_slow [mean_clock_arrival clk_core slow]
set mean_fast [mean_clock_arrival clk_core fast]
puts [format "sram_clocks: stage %s, mean clk_core arrival %.1f ps at SS, %.1f ps at FF" $stage $mean_slow $mean_fast]
puts [format "sram_clocks: window %s ps at SS, %s ps at FF" [join $window_slow " to "] [join $window_fast " to "]]
puts [format "%-58s %7s %7s %9s %9s %9s %9s %9s" macro "lead SS" "lead FF" "write su" "write ho" "read su" "read ho" "rd ho SS"]

set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    set clock_pin [get_pins $name/$macro_clock_pin]
    set lead_slow [expr {$mean_slow - [clock_arrival $clock_pin slow]}]
    set lead_fast [expr {$mean_fast - [clock_arrival $clock_pin fast]}]
    set inputs [get_pins $name/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set outputs [get_pins $name/rd_out*]
    set write_setup [worst_slack max slow -to $inputs]
    set write_hold  [worst_slack min fast -to $inputs]
    set read_setup  [worst_slack max slow -through $outputs]
    set read_hold   [worst_slack min fast -through $outputs]
    set read_hold_slow [worst_slack min slow -through $outputs]
    set figures {}
    foreach value [list $write_setup $write_hold $read_setup $read_hold $read_hold_slow] {
        if {$value eq {}} {
            lappend figures "   none"
            incr failures
        } else {
            lappend figures [format "%9.1f" $value]
        }
    }
    set flag ""
    if {$lead_slow < [lindex $window_slow 0] || $lead_slow > [lindex $window_slow 1]
        || $lead_fast < [lindex $window_fast 0] || $lead_fast > [lindex $window_fast 1]} {
        set flag "  outside"
        incr failures
    }
    puts [format "%-58s %7.1f %7.1f %s%s" [string map {\\ {}} $name] $lead_slow $lead_fast [join $figures ""] $flag]
}
if {$failures > 0} {
    puts "sram_clocks: FAIL, $failures macros outside the window or without a path"
    exit 1
}
puts "sram_clocks: PASS"
