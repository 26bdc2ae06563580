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
# A SPEF of this corner may be given, such as the hand-off view. Otherwise it is extracted here.
if {[info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne ""} {
    set spef_file $::env(SDF_SPEF)
} else {
    set spef_file [file rootname $sdf_file].spef
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF) $spef_file
    source [file join [file dirname [info script]] extract.tcl]
}
read_spef $spef_file
puts "SDF $corner: parasitics from $spef_file"

# DELAYS
write_sdf -digits 4 -compute_unused_arcs $sdf_file
puts "SDF $corner: wrote $sdf_file"
