# Global placement of bfw_n4, timing and routability driven

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_spares

# Fences
#
# During global placement each pair channel is fenced for its own pair, the
# band under the east end of the row for the W2 group mux, and a strip along
# the east edge, level with each column's pins, for that column's output
# registers. A fence holds the unit's registers and clock gates and the
# logic that feeds only them or the pair's macros, and is closed to all other
# cells. The fences go again before legalization, so that later buffers can
# still stand in the channels.
set fence_boxes {}
set row_end {}
set channel_bottom 0
set channel_top [[[block] getDieArea] yMax]
set columns 0
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $macro_master && [regexp $bank_name $name -> half group slot]} {
        set unit_of($inst) pair_${half}_$group
        set box [$inst getBBox]
        dict set fence_boxes pair_${half}_$group $slot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $row_end $half] || [$box xMax] > [dict get $row_end $half]} {
            dict set row_end $half [$box xMax]
        }
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } elseif {[regexp $pair_units $name -> half group]} {
        set unit_of($inst) pair_${half}_$group
    } elseif {[regexp $row_units $name -> half]} {
        set unit_of($inst) row_$half
    } elseif {[regexp $column_units $name -> column]} {
        set unit_of($inst) column_$column
        set columns [expr {max($columns, $column + 1)}]
    }
}

set halo [um $macro_halo]
set fences {}
dict for {unit slots} $fence_boxes {
    lassign [dict get $slots 0] low_x low_y high_x high_y
    set box [list [expr {$high_x + $halo}] $low_y [expr {[lindex [dict get $slots 1] 0] - $halo}] $high_y]
    dict set fences $unit $box
}
set west_end [[[block] getDieArea] xMax]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
    }
}
dict for {half east} $row_end {
    set west [expr {$east - [um $row_end_length]}]
    dict set fences row_$half [list $west [expr {$channel_top - [um $row_end_depth]}] $east [expr {$channel_top - $halo}]]
}
set die [[block] getDieArea]
for {set column 0} {$column < $columns} {incr column} {
    set low [$die yMax]
    set high 0
    for {set bit [expr {32 * $column}]} {$bit < 32 * ($column + 1)} {incr bit} {
        foreach pin [[[block] findBTerm "ant_data\[$bit\]"] getBPins] {
            set low [expr {min($low, [[$pin getBBox] yMin])}]
            set high [expr {max($high, [[$pin getBBox] yMax])}]
        }
    }
    dict set fences column_$column [list [expr {[$die xMax] - [um $output_strip]}] $low [$die xMax] $high]
}

proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                return {}
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
        }
    }
    return $loads
}

set added [array names unit_of]
for {set depth 0} {$depth < $fence_cone_depth} {incr depth} {
    set candidates {}
    foreach member $added {
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set cell [$driver getInst]
                if {[$driver isOutputSignal] && ![info exists unit_of($cell)]
                    && ![[$cell getMaster] isSequential] && ![$cell isFixed]} {
                    dict set candidates $cell 1
                }
            }
        }
    }
    set added {}
    foreach cell [dict keys $candidates] {
        set owners {}
        foreach load [output_loads $cell] {
            if {![info exists unit_of($load)]} {
                set owners {}
                break
            }
            dict set owners $unit_of($load) 1
        }
        if {[dict size $owners] == 1} {
            set unit_of($cell) [lindex [dict keys $owners] 0]
            lappend added $cell
        }
    }
}

set groups {}
set regions {}
dict for {unit box} $fences {
    set region [odb::dbRegion_create [block] $unit]
    # The first pair's channel opens on the west units, whose registers
    # the placer pulled into it, so the pair channels are closed to them.
    if {[string match pair_* $unit]} {
        $region setRegionType EXCLUSIVE
    }
    odb::dbBox_create $region {*}$box
    dict set groups $unit [odb::dbGroup_create $region $unit]
    lappend regions $region
}
foreach inst [array names unit_of] {
    if {![$inst isFixed]} {
        [dict get $groups $unit_of($inst)] addInst $inst
    }
}
puts "global_place: [llength [array names unit_of]] cells fenced in [dict size $groups] regions"

# Bus turn
#
# The write bus and the W1 buses turn east under the row in the band's top
# crossing_depth um, which the placer keeps at crossing_density percent of
# cells so that their horizontal tracks stay free. The blockage goes again
# before legalization.
set crossing_east [lindex [dict get $fences row_0] 0]
set crossing [odb::dbBlockage_create [block] $west_end [expr {$channel_top - [um $crossing_depth]}] \
    $crossing_east $channel_top]
$crossing setMaxDensity $crossing_density
puts [format "global_place: bus turn from x = %.1f to %.1f um at %.0f%% of cells" \
    [to_um $west_end] [to_um $crossing_east] $crossing_density]

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

odb::dbBlockage_destroy $crossing

foreach region $regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

report_design_area
save_stage 4_global_place
