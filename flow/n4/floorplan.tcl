# Floorplan of bfw_n4: die, macro row, pins, reserved M7 tracks and taps

source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_verilog $netlist
link_design $top
read_constraints

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_tcl

# Macros by role
set beam_tables {}
set banks {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $beam_table_name $name -> half]} {
        dict set beam_tables $half $inst
    } elseif {[regexp $bank_name $name -> half group slot]} {
        dict set banks $half,$group,$slot $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $beam_tables] != $beam_tables_expected || [dict size $banks] != $banks_expected} {
    error "expected $beam_tables_expected beam table and $banks_expected bank macros,\
        found [dict size $beam_tables] and [dict size $banks]"
}

# Macro row
#
# The row is the block's north row: BT0 at the west end facing west, slot 0
# of each group mirrored so that both slots face the pair channel, pairs back
# to back. It ends flush with the east edge, and the west strip takes what
# is left of the width.
lassign [track_pattern M4 y] m4_offset m4_pitch
set site_width [to_um [[[lindex [[block] getRows] 0] getSite] getWidth]]
set macro_width  [to_um [[[dict get $beam_tables 0] getMaster] getWidth]]
set macro_height [to_um [[[dict get $beam_tables 0] getMaster] getHeight]]

proc on_site_grid {x} {
    global site_width
    return [expr {ceil($x / $site_width - 1e-6) * $site_width}]
}

set row_end 0.0
set row_end [on_site_grid [expr {$row_end + $macro_width + $macro_gap}]]
foreach group {0 1 2 3} {
    set row_end [on_site_grid [expr {$row_end + $macro_width + $pair_channel}]]
    set row_end [expr {$group < 3 ? [on_site_grid [expr {$row_end + $macro_width + $macro_gap}]] : $row_end + $macro_width}]
}
set west_width [expr {floor(($die_width - $row_end) / $site_width + 1e-6) * $site_width}]
set y [expr {$die_height - $macro_height}]
set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]

proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

set x $west_width
place_macro [dict get $beam_tables 0] $x $y R0
set x [on_site_grid [expr {$x + $macro_width + $macro_gap}]]
foreach group {0 1 2 3} {
    place_macro [dict get $banks 0,$group,0] $x $y MY
    set x [on_site_grid [expr {$x + $macro_width + $pair_channel}]]
    place_macro [dict get $banks 0,$group,1] $x $y R0
    set x [on_site_grid [expr {$x + $macro_width + $macro_gap}]]
}
set row_bottom $y
puts [format "floorplan: west strip %.3f um, macro row from y = %.3f, east end at x = %.3f of %.3f" \
    $west_width $row_bottom [to_um [[[dict get $banks 0,3,1] getBBox] xMax]] $die_width]

# Read pins on track
set pin_box [[[dict get $banks 0,0,1] findITerm rd_out\[0\]] getBBox]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set off_track [expr {fmod($pin_y - $m4_offset + 1e-6, $m4_pitch)}]
if {$off_track > 2e-6} {
    error [format "floorplan: macro pins stand %.4f um off the M4 tracks" $off_track]
}

# Pins
#
# Each group of ports takes its edge's range in port order, spread evenly on
# the layer's tracks. The core clock enters on M7 on the block track nearest
# the middle of the south edge.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -command compare_ports $names]
}

# Bus bits in index order, so that each antenna's bits stand together
proc compare_ports {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
    set order [string compare $base_a $base_b]
    if {$order != 0} {
        return $order
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc pin_box {side layer position} {
    global die_width die_height
    switch $side {
        west  { return [list 0 [expr {$position - 0.012}] 0.084 [expr {$position + 0.012}]] }
        east  { return [list [expr {$die_width - 0.084}] [expr {$position - 0.012}] $die_width [expr {$position + 0.012}]] }
        south { return [list [expr {$position - 0.009}] 0 [expr {$position + 0.009}] 0.037] }
    }
}

# The M5 strap pairs of the grid take M3 down to the rails, so south pins
# keep clear of them.
proc under_strap {x} {
    global m5_offset m5_pitch m5_width m5_spacing
    set low [expr {$m5_offset - $m5_width / 2 - 0.1}]
    set high [expr {$m5_offset + 1.5 * $m5_width + $m5_spacing + 0.1}]
    set phase [expr {fmod($x, $m5_pitch)}]
    return [expr {$phase >= $low && $phase <= $high}]
}

set placed {}
foreach {side layer patterns range} $pin_sides {
    set names [ports_matching $patterns]
    lassign $range low high
    set axis [expr {$side eq "south" ? "x" : "y"}]
    lassign [track_pattern $layer $axis] first pitch
    set step [expr {($high - $low) / max(1, [llength $names])}]
    set index 0
    set last_track -2
    foreach name $names {
        if {[dict exists $placed $name]} {
            continue
        }
        set target [expr {$low + ($index + 0.5) * $step}]
        set track [expr {max(round(($target - $first) / $pitch), $last_track + 2)}]
        while {$side eq "south" && [under_strap [expr {$first + $track * $pitch}]]} {
            incr track
        }
        set position [expr {$first + $track * $pitch}]
        set last_track $track
        set bterm [[block] findBTerm $name]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [pin_box $side $layer $position] {um $value}]
        $pin setPlacementStatus PLACED
        dict set placed $name $side
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" $index $side $low $high]
}

lassign [track_pattern M7 x] m7_first m7_pitch
set period_width [expr {$m7_period * $m7_pitch}]
set middle_period [expr {int($die_width / 2 / $period_width)}]
set clock_x [expr {$m7_first + $middle_period * $period_width + $m7_pitch}]
set bterm [[block] findBTerm clk_core]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M7] [um [expr {$clock_x - 0.016}]] 0 [um [expr {$clock_x + 0.016}]] [um 0.07]
$pin setPlacementStatus FIRM
puts [format "floorplan: clk_core on M7 at x = %.3f um" $clock_x]

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: no pin side for [$bterm getName]"
    }
}

# Reserved M7 tracks
set blocked_low [expr {$m7_first + $m7_blocked_first * $m7_pitch - $m7_pitch / 4}]
set blocked_high [expr {$m7_first + $m7_blocked_last * $m7_pitch + $m7_pitch / 4}]
for {set period 0} {$period * $period_width < $die_width} {incr period} {
    set low [expr {$period * $period_width + $blocked_low}]
    set high [expr {min($period * $period_width + $blocked_high, $die_width)}]
    if {$low < $die_width} {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer M7] [um $low] 0 [um $high] [um $die_height]
    }
}

# Taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
save_picture 1_floorplan
