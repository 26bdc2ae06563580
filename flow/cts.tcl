source [file join [file dirname [info script]] backend.tcl]

open_stage $build_dir/3_place.odb 0
estimate_parasitics -placement

# DIVIDER OUTPUTS

# A divider output is the source of its divided clock and also data to core
# registers (load strobes, scan chain) clocked a whole tree later. The data
# loads are moved behind a buffer of their own, so that hold repair can delay
# them without touching the clock source. A0 is the functional input of the
# scan clock mux.
foreach clock {clk_d2 clk_d4} {
    set mux [get_cells -of_objects [get_pins -hierarchical [dict get $clock_roots $clock]]]
    set clock_input [get_pins -of_objects $mux -filter "lib_pin_name == A0"]
    set source [get_nets -of_objects $clock_input]
    set loads {}
    foreach pin [get_pins -of_objects $source -filter "direction == input"] {
        if {[get_full_name $pin] ne [get_full_name $clock_input]} { lappend loads $pin }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell $divider_data_buffer -load_pins $loads \
            -buffer_name ${clock}_divider_data -net_name ${clock}_divider_data
    }
}

# DIVIDERS AT THE ROOT

# The placer pulls the dividers toward their data loads. In the first layout
# of release 1.2 it put them 650 um from the root mux, whose wire gave their
# clock pins 182 ps of slew at typical, over the 150 ps limit. The root net's
# loads (the dividers and the matched delay) and the divided clocks' muxes are
# therefore moved beside the root mux before any tree is built.
set block [ord::get_db_block]
set root_mux [get_cells -hierarchical [dict get $clock_domains clk_core]]
if {[llength $root_mux] != 1} { error "root mux matches [llength $root_mux] cells" }
set root_net [get_nets -of_objects [get_pins -of_objects $root_mux -filter "direction == output"]]
set root_cells [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
foreach clock {clk_d2 clk_d4} {
    lappend root_cells [get_cells -hierarchical [dict get $clock_domains $clock]]
}
set anchor [[$block findInst [get_full_name $root_mux]] getLocation]
set step [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set offset $step
foreach cell $root_cells {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation [expr {[lindex $anchor 0] + $offset}] [lindex $anchor 1]
    set offset [expr {$offset + $step}]
}
detailed_placement
estimate_parasitics -placement
puts "root cells: [llength $root_cells] moved beside [get_full_name $root_mux]"

# FORWARDED CLOCK PORTS

# Each forwarded clock gets its own buffer beside its pin. The tree builder
# takes that buffer as one of its leaves, so the pin sees the clock about when
# the registers do, and the pin load and the wire to the die edge stay off
# the register nets.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port $forwarded_clocks {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 10 * $micron), [$core xMax] - 10 * $micron) / double($micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10 * $micron), [$core yMax] - 10 * $micron) / double($micron)}]
    insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_ports $port] \
        -location [list $x $y] -buffer_name ${port}_driver -net_name ${port}_port
}

# CLOCK TREES

# The root net of clk_core feeds the dividers and the matched delay, and gets
# no tree, so that the dividers stay at the root. Left to itself the builder
# balances the dividers against the core leaves, which delays both divided
# trees by the whole core insertion. Trees are built behind the matched
# delay and behind each divided clock's mux.
proc root_net {clock} {
    global clock_roots
    set pin [get_pins -hierarchical [dict get $clock_roots $clock]]
    if {[llength $pin] != 1} { error "root of $clock matches [llength $pin] pins" }
    return [get_nets -of_objects $pin]
}

set cts_tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]

# LEAF GATES

# The placer does not weigh clock nets, so a clock gate lies where its enable
# pulls it, in the trial up to 290 um from its registers. That wire slowed the
# gate's edge past the slew limit and made the whole tree later to match it.
# Each gate of a few registers is moved to the middle of its registers first.
proc gated_registers {gate} {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
}

# A gate of drive strength 1 drives its registers without a buffer, and in the
# first layout of release 1.2 one gate's four registers lay 150 um apart, which
# gave them 182 ps of clock slew at typical. Registers of a gate that spread
# further than gate_leaf_span are drawn to their middle as well.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved_gates 0
set gathered_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
    set registers [gated_registers $gate]
    if {[llength $registers] > $gate_leaf_registers} continue
    set x 0.0
    set y 0.0
    set xs {}
    set ys {}
    foreach register $registers {
        set box [[$block findInst [get_full_name $register]] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set inst [$block findInst [get_full_name $gate]]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    incr moved_gates

    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span <= $gate_leaf_span} continue
    set row 1
    foreach register $registers {
        set register_inst [$block findInst [get_full_name $register]]
        set register_master [$register_inst getMaster]
        $register_inst setLocation [expr {round($x - [$register_master getWidth] / 2.0)}] \
            [expr {round($y + $row * [$register_master getHeight])}]
        set row [expr {$row > 0 ? -$row : 1 - $row}]
    }
    incr gathered_gates
}
if {$moved_gates} {
    detailed_placement
    estimate_parasitics -placement
}
puts "tree gates: $moved_gates moved to their registers, $gathered_gates with their registers drawn in"

# A clock gate of a few registers drives them without a buffer and is a leaf of the tree above it. A
# larger gate gets a tree of its own, built first, so that the build above sees the delay behind it.
set gated_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $gate_leaf_registers} {
        lappend gated_nets [get_full_name $net]
    }
}
puts "tree gates: [llength $gated_nets] with a tree of their own"
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_options
}

set tree_nets [lmap clock {clk_core clk_d2 clk_d4} {get_full_name [root_net $clock]}]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_options

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE MATCHING

# The divided trees are small and start behind the divider and its mux, the
# core tree behind the matched delay, so their insertion differs after the
# build. Delay cells at the root of the earlier tree bring the mean arrivals
# together at the slow corner, where the budget between the clocks is set.
proc mean_arrival {clock} {
    mean [dict values [clock_arrivals $clock slow]]
}

set pad_count 0
proc pad_root {clock gap} {
    global balance_cells balance_tolerance pad_delay pad_count
    foreach cell $balance_cells {
        if {[info exists pad_delay($cell)] && $pad_delay($cell) > $gap + $balance_tolerance} continue
        set before [mean_arrival $clock]
        set name [get_name [insert_buffer -buffer_cell $cell -net [root_net $clock] -buffer_name tree_pad_$pad_count]]
        incr pad_count
        set pad_delay($cell) [expr {[mean_arrival $clock] - $before}]
        if {$pad_delay($cell) <= $gap + $balance_tolerance} {
            puts [format "tree pad %s on %s: %.3f ns" $cell $clock $pad_delay($cell)]
            return
        }
        remove_buffers [get_cells $name]
    }
    error "no balance cell fits a gap of $gap ns on $clock"
}

set divided {clk_d2 clk_d4}
for {set step 0} {$step < $balance_step_limit} {incr step} {
    set core_arrival [mean_arrival clk_core]
    set ahead [lmap clock $divided {expr {$core_arrival - [mean_arrival $clock]}}]
    puts "tree ahead of clk_core: [lmap clock $divided gap $ahead {format "%s %.3f" $clock $gap}]"
    set latest [tcl::mathfunc::min {*}$ahead]
    if {$latest < -$balance_tolerance} {
        pad_root clk_core [expr {-$latest}]
        continue
    }
    set earliest [tcl::mathfunc::max {*}$ahead]
    if {$earliest <= $balance_tolerance} break
    pad_root [lindex $divided [lsearch -exact $ahead $earliest]] $earliest
}
if {$step == $balance_step_limit} { error "trees still unmatched after $balance_step_limit pads" }

detailed_placement
check_placement
estimate_parasitics -placement

# TREE SUMMARY
foreach corner {slow fast} {
    foreach clock {clk_core clk_d2 clk_d4} {
        set times [dict values [clock_arrivals $clock $corner]]
        puts [format "tree %-8s %-4s sinks %5d  min %.3f  mean %.3f  max %.3f ns" $clock $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
}

save_stage 4_1_cts
