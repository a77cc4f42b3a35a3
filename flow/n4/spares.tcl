# Spare cell groups of bfw_n4, fixed before global placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_scan_swap

set db [ord::get_db]
set die [[block] getDieArea]
set die_x [to_um [$die xMax]]
set die_y [to_um [$die yMax]]

# Regions
#
# The macro row bounds the west strip and the band below it; each bank
# pair's two slots bound its channel.
set west_width $die_x
set row_bottom $die_y
set pair_boxes {}
set macro_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set box [$inst getBBox]
    set box_um [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    lappend macro_boxes $box_um
    lassign $box_um x0 y0 x1 y1
    set west_width [expr {min($west_width, $x0)}]
    set row_bottom [expr {min($row_bottom, $y0)}]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $bank_name $name -> half group slot]} {
        dict set pair_boxes ${half}_$group $slot $box_um
    }
}

# Group centres
set centres {}
proc add_centre {region x y} {
    lappend ::centres [list $region $x $y]
}
# West strip and band: a grid of spare_pitch, each column and row centred
# in its share of the region.
foreach {region x_low x_high y_low y_high} [list west 0.0 $west_width $row_bottom $die_y \
                                                band 0.0 $die_x 0.0 $row_bottom] {
    set columns [expr {max(1, round(($x_high - $x_low) / $spare_pitch))}]
    set rows [expr {max(1, round(($y_high - $y_low) / $spare_pitch))}]
    set step_x [expr {($x_high - $x_low) / $columns}]
    set step_y [expr {($y_high - $y_low) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            add_centre $region [expr {$x_low + ($column + 0.5) * $step_x}] [expr {$y_low + ($row + 0.5) * $step_y}]
        }
    }
}
# Bank-pair channels: spare_pair_groups groups up the middle of each
dict for {pair slots} $pair_boxes {
    lassign [dict get $slots 0] a_x0 a_y0 a_x1 a_y1
    lassign [dict get $slots 1] b_x0 b_y0 b_x1 b_y1
    set x [expr {(min($a_x1, $b_x1) + max($a_x0, $b_x0)) / 2}]
    set y_low [expr {max($a_y0, $b_y0)}]
    set y_high [expr {min($a_y1, $b_y1)}]
    set step_y [expr {($y_high - $y_low) / $spare_pair_groups}]
    for {set k 0} {$k < $spare_pair_groups} {incr k} {
        add_centre pair_$pair $x [expr {$y_low + ($k + 0.5) * $step_y}]
    }
}

# Occupied sites
#
# Cells placed so far (taps and macros) and each new group mark the rows
# that they cover.
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [to_um [$box yMin]] [to_um [$box xMin]] [to_um [$box xMax]] [$row getOrient] [$row getSite]]
}
set rows [lsort -real -index 0 $rows]
set row_height [to_um [[lindex [lindex $rows 0] 4] getHeight]]
set site_width [to_um [[lindex [lindex $rows 0] 4] getWidth]]
set used {}
proc mark {x0 y0 x1 y1} {
    foreach row $::rows {
        set y [lindex $row 0]
        if {$y + $::row_height > $y0 + 1e-6 && $y < $y1 - 1e-6} {
            dict lappend ::used $y [list $x0 $x1]
        }
    }
}
foreach inst [[block] getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        mark [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
    }
}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    mark [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}
proc free {y x0 x1} {
    if {![dict exists $::used $y]} {
        return 1
    }
    foreach span [dict get $::used $y] {
        if {[lindex $span 0] < $x1 - 1e-6 && [lindex $span 1] > $x0 + 1e-6} {
            return 0
        }
    }
    return 1
}

# Group contents: the tie cell first, then the cells in settings order
set members [list tie $spare_tie]
foreach {kind master count} $spare_cells {
    for {set k 0} {$k < $count} {incr k} {
        lappend members ${kind}_$k $master
    }
}
proc group_width {members} {
    set width 0.0
    foreach {suffix master} $members {
        set width [expr {$width + [to_um [[[ord::get_db] findMaster $master] getWidth]]}]
    }
    return $width
}

# Domain flip-flops of the west strip and the band
proc domain_of {region x y} {
    if {$region ni {west band}} {
        return {}
    }
    foreach {clock where} $::spare_domain_flops {
        lassign $where column low high
        if {abs($x - $column) < $::spare_pitch / 2 && $y >= $low && $y <= $high} {
            return $clock
        }
    }
    return {}
}

# Placement and ties
file mkdir $layout_dir/reports
set report [open $layout_dir/reports/spares.rpt w]
puts $report [format "%-10s %-10s %8s %8s %8s %8s %6s %8s %s" group region centre_x centre_y x y cells area_um2 clock]
set groups 0
set cells 0
set area 0.0
set flops {}
foreach centre $centres {
    lassign $centre region cx cy
    set group [format "%s_%03d" $spare_prefix $groups]
    set clock [domain_of $region $cx $cy]
    set group_members $members
    if {$clock ne ""} {
        lappend group_members dff_[string map {clk_ {}} $clock] [lindex $spare_cells [expr {[lsearch -exact $spare_cells dff] + 1}]]
    }
    set width [group_width $group_members]
    # Rows nearest the centre first, then sites nearest it
    set candidates {}
    foreach row $rows {
        lassign $row y x_low x_high orient
        set dy [expr {abs($y + $row_height / 2 - $cy)}]
        if {$dy > $spare_search} {
            continue
        }
        for {set offset 0.0} {$offset <= $spare_search} {set offset [expr {$offset + $site_width}]} {
            foreach sign {1 -1} {
                set x0 [expr {$x_low + round(($cx - $width / 2 + $sign * $offset - $x_low) / $site_width) * $site_width}]
                if {$x0 >= $x_low && $x0 + $width <= $x_high} {
                    lappend candidates [list [expr {$dy + $offset}] $y $x0 $orient]
                }
            }
        }
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost y x0 orient
        if {[free $y $x0 [expr {$x0 + $width}]]} {
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "spares: no free row segment of [format %.2f $width] um within $spare_search um of ([format %.1f $cx], [format %.1f $cy]) in $region"
    }
    mark $x0 $y [expr {$x0 + $width}] [expr {$y + $row_height}]
    set tie_net [odb::dbNet_create [block] ${group}_lo]
    set x $x0
    foreach {suffix master_name} $group_members {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create [block] $master ${group}_$suffix]
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [to_um [$master getWidth]]}]
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        incr cells
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$suffix eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        # A spare flip-flop is clocked like any other register: its clock
        # pin goes to the clock port's net, which the tree builder takes down
        # to a leaf. Its data and scan inputs stay tied, off the chains.
        if {[$master isSequential]} {
            set clock_port [dict get {dff_0 clk_core dff_fh clk_fh dff_reg clk_reg} $suffix]
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect [[[block] findBTerm $clock_port] getNet]
            lappend flops [$inst getName]
        }
    }
    set group_area [expr {[group_width $group_members] * $row_height}]
    puts $report [format "%-10s %-10s %8.2f %8.2f %8.3f %8.3f %6d %8.4f %s" $group $region $cx $cy $x0 $y \
        [expr {[llength $group_members] / 2}] $group_area [expr {$clock eq "" ? "clk_core" : "clk_core $clock"}]]
    incr groups
}
puts $report [format "total: %d groups, %d cells, %.2f um2, %d flip-flops" $groups $cells $area [llength $flops]]
close $report
puts [format "spares: %d groups, %d cells, %.2f um2, %d flip-flops" $groups $cells $area [llength $flops]]

global_connect
save_stage 3_spares
