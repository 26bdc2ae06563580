source [file join [file dirname [info script]] .. flow backend.tcl]

set corner $::env(LEAVES_CORNER)
set database [expr {[info exists ::env(LEAVES_DATABASE)] ? $::env(LEAVES_DATABASE) : "$build_dir/6_final.odb"}]
set spef_file $::env(LEAVES_SPEF)
set output_file $::env(LEAVES_FILE)
set leaf_count [expr {[info exists ::env(LEAVES_PER_CLOCK)] ? $::env(LEAVES_PER_CLOCK) : 8}]

# LOAD
switch $corner {
    slow { set libraries [list $slow_lib {*}$macro_slow_libs] }
    fast { set libraries [list $fast_lib {*}$macro_fast_libs] }
    default { error "corner $corner is neither slow nor fast" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $spef_file

# LEAVES
# Each tree gives its earliest and latest register and others spread evenly between, by arrival
# at this corner. SRAM clock pins are left out because the simulator moves the clock inside an
# SRAM model by its hold limits, about 1 ns, so the pin does not show the tree's arrival.
set leaves {}
foreach clock {clk_core clk_d2 clk_d4} {
    set registers {}
    dict for {pin arrival} [clock_arrivals $clock] {
        set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {[string match sg13g2_* $master]} { lappend registers $pin $arrival }
    }
    set ordered [lsort -real -stride 2 -index 1 $registers]
    set total [expr {[llength $ordered] / 2}]
    if {$total < $leaf_count} { error "$clock has only $total leaves" }
    set picked {}
    for {set index 0} {$index < $leaf_count} {incr index} {
        set position [expr {int(round(double($index) * ($total - 1) / ($leaf_count - 1)))}]
        if {$position in $picked} continue
        lappend picked $position
        lappend leaves [list $clock {*}[lrange $ordered [expr {2 * $position}] [expr {2 * $position + 1}]]]
    }
    puts "LEAVES $clock: $total leaves, [llength $picked] picked"
}

# GATED LEAVES
# A register behind a clock gate sees an edge only in the cycles that load it, while the bench expects
# one at every edge. Its probe is the gate's clock input, delayed in the bench by the static delay from
# there to the register at this corner, so the gate's own delay is taken from timing, not simulated.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp_* $master]} { return $cell }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && \
            ![string match sg13g2_dlygate* $master]} { return "" }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

set gated_count 0
set probes {}
foreach leaf $leaves {
    lassign $leaf clock pin arrival
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
        lappend probes [list $pin 0.0]
        continue
    }
    set gate_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set delay [expr {$arrival - [rise_arrival $gate_pin $clock]}]
    if {$delay <= 0.0} { error "[get_full_name $gate_pin] is not ahead of $pin" }
    lappend probes [list [get_full_name $gate_pin] $delay]
    incr gated_count
}
puts "LEAVES [llength $leaves] picked, $gated_count of them behind clock gates"

# BENCH INCLUDE
set domains {clk_core 0 clk_d2 1 clk_d4 2}
set output [open $output_file w]
puts $output "// Written by scripts/phase_leaves.tcl at the $corner corner from [file tail $spef_file]."
puts $output "localparam string LEAF_CORNER = \"$corner\";"
puts $output "localparam int LEAF_COUNT = [llength $leaves];"
puts $output "localparam int LEAF_DOMAIN \[LEAF_COUNT\] = '{[join [lmap leaf $leaves {dict get $domains [lindex $leaf 0]}] {, }]};"
puts $output "localparam real LEAF_ARRIVAL \[LEAF_COUNT\] = '{[join [lmap leaf $leaves {format %.4f [lindex $leaf 2]}] {, }]};"
puts $output "localparam string LEAF_NAME \[LEAF_COUNT\] = '{"
puts $output "    [join [lmap leaf $leaves {format {"%s"} [lindex $leaf 1]}] ",\n    "]};"
puts $output "wire \[LEAF_COUNT-1:0\] leaf;"
set index 0
foreach probe $probes {
    lassign $probe pin delay
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set port [string range $pin [expr {[string last / $pin] + 1}] end]
    if {$delay > 0.0} {
        puts $output [format "assign #%.4f leaf\[%d\] = dut.\\%s .%s;" $delay $index $instance $port]
    } else {
        puts $output "assign leaf\[$index\] = dut.\\$instance .$port;"
    }
    incr index
}
close $output
