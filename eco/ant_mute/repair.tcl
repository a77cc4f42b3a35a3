# Antenna mute: timing of what the change touched, on extracted wires, and
# repair of those paths alone

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_eco_stage $layout_dir 2_route
set reports $layout_dir/reports
file mkdir $reports
extract_wires 2_route

# Endpoints of the change: the new registers, the registers whose inputs it
# rewired, and every register or port that a touched net reaches
set touched_names [split [string trim [read [open $layout_dir/touched_nets.txt]]] \n]
set endpoints {}
foreach name $touched_names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}
set endpoint_pins [get_pins [dict keys $endpoints]]
proc report_change {when} {
    global endpoint_pins
    puts "ant_mute: $when"
    report_timing_of "endpoints on touched nets" $endpoint_pins
    report_timing_of "new registers" [get_pins -quiet {*_mute*/D}]
    report_timing_of "output registers, enable" [get_pins {g_column*ant_sample*/SE}]
    report_timing_of "output registers, data" [get_pins {g_column*ant_sample*/D}]
    report_timing_of "read data" [get_pins {u_regs.response_data*/D}]
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -through [get_pins -of_objects [get_cells ant_mute_*]] \
            -format end -group_path_count 5
        report_checks -path_delay min -corner $corner -through [get_pins -of_objects [get_cells ant_mute_*]] \
            -format end -group_path_count 5
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
report_change "after routing"

# Hold on the new paths
#
# Start cells and nets are held, so that repair pads only the change's own
# paths, and the touched nets alone are routed again.
set hold_worst [sta::worst_slack -min]
if {$hold_worst < $eco_hold_floor} {
    puts [format "ant_mute: hold repair, worst %.1f ps" $hold_worst]
    proc net_pins {net} {
        lsort [lmap pin [$net getITerms] { $pin getName }]
    }
    set start_pins {}
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            dict set start_pins [$net getName] [net_pins $net]
        }
    }
    set start_places {}
    foreach inst [[block] getInsts] {
        dict set start_places [$inst getName] [$inst getLocation]
    }
    set change_cells [get_cells ant_mute_*]
    set held_cells [get_cells *]
    set held_nets [get_nets *]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -start_incremental
    set_dont_touch $held_cells
    set_dont_touch $held_nets
    unset_dont_touch $change_cells
    unset_dont_touch [get_nets -of_objects $change_cells]
    set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
    unset_dont_touch $held_cells
    unset_dont_touch $held_nets
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched 0
    foreach net [[block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "ant_mute: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/3_repair_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    if {[file size $reports/3_repair_drc.rpt] > 0} {
        error "ant_mute: router violations remain, see $reports/3_repair_drc.rpt"
    }
    save_stage 3_repair
    extract_wires 3_repair
    report_change "after hold repair"
}

# Clock spread
#
# The change's wires, and the router's moves around them, shift the latest
# register clock by a few tenths of a picosecond, which is as much as the
# spread of release 1.2 leaves. The earliest leaf of clk_core, the read-gate
# registers of row 0 pair 0, comes 3 ps ahead of the next one and its
# launches have about 40 ps to spare, so its driver takes the next higher
# threshold voltage, which keeps its footprint and wires, as long as those
# launches keep the ECO's setup margin.
proc leaf_arrivals {} {
    set first {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {[lsearch [get_name [get_property $pin clocks]] clk_core] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $first $net] || [dict get $first $net] > $arrival} {
            dict set first $net $arrival
        }
    }
    set leaves {}
    dict for {net arrival} $first {
        lappend leaves [list $arrival $net]
    }
    lsort -real -index 0 $leaves
}
proc launch_slack {net} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == QN"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set leaves [leaf_arrivals]
lassign [lindex $leaves 0] earliest earliest_net
lassign [lindex $leaves 1] next next_net
set driver [get_cells -of_objects [get_pins -of_objects [get_nets $earliest_net] -filter "direction == output"]]
set master [get_property $driver ref_name]
set higher [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
puts [format "ant_mute: earliest clk_core leaf %s at %.1f ps, next %.1f ps" $earliest_net $earliest $next]
if {$higher ne $master && $next - $earliest > 2.0} {
    replace_cell $driver [lib_cell $higher]
    set moved_to [lindex [lsearch -inline -index 1 [leaf_arrivals] $earliest_net] 0]
    if {[launch_slack $earliest_net] < $eco_setup_margin || [sta::worst_slack -min] < 0.0} {
        replace_cell $driver [lib_cell $master]
        puts "ant_mute: [get_full_name $driver] kept as $master"
    } else {
        puts [format "ant_mute: [get_full_name $driver] %s to %s, its registers at %.1f ps" $master $higher $moved_to]
    }
}

save_stage 3_repair

# Targets on the change
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
puts [format "ant_mute: setup %.1f ps at SS, hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < $eco_setup_floor} {
    puts "ant_mute: setup under [format %.1f $eco_setup_floor] ps after the change"
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/3_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/3_repair_hold.rpt
