# Power grid of bfw_n4: the block's grid, whose M5 straps stay whole since no bus crosses a central channel

source [file join [file dirname [info script]] .. common.tcl]

open_stage 1_floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# Each M7 period of 48 tracks carries one VDD and one VSS strap, both on the
# tracks that the top leaves to the block, so that a bump of either rail
# finds its own strap in every period. The straps keep the wide-metal space
# from the reserved-track blockage, or pdngen drops them.
lassign [track_pattern M7 x] m7_first m7_pitch
set period_width [expr {$m7_period * $m7_pitch}]
set vdd_offset [expr {$m7_first + $m7_vdd_track * $m7_pitch}]
set vss_offset [expr {$m7_first + $m7_vss_track * $m7_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $period_width \
    -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $period_width \
    -offset $vss_offset -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from the straps' default arrays stand too close for the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# SRAM grid
#
# The macros' supplies are M4 stripes across their width. M5 straps over each
# macro take them up to the M6 straps of the core grid. The grid has no halo,
# which would cut the core's M5 straps short of the rails beside the macros.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
set m7 [[ord::get_db_tech] findLayer M7]

# Supply pins on M7 alone
#
# pdngen also makes pins where rails and straps of lower layers meet the die
# edge. The top joins the block on M7 only, so those are taken off.
foreach net {VDD VSS} {
    set bterm [[block] findBTerm $net]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        odb::dbBox_create $pin $m7 {*}$shape
    }
    $pin setPlacementStatus FIRM
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
