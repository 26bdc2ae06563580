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
foreach leaf $leaves {
    set pin [lindex $leaf 1]
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set port [string range $pin [expr {[string last / $pin] + 1}] end]
    puts $output "assign leaf\[$index\] = dut.\\$instance .$port;"
    incr index
}
close $output
