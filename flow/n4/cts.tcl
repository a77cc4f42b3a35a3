# Clock trees of bfw_n4, timing repair behind them and legal placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage_at_corners 6_detailed_place
estimate_parasitics -placement

# Spare flip-flops leave the clock ports' nets until the tree is built.
set spare_flops {}
set spare_clocks {}
foreach inst [[block] getInsts] {
    if {[is_spare [$inst getName]] && [[$inst getMaster] isSequential]} {
        set pin [$inst findITerm CLK]
        dict set spare_clocks [$inst getName] [[$pin getNet] getName]
        unset_dont_touch [get_cells [$inst getName]]
        $pin disconnect
        lappend spare_flops $inst
    }
}

# SRAM clock pins
#
# The tree builder would give the macros a tree of their own. Their clock
# pins are taken off before the tree is built and hung on it afterwards.
set srams {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        [$inst findITerm $macro_clock_pin] disconnect
        lappend srams $inst
    }
}

# Root in the band below the macro row, level in x with the die's middle
set die [[block] getDieArea]
set centre_x [expr {[to_um [$die xMax]] / 2}]
set centre_y [expr {[to_um [$die yMax]] / 2}]
set row_bottom [to_um [$die yMax]]
foreach sram $srams {
    set row_bottom [expr {min($row_bottom, [to_um [[$sram getBBox] yMin]])}]
}
set root [insert_buffer -net clk_core -buffer_cell $clock_root_buffer \
    -location [list $centre_x $clock_root_y] -buffer_name clk_core_root -net_name clk_core_root]

# Quadrant trunks
#
# The root's loads are split by side and by the row's south edge. The row
# quadrants' trunks stand at the band's top, the band quadrants' lower in it.
set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
set quadrants {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    lassign [[[block] findInst [get_full_name [$pin instance]]] getLocation] x y
    set side [expr {[to_um $x] < $centre_x ? "west" : "east"}]
    set half [expr {[to_um $y] < $row_bottom ? "south" : "north"}]
    dict lappend quadrants ${side}_$half $pin
}
dict for {quadrant pins} $quadrants {
    if {[string match west_* $quadrant]} {
        set x [expr {$centre_x / 2}]
    } else {
        set x [expr {$centre_x * 3 / 2}]
    }
    if {[string match *_north $quadrant]} {
        set y $clock_trunk_y_north
    } else {
        set y $clock_trunk_y_south
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_root_buffer -location [list $x $y] \
        -buffer_name clk_core_trunk_$quadrant -net_name clk_core_trunk_$quadrant
    puts [format "cts: %-10s trunk at (%.1f, %.1f) for %d loads" $quadrant $x $y [llength $pins]]
}
set_dont_touch [get_cells {clk_core_root* clk_core_trunk_*}]

# Trees
#
# The tree builder's own rule is left off, since repair behind the tree stops
# on it. The upper levels get the rule of their own below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_gate_root_buffer -apply_ndr none

# Register tree delay
#
# The tree here is shallower than the block's, and without a delay in front
# of its root the SRAM branch, which leaves the port beside the root, led the
# mean register arrival by only 71 ps at SS and 33 ps at FF at the east end
# once routed, under the window. The delay stands on the root's input alone,
# once the tree is built: put in before it, the delay left the mean register
# arrival where it was (249.8 ps at SS against 250.4).
unset_dont_touch $root
for {set stage 0} {$stage < $register_tree_delay_stages} {incr stage} {
    insert_buffer -load_pins [get_pins -of_objects $root -filter "direction == input"] \
        -buffer_cell $register_tree_delay_buffer \
        -location [list $centre_x [expr {$clock_root_y - 2.0 - $stage}]] \
        -buffer_name clk_core_delay -net_name clk_core_delay
}
set_dont_touch $root
if {$register_tree_delay_stages > 0} {
    set_dont_touch [get_cells clk_core_delay*]
}

# Clock ports that still drive registers
#
# The tree builder may leave a clock of a few registers as it is, and a port
# then drives them with no tree between.
foreach port {clk_core clk_fh clk_reg} {
    set net [[[block] findBTerm $port] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers > 0} {
        insert_buffer -net [get_nets $port] -buffer_cell [lindex $clock_buffers 0] \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
        puts "cts: $port drove $registers registers, now buffered"
    }
}

# Trunk rule
#
# The root net, the quadrant trunks and every clk_core net that drives only
# clock buffers take double width and spacing on M5 and M6, where the clock
# nets above the leaves are routed. The wider wire halves the trunks'
# resistance, and the spacing keeps coupling off the long runs.
create_ndr -name $clock_trunk_rule -width $clock_trunk_width -spacing $clock_trunk_spacing
set trunk_nets {}
set nets [list [[[block] findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[lsearch -exact $clock_buffers [$master getName]] < 0 && [$master getName] ne $clock_root_buffer} {
            set buffers_only 0
            continue
        }
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$buffers_only && [$net getName] ne "clk_core"} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr $clock_trunk_rule -net $name
}
puts "cts: [llength $trunk_nets] clk_core nets take the rule $clock_trunk_rule"

# Timing against the tree
#
# With the tree built, the constraints are read again so that the port
# budgets count from the mean register arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spare flip-flops
#
# A spare flip-flop stands where the pattern put it, often far from other
# registers, and as a sink of the tree it set the block's latest arrival
# (3.8 ps after the next register). So the spares stay out of the tree and
# each then joins the leaf with a register nearest to it, among the leaves
# of its clock; for clk_core, among those that clock no register within
# spare_leaf_margin ps of its earliest or latest arrival at SS. A leaf here is a tree buffer
# that drives only register clock pins.
proc register_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*"] -filter "name == CLK"
}
set arrivals {}
foreach pin [register_clock_pins] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || $arrival eq ""} {
        continue
    }
    dict lappend arrivals [get_name $clocks] $arrival
}
set leaf_sinks {}
foreach inst [get_cells -filter "ref_name =~ BUF*"] {
    if {![string match clkbuf_* [get_full_name $inst]]} {
        continue
    }
    set out [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set clock {}
    set early 1e30
    set late -1e30
    set places {}
    foreach pin [get_pins -of_objects $out -filter "direction == input"] {
        set cell [get_property $pin instance]
        set clocks [get_property $pin clocks]
        if {[get_property $pin name] ne "CLK" || ![string match SDFH* [get_property $cell ref_name]]
            || [llength $clocks] != 1} {
            set clock {}
            break
        }
        set clock [get_name $clocks]
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        lappend places [[[block] findInst [get_full_name $cell]] getLocation]
    }
    if {$clock eq {}} {
        continue
    }
    set times [dict get $arrivals $clock]
    if {$clock eq "clk_core" && ($early < [tcl::mathfunc::min {*}$times] + $spare_leaf_margin
        || $late > [tcl::mathfunc::max {*}$times] - $spare_leaf_margin)} {
        continue
    }
    dict lappend leaf_sinks $clock [list [get_full_name $out] $places]
}
set farthest 0.0
foreach inst $spare_flops {
    set name [$inst getName]
    set clock [dict get {clk_core clk_core clk_fh clk_fh clk_reg clk_reg} [dict get $spare_clocks $name]]
    lassign [$inst getLocation] x y
    set best {}
    set best_distance 1e30
    foreach leaf [dict get $leaf_sinks $clock] {
        lassign $leaf net places
        foreach place $places {
            lassign $place sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "cts: no leaf of $clock for $name"
    }
    [$inst findITerm CLK] connect [[block] findNet $best]
    set farthest [expr {max($farthest, [to_um $best_distance])}]
}
puts [format "cts: %d spare flip-flops on leaves of their clocks, the farthest %.1f um from a register of its leaf" \
    [llength $spare_flops] $farthest]
protect_spares
estimate_parasitics -placement

# Leaf drivers sized by load
#
# The tree builder sizes a leaf driver for the level's balance, and behind a
# clock gate it takes the root buffer for a net of 16 to 30 registers. Each
# driver whose loads are all register clock pins is taken down to the
# smallest clock buffer that keeps the slew at its registers within
# clock_leaf_slew at SS and their latest arrival within
# clock_leaf_delay of what it was.
set resized 0
set saved 0.0
foreach inst [get_cells -filter "ref_name =~ BUF*"] {
    set master [get_property $inst ref_name]
    set size [lsearch -exact $clock_buffers $master]
    if {$size <= 0 || ![string match clkbuf_* [get_full_name $inst]]} {
        continue
    }
    set out [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set loads [get_pins -of_objects $out -filter "direction == input"]
    set sinks 1
    foreach pin $loads {
        set ref [get_property [get_property $pin instance] ref_name]
        if {![string match *DFF* $ref] && ![string match SDF* $ref]} {
            set sinks 0
            break
        }
    }
    if {!$sinks} {
        continue
    }
    set latest 0.0
    foreach pin $loads {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set area_before [get_property [lindex [get_lib_cells */$master] 0] area]
    foreach smaller [lrange $clock_buffers 0 [expr {$size - 1}]] {
        replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
        set fits 1
        foreach pin $loads {
            if {[get_property $pin slew_max_rise] > $clock_leaf_slew ||
                [get_property $pin arrival_max_rise] > $latest + $clock_leaf_delay} {
                set fits 0
                break
            }
        }
        if {$fits} {
            incr resized
            set saved [expr {$saved + $area_before - [get_property [lindex [get_lib_cells */$smaller] 0] area]}]
            break
        }
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
}
puts [format "cts: %d leaf drivers sized down, %.2f um2 less" $resized $saved]

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# SRAM clocks
#
# The macros take their clock from a branch of their own, ahead of the
# register tree: a buffer at the root beside the tree's own, one buffer for
# each macro row, whose net runs along the row's clock pins on the trunk
# rule, and a buffer beside each clock pin. The branch is faster than the tree, so each
# macro then gets delay buffers in front of its own buffer until it leads the
# mean register arrival at SS by macro_clock_lead, within the tolerance.
proc place_new_buffer {name master net_in net_out x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $net_out
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set port_net [[[block] findBTerm clk_core] getNet]
set macro_root_net [odb::dbNet_create [block] clknet_sram_root]
$macro_root_net setSigType CLOCK
place_new_buffer clk_sram_root $clock_root_buffer $port_net $macro_root_net $centre_x [expr {$clock_root_y - 2 * $clock_trunk_offset}]
assign_ndr -ndr $clock_trunk_rule -net clknet_sram_root

set rows {}
foreach sram $srams {
    regexp {\[(\d)\]} [string map {\\ {}} [$sram getName]] -> half
    dict lappend rows $half $sram
}
dict for {half members} $rows {
    set row_x 0.0
    set row_y 0.0
    foreach sram $members {
        set pin_box [[$sram findITerm $macro_clock_pin] getBBox]
        set row_x [expr {$row_x + [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] / [llength $members]}]
        set row_y [expr {$row_y + [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] / [llength $members]}]
    }
    set row_net [odb::dbNet_create [block] clknet_sram_row_$half]
    $row_net setSigType CLOCK
    place_new_buffer clk_sram_row_$half $clock_root_buffer $macro_root_net $row_net $row_x \
        [expr {$row_y < $centre_y ? $row_y + 6.0 : $row_y - 6.0}]
    assign_ndr -ndr $clock_trunk_rule -net clknet_sram_row_$half
    foreach sram $members {
        set pin_box [[$sram findITerm $macro_clock_pin] getBBox]
        set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        [$sram findITerm $macro_clock_pin] connect $row_net
        insert_buffer -load_pins [get_pins [$sram getName]/$macro_clock_pin] -buffer_cell $macro_clock_buffer \
            -location [list $pin_x [expr {$pin_y < $centre_y ? $pin_y + 2.0 : $pin_y - 2.0}]] \
            -buffer_name clk_sram -net_name clk_sram
    }
}
detailed_placement
estimate_parasitics -placement

set target [expr {[mean_clock_arrival clk_core slow] - $macro_clock_lead}]
foreach sram $srams {
    set clock_pin [get_pins [$sram getName]/$macro_clock_pin]
    set buffer [get_cells -of_objects [get_nets -of_objects $clock_pin] -filter "ref_name == $macro_clock_buffer"]
    set pin_box [[$sram findITerm $macro_clock_pin] getBBox]
    set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set arrival [clock_arrival $clock_pin slow]
    set stages 0
    while {$target - $arrival > $macro_lead_tolerance && $stages < $macro_delay_stages} {
        insert_buffer -load_pins [get_pins [get_full_name $buffer]/A] -buffer_cell $macro_delay_buffer \
            -location [list $pin_x [expr {$pin_y < $centre_y ? $pin_y + 3.0 : $pin_y - 3.0}]] \
            -buffer_name clk_sram_delay -net_name clk_sram_delay
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin slow]
        set buffer [get_cells -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]] -filter "ref_name == $macro_delay_buffer"]
        incr stages
    }
    puts [format "cts: %-60s arrival %.1f ps for %.1f, %d delay buffers" [$sram getName] $arrival $target $stages]
}
set_dont_touch [get_cells clk_sram*]
detailed_placement
estimate_parasitics -placement

# Repair behind the tree
#
# Setup is repaired at SS with a margin for the wires to come, hold at SS and
# FF with a margin for the difference between estimate and extraction.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $layout_dir/reports
file mkdir $reports
report_design_area
report_clock_latency
report_clock_skew
foreach corner {slow fast} {
    puts "cts: corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/7_func_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/7_func_hold.rpt

# SRAM clock lead
set mean_slow [mean_clock_arrival clk_core slow]
set mean_fast [mean_clock_arrival clk_core fast]
foreach sram $srams {
    set pin [get_pins [$sram getName]/$macro_clock_pin]
    puts [format "cts: %-64s leads by %5.1f ps at SS, %5.1f ps at FF" [get_full_name $pin] \
        [expr {$mean_slow - [clock_arrival $pin slow]}] [expr {$mean_fast - [clock_arrival $pin fast]}]]
}

# Port registers against the mean arrival
set port_registers {}
foreach pin [get_fanout -from [get_ports {iq_*}] -endpoints_only -flat] {
    lappend port_registers [$pin instance]
}
foreach pin [get_fanin -to [get_ports {iq_ready ant_*}] -startpoints_only -flat] {
    lappend port_registers [$pin instance]
}
foreach corner {slow fast} mean [list $mean_slow $mean_fast] {
    set worst 0.0
    foreach inst [lsort -unique $port_registers] {
        if {![string match $scan_flop_to* [get_property $inst ref_name]]} {
            continue
        }
        set arrival [clock_arrival [get_pins [[[block] findInst [get_full_name $inst]] getName]/CLK] $corner]
        if {$arrival ne {} && abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin [get_full_name $inst]
        }
    }
    puts [format "cts: %s mean arrival %.1f ps, port register furthest from it %+.1f ps (%s)" \
        $corner $mean $worst $worst_pin]
}

save_stage 7_cts
save_picture 7_cts
