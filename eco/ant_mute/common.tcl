# Shared steps of the antenna mute ECO

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]

set start_dir $::env(START_DIR)
set eco_prefix ant_mute_

# A stage of the ECO opens a database at both corners, from release 1.2's
# layout or from the ECO's previous stage.
proc open_eco_stage {dir name} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs
    define_corners slow fast
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $dir/$name.odb
    read_constraints
    set_propagated_clock [all_clocks]
}

# Wires as sign-off extracts them, from the stage's DEF
proc extract_wires {name} {
    global flow_dir layout_dir sdc_func threads
    file delete $layout_dir/$name.spef
    set ::env(DEF) $layout_dir/$name.def
    set ::env(SPEF) $layout_dir/$name.spef
    exec {*}$::env(OPENROAD) -no_splash -no_init -threads $threads -exit \
        $flow_dir/extract.tcl > $layout_dir/$name.extract.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $layout_dir/$name.spef
    }
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $layout_dir/$name.spef
    }
}

proc lib_cell {name} {
    lindex [get_lib_cells */$name] 0
}

proc master {name} {
    [ord::get_db] findMaster $name
}

# Registers by their RTL name, without the synthesis suffix
proc index_registers {} {
    set ::registers {}
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set ::registers [string map {\\ {}} [regsub {\$_[A-Z_]+$} [$inst getName] {}]] $inst
        }
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "ant_mute: no register $name"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ant_mute: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc report_timing_of {title pins} {
    set worst_setup 1e30
    set worst_hold 1e30
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$hold ne "" && $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    puts [format "ant_mute: %-44s %4d pins, setup %8.1f ps, hold %8.1f ps" $title [llength $pins] $worst_setup $worst_hold]
}
