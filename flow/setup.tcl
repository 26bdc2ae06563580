source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $build_dir

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_slow_libs {
    read_liberty $lib
}

# HELPERS
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# The notch is the die bounding box less the L-shaped die polygon, found from the polygon's inner corner.
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set inner {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            set inner [list $x $y]
        }
    }
    if {$inner eq ""} {
        error "the die is not L-shaped: no inner corner"
    }
    return [list {*}$inner [$die xMax] [$die yMax]]
}

proc find_macro {pattern} {
    set matches [get_cells -quiet $pattern]
    if {[llength $matches] != 1} {
        error "macro pattern $pattern matches [llength $matches] instances"
    }
    return [[ord::get_db_block] findInst [get_full_name $matches]]
}

# A constraint that matches nothing is a warning of the reader, so every warning stops the run.
proc read_constraints {file} {
    tee -variable ::sdc_log [list read_sdc $file]
    set warnings [regexp -all -inline -line {^.*(Warning|WARNING).*$} $::sdc_log]
    if {[llength $warnings]} {
        error "constraints $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    source $::platform_dir/setRC.tcl
}

# CHECKS
# Every macro lies on the manufacturing grid, inside the core and out of the notch, turned R0 or MX only, with its
# halo clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [dbu $::macro_grid]
    lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
    set halo [dbu $::macro_halo]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
            lappend faults "$name reaches into the notch"
        }
        foreach {other other_box} $boxes {
            set gap_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
            set gap_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
            if {max($gap_x, $gap_y) < 2 * $halo} {
                lappend faults "$name and $other overlap within their halos"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macro check: [join $faults {; }]"
    }
    puts "CHECK macros: [expr {[llength $boxes] / 2}] placed, none illegal"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lindex $open 0]"
    }
    foreach net [list $::power_net $::ground_net] {
        check_power_grid -net $net
    }
    puts "CHECK supplies: every supply pin connected, grid of $::power_net and $::ground_net joined"
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# CLOCK DOMAINS
# A register belongs to the functional clock whose scan mux output its clock pin reaches, through buffers, delay
# cells and clock gates. The result is empty where the trace ends elsewhere.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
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
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
