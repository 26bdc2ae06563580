# REGISTERS BY DOMAIN
set block [ord::get_db_block]
set scan_masters [dict values $scan_swap_map]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
        error "scan register [$inst getName] reaches no functional clock"
    }
    dict lappend domains $domain $inst
}

# A synchronizer's first stage is a register of a synchronizer whose D is not driven by another register of it.
proc first_stage {inst} {
    set synchronizer 0
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} {
            set synchronizer 1
        }
    }
    if {!$synchronizer} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" \
            && [dict exists $::scan_swap_map_reverse [[[$iterm getInst] getMaster] getName]]} {
            set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
            return [expr {![string match "$prefix*" [[$iterm getInst] getName]]}]
        }
    }
    return 1
}
set scan_swap_map_reverse [dict create {*}[lreverse $scan_swap_map]]

# CHAIN COUNT
# Each domain gets one chain, and every further chain goes to the domain with the longest chains.
set chain_counts [dict create]
foreach domain [dict keys $domains] {
    dict set chain_counts $domain 1
}
if {[dict size $domains] > $scan_chain_count} {
    error "[dict size $domains] clock domains need more than $scan_chain_count chains"
}
for {set chain [dict size $domains]} {$chain < $scan_chain_count} {incr chain} {
    set longest ""
    set longest_length -1
    dict for {domain count} $chain_counts {
        set length [expr {double([llength [dict get $domains $domain]]) / $count}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chain_counts $longest
}

# ORDER
# Registers are ordered along a serpentine of horizontal bands, and each domain's order is cut into chains of equal
# length, so that every chain stays in one part of the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chains {}
set band [dbu $scan_band_height]
foreach domain [lsort [dict keys $domains]] {
    set ordered [serpentine [dict get $domains $domain] $band]
    set count [dict get $chain_counts $domain]
    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]

        # The chain must not end on a synchronizer's first stage, which would sample scan_out timing in capture.
        set last [expr {[llength $chain] - 1}]
        for {set position $last} {$position >= 0 && [first_stage [lindex $chain $position]]} {incr position -1} {}
        if {$position < 0} {
            error "chain of $domain holds only synchronizer first stages"
        }
        if {$position != $last} {
            set tail [lindex $chain $position]
            set chain [lreplace $chain $position $position]
            lappend chain $tail
        }
        lappend chains [list $domain $chain]
    }
}

# STITCH
proc drop_dead_driver {net} {
    while {$net ne "" && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex $inputs 0]
    }
}

set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_out_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_out_gate_master eq "NULL" || $scan_out_buffer_master eq "NULL" || $scan_mode_net eq "NULL"} {
    error "scan output gate: no sg13g2_and2_1 or sg13g2_buf_4 master, or no scan_mode net"
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain domain length: registers from scan_in to scan_out, written by the placement flow"
set index 0
foreach entry $chains {
    lassign $entry domain chain
    set in_port [$block findBTerm "$scan_in_port\[$index\]"]
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan ports of chain $index are missing"
    }
    set previous [$in_port getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
    }
    set old_net [$out_port getNet]
    $out_port disconnect
    drop_dead_driver $old_net

    # The last register of a chain may have no reset, so the port is gated with scan_mode and stays low
    # in functional mode instead of showing that register's start-up value.
    # A buffer then drives the port, as at every other port.
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$index"]
    set driven [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $driven
    $out_port connect $driven
    puts $chain_file "chain $index $domain [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [$inst getName]"
    }
    puts "SCAN chain $index: $domain, [llength $chain] registers"
    incr index
}
close $chain_file
