source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set layout [setting CLOCK_REPORT_DEF $build_dir/6_final.def]
set corner [setting CLOCK_REPORT_CORNER slow]
set parasitics [setting CLOCK_REPORT_SPEF ""]
set report_file [setting CLOCK_REPORT_FILE [file rootname $layout]_clock_$corner.txt]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set pair_limit [setting CLOCK_PAIR_LIMIT 0.6]

# LOAD
switch $corner {
    slow { set libraries [list $slow_lib {*}$macro_slow_libs] }
    fast { set libraries [list $fast_lib {*}$macro_fast_libs] }
    default { error "corner $corner is neither slow nor fast" }
}
foreach file [list $layout {*}$libraries] {
    if {![file exists $file]} { error "missing input $file" }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $libraries {
    read_liberty $lib
}
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$parasitics ne ""} {
    read_spef $parasitics
    set wires "extracted ([file tail $parasitics])"
} else {
    set_routing_layers -signal $route_layers -clock $route_layers
    if {[info exists ::env(STAGE_SETUP_HOOK)]} {
        source $::env(STAGE_SETUP_HOOK)
    }
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# SINKS AND ARRIVALS

# The leaves of a tree are the register and SRAM clock pins reached from its
# root pin. The walk goes on through buffers, delay cells and clock gates, and
# notes the leaves behind a gate. A clk_core register that the walk does not
# reach is clocked ahead of the matched delay (the dividers and their stop
# control) and is reported apart.
proc drives_clock {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $out clocks] ne ""} { return 1 }
    }
    return 0
}

proc leaves {clock} {
    global clock_roots
    set registers {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        dict set registers [get_full_name $pin] $pin
    }
    set root [get_pins -hierarchical [dict get $clock_roots $clock]]
    if {[llength $root] != 1} { error "root of $clock matches [llength $root] pins" }
    set found {}
    set visited {}
    set pending [list [list $root ""]]
    set ::gated($clock) {}
    while {[llength $pending]} {
        lassign [lindex $pending end] pin gate
        set pending [lrange $pending 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
        dict set visited [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[dict exists $registers [get_full_name $load]] && ![drives_clock $cell]} {
                lappend found $load
                if {$gate ne ""} { dict set ::gated($clock) [get_full_name $load] $gate }
                continue
            }
            set behind $gate
            if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} { set behind $load }
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pending [list $out $behind]
            }
        }
    }
    if {![llength $found]} { error "clock $clock reaches no register from its root" }
    set reached {}
    foreach pin $found { dict set reached [get_full_name $pin] 1 }
    set ::ahead($clock) {}
    dict for {name pin} $registers {
        if {![dict exists $reached $name] && ![drives_clock [get_cells -of_objects $pin]]} { lappend ::ahead($clock) $pin }
    }
    return $found
}

# {pin {early late}} of the rising edge, in ns from the clk_core port edge.
proc rise_arrivals {clock pins} {
    set found {}
    set pattern [format {\(%s \^\) r +([-0-9.]+):([-0-9.]+)} $clock]
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 5 $pin]
        if {![regexp $pattern $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] [list $early $late]
    }
    return $found
}

set lines {}
set failures 0
proc say {text} {
    lappend ::lines $text
    puts $text
}
proc judge {name value limit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    say [format "%-4s %-44s %7.3f ns (limit %.3f)" $verdict $name $value $limit]
}

say "clock report of $layout at the $corner corner"
say "wires $wires, arrival = midpoint of early and late (5% derates)"
say ""

# INSERTION AND SKEW
say [format "%-9s %6s %8s %8s %8s %8s %9s" clock sinks min mean max skew "late max"]
foreach clock {clk_core clk_d2 clk_d4} {
    set arrivals [rise_arrivals $clock [leaves $clock]]
    set leaf_arrivals($clock) $arrivals
    set times [lmap {pin pair} $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    set late [lmap {pin pair} $arrivals {lindex $pair 1}]
    set low($clock) [tcl::mathfunc::min {*}$times]
    set high($clock) [tcl::mathfunc::max {*}$times]
    set average($clock) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set names [dict keys $arrivals]
    set first($clock) [lindex $names [lsearch -exact $times $low($clock)]]
    set last($clock) [lindex $names [lsearch -exact $times $high($clock)]]
    say [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock [llength $times] \
        $low($clock) $average($clock) $high($clock) [expr {$high($clock) - $low($clock)}] \
        [tcl::mathfunc::max {*}$late]]
}
foreach clock {clk_core clk_d2 clk_d4} {
    if {![llength $ahead($clock)]} continue
    set times [lmap {pin pair} [rise_arrivals $clock $ahead($clock)] {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    say [format "%s: %d registers ahead of the tree root, %.3f to %.3f ns, not counted above" $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
say ""

# GATED LEAVES

# A gate drives its registers directly, so the tree must start it earlier by
# its own delay. The slew at the gated clock pins is that of the gate's output.
foreach clock {clk_core clk_d2 clk_d4} {
    set gate_count [llength [lsort -unique [dict values $gated($clock)]]]
    if {!$gate_count} continue
    set gated_times {}
    set free_times {}
    set gated_slews {}
    dict for {pin pair} $leaf_arrivals($clock) {
        set time [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
        if {[dict exists $gated($clock) $pin]} {
            lappend gated_times $time
            lappend gated_slews [get_property [get_pins $pin] slew_max]
        } else {
            lappend free_times $time
        }
    }
    set gate_delays {}
    foreach gate_pin [lsort -unique [dict values $gated($clock)]] {
        set gate [get_cells -of_objects $gate_pin]
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set arrivals [rise_arrivals $clock [list $gate_pin $output]]
        lassign [dict values $arrivals] input_pair output_pair
        lappend gate_delays [expr {([lindex $output_pair 0] + [lindex $output_pair 1] - [lindex $input_pair 0] \
            - [lindex $input_pair 1]) / 2.0}]
    }
    say [format "%s: %d gates, gate delay %.3f to %.3f ns, gated clock-pin slew up to %.3f ns" $clock $gate_count \
        [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays] [tcl::mathfunc::max {*}$gated_slews]]
    foreach label {gated ungated} times [list $gated_times $free_times] {
        say [format "  %-8s %6d leaves  min %.3f  mean %.3f  max %.3f ns" $label [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
            [tcl::mathfunc::max {*}$times]]
    }
}
say ""

# COINCIDENT EDGES

# At a coincident edge every pair of a clk_core leaf and a divided leaf may
# launch and capture, so the worst pair is the earliest leaf of one tree
# against the latest of the other.
say [format "%-9s %10s %10s  %s" clock "mean diff" "worst pair" "pins of the worst pair"]
foreach clock {clk_d2 clk_d4} {
    set late_divided [expr {$high($clock) - $low(clk_core)}]
    set late_core [expr {$high(clk_core) - $low($clock)}]
    if {$late_divided >= $late_core} {
        set worst($clock) $late_divided
        set pair "$last($clock) after $first(clk_core)"
    } else {
        set worst($clock) $late_core
        set pair "$last(clk_core) after $first($clock)"
    }
    say [format "%-9s %10.3f %10.3f  %s" $clock [expr {$average($clock) - $average(clk_core)}] $worst($clock) $pair]
}
say ""

# FORWARDED CLOCKS
foreach {port clock} {ofdm_clk clk_d2 scq_clk clk_d4} {
    set arrival [rise_arrivals $port [get_ports $port]]
    set time [expr {([lindex [dict get $arrival $port] 0] + [lindex [dict get $arrival $port] 1]) / 2.0}]
    say [format "forwarded %-8s at the pin %.3f ns, %+.3f ns from the mean %s leaf" $port $time \
        [expr {$time - $average($clock)}] $clock]
}
say ""

# VERDICT
foreach clock {clk_core clk_d2 clk_d4} {
    judge "insertion $clock" $high($clock) $insertion_limit
    judge "skew within $clock" [expr {$high($clock) - $low($clock)}] $skew_limit
}
foreach clock {clk_d2 clk_d4} {
    judge "coincident-edge skew clk_core to $clock" $worst($clock) $pair_limit
}
say "CLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}] ($corner)"

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
exit [expr {$failures ? 1 : 0}]
