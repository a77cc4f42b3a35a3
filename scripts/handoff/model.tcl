# Liberty model of the routed block at one corner, in a session of its own
# usage: the router, with PLATFORM_DIR, LAYOUT_DIR, HANDOFF_DIR, CORNER and SDC in the environment

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNER)
set stem [string tolower $corner]
read_block $corner
read_spef $::env(HANDOFF_DIR)/bfw_$stem.spef

# Stop on a second corner's cells, which would give the fast view slow clock-to-output arcs
set loaded 0
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[regexp {_(SS|TT|FF)_} $name -> other]} {
        if {$other ne $corner} {
            error "model: $name is loaded in the session of corner $corner"
        }
        incr loaded
    }
}
if {$loaded == 0} {
    error "model: no cell library of corner $corner is loaded"
}

# The clock port's driving cell would go into every arc of the model.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    error "model: $::env(SDC) sets a driving cell"
}

set ::bfw_corner $corner
read_sdc $::env(SDC)
puts "model: corner $corner, $loaded cell libraries of that corner, no driving cell"
write_timing_model -library_name bfw_$stem -cell_name bfw $::env(HANDOFF_DIR)/work/bfw_$stem.lib

# Ports with a path through an SRAM macro
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_property $clock name]
}
set out [open $::env(HANDOFF_DIR)/work/sram_ports_$stem.txt w]
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set far [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set far [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $far {
        if {[get_name $cell] ne "" && [get_property $cell ref_name] in $macro_masters} {
            puts $out [get_full_name $port]
            break
        }
    }
}
close $out
