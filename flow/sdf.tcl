source [file join [file dirname [info script]] settings.tcl]

set corner $::env(SDF_CORNER)
set database [expr {[info exists ::env(SDF_DATABASE)] ? $::env(SDF_DATABASE) : "$build_dir/6_final.odb"}]
set sdf_file $::env(SDF_FILE)

# LIBRARIES
switch $corner {
    slow { set libraries [list $slow_lib {*}$macro_slow_libs] }
    fast { set libraries [list $fast_lib {*}$macro_fast_libs] }
    default { error "corner $corner is neither slow nor fast" }
}
foreach lib $libraries {
    read_liberty $lib
}

# DESIGN
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The simulation gives every arc one delay, so the derates of the constraints are taken off and
# the file holds the corner's own delays. OCV is left to the static timing.
unset_timing_derate

# PARASITICS
# The hand-off SPEF of this corner, extracted as sign-off extracts it.
set spef_file $::env(SDF_SPEF)
read_spef $spef_file
puts "SDF $corner: parasitics from $spef_file"

# DELAYS
write_sdf -digits 4 -compute_unused_arcs $sdf_file
puts "SDF $corner: wrote $sdf_file"
