# Hold cells on the worst setup paths at SS, and the hold checks at FF that they serve

set run [file normalize $::env(RUN)]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Sign-off's own settings for this corner
set recipe $run/timing/func/$corner/sta.tcl
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set handle [open $recipe]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|sdc|vars|root|helper|here) } $line]} { $reader eval $line }
}
close $handle
foreach name {libs sdc vars root helper here} { set so($name) [$reader eval [list set ::so::$name]] }
interp delete $reader

# The script names the folder that sign-off wrote it in. Its own Liberty copies are taken from RUN instead, so
# that a moved or copied run still reads its own files.
set recorded [file dirname [file dirname [file dirname $so(here)]]]
set libs [lmap lib $so(libs) {
    if {[string first $recorded/ $lib] == 0} { string replace $lib 0 [string length $recorded]-1 $run } else { set lib }
}]
set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
foreach file [concat $libs [list $odb $spef $so(helper)] $so(sdc)] {
    if {![file readable $file]} { error "missing $file" }
}

proc read_parasitics {spef} {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} { if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break }
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Design, as sign-off loads it
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
read_parasitics $spef
source $so(helper)
set ::clock_tree_built 1

# Sign-off drops a clock latency set on a pin, which only steers the tree builder, and any load set on a
# supply port, which crashes the timer.
rename ::sta::set_clock_latency_cmd ::sta::set_clock_latency_all
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { ::sta::set_clock_latency_all $clock $pin {*}$args }
}
foreach command {set_port_ext_pin_cap set_port_ext_wire_cap} {
    rename ::sta::$command ::sta::${command}_all
    proc ::sta::$command {port args} [format {
        if {[port_direction $port] ni {power ground}} { ::sta::%s_all $port {*}$args }
    } $command]
}

# Constraints
foreach {name value} $so(vars) { set ::$name $value; set ::env($name) $value }
set start [pwd]
cd $so(root)
foreach file $so(sdc) { source $file }
cd $start
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the parasitics again once the constraints have asked for clock arrivals.
read_parasitics $spef
set_cmd_units -time ps

set out [open $::env(OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc name {object} { get_full_name $object }
proc is_hold_cell {pin} { expr {![$pin is_top_level_port] && [string match hold* [name [$pin instance]]]} }

# Worst path ends of one kind over all path groups, one per endpoint
proc worst_ends {side count args} {
    set ranked {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
        if {[$end is_unconstrained]} continue
        lappend ranked [list [$end slack] [name [$end pin]] $end]
    }
    set seen {}
    set kept {}
    foreach entry [lsort -real -index 0 $ranked] {
        if {[dict exists $seen [lindex $entry 1]]} continue
        dict set seen [lindex $entry 1] 1
        lappend kept [lindex $entry 2]
        if {[llength $kept] == $count} break
    }
    return $kept
}

emit corner $corner [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]

# Setup at SS, one row a path and one a hold cell on it
if {$corner eq "SS"} {
    set rank 0
    foreach end [worst_ends max $path_count] {
        incr rank
        emit path $rank [ps [$end slack]] [name [get_property $end startpoint]] [name [$end pin]]
        set previous ""
        foreach point [get_property $end points] {
            set pin [$point pin]
            if {$previous ne "" && [is_hold_cell $pin] && [sta::pin_direction $pin] eq "output"} {
                set cell [$pin instance]
                emit hold $rank [name $cell] [get_property $cell ref_name] [name [$previous pin]] [name $pin] \
                    [ps [expr {[$point arrival] - [$previous arrival]}]]
            }
            set previous $point
        }
    }
    emit done $rank
    close $out
    exit 0
}

# Hold at FF, for every hold cell that the SS session found
set cells {}
set handle [open $::env(CELLS)]
foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "hold"} { dict set cells [lindex $fields 2] 1 }
}
close $handle

# Clock arrival at the register that launches from pin, at its rising edge
proc launch_clock {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set clock ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} { set clock [$edge from_pin] }
    }
    $edges finish
    if {$clock eq ""} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock vertices] 0] rise min]
    if {$path eq "NULL"} { return "" }
    ps [$path arrival]
}

foreach cell [dict keys $cells] {
    set instance [get_cells $cell]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    set reached [get_fanout -from $output -endpoints_only -flat]

    # The reached endpoint with the least hold slack
    set worst ""
    foreach pin $reached {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
    }
    if {$worst eq ""} {
        emit cell $cell [get_property $instance ref_name] [llength $reached]
        continue
    }
    lassign $worst slack endpoint

    # The worst hold path from the cell to that endpoint
    set end [lindex [worst_ends min 1 -through $output -to $endpoint] 0]
    set start [get_property $end startpoint]
    set path_slack [ps [$end slack]]
    set capture [ps [$end target_clk_delay]]
    set delay ""
    set previous ""
    foreach point [get_property $end points] {
        if {[$point pin] eq $output && $previous ne ""} { set delay [ps [expr {[$point arrival] - [$previous arrival]}]] }
        set previous $point
    }

    # A port launches at its reference clock arrival plus the external delay, which only the report shows.
    # The report frees the path ends found before it, so it comes last.
    if {[$start is_top_level_port]} {
        set kind port
        with_output_to_variable report [list report_checks -path_delay min -through $output -to $endpoint \
            -format full_clock_expanded -digits 3]
        if {![regexp {\n\s*[-0-9.]+\s+([-0-9.]+)[^\n]*\n\s*([-0-9.]+)\s+[-0-9.]+\s+[v^] input external delay} $report \
                  -> launch external]} {
            error "no input external delay in the hold report for $cell"
        }
    } else {
        set kind register
        set external ""
        set launch [launch_clock $start]
        if {$launch eq ""} { error "no launching clock for [name $start]" }
    }
    emit cell $cell [get_property $instance ref_name] [llength $reached] [name $endpoint] [format %.2f $slack] \
        $path_slack [name $start] $kind $launch $external $capture $delay [$endpoint port_name]
}
emit done [dict size $cells]
close $out
