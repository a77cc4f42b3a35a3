# Parasitics and the logical netlist of the routed block
# usage: the router, with PLATFORM_DIR, LAYOUT_DIR, HANDOFF_DIR, RCX_RULES, OPENROAD and THREADS in the environment

source [file join [file dirname [info script]] load.tcl]
read_block SS
set out $::env(HANDOFF_DIR)

# Netlist without physical cells
#
# Fill, taps and decaps are the masters without a signal pin, so the list
# follows whatever the flow placed.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
        dict incr used $name
    }
}
dict for {name count} $used {
    puts "handoff: physical-only $name $count"
}
write_verilog -remove_cells $physical $out/work/bfw_nophys.v

# Extraction
#
# The open extractor reads the final DEF with the platform's cut resistances,
# exactly as sign-off does. The router's own extraction gave 8% more
# capacitance with the same rules.
file delete $out/work/bfw.spef
set ::env(DEF) $::env(LAYOUT_DIR)/final.def
set ::env(SPEF) $out/work/bfw.spef
exec {*}$::env(OPENROAD) -no_splash -no_init -threads $::env(THREADS) -exit \
    [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/extract.tcl \
    > $out/work/bfw_extract.log 2>@1
