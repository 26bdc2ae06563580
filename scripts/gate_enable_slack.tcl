# Worst setup and hold paths into the enable (GATE) pins of the block's clock gates, at one corner with that
# corner's parasitics. Run once a corner, one corner loaded a session. Writes the worst paths of each check in full
# to GATE_SLACK_FILE, prints a SLACK line for each check, and fails when no gate or no timed path is found, or when a
# slack is negative.
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set layout [setting GATE_SLACK_DEF $build_dir/6_final.def]
set corner [setting GATE_SLACK_CORNER slow]
set parasitics $::env(GATE_SLACK_SPEF)
set report_file $::env(GATE_SLACK_FILE)
set gate_master [setting GATE_SLACK_MASTER sg13g2_slgcp_1]
set path_count [setting GATE_SLACK_PATHS 3]

# LOAD
switch $corner {
    slow { set libraries [list $slow_lib {*}$macro_slow_libs] }
    fast { set libraries [list $fast_lib {*}$macro_fast_libs] }
    default { error "corner $corner is neither slow nor fast" }
}
foreach file [list $layout $parasitics {*}$libraries] {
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
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ENABLE PINS
set gates [get_cells -quiet -filter "ref_name == $gate_master" *]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
set handle [open $report_file w]
puts $handle "# Written by scripts/gate_enable_slack.tcl at corner $corner from $layout and $parasitics"
if {![llength $enables]} {
    puts "FAIL no $gate_master instance with a GATE pin"
    close $handle
    exit 1
}
set line "GATES $corner [llength $gates] instances of $gate_master, [llength $enables] enable pins"
puts $line
puts $handle $line

# WORST PATHS
set failed 0
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $enables -path_delay $delay -group_path_count $path_count -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "FAIL no timed $check path into a $gate_master GATE pin"
        incr failed
        continue
    }
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} { incr failed }
        set line [format "SLACK %-5s %s %8.3f ns  %s -> %s" $check $corner $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $handle $line
    }
    with_output_to_variable text {
        report_checks -to $enables -path_delay $delay -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout}
    }
    puts $handle $text
}
close $handle
if {$failed} { exit 1 }
