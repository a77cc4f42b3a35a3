# Placed design against the floorplan and scan targets
# usage: make check_floorplan, or the router with DEF set to another placed DEF

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# The block's settings name no macro arrangement, which is two rows of 18
# macros. A derivative's settings give its own.
foreach {name value} {macro_rows 2 beam_tables_expected 2 banks_expected 16} {
    if {![info exists $name]} {
        set $name $value
    }
}

foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
    read_lef $lef
}
set def $layout_dir/6_detailed_place.def
if {[info exists ::env(DEF)]} {
    set def $::env(DEF)
}
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc check {ok what} {
    global failures
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc um {value} {
    global unit
    return [expr {double($value) / $unit}]
}

proc on_grid {value pitch} {
    set steps [expr {$value / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-3}]
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && $width == $die_width && $height == $die_height}] \
    "die is $width x $height um as planned"
check [expr {[on_grid $width 1.728] && [on_grid $height 2.16]}] \
    "die width is a multiple of 1.728 um and height of 2.16 um"
check [expr {abs($width / $height - 1.5) < 0.015}] \
    [format "aspect ratio %.3f is 3:2 within 1%%" [expr {$width / $height}]]

# Utilization and legality
#
# Fill, which a final DEF holds, does not count.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set utilization [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% is within %.1f of %d%%" $utilization $utilization_tolerance $utilization_target]
check [expr {![catch {check_placement}]}] "placement is legal"

# Macros
#
# North row: R0 and MY, flush with the top edge. South row: MX and R180, flush
# with the bottom edge within one M4 pitch. Every signal pin on an M4 track.
# With one row every macro belongs to the north row.
proc in_north_row {inst} {
    global macro_rows height
    expr {$macro_rows == 1 || [um [[$inst getBBox] yMax]] > $height / 2}
}

lassign [list 0.012 0.048] m4_offset m4_pitch
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M4"} {
        set tracks [$grid getGridY]
        set m4_offset [um [lindex $tracks 0]]
        set m4_pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
}
# A derivative that kept the eight-column logic has more macros or a half
# beyond its rows, and fails here.
set beam_tables 0
set banks 0
set extra_halves {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $beam_table_name $name -> half]} {
        incr beam_tables
    } elseif {[regexp $bank_name $name -> half group slot]} {
        incr banks
    } else {
        continue
    }
    if {$half >= $macro_rows} {
        lappend extra_halves $name
    }
}
set macros_ok [expr {[llength $macros] == $beam_tables_expected + $banks_expected
    && $beam_tables == $beam_tables_expected && $banks == $banks_expected && [llength $extra_halves] == 0}]
if {!$macros_ok} {
    puts "macros: $beam_tables beam tables and $banks banks, expected $beam_tables_expected and $banks_expected"
}
if {[llength $extra_halves] > 0} {
    puts "macros: in a half that the $macro_rows-row floorplan does not build: [join [lrange $extra_halves 0 2] {, }]"
}
check $macros_ok "[llength $macros] macros"
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[in_north_row $inst]} {
        set row_ok [expr {$orient in {R0 MY} && [$box yMax] == [$die yMax]}]
    } else {
        set row_ok [expr {$orient in {MX R180} && [um [$box yMin]] < $m4_pitch}]
    }
    set pins_west [expr {$orient in {R0 MX}}]
    if {[regexp $beam_table_name $name]} {
        set role_ok $pins_west
    } elseif {[regexp $bank_name $name -> half group slot]} {
        set role_ok [expr {$pins_west == $slot}]
    } else {
        set role_ok 0
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin_box [$iterm getBBox]
            set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            if {![on_grid [expr {$pin_y - $m4_offset}] $m4_pitch]} {
                incr off_track
            }
        }
    }
    set fixed [expr {[$inst isFixed] ? "fixed" : "movable"}]
    set facing [expr {$pins_west ? "west" : "east"}]
    check [expr {$row_ok && $role_ok && $off_track == 0 && [$inst isFixed]}] \
        "macro $name $orient $fixed, pins face $facing, $off_track off the M4 tracks"
}

# Keep-outs
set near_macro 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set halo [expr {round($macro_halo * $unit) - 1}]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr near_macro
        }
    }
}
check [expr {$near_macro == 0}] "$near_macro cells within the $macro_halo um halo of a macro"

# A pair channel holds registers and clock gates of its own pair alone.
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $bank_name $name -> half group slot]} {
        dict set pair_macros $half,$group $slot [$inst getBBox]
    }
}
# Spare cells stand in the channels by plan. A known exception, each with
# its reason in the caller, fails once it has left the channel.
set known_strangers {}
if {[info exists ::env(FLOORPLAN_KNOWN)]} {
    lappend known_strangers {*}$::env(FLOORPLAN_KNOWN)
}
set strangers 0
set known_found {}
dict for {pair slots} $pair_macros {
    lassign [split $pair ,] half group
    set low [dict get $slots 0]
    set high [dict get $slots 1]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$low xMax] && $x < [$high xMin] && $y >= [$low yMin] && $y < [$low yMax]} {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match spare_* $name]} {
                continue
            }
            if {![regexp $pair_units $name -> owner_half owner_group]
                || $owner_half != $half || $owner_group != $group} {
                if {$name in $known_strangers} {
                    lappend known_found $name
                } else {
                    puts "stranger in pair channel $half,$group: $name"
                    incr strangers
                }
            }
        }
    }
}
check [expr {$strangers == 0}] "$strangers registers of other units in the pair channels, besides spare cells and known exceptions"
check [expr {[llength $known_found] == [llength $known_strangers]}] \
    "known exceptions in a pair channel still there: [join $known_found {, }]"

# Reserved M7 tracks
#
# Each period must hold a full-height M7 blockage over tracks 15 to 32, and
# no M7 pin or grid shape of the block may touch those tracks.
set m7 [$tech findLayer M7]
set m7_tracks {}
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $m7} {
        set m7_tracks [$grid getGridX]
    }
}
set m7_first [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_first}]
set half_wire [expr {$m7_pitch / 4}]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= 0 && [$box yMax] >= [$die yMax]} {
        lappend blocked [list [$box xMin] [$box xMax]]
    }
}
set bands {}
set uncovered 0
for {set start 0} {$m7_first + ($start + $m7_blocked_first) * $m7_pitch < [$die xMax]} {incr start $m7_period} {
    set low [expr {$m7_first + ($start + $m7_blocked_first) * $m7_pitch - $half_wire}]
    set high [expr {min($m7_first + ($start + $m7_blocked_last) * $m7_pitch + $half_wire, [$die xMax])}]
    lappend bands [list $low $high]
    set covered 0
    foreach span $blocked {
        if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} {
            set covered 1
        }
    }
    if {!$covered} {
        incr uncovered
    }
}
check [expr {$uncovered == 0}] "M7 blockage over tracks $m7_blocked_first to $m7_blocked_last in all [llength $bands] periods ($uncovered missing)"

set m7_shapes {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$box xMin] [$box xMax] "[$net getName] strap"]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$box xMin] [$box xMax] "pin [$bterm getName]"]
            }
        }
    }
}
set intruders {}
foreach shape $m7_shapes {
    lassign $shape low high what
    foreach band $bands {
        if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
            lappend intruders $what
        }
    }
}
check [expr {[llength $intruders] == 0}] \
    "no block M7 shape on reserved tracks ([llength $m7_shapes] shapes, [llength $intruders] on them)"

# Layers
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
check [expr {$routing_layers eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers are $routing_layers"

# Pins
#
# West: iq_* at the mouth of the central channel, sec_* above it. East:
# ant_*. South: the rest west of the south row, clk_core in the middle.
set south_row_start $width
foreach inst $macros {
    set box [$inst getBBox]
    if {![in_north_row $inst]} {
        set south_row_start [expr {min($south_row_start, [um [$box xMin]])}]
    }
}
set channel_bottom 0.0
set channel_top $height
foreach inst $macros {
    set box [$inst getBBox]
    if {![in_north_row $inst]} {
        set channel_bottom [expr {max($channel_bottom, [um [$box yMax]])}]
    } else {
        set channel_top [expr {min($channel_top, [um [$box yMin]])}]
    }
}
# A derivative gives its pin sides in pin_sides: each group of ports on its
# edge and layer, within its range along the edge (um), the first match
# taking a port.
proc on_pin_side {name x y layer west east north south} {
    foreach {side side_layer patterns range} $::pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign $range low high
                set along [expr {$side in {west east} ? $y : $x}]
                set edge [dict get [list west $west east $east north $north south $south] $side]
                return [expr {$edge && $layer eq $side_layer && $along >= $low && $along <= $high}]
            }
        }
    }
    return 0
}

set misplaced {}
set power_pins_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set west [expr {[$box xMin] == 0}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == 0}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[info exists pin_sides] && $name ni {VDD VSS clk_core}} {
        if {![on_pin_side $name $x $y $layer $west $east $north $south]} {
            lappend misplaced $name
        }
        continue
    }
    switch -glob $name {
        VDD - VSS {
            foreach pin [$bterm getBPins] {
                foreach pin_box [$pin getBoxes] {
                    if {[[$pin_box getTechLayer] getName] ne "M7"} {
                        set power_pins_ok 0
                    }
                }
            }
            continue
        }
        iq_* {set ok [expr {$west && $y > $channel_bottom && $y < $channel_top && $layer eq $pin_layer_side}]}
        sec_* {set ok [expr {$west && $y > $channel_top && $layer eq $pin_layer_side}]}
        ant_* {set ok [expr {$east && $layer eq $pin_layer_side}]}
        clk_core {set ok [expr {$south && abs($x - $width / 2) < 3.0 && $layer eq $pin_layer_clock}]}
        default {set ok [expr {$south && $x < $south_row_start && $layer eq $pin_layer_south}]}
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
check [expr {[llength $misplaced] == 0}] \
    "signal pins on their edges and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
check $power_pins_ok "supply pins on M7"

# Scan chains
#
# Each chain is traced from scan_in through buffers and inverters to
# scan_out. It must stay in one clock domain, and a synchronizer's first
# stage must be followed by its own second stage.
# Spare flip-flops stay off the chains by plan; the spare check holds them.
# Those that a metal-only fix took (FLOORPLAN_USED_SPARES lists them) are
# scan flops like any other.
set used_spares {}
if {[info exists ::env(FLOORPLAN_USED_SPARES)]} {
    set listing [open $::env(FLOORPLAN_USED_SPARES)]
    foreach name [split [string trim [read $listing]] "\n"] {
        dict set used_spares $name 1
    }
    close $listing
}
proc is_scan_flop {inst} {
    global scan_flop_to used_spares
    set name [$inst getName]
    return [expr {[string match $scan_flop_to* [[$inst getMaster] getName]]
        && (![string match spare_* $name] || [dict exists $used_spares $name])}]
}

proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {incr inputs}
        if {[$iterm isOutputSignal]} {incr outputs}
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# Nets of the scan enable's tree, through repeaters, with their polarity
set enable_nets {}
set queue [list [[$block findBTerm $scan_enable] getNet] 1]
while {[llength $queue] > 0} {
    set queue [lassign $queue net polarity]
    if {[dict exists $enable_nets [$net getName]]} {
        continue
    }
    dict set enable_nets [$net getName] $polarity
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set next [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $polarity : $polarity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet] $next
                }
            }
        }
    }
}

proc on_enable_tree {net {polarity {}}} {
    if {$net eq "NULL" || ![dict exists $::enable_nets [$net getName]]} {
        return 0
    }
    expr {$polarity eq "" || [dict get $::enable_nets [$net getName]] == $polarity}
}

# An AND term of scan_en and the chain passes the chain in shift mode, as the
# ECO of release 1.3 builds them ahead of scan inputs (AND2, and the A terms
# of AO21 and AO22): the pin's partner in its term is on the enable's tree.
proc is_scan_gate {inst pin} {
    set master [[$inst getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {[regexp {^AND2x} $master]} {
        set partner [expr {$name eq "A" ? "B" : "A"}]
    } elseif {[regexp {^AO2[12]x} $master] && [regexp {^A([12])$} $name -> digit]} {
        set partner A[expr {3 - $digit}]
    } else {
        return 0
    }
    on_enable_tree [[$inst findITerm $partner] getNet] 1
}

# Scan inputs and ports that a net reaches through repeaters and scan gates
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_repeater $inst] || [is_scan_gate $inst $iterm]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

proc clock_port {net} {
    if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [clock_port [$input getNet]]
                }
            }
        }
    }
    return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
              && ![string match spare_* [$inst getName]]} {
        incr plain_flops
    }
}
check [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

set chain_problems {}
set stitched 0
set domain_lengths {}
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set chain {}
    set domains {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_problems "chain $index forks or stops after [llength $chain] flops at [$net getName]: [lmap load $loads { expr {[string match scan_out* $load] ? $load : [$load getName]} }]"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out* $next]} {
            set end $next
            break
        }
        lappend chain $next
        dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
    }
    incr stitched [llength $chain]
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_problems "chain $index ends at '$end'"
    }
    if {[dict size $domains] != 1} {
        lappend chain_problems "chain $index spans clocks [dict keys $domains]"
    }
    dict lappend domain_lengths [lindex [dict keys $domains] 0] [llength $chain]
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set name [[lindex $chain $position] getName]
        if {[string match $sync_first_stage $name]} {
            set next [lindex $chain [expr {$position + 1}]]
            if {$next eq "" || [$next getName] ne [regsub {\.stage1\$} $name {.stage2$}]} {
                lappend chain_problems "chain $index: $name is not followed by its second stage"
            }
        }
    }
}
check [expr {[llength $chain_problems] == 0}] "chains trace from scan_in to scan_out [lrange $chain_problems 0 2]"
check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops are on a chain"
dict for {domain count} $scan_chains {
    set lengths {}
    if {[dict exists $domain_lengths $domain]} {
        set lengths [dict get $domain_lengths $domain]
    }
    set balanced [expr {[llength $lengths] == $count &&
        [tcl::mathfunc::max {*}$lengths] <= 1.1 * [tcl::mathfunc::min {*}$lengths]}]
    check $balanced "$count chains on $domain, lengths [lsort -integer -unique $lengths]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# A scan enable reaches scan_en through repeaters, or through an OR gate
# with an input on its tree, which is high whenever scan_en is.
set enable_loads 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [string match OR* [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [on_enable_tree [$iterm getNet]]} {
                set net [$iterm getNet]
            }
        }
    }
    if {[on_enable_tree $net]} {
        incr enable_loads
    }
}
check [expr {$enable_loads == $scan_flops}] "$enable_loads of $scan_flops scan enables reach $scan_enable"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
    exit 1
}
