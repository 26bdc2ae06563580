source [file join [file dirname [info script]] backend.tcl]

open_stage $build_dir/5_1_grt.odb

# DETAILED ROUTE
set drc_file $build_dir/5_route_drc.rpt
file delete $drc_file
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_file -droute_end_iter $route_end_iteration -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# REPAIR ON EXTRACTED WIRES

# The repair round on extracted wires comes from the tool layer, because
# it reroutes with the router's own command.
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
    source $::env(ROUTE_REPAIR_HOOK)
}

# ROUTE CHECKS
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "DETAILED ROUTE violations $markers"
puts "DETAILED ROUTE antenna nets [check_antennas -report_file $build_dir/5_route_antenna.rpt]"

save_stage 5_route
