source [file join [file dirname [info script]] backend.tcl]

open_stage $build_dir/4_2_shift.odb

# TRACKS

# Tracks on the cells' grid (0.48 um across, 0.42 um up) on every signal
# layer. Only the pitch across the preferred direction changes from the
# floorplan's, so pins stay on their tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
foreach name $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid ne "NULL"} {
        set pitches [list [lindex [$grid getGridPatternX 0] 2] [lindex [$grid getGridPatternY 0] 2]]
        if {$pitches eq [list [expr {round($track_pitch_x * $micron)}] [expr {round($track_pitch_y * $micron)}]]} continue
        odb::dbTrackGrid_destroy $grid
    }
    make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# GLOBAL ROUTE
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops the run on any overflow, so a
# stage that goes on has none. Its report then lists only the gcell edges
# that run over the adjusted capacity, which still have free tracks.
set congestion_file $build_dir/5_1_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file
set crowded 0
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set crowded [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
puts "GLOBAL ROUTE overflow 0, gcell edges over the adjusted capacity $crowded"

estimate_parasitics -global_routing
report_clock_slack "global route" {slow fast}

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $route_setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_clock_slack "repaired on global routes" {slow fast}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
puts "GLOBAL ROUTE antenna nets left [check_antennas]"

estimate_parasitics -global_routing
report_clock_slack "antennas repaired" {slow fast}

# DECAP CELLS
# The last placement step before detailed routing. Every later step keeps them.
source [file join [file dirname [info script]] decap.tcl]
check_placement

save_stage 5_1_grt
