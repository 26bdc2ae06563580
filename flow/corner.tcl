source [file join [file dirname [info script]] settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner [setting VIEW_CORNER slow]
set mode [setting VIEW_MODE func]
set view_sdc [setting VIEW_SDC constraints/dsrx_$mode.sdc]
set view_spef $::env(VIEW_SPEF)
set_thread_count [setting VIEW_THREADS 4]

# ONE CORNER
# Each session holds one corner, as sign-off does: with both loaded, a generated clock's latency and the fast model's
# clock-to-output take slow values.
switch $corner {
    slow { set libraries [list $slow_lib {*}$macro_slow_libs] }
    fast { set libraries [list $fast_lib {*}$macro_fast_libs] }
    default { error "corner $corner is neither slow nor fast" }
}
foreach file [list $build_dir/6_final.odb $view_sdc $view_spef {*}$libraries] {
    if {![file exists $file]} { error "missing input $file" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

# The parasitics come ahead of the constraints, because the port budgets take the clock arrival at read_sdc.
read_spef $view_spef
set ::clock_tree_built 1
set dsrx_corner $corner
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Early and late rising arrival of a clock at a pin.
proc rise_arrival_window {pin clock} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    set pattern [format {\(%s \^\) r +([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# PORT SLACK
# Worst setup and hold slack of every path that starts or ends at a port other than a clock input.
proc write_port_slack {file_name} {
    set handle [open $file_name w]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]]
    foreach port $ports {
        if {$port in $clock_ports} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set line [list $port $direction]
        foreach delay {max min} {
            with_output_to_variable text [list report_checks $side $object -path_delay $delay \
                -format end -digits 4]
            if {[regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} {
                lappend line $slack
            } else {
                lappend line -
            }
        }
        puts $handle [join $line " "]
    }
    close $handle
}
