# Usage: CHECK_DEF=placed.def [CHECK_SCOPE=outline] [CHECK_SETTINGS=flow/settings.tcl] openroad -exit -no_init scripts/check_floorplan.tcl
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "all"}]
set faults {}
set notes {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc finish {} {
    foreach note $::notes {
        puts "NOTE $note"
    }
    if {[llength $::faults]} {
        puts "CHECK_FLOORPLAN: FAIL ([llength $::faults] faults)"
        exit 1
    }
    puts "CHECK_FLOORPLAN: PASS"
    exit 0
}

# Any error in reading or checking is a failure, never a pass.
if {[catch {
    source $settings
    if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
        error "no placed DEF given (CHECK_DEF)"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    fault "cannot read the design: $message"
    finish
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

if {[catch {

# OUTLINE
set die [$block getDieArea]
set inner ""
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [odb::Points_size $vector]} {incr index} {
    set point [odb::Points_get $vector $index]
    lappend points [list [odb::Point_getX $point] [odb::Point_getY $point]]
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
foreach point $points {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set inner [list $x $y]
    }
}
if {[llength $points] != 6 || $inner eq ""} {
    fault "die is not an L: [llength $points] corners"
    finish
}
lassign $inner notch_x notch_y
set die_width [expr {[$die dx]}]
set die_height [expr {[$die dy]}]
set notch_width [expr {[$die xMax] - $notch_x}]
set notch_height [expr {[$die yMax] - $notch_y}]
lappend notes "die [um $die_width] x [um $die_height] um, notch [um $notch_width] x [um $notch_height] um at ([um $notch_x], [um $notch_y])"
# A fixed outline (settings: fixed_outline) must be laid out to the database unit.
if {[llength $fixed_outline]} {
    set found [list $die_width $die_height $notch_width $notch_height]
    foreach name {"die width" "die height" "notch width" "notch height"} want $fixed_outline got $found {
        if {round($want * $dbu) != $got} {
            fault "$name [um $got] um differs from the fixed outline's [format %.2f $want] um"
        }
    }
} else {
    lappend notes "outline not fixed in the settings: derived from the netlist"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fault "die does not start at the origin: ([um [$die xMin]], [um [$die yMin]])"
}

# PROPORTIONS
# The height is the aspect times the width, rounded up to whole rows, plus both margins. The notch corner is
# snapped outwards, so each side of the notch lies within one site or one row above its share.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [expr {round($core_margin * $dbu)}]
set margin_y [expr {int(ceil($margin_x / double($row_height) - 1e-9)) * $row_height}]
set rows_height [expr {int(ceil($aspect_ratio * $die_width / double($row_height) - 1e-6)) * $row_height}]
if {$die_height != $rows_height + 2 * $margin_y} {
    fault [format "die height %s um is not %.3f W in whole rows plus margins (%s um)" [um $die_height] \
        $aspect_ratio [um [expr {$rows_height + 2 * $margin_y}]]]
}
set notch_sides [list width $notch_width [expr {$notch_width_fraction * $die_width}] $site_width \
    height $notch_height [expr {$notch_height_fraction * $die_height}] $row_height]
foreach {side got share step} $notch_sides {
    if {$got < $share - 1 || $got >= $share + $step} {
        fault [format "notch %s %s um is not its share of the bounding box, %s um rounded up to the grid" \
            $side [um $got] [um $share]]
    }
}

# UTILIZATION
# The L core is the die less the margins of the settings, so an outline is judged whatever rows it holds.
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {double($die_width - 2 * $margin_x) * ($core_notch_y - $margin_y) \
    + double($core_notch_x - $margin_x) * ($die_height - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2)" [expr {100 * $utilization}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fault [format "utilization %.1f%% is more than %.0f points from %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
}

# The floorplan database holds the outline and the starting netlist only, so the check ends here for it.
if {$scope eq "outline"} {
    finish
}

# NOTCH
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        fault "row [$row getName] lies in the notch"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$notch]} {
        fault "instance [$inst getName] lies in the notch"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                fault "pin [$bterm getName] lies in the notch"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps $wire {*}$notch]} {
                fault "supply wire or via of [$net getName] lies in the notch"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [overlaps $box {*}$notch]} {
            fault "wire of [$net getName] reaches into the notch"
        }
    }
}

# MACROS AND HALOS
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MX}} {
            fault "macro [$inst getName] is turned [$inst getOrient]"
        }
        if {![$inst isFixed]} {
            fault "macro [$inst getName] is not fixed"
        }
    }
}
lappend notes "[llength $macros] macros"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[overlaps $box [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] \
            [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}]]} {
            fault "cell [$inst getName] lies within the halo of [$macro getName]"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
        if {$gap < 2 * $halo} {
            fault "macros [$first getName] and [$second getName] are [um $gap] um apart"
        }
    }
}

# PINS
set sides {
    west  {s_axis_* rsp_* clk_core rst_* scan_*}
    south {scq_*}
    notch {ofdm_*}
}
# The notch pins end slightly inside the die, so that no wire reaches past the notch edge.
set notch_pin_inset [expr {round(1.0 * [$block getDefUnits])}]
set pin_counts [dict create west 0 south 0 notch 0]
set routing_layers {}
set low_layer [$tech findLayer [lindex [split $signal_layers -] 0]]
set high_layer [$tech findLayer [lindex [split $signal_layers -] 1]]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        fault "port $name belongs to no interface"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > [$high_layer getRoutingLevel]} {
                fault "pin $name is on [[$box getTechLayer] getName]"
            }
            set on_side [switch $side {
                west {expr {[$box xMin] == [$die xMin]}}
                south {expr {[$box yMin] == [$die yMin]}}
                notch {expr {([$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $notch_pin_inset \
                        && [$box yMin] >= $notch_y) \
                    || ([$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $notch_pin_inset \
                        && [$box xMin] >= $notch_x)}}
            }]
            if {!$on_side} {
                fault "pin $name is not on the $side edge"
            }
        }
    }
    dict incr pin_counts $side
}
lappend notes "pins: [join [lmap {side count} $pin_counts {string cat "$side $count"}] {, }]"

# ROUTING LAYERS
set top_supply [$tech findLayer $strap_layer_vertical]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            if {$supply && [$layer getRoutingLevel] > [$top_supply getRoutingLevel]} {
                fault "supply wire of [$net getName] on [$layer getName]"
                break
            }
            if {!$supply && [$layer getRoutingLevel] > [$high_layer getRoutingLevel]} {
                fault "special wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$high_layer getRoutingLevel]} {
                fault "signal wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# SCAN CHAINS
# Chains are traced from scan_in to scan_out through the netlist, through buffers and the inverters that timing
# repair puts on scan nets, independently of the flow.
set domain_by_clock_net [dict create]
proc register_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {![dict exists $::domain_by_clock_net $key]} {
        dict set ::domain_by_clock_net $key [trace_clock $net]
    }
    return [dict get $::domain_by_clock_net $key]
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        foreach {domain pattern} $::clock_domains {
            if {[string match $pattern [$driver getName]]} {
                return $domain
            }
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next $iterm
                }
            }
            if {[llength $next] != 1} {
                return ""
            }
        }
        set net [$next getNet]
    }
    return ""
}

# The scan outputs pass an AND gate with scan_mode, which lets the chain through in shift mode.
proc scan_mode_gate {inst} {
    if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [from_scan_mode [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

# True if the net is the scan_mode port's net or is driven from it through buffers and inverter pairs.
proc from_scan_mode {net} {
    set mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {$net eq $mode_net} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list register $inst]
            } elseif {[llength [$inst getITerms]] <= 4 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                      || [scan_mode_gate $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_masters [dict values $scan_swap_map]
set scan_registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_registers
    }
}
set chain_lengths [dict create]
set stitched 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    if {$port eq "NULL"} {
        fault "no port $scan_in_port\[$index\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set chain_domains {}
    set last ""
    while 1 {
        set loads [scan_loads $net]
        set registers [lsearch -all -inline -index 0 $loads register]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $registers] == 1} {
            set inst [lindex $registers 0 1]
            lappend chain_domains [register_domain $inst]
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" || $length > $scan_registers} {
                fault "chain $index breaks after [$inst getName]"
                break
            }
        } elseif {[llength $registers] == 0 && [lsearch -exact $ports [list port "$scan_out_port\[$index\]"]] >= 0} {
            break
        } else {
            fault "chain $index forks or ends without $scan_out_port\[$index\] after $length registers"
            break
        }
    }
    set domains [lsort -unique $chain_domains]
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        fault "chain $index spans clock domains: $domains"
    }
    if {$last ne ""} {
        set sync 0
        foreach pattern $synchronizer_patterns {
            if {[string match $pattern [$last getName]]} {
                set sync 1
            }
        }
        if {$sync} {
            set driver_is_sync 0
            set d_net [[$last findITerm D] getNet]
            if {$d_net ne "NULL"} {
                foreach iterm [$d_net getITerms] {
                    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
                        set prefix [string range [$last getName] 0 [string last . [$last getName]]]
                        set driver_is_sync [string match "$prefix*" [[$iterm getInst] getName]]
                    }
                }
            }
            if {!$driver_is_sync} {
                fault "chain $index ends on the synchronizer first stage [$last getName]"
            }
        }
    }
    dict lappend chain_lengths [lindex $domains 0] $length
    incr stitched $length
}
dict for {domain lengths} $chain_lengths {
    lappend notes "scan $domain: [llength $lengths] chains, lengths $lengths"
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fault "chains of $domain are unbalanced: $lengths"
    }
}
if {$stitched != $scan_registers} {
    fault "chains hold $stitched of $scan_registers scan registers"
}

} message]} {
    fault "check stopped: $message"
}

finish
