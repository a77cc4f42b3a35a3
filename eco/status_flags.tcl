# Release 2.1: STATUS event flags in metal alone, on release 2.0's routed database

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set status_dir $::env(STATUS_LAYOUT_DIR)
file mkdir $status_dir/reports
source $::env(STATUS_NETS)
source $::env(STATUS_KEEPOUTS)

# The routed database before fill: the router then finds the pin access that
# it routed with, and the fill goes in again afterwards, on the same free
# sites, as the finish stage places it.
set ::clock_tree_built 1
open_stage_at_corners 10_eco
set_propagated_clock [all_clocks]

# The spare cells stay dont_touch for the tools' own repair, but this script
# rewires them by hand.
unset_dont_touch [spare_cells]
unset_dont_touch [get_nets -quiet ${spare_prefix}_*]

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "status_flags: no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "status_flags: no net $name"
    }
    return $net
}
proc pin_net {inst pin} {
    set net [[[find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "status_flags: $inst/$pin is not connected"
    }
    return $net
}
proc register {name} {
    foreach suffix {$_DFFE_PP_ $_DFF_P_} {
        set inst [[block] findInst [string map {[ \\[ ] \\]} $name]$suffix]
        if {$inst ne "NULL"} {
            return [$inst getName]
        }
    }
    error "status_flags: no register $name"
}

# Connections as routed, to find the nets that change
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { $pin getName }]
}
set routed_pins {}
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

# The change's nets are routed below M7, so that M7 and V6 keep release 2.0's
# shapes. The global router confines their guides to M2 to M6; the detailed
# router keeps the flow's layer range, because a net whose wires already use
# a layer outside its range is ripped up and rerouted whole.
set status_signal_layers M2-M6
set_routing_layers -signal $status_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $status_signal_layers $layer_adjustment
global_route -start_incremental -congestion_report_file $status_dir/reports/congestion.rpt

# Connections
#
# connect GROUP CELL PIN NET: a spare cell's pin leaves its group's tie net
# for NET. A spare output gets a new net of its own, named status_*.
set used {}
proc connect {group cell pin net} {
    set inst [find_inst spare_${group}_${cell}]
    set iterm [$inst findITerm $pin]
    set tie [[block] findNet spare_${group}_lo]
    if {[$iterm getNet] ne $tie} {
        error "status_flags: spare_${group}_${cell}/$pin is not on its tie net"
    }
    $iterm disconnect
    $iterm connect $net
    dict set ::used spare_${group}_${cell} 1
}
proc output {group cell pin name} {
    set net [odb::dbNet_create [block] status_$name]
    set iterm [[find_inst spare_${group}_${cell}] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "status_flags: spare_${group}_${cell}/$pin already drives a net"
    }
    $iterm connect $net
    dict set ::used spare_${group}_${cell} 1
    return $net
}
proc tie {group} {
    find_net spare_${group}_lo
}

# Nets found by function on the routed netlist
foreach {name function} [array get status_net] {
    set tap($name) [find_net $function]
}
foreach {name register} {
    access_data_2_n     u_regs.access_data[2]
    access_data_3_n     u_regs.access_data[3]
    access_data_4_n     u_regs.access_data[4]
    late_increment_1_n  u_expander.late_increment[1]
    missing_n           u_expander.missing_increment
    drop_n              u_decompress.drop_increment
    reset_n             u_decompress.reset_increment
} {
    set tap($name) [pin_net [register $register] QN]
}

# Read decodes, group 013 and 014
set read_select [output 013 nor2_0 Y read_select]
connect 013 nor2_0 A $tap(bridge_beam)
connect 013 nor2_0 B $tap(access_write)
set high [output 013 inv_1 Y high]
connect 013 inv_1 A [tie 013]
set status_read_n [output 014 nand2_0 Y status_read_n]
connect 014 nand2_0 A $tap(address_status)
connect 014 nand2_0 B $read_select
set status_read [output 014 inv_0 Y status_read]
connect 014 inv_0 A $status_read_n

# STATUS write, the inverted data bits 3 and 4, and the reset
set status_write [output 014 oa21_0 Y status_write]
connect 014 oa21_0 A1 $tap(register_write)
connect 014 oa21_0 A2 [tie 014]
connect 014 oa21_0 B $tap(address_status)
set status_write_buffered [output 013 buf_0 Y status_write_buffered]
connect 013 buf_0 A $status_write
set access_data_3 [output 014 inv_1 Y access_data_3]
connect 014 inv_1 A $tap(access_data_3_n)
set access_data_4 [output 012 inv_0 Y access_data_4]
connect 012 inv_0 A $tap(access_data_4_n)
set access_data_2 [output 012 inv_1 Y access_data_2]
connect 012 inv_1 A $tap(access_data_2_n)
set core_reset_n [output 014 buf_0 Y core_reset_n]
connect 014 buf_0 A $tap(core_reset_n)

# Flags: group, flip-flop, event, data bit
#
# next = (event | flag & !clear) & !core_reset, clear = status_write & data
set flags {
    1 late    002 001 {} access_data_1
    2 missing 000 000 missing_n access_data_2
    3 drop    001 014 drop_n access_data_3
    4 reset   015 012 reset_n access_data_4
}
foreach {bit name group flop event_n data} $flags {
    set data_net [expr {[info exists tap($data)] ? $tap($data) : [set $data]}]
    set flop_inst spare_${flop}_dff_0
    set flag_n [output $flop dff_0 QN flag_${name}_n]
    if {$event_n eq ""} {
        # late: either increment bit
        set late_0_n [output $group inv_0 Y late_0_n]
        connect $group inv_0 A $tap(late_increment_0)
        set event [output $group nand2_0 Y event_$name]
        connect $group nand2_0 A $tap(late_increment_1_n)
        connect $group nand2_0 B $late_0_n
    } else {
        set event [output $group inv_0 Y event_$name]
        connect $group inv_0 A $tap($event_n)
    }
    set clear [output $group ao22_0 Y clear_$name]
    connect $group ao22_0 A1 $status_write_buffered
    connect $group ao22_0 A2 $data_net
    set hold [output $group nor2_0 Y hold_$name]
    connect $group nor2_0 A $flag_n
    connect $group nor2_0 B $clear
    set next [output $group oa21_0 Y next_$name]
    connect $group oa21_0 A1 $event
    connect $group oa21_0 A2 $hold
    connect $group oa21_0 B $core_reset_n
    connect $flop dff_0 D $next
    set flag($bit) [output $group inv_1 Y flag_$name]
    connect $group inv_1 A $flag_n
    set flag_n_net($bit) $flag_n
}

# Read ORs on the next values of response_data
#
# The OR stands in the old next value's path, which keeps 38 to 66 ps, so
# the fastest forms go to the bits with the least. The ID bit's old value
# comes out of an inverter, so a NAND2 of that inverter's input and the
# inverted ID decode takes the inverter's place at the register, and the
# inverter is left without a load. Of the others an AO21 in group 013,
# between the old drivers and the registers, is the fastest. An AO22 takes
# the old value on B1 and the tie-high on B2, which leaves one pin on the
# old net; an OA21 ORs the old value with a term made elsewhere, and both
# take the tie-high from an inverter on group 013's tie net.
proc insert_or {bit group cell kind first second} {
    set inst [find_inst [register u_regs.response_data\[$bit\]]]
    set d [$inst findITerm D]
    set old [$d getNet]
    $d disconnect
    set new [output $group $cell Y response_data_$bit]
    $d connect $new
    switch $kind {
        ao21 {
            connect $group $cell A1 $first
            connect $group $cell A2 $second
            connect $group $cell B $old
        }
        ao22 {
            connect $group $cell A1 $first
            connect $group $cell A2 $second
            connect $group $cell B1 $old
            connect $group $cell B2 $::high
        }
        oa21 {
            connect $group $cell A1 $old
            connect $group $cell A2 $first
            connect $group $cell B $::high
        }
    }
}
set id_read_n [output 012 nand2_0 Y id_read_n]
connect 012 nand2_0 A $tap(address_id)
connect 012 nand2_0 B $read_select
set id_bit [[find_inst [register u_regs.response_data\[8\]]] findITerm D]
set id_inverter [[[$id_bit getNet] getFirstOutput] getInst]
if {![string match INV* [[$id_inverter getMaster] getName]]} {
    error "status_flags: the ID bit's old value does not come from an inverter"
}
set id_old_n [[$id_inverter findITerm A] getNet]
$id_bit disconnect
$id_bit connect [output 013 nand2_0 Y response_data_8]
connect 013 nand2_0 A $id_old_n
connect 013 nand2_0 B $id_read_n
set flag_2_read [output 012 ao21_0 Y flag_2_read]
connect 012 ao21_0 A1 $status_read
connect 012 ao21_0 A2 $flag(2)
insert_or 4 013 ao21_0 ao21 $status_read $flag(4)
insert_or 3 013 ao22_0 ao22 $status_read $flag(3)
insert_or 2 013 oa21_0 oa21 $flag_2_read {}
insert_or 1 014 ao21_0 ao21 $status_read $flag(1)

# Clocks of the flag registers
#
# A flag register behind a clock gate moves to the nearest ungated leaf of
# the register block: the clock net of its bridge state registers, or that
# of its late_count registers.
set leaf_38 [pin_net [register u_regs.bridge_state\[0\]] CLK]
set leaf_39 [pin_net [register u_regs.late_count\[1\]] CLK]
foreach {flop leaf} [list 012 $leaf_38 014 $leaf_39] {
    set clock [[find_inst spare_${flop}_dff_0] findITerm CLK]
    $clock disconnect
    $clock connect $leaf
}

# Scan: each flag register between two neighbours on its leaf
#
# The scan enable comes from a nearby leaf of its tree with room for the
# pin's slew (the neighbours' leaves run close to the limit), named by a
# register on it.
proc join_chain {flop before after enable_from} {
    set next [[find_inst $after] findITerm SI]
    set from [$next getNet]
    set enable [[[find_inst $enable_from] findITerm SE] getNet]
    connect $flop dff_0 SI $from
    connect $flop dff_0 SE $enable
    $next disconnect
    $next connect [[[find_inst spare_${flop}_dff_0] findITerm QN] getNet]
    lappend ::joins [list $before spare_${flop}_dff_0 $after]
}
set joins {}
join_chain 012 [register u_regs.u_reg_request_sync.stage2] [register u_regs.core_acknowledge] \
    [register u_expander.write_data\[210\]]
join_chain 000 spare_012_dff_0 [register u_regs.core_acknowledge] [register u_core_reset_sync.stage2]
join_chain 014 [register u_regs.late_count\[15\]] [register u_regs.late_count\[14\]] \
    [register u_decompress.header_beam\[1\]]
join_chain 001 spare_014_dff_0 [register u_regs.late_count\[14\]] [register u_regs.late_count\[0\]]

# The flag registers are ordinary registers now: no longer spares for the
# repair's purposes, and their clocks and scan are wired.
puts "status_flags: [dict size $used] spare cells used"
set listing [open $status_dir/used_spares.txt w]
foreach name [lsort [dict keys $used]] {
    puts $listing $name
}
close $listing
set listing [open $status_dir/flag_registers.txt w]
foreach {bit name group flop event_n data} $flags {
    puts $listing "spare_${flop}_dff_0 u_regs.status_flags\[$bit\]"
}
close $listing
set listing [open $status_dir/scan_joins.txt w]
foreach join $joins {
    puts $listing [join $join " "]
}
close $listing

# Wires of the changed nets
set touched {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set listing [open $status_dir/rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
}
close $listing
puts "status_flags: [dict size $touched] nets rerouted"
global_route -end_incremental
write_guides $status_dir/reports/guides.txt

# Keep-outs on M7's free tracks around the change, taken away once routed
set m7 [[ord::get_db_tech] findLayer M7]
set keepouts {}
foreach box $status_m7_keepouts {
    lappend keepouts [odb::dbObstruction_create [block] $m7 {*}$box]
}
puts "status_flags: [llength $keepouts] keep-outs on M7"
detailed_route -output_drc $status_dir/reports/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Fill and final views
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $status_dir/final.odb
write_def $status_dir/final.def
write_verilog -remove_cells $fill_cells $status_dir/final.v

# Antennas can only be met by the router here, since no diode may be added.
if {[check_antennas -report_file $status_dir/reports/antenna.rpt] > 0} {
    error "status_flags: antenna violations, see $status_dir/reports/antenna.rpt"
}
if {[file size $status_dir/reports/drc.rpt] > 0} {
    error "status_flags: router violations, see $status_dir/reports/drc.rpt"
}
