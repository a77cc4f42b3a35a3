# Antenna mute: new cells and connections on release 1.2's routed database,
# placed in free sites, stitched into the scan chains and routed

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_eco_stage $start_dir final
set reports $layout_dir/reports
file mkdir $reports

# Start state
#
# Fill comes out first, so that the new cells find free sites. What the
# start holds is kept to count moved cells and rerouted nets.
remove_fillers
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { $pin getName }]
}
set start_places {}
foreach inst [[block] getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
set start_pins {}
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
index_registers
set start_cells [get_cells *]
set start_nets [get_nets *]

# Clock arrivals of the start, on its extracted wires, for the choice of leaves
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final.spef
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final.spef
}
set latest_arrival 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest_arrival} {
        set latest_arrival $arrival
    }
}
puts [format "ant_mute: latest register clock arrival at SS %.1f ps" $latest_arrival]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# Cells and nets of the change
set new_insts {}
set removed_insts {}
proc add_cell {master_name name anchor} {
    set inst [odb::dbInst_create [block] [master $master_name] $::eco_prefix$name]
    if {$inst eq "NULL"} {
        error "ant_mute: cannot create $name"
    }
    $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    return $inst
}
proc add_register {name anchor} {
    set base [regsub {\$_[A-Z_]+$} $name {}]
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create [block] [master SDFHx1_ASAP7_75t_R] $name]
    if {$inst eq "NULL"} {
        error "ant_mute: cannot create $name"
    }
    dict set ::registers $base $inst
    $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [block] ${::eco_prefix}net_$name]
    if {$net eq "NULL"} {
        error "ant_mute: cannot create net $name"
    }
    return $net
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A gate: its cell, name, place, input pins with their nets, and output net
proc gate {master_name name anchor inputs output_pin} {
    set inst [add_cell $master_name $name $anchor]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set net [add_net $name]
    connect $inst $output_pin $net
    return $net
}
proc inverter {name anchor net} {
    gate INVx1_ASAP7_75t_R $name $anchor [list A $net] Y
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc centroid {args} {
    set x 0
    set y 0
    foreach inst $args {
        lassign [inst_center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

# A signal in the wanted polarity from a register's buffer tree: the net
# nearest to the anchor among those behind buffers and inverters.
proc tree_net {register_name polarity anchor} {
    set start [pin_net [register $register_name] QN]
    set queue [list $start 0]
    set best ""
    set best_distance 1e30
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net value]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {$value == $polarity} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set d [distance [inst_center [$iterm getInst]] $anchor]
                    if {$d < $best_distance} {
                        set best [list $net [inst_center [$iterm getInst]]]
                        set best_distance $d
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $cell]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend queue $out [expr {[string match INV* $cell] ? 1 - $value : $value}]
            }
        }
    }
    return $best
}

# Register block
#
# ANT_MUTE sits beside OUT_SHIFT, with its own gate on that gate's clock leaf.
# The decode starts from the access registers' inverted outputs.
set out_shift_gate [[block] findInst u_regs.u_out_shift_gate.u_icg]
if {$out_shift_gate eq "NULL"} {
    error "ant_mute: no OUT_SHIFT clock gate"
}
set regs_anchor [centroid [register u_regs.config_out_shift\[0\]] [register u_regs.access_address\[0\]]]
# Each register that the change reads gives it one load, a buffer beside
# it, so that the paths that it already drives keep their timing.
proc tap {name flop} {
    gate BUFx2_ASAP7_75t_R tap_$name [inst_center $flop] [list A [pin_net $flop QN]] Y
}
set address_n {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address_n [tap address$bit [register u_regs.access_address\[$bit\]]]
}
set write_n [tap write [register u_regs.access_write]]
set state0_n [tap state0 [register u_regs.bridge_state\[0\]]]
set state1_n [tap state1 [register u_regs.bridge_state\[1\]]]
set decode_anchor [centroid [register u_regs.access_address\[0\]] [register u_regs.access_address\[15\]]]

set upper_15_12 [gate AND4x1_ASAP7_75t_R decode_15_12 $decode_anchor \
    [list A [lindex $address_n 15] B [lindex $address_n 14] C [lindex $address_n 13] D [lindex $address_n 12]] Y]
set upper_11_8 [gate AND4x1_ASAP7_75t_R decode_11_8 $decode_anchor \
    [list A [lindex $address_n 11] B [lindex $address_n 10] C [lindex $address_n 9] D [lindex $address_n 8]] Y]
set upper_7_4 [gate AND4x1_ASAP7_75t_R decode_7_4 $decode_anchor \
    [list A [lindex $address_n 7] B [lindex $address_n 6] C [lindex $address_n 5] D [lindex $address_n 4]] Y]
set low_3_1 [gate AND2x2_ASAP7_75t_R decode_3_1 $decode_anchor \
    [list A [lindex $address_n 3] B [lindex $address_n 1]] Y]
# bits 15 to 3 and bit 1 are 0 at both 0x0000 and 0x0005
set common [gate AND4x1_ASAP7_75t_R decode_common $decode_anchor \
    [list A $upper_15_12 B $upper_11_8 C $upper_7_4 D $low_3_1] Y]
set bits_0_2_set [gate NOR2x1_ASAP7_75t_R decode_0_2 $decode_anchor \
    [list A [lindex $address_n 0] B [lindex $address_n 2]] Y]
# a read returns a register unless it is a beam window access (bridge_state 10)
set state1 [inverter state1 $decode_anchor $state1_n]
set not_beam [gate NAND2x1_ASAP7_75t_R not_beam $decode_anchor [list A $state1 B $state0_n] Y]
set read_id [gate AND5x1_ASAP7_75t_R read_id $decode_anchor \
    [list A $common B [lindex $address_n 0] C [lindex $address_n 2] D $write_n E $not_beam] Y]
set read_mute [gate AND4x1_ASAP7_75t_R read_mute $decode_anchor \
    [list A $common B $bits_0_2_set C $write_n D $not_beam] Y]
# a write in the access state: access_write high and bridge_state 01
set write_access [gate NOR2x1_ASAP7_75t_R write_access $decode_anchor [list A $write_n B $state0_n] Y]
set write_mute_n [gate NAND4xp75_ASAP7_75t_R write_mute_n $decode_anchor \
    [list A $common B $bits_0_2_set C $write_access D $state1_n] Y]

# core reset in both polarities, from its tree near the register block
lassign [tree_net core_reset 0 $regs_anchor] reset_tree_n reset_place
set reset_n [gate BUFx2_ASAP7_75t_R tap_reset_n $reset_place [list A $reset_tree_n] Y]
set reset [inverter core_reset $regs_anchor $reset_n]
set gate_enable [gate NAND2x1_ASAP7_75t_R gate_enable $regs_anchor [list A $write_mute_n B $reset_n] Y]

# The gate drives its registers through a buffer, as the tree gives the
# other configuration gates, which keeps their clock slew and arrival alike.
set mute_gate [add_cell ICGx1_ASAP7_75t_R gate $regs_anchor]
$mute_gate rename u_regs.u_ant_mute_gate.u_icg
connect $mute_gate CLK [pin_net $out_shift_gate CLK]
connect $mute_gate ENA $gate_enable
connect $mute_gate SE [pin_net $out_shift_gate SE]
set gated_clock [add_net ant_mute_gated_clk]
connect $mute_gate GCLK $gated_clock
set mute_clock [gate BUFx4f_ASAP7_75t_R ant_mute_clock_buffer $regs_anchor [list A $gated_clock] Y]

# New registers, each with its neighbour for scan and clock: the register
# of the same stage that it is placed beside.
set neighbour {}
set config_mute {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
    set data_n [tap data$antenna [register u_regs.access_data\[$antenna\]]]
    set beside [register u_regs.config_out_shift\[[expr {$antenna % 5}]\]]
    set flop [add_register "u_regs.config_ant_mute\[$antenna\]\$_DFF_P_" [inst_center $beside]]
    set d [gate NOR2x1_ASAP7_75t_R config_mute_d$antenna [inst_center $beside] [list A $reset B $data_n] Y]
    connect $flop D $d
    connect $flop CLK $mute_clock
    dict set neighbour [$flop getName] $beside
    set q_n [add_net config_mute_q$antenna]
    connect $flop QN $q_n
    lappend config_mute [inverter config_mute$antenna [inst_center $beside] $q_n]
}

# Read path
#
# A read of 0x0005, and bits 8 and 9 of a read of ID, load response_data
# through its scan multiplexer: the enable is scan_en OR the read, and the
# scan input is the chain's bit while scan_en is high and the new value
# while it is low. The data inputs keep their routed paths.
set first [register u_regs.response_data\[0\]]
set read_anchor [inst_center $first]
# one buffer takes the scan enable to the new gates, whose thirteen inputs
# would take its leaf net over the slew limit
set read_scan_enable [gate BUFx4f_ASAP7_75t_R tap_scan_enable $read_anchor [list A [pin_net $first SE]] Y]
set scan_enable_n [inverter read_scan_enable_n $read_anchor $read_scan_enable]
set mute_enable [gate OR2x2_ASAP7_75t_R read_mute_se $read_anchor [list A $read_scan_enable B $read_mute] Y]
set id_enable [gate OR2x2_ASAP7_75t_R read_id_se $read_anchor [list A $read_scan_enable B $read_id] Y]
for {set bit 0} {$bit < 10} {incr bit} {
    set flop [register u_regs.response_data\[$bit\]]
    set chain_bit [pin_net $flop SI]
    set anchor [inst_center $flop]
    if {$bit < 8} {
        set scan_input [gate AO22x1_ASAP7_75t_R read_si$bit $anchor \
            [list A1 $chain_bit A2 $read_scan_enable B1 [lindex $config_mute $bit] B2 $scan_enable_n] Y]
        connect $flop SE $mute_enable
    } elseif {$bit == 8} {
        set scan_input [gate AND2x2_ASAP7_75t_R read_si$bit $anchor [list A $chain_bit B $read_scan_enable] Y]
        connect $flop SE $id_enable
    } else {
        set scan_input [gate AO21x1_ASAP7_75t_R read_si$bit $anchor \
            [list A1 $chain_bit A2 $read_scan_enable B $scan_enable_n] Y]
        connect $flop SE $id_enable
    }
    connect $flop SI $scan_input
}

# Apply control: the mute is taken at iq_first with OUT_SHIFT, on its clock
set apply_mute_n {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
    set beside [register u_apply.out_shift\[[expr {$antenna % 5}]\]]
    set flop [add_register "u_apply.ant_mute\[$antenna\]\$_DFFE_PP_" [inst_center $beside]]
    connect $flop D [lindex $config_mute $antenna]
    connect $flop CLK [pin_net $beside CLK]
    dict set neighbour [$flop getName] $beside
    set q_n [add_net apply_mute_q$antenna]
    connect $flop QN $q_n
    lappend apply_mute_n $q_n
}

# Delay line: bits 47 to 40 of each stage, above first_layer
set previous $apply_mute_n
for {set stage 1} {$stage <= 4} {incr stage} {
    set stage_mute_n {}
    for {set antenna 0} {$antenna < 8} {incr antenna} {
        set beside [register u_apply.delay_line\[$stage\]\[[expr {32 + $antenna % 5}]\]]
        set bit [expr {40 + $antenna}]
        set flop [add_register "u_apply.delay_line\[$stage\]\[$bit\]\$_DFF_P_" [inst_center $beside]]
        connect $flop D [inverter line${stage}_mute_d$antenna [inst_center $beside] [lindex $previous $antenna]]
        connect $flop CLK [pin_net $beside CLK]
        dict set neighbour [$flop getName] $beside
        set q_n [add_net line${stage}_mute_q$antenna]
        connect $flop QN $q_n
        lappend stage_mute_n $q_n
    }
    set previous $stage_mute_n
}

# MAC columns: one bit for each stage, beside the stage's shift bit 0
#
# Where that leaf clocks the block's latest register, the bit takes the
# earliest other leaf of the same gate within 20 um, so that the clock
# spread does not grow.
proc leaf_for {beside} {
    set leaf [pin_net $beside CLK]
    set late 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
            if {$arrival ne "" && $arrival > $::latest_arrival - 2.0} {
                set late 1
            }
        }
    }
    if {!$late} {
        return [list $leaf [inst_center $beside]]
    }
    set driver [output_driver $leaf]
    set best ""
    set best_arrival 1e30
    foreach iterm [[pin_net $driver A] getITerms] {
        set sibling [$iterm getInst]
        if {![$iterm isInputSignal] || $sibling eq $driver || [$sibling findITerm Y] eq "NULL"} {
            continue
        }
        set arrival [get_property [get_pins [$sibling getName]/Y] arrival_max_rise]
        if {[distance [inst_center $sibling] [inst_center $beside]] < [um 20] && $arrival < $best_arrival} {
            set best $sibling
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        return [list $leaf [inst_center $beside]]
    }
    puts "ant_mute: [$beside getName] clocks the latest register, taking [$best getName]"
    return [list [pin_net $best Y] [inst_center $best]]
}
set acc_mute_n {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
    set column "g_column\[$antenna\].u_column"
    set net [lindex $previous $antenna]
    foreach stage {w3 m1 m2 m3 acc} {
        set beside [register $column.${stage}_shift\[0\]]
        lassign [leaf_for $beside] leaf anchor
        set flop [add_register "$column.${stage}_mute\$_DFF_P_" $anchor]
        connect $flop D [inverter column${antenna}_${stage}_mute_d $anchor $net]
        connect $flop CLK $leaf
        dict set neighbour [$flop getName] $beside
        set net [add_net column${antenna}_${stage}_mute_q]
        connect $flop QN $net
    }
    lappend acc_mute_n $net
}

# Output stage
#
# A muted RE loads 0 through the output registers' scan multiplexer: the
# enable is scan_en OR acc_mute, and the scan input is the chain's bit AND
# scan_en, so 0 in functional mode. The data input keeps its routed path.
for {set antenna 0} {$antenna < 8} {incr antenna} {
    set column "g_column\[$antenna\].u_column"
    set outputs {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend outputs [register $column.ant_sample\[$bit\]]
    }
    set anchor [centroid {*}$outputs]
    set mute [inverter column${antenna}_acc_mute $anchor [lindex $acc_mute_n $antenna]]
    set scan_enable_net [pin_net [lindex $outputs 0] SE]
    set enable [gate OR2x4_ASAP7_75t_R column${antenna}_output_se $anchor [list A $scan_enable_net B $mute] Y]
    foreach flop $outputs {
        set bit [regsub {.*ant_sample\[(\d+)\].*} [$flop getName] {\1}]
        set shift_enable [pin_net $flop SE]
        set chain_bit [pin_net $flop SI]
        connect $flop SE $enable
        connect $flop SI [gate AND2x2_ASAP7_75t_R column${antenna}_output_si$bit [inst_center $flop] \
            [list A $chain_bit B $shift_enable] Y]
    }
}

# A muted register captures 0, and its inverted output must reach the pin
# through an odd number of inverters for the pin to read 0.
proc port_inversions {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $cell]} {
            set rest [port_inversions [pin_net $inst Y]]
            if {$rest >= 0} {
                return [expr {$rest + [string match INV* $cell]}]
            }
        }
    }
    return -1
}
for {set antenna 0} {$antenna < 8} {incr antenna} {
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [register "g_column\[$antenna\].u_column.ant_sample\[$bit\]"]
        set inversions [port_inversions [pin_net $flop QN]]
        if {$inversions < 0 || $inversions % 2 == 0} {
            error "ant_mute: [$flop getName] reaches its pin through $inversions inverters"
        }
    }
}

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Scan
#
# Each new register enters its neighbour's chain just ahead of it, with the
# neighbour's scan enable, so the scan path has no skew. The record of the
# chains follows.
set chains {}
set chain_of {}
set file [open $start_dir/scan_chains.txt]
set index -1
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index domain length scan_in scan_out]} {
        dict set chains $index [list $domain $scan_in $scan_out {}]
        continue
    }
    set name [string trim $line]
    set members [lindex [dict get $chains $index] 3]
    lappend members $name
    dict set chains $index [lreplace [dict get $chains $index] 3 3 $members]
    dict set chain_of $name $index
}
close $file
foreach inst $new_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set beside [dict get $neighbour [$inst getName]]
    set beside_name [$beside getName]
    connect $inst SI [pin_net $beside SI]
    connect $inst SE [pin_net $beside SE]
    connect $beside SI [pin_net $inst QN]
    set index [dict get $chain_of $beside_name]
    set entry [dict get $chains $index]
    set members [lindex $entry 3]
    set position [lsearch -exact $members $beside_name]
    set members [linsert $members $position [$inst getName]]
    dict set chains $index [lreplace $entry 3 3 $members]
    dict set chain_of [$inst getName] $index
}
set file [open $layout_dir/scan_chains.txt w]
dict for {index entry} $chains {
    lassign $entry domain scan_in scan_out members
    puts $file "chain $index $domain [llength $members] $scan_in $scan_out"
    foreach name $members {
        puts $file "  $name"
    }
}
close $file
dict for {index entry} $chains {
    puts "ant_mute: chain $index [lindex $entry 0] [llength [lindex $entry 3]] registers"
}

# Legal placement
#
# Every start cell is locked, so the new cells take the nearest free sites.
proc legalize {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "ant_mute: [llength $new_insts] cells added, [llength $removed_insts] removed"
legalize

# Repair of the new nets
#
# Start cells and nets are held, so that only the change's own nets get
# buffers and sizes: the long wires from the delay line to the columns, and
# the enable of each column's output registers.
set_dont_touch $start_cells
set_dont_touch $start_nets
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $start_cells
unset_dont_touch $start_nets
legalize

set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        incr added
    }
}
puts "ant_mute: $added cells added after repair"
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
puts "ant_mute: $moved start cells moved"
save_stage 1_edit

# Wires of the touched nets
set touched {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ant_mute: [dict size $touched] nets rerouted"
set file [open $layout_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
# Release 1.2's global route left its overflow markers in the database, so
# they go first, and what the incremental route stores is its own.
set category [[block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
global_route -end_incremental
set overflow 0
set category [[block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    set overflow [$category getMarkerCount]
}
puts "ant_mute: $overflow gcell edges over the derated capacity after the incremental global route"

# Route
proc route {} {
    global signal_layers reports
    detailed_route -output_drc $reports/2_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}
route
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $reports/2_route_antenna.rpt] == 0} {
        break
    }
    repair_antennas
    route
}
if {[check_antennas -report_file $reports/2_route_antenna.rpt] > 0} {
    error "ant_mute: antenna violations remain, see $reports/2_route_antenna.rpt"
}
if {[file size $reports/2_route_drc.rpt] > 0} {
    error "ant_mute: router violations remain, see $reports/2_route_drc.rpt"
}
save_stage 2_route
