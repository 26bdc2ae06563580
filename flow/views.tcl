source [file join [file dirname [info script]] settings.tcl]

# Each corner's timing view is written in a session of its own. With both
# corners loaded the fast view takes the slow clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
switch $corner {
    slow { set libraries [list $slow_lib {*}$macro_slow_libs] }
    fast { set libraries [list $fast_lib {*}$macro_fast_libs] }
    default { error "corner $corner is neither slow nor fast" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design_top}_$corner $build_dir/6_final_$corner.lib
