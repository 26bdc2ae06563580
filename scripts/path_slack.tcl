source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set layout [setting PATH_SLACK_DEF $build_dir/6_final.def]
set corner [setting PATH_SLACK_CORNER slow]
set parasitics $::env(PATH_SLACK_SPEF)
set report_file $::env(PATH_SLACK_FILE)
set groups [setting PATH_SLACK_GROUPS {rate underflows}]
set endpoints [setting PATH_SLACK_TO {u_config.reply_data*}]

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

# WORST SETUP PATH OF EACH GROUP
# The ring entries of u_scq_release launch on clk_d4 into the configuration unit's reply register on clk_core.
set handle [open $report_file w]
set missing 0    ;# groups without a path or with negative slack
foreach group $groups {
    set starts [get_cells -quiet "u_scq_release.${group}*"]
    set ends [get_pins -quiet "$endpoints/D"]
    if {![llength $starts] || ![llength $ends]} {
        puts "FAIL no u_scq_release.$group register or no $endpoints endpoint"
        incr missing
        continue
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL no timed path from u_scq_release.$group to $endpoints"
        incr missing
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack < 0} { incr missing }
    set line [format "SLACK %-10s %s %8.3f ns  %s -> %s" $group $corner $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $handle $line
    with_output_to_variable text {report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded}
    puts $handle $text
}
close $handle
if {$missing} { exit 1 }
