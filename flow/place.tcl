set stage_faults {}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# PORTS AND TIES
# Every switching port gets its own buffer, and every tied input (the SRAM masks and delay pins) its own tie
# cell, so that one tie cell does not drive a long net across a macro.
buffer_ports -inputs -outputs
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# GLOBAL PLACEMENT
set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$timing_option

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -density $place_density

# REPAIR
# Timing repair here sizes the weak drivers that synthesis left on long placed nets, so the placed
# slack judges the logic and the floorplan rather than the first cell sizes.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# Cells added since the grid (scan output gates, port buffers, ties, repair buffers) join the supply nets.
global_connect

# CONSTRAINT CHECKS
# A finding here fails the stage, after the database and reports are written.
tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}

# A forwarded clock port is the source of its own generated clock, not a data endpoint, and the first
# stage of a reset synchronizer is bounded by set_max_delay from its asynchronous port. Any other
# endpoint that the check lists fails the stage.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach line [split $::setup_log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning|WARNING|Unconstrained|unconstrained|There are)} $name]} {
        continue
    }
    if {[lsearch -exact $clock_ports $name] >= 0} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max -unconstrained]] > 0} {
        set path [lindex [find_timing_paths -to $pins -path_delay max -unconstrained] 0]
        if {[get_property $path slack] ne "INF" && [get_property $path slack] < 1e29} {
            continue
        }
    }
    lappend stage_faults "constraint check: $name"
}
if {[regexp -line {^.*(unclocked|loop).*$} $::setup_log line]} {
    lappend stage_faults "constraint check: $line"
}

# TIMING
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -digits 3 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_drv.rpt
report_design_area > $report_dir/3_place_area.rpt

set slack_by_clock [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
    dict lappend slack_by_clock $name [get_property $path slack]
}
set summary [open $report_dir/3_place_slack.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock wns_ns tns_ns endpoints]
dict for {clock slacks} $slack_by_clock {
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    foreach slack $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    set line [format "%-10s %10.3f %12.3f %10d" $clock $worst $total [llength $slacks]]
    puts $summary $line
    puts "TIMING $line"
}
close $summary

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt

# SCAN ENABLE TREE
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
puts "SCAN enable port drives [llength [$enable_net getITerms]] pins"
