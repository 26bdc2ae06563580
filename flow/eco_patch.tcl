source [file join [file dirname [info script]] backend.tcl]

open_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE CELLS
remove_fillers
puts "ECO release cells [llength [$block getInsts]]"

# Pins of every net, so that each net whose pins change is routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set release_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set release_pins [$net getName] [net_pins $net]
}

# Names in the edit list are those of the netlist. The database escapes the brackets of escaped names.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

# EDITS
global_route -start_incremental
set touched_nets [dict create]
set new_insts {}
set new_registers {}
set removed 0
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    set words [split [string trim $line] " "]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            set master [$db findMaster [lindex $words 2]]
            if {$master eq "NULL"} { error "no master [lindex $words 2]" }
            set name [lindex $words 1]
            if {[string match {*\[*} $name]} { set name [string map {[ \\[ ] \\]} $name] }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { error "cannot create $name" }
            lappend new_insts $inst
        }
        connect {
            set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched_nets [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            set net [find_net [lindex $words 3]]
            $iterm connect $net
            dict set touched_nets [$net getName] 1
        }
        disconnect {
            set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
            dict set touched_nets [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        remove {
            set inst [find_inst [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set touched_nets [[$iterm getNet] getName] 1 }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        scan {
            lappend new_registers [find_inst [lindex $words 1]]
        }
        default {
            if {![string match "#*" $line] && [string trim $line] ne ""} { error "unparsed edit: $line" }
        }
    }
}
close $handle
puts "ECO cells added [llength $new_insts], removed $removed, new scan registers [llength $new_registers]"
set new_set [dict create]
foreach inst $new_insts { dict set new_set [$inst getName] 1 }
set release_insts [lmap inst [$block getInsts] {expr {[dict exists $new_set [$inst getName]] ? [continue] : $inst}}]

# Nets that the sweep left without a pin go with their wires.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# FIRST PLACES
# Each new cell starts at the mean of the pins it connects to, first those of placed cells, then of the new
# cells as they settle. Clock, reset and scan-enable nets are left out, which would pull every cell to their roots.
set spread_limit 24
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $spread_limit} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_set [$other_inst getName]]} {
                    if {![dict exists $places [$other_inst getName]]} continue
                    lassign [dict get $places [$other_inst getName]] x y
                } else {
                    lassign [pin_center $other] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $places [$inst getName]]} { dict set places [$inst getName] $center }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# LEGAL PLACES
# Every release cell stays where it is: only the new cells are legalized, into the room that the fill left.
foreach inst $release_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set displacement 0.0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double([$block getDbUnitsPerMicron]))}]
}
puts [format "ECO largest legalizing move %.1f um" $displacement]
foreach inst $release_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# CLOCK BRANCH
# The leaves near the change are full at the fanout limit, so the new registers get a branch of their own: one
# inverter on the net that feeds the reference register's level-one inverter, and leaf inverters below it, each
# copied from the reference register's own. The new registers see the same number of stages as their neighbours.
set clock_leaf_fanout 8
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}
proc sink_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
set reference_register [find_inst [lindex [split [exec grep -m1 {^disconnect } $::env(ECO_EDITS)] " "] 1]]
set leaf_net [[$reference_register findITerm CLK] getNet]
set leaf_driver [driver_of $leaf_net]
set level_net [[$leaf_driver findITerm A] getNet]
set level_driver [driver_of $level_net]
set trunk_net [[$level_driver findITerm A] getNet]
if {[sink_count $trunk_net] >= $clock_leaf_fanout} {
    error "clock net [$trunk_net getName] has no room for a branch"
}
foreach inst $new_registers {
    set iterm [$inst findITerm CLK]
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
}

set branch_net [odb::dbNet_create $block eco_clock_branch_net]
$branch_net setSigType CLOCK
set branch [odb::dbInst_create $block [$level_driver getMaster] eco_clock_branch]
[$branch findITerm A] connect $trunk_net
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
    }
    error "[$inst getName] has no output"
}
[$branch findITerm [output_pin $level_driver]] connect $branch_net
dict set touched_nets [$trunk_net getName] 1
set clock_insts [list $branch]
set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $new_registers]
set sum_x 0
set sum_y 0
for {set start 0; set index 1} {$start < [llength $ordered]} {incr start $clock_leaf_fanout; incr index} {
    set group [lrange $ordered $start [expr {$start + $clock_leaf_fanout - 1}]]
    set net [odb::dbNet_create $block eco_clock_leaf_net_$index]
    $net setSigType CLOCK
    set leaf [odb::dbInst_create $block [$leaf_driver getMaster] eco_clock_leaf_$index]
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm [output_pin $leaf_driver]] connect $net
    set group_x 0
    set group_y 0
    foreach inst $group {
        [$inst findITerm CLK] connect $net
        lassign [$inst getLocation] x y
        incr group_x $x
        incr group_y $y
    }
    set group_x [expr {$group_x / [llength $group]}]
    set group_y [expr {$group_y / [llength $group]}]
    $leaf setLocation $group_x $group_y
    $leaf setPlacementStatus PLACED
    incr sum_x $group_x
    incr sum_y $group_y
    lappend clock_insts $leaf
    puts "ECO clock leaf eco_clock_leaf_$index drives [llength $group] new registers"
}
set leaf_count [expr {[llength $clock_insts] - 1}]
$branch setLocation [expr {$sum_x / $leaf_count}] [expr {$sum_y / $leaf_count}]
$branch setPlacementStatus PLACED
puts "ECO clock branch on [$trunk_net getName]: one inverter and $leaf_count leaf inverters"

foreach inst [$block getInsts] {
    if {$inst ni $clock_insts && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set new_insts [concat $new_insts $clock_insts]
global_connect

# REPAIR ON PLACEMENT ESTIMATES
# The new logic is sized and buffered before it is routed, with the release cells locked. Its setup margin is
# three times the release's margin at global route, because the new cells start from rough places and the
# release registers that launch into them cannot be resized.
set eco_place_setup_margin 0.60
foreach inst $release_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# The clock nets, and the nets into the clock muxes, are held through the repair. It once put a buffer between
# the scan_clk input buffer and the three muxes, which the frozen check found.
set clock_mux_patterns [lmap {domain pattern} $clock_domains {set pattern}]
set held_nets {}
foreach net [$block getNets] {
    set hold [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} { set hold 1 }
        foreach pattern $clock_mux_patterns {
            if {[string match $pattern [[$iterm getInst] getName]]} { set hold 1 }
        }
    }
    if {$hold && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "ECO clock nets held through the repair: [llength $held_nets]"
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
    source $::env(ECO_REPAIR_HOOK)
} else {
    repair_timing -setup -setup_margin $eco_place_setup_margin
}
detailed_placement
foreach inst $release_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach net $held_nets { $net setDoNotTouch 0 }
report_clock_slack "placement estimates, after the repair" {slow}

# SCAN CHAINS
# The release chains are read back, and the new registers of each domain are shared out so that the domain's
# chains differ by one register at most. Each chain takes its share as one run, after its register nearest to
# the run's head, and no other link changes.
set chains {}
set handle [open $::env(ECO_CHAINS)]
while {[gets $handle line] >= 0} {
    set words [split [string trim $line] " "]
    if {[lindex $words 0] eq "chain"} {
        lappend chains [list [lindex $words 2] {}]
    } elseif {[llength $words] == 1 && [lindex $words 0] ne "" && ![string match "#*" $line]} {
        set chain [lindex $chains end]
        lset chains end 1 [list {*}[lindex $chain 1] [find_inst [lindex $words 0]]]
    }
}
close $handle

# The new registers hang on leaves of the reference register's tree, so they share its chains' domain.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set reference_domain ""
foreach chain $chains {
    if {$reference_register in [lindex $chain 1]} { set reference_domain [lindex $chain 0] }
}
if {$reference_domain eq ""} { error "[$reference_register getName] is in no scan chain" }
set by_domain [dict create $reference_domain $new_registers]
dict for {domain insts} $by_domain {
    set indices {}
    set total [llength $insts]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[lindex $chains $index 0] eq $domain} {
            lappend indices $index
            incr total [llength [lindex $chains $index 1]]
        }
    }
    if {![llength $indices]} { error "no chain of domain $domain" }
    set count [llength $indices]
    set ordered [serpentine $insts [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]]
    set start 0
    set position 0
    foreach index $indices {
        set target [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
        incr position
        set share [expr {$target - [llength [lindex $chains $index 1]]}]
        if {$share < 0} { error "chain $index is longer than its balanced length $target" }
        if {$share == 0} continue
        set run [lrange $ordered $start [expr {$start + $share - 1}]]
        incr start $share
        set chain [lindex $chains $index 1]
        lassign [[lindex $run 0] getLocation] head_x head_y
        set best 0
        set best_distance -1
        for {set link 0} {$link < [llength $chain] - 1} {incr link} {
            lassign [[lindex $chain $link] getLocation] x y
            set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $link
                set best_distance $distance
            }
        }
        set next [[lindex $chain [expr {$best + 1}]] findITerm SCD]
        set previous [$next getNet]
        $next disconnect
        dict set touched_nets [$previous getName] 1
        foreach inst $run {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            dict set touched_nets [$previous getName] 1
        }
        $next connect $previous
        lset chains $index 1 [linsert $chain [expr {$best + 1}] {*}$run]
        puts [format "ECO scan chain %d takes %d registers after %s, %.1f um away" $index $share \
            [[lindex $chain $best] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
    if {$start != [llength $ordered]} { error "domain $domain: [llength $ordered] new registers, $start placed in chains" }
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain domain length: registers from scan_in to scan_out, written by the ECO flow"
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain chain
    puts $chain_file "chain $index $domain [llength $chain]"
    foreach inst $chain { puts $chain_file "  [$inst getName]" }
    puts "SCAN chain $index: $domain, [llength $chain] registers"
}
close $chain_file

# ROUTE
# Wires of every net whose pins changed, in the edits, the scan links or the repair, are taken out, so that the
# router lays them again from new guides.
set changed 0
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $release_pins $name] && [dict get $release_pins $name] eq [net_pins $net]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO nets with changed pins $changed, wires taken out $rerouted"
global_route -end_incremental

set drc_file $build_dir/5_route_drc.rpt
file delete $drc_file
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_file -droute_end_iter $route_end_iteration -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ROUTE CHECKS
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "DETAILED ROUTE violations $markers"
puts "DETAILED ROUTE antenna nets [check_antennas -report_file $build_dir/5_route_antenna.rpt]"

# The repair stages lock these, the release cells that remain.
set handle [open $build_dir/release_cells.txt w]
foreach inst $release_insts { puts $handle [$inst getName] }
close $handle

save_stage 5_route
