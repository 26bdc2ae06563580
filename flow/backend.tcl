source [file join [file dirname [info script]] settings.tcl]

# Both corners stay loaded from the clock tree on, so that every repair sees
# setup at the slow corner and hold at the fast one.
proc open_stage {database {tree_built 1}} {
    global slow_lib fast_lib macro_slow_libs macro_fast_libs sdc_file platform_dir backend_threads backend_dont_use
    set_thread_count $backend_threads
    define_corners slow fast
    foreach lib [list $slow_lib {*}$macro_slow_libs] { read_liberty -corner slow $lib }
    foreach lib [list $fast_lib {*}$macro_fast_libs] { read_liberty -corner fast $lib }
    read_db $database
    set ::clock_tree_built $tree_built
    read_sdc $sdc_file
    if {$tree_built} { set_propagated_clock [all_clocks] }
    source $platform_dir/setRC.tcl
    set_dont_use $backend_dont_use
    unset_dont_use [get_lib_cells */sg13g2_dlygate*]
    if {[info exists ::env(STAGE_SETUP_HOOK)]} {
        uplevel #0 [list source $::env(STAGE_SETUP_HOOK)]
    }
}

# The shift-mode constraints with scan_clk at the functional core period and the port budgets scaled with it,
# for the hold repairs of shift mode. Shift mode's own period leaves every path tens of ns of setup slack, so hold
# repair pads a flop's data pin where the padding also lies on a long functional path. At the functional period
# the repair's setup guard puts the padding on the branch of the short path instead.
proc shift_repair_sdc {} {
    global shift_sdc_file shift_repair_period build_dir
    set handle [open $shift_sdc_file]
    set text [read $handle]
    close $handle
    set budget [format %.3f [expr {0.4 * $shift_repair_period}]]
    if {[regsub -all {(create_clock -name scan_clk -period) 40\.0} $text "\\1 $shift_repair_period" text] != 1
        || [regsub -all {(-max) 16\.0} $text "\\1 $budget" text] != 2} {
        error "the shift-mode constraints no longer have the period and port budgets that shift_repair_sdc scales"
    }
    set file $build_dir/shift_repair.sdc
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    return $file
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# CLOCK SINKS

# A register that drives a clock (a divider or a clock gate) is a branch point
# of the tree, not one of its leaves, so it is left out of the sinks.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin clocks] ne ""} { return 1 }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            foreach out [get_pins -of_objects $next -filter "direction == output"] {
                if {[get_property $out clocks] ne ""} { return 1 }
            }
        }
    }
    return 0
}

# The dividers' stop control shares the root net of clk_core with the
# dividers, ahead of the matched delay, and is no leaf of the core tree either.
proc clock_sinks {clock} {
    global clock_domains
    set source [get_cells -hierarchical [dict get $clock_domains clk_core]]
    set root [get_full_name [get_nets -of_objects [get_pins -of_objects $source -filter "direction == output"]]]
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        if {[get_full_name [get_nets -of_objects $pin]] eq $root} continue
        if {![drives_clock [get_cells -of_objects $pin]]} { lappend sinks $pin }
    }
    return $sinks
}

# Rising-edge arrival of one clock at a pin, midway between early and late.
proc rise_arrival {pin clock {corner ""}} {
    set options [list -digits 5]
    if {$corner ne ""} { lappend options -scene $corner }
    with_output_to_variable text [list report_arrival {*}$options $pin]
    set pattern [format {\(%s \^\) r +([-0-9.]+):([-0-9.]+)} [string map {. \\.} $clock]]
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_arrivals {clock {corner ""}} {
    set arrivals {}
    foreach pin [clock_sinks $clock] {
        dict set arrivals [get_full_name $pin] [rise_arrival $pin $clock $corner]
    }
    if {![dict size $arrivals]} { error "clock $clock has no sinks" }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# TIMING SUMMARY

# Worst and total negative slack of every clock's path group, at one corner.
proc report_clock_slack {title corners} {
    puts "SLACK $title"
    puts [format "%-10s %-6s %-6s %9s %9s %7s" group corner check wns tns failing]
    foreach corner $corners {
        foreach check {setup hold} {
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            foreach group [list {*}[lmap clock [all_clocks] {get_name $clock}] asynchronous] {
                with_output_to_variable text [list report_checks -path_delay $delay -scene $corner \
                    -path_group $group -group_path_count 100000 -endpoint_path_count 1 -format end]
                set slacks {}
                foreach line [split $text "\n"] {
                    if {[regexp {([-0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} { lappend slacks $slack }
                }
                if {![llength $slacks]} continue
                set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
                set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
                puts [format "%-10s %-6s %-6s %9.3f %9.3f %7d" $group $corner $check \
                    [tcl::mathfunc::min {*}$slacks] $tns [llength $failing]]
            }
        }
    }

    # Every path group, unclocked ones too, over both corners.
    foreach check {setup hold} delay {max min} {
        with_output_to_variable worst [list report_worst_slack -$delay -digits 3]
        with_output_to_variable total [list report_tns -$delay -digits 3]
        if {![regexp {worst slack \S+ ([-0-9.]+)} $worst -> wns] || ![regexp {tns \S+ ([-0-9.]+)} $total -> tns]} {
            error "unreadable slack summary: $worst $total"
        }
        puts [format "%-10s %-6s %-6s %9.3f %9.3f" all both $check $wns $tns]
    }
}
