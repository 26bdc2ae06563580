source [file join [file dirname [info script]] backend.tcl]

# Port hold and setup repair under the functional constraints on the routed database after the shift-mode ECO.
# The setup round takes out no buffer and makes no cell smaller, so the hold padding stays.
open_stage $build_dir/5_2_eco.odb

# PORT HOLD
# The outputs' hold under the hand-off constraints at fast, which give no credit for the clock path that a launch
# shares with the reference register. Only the ends that miss are padded, with the smallest delay cells.
source [file join [file dirname [info script]] handoff_budgets.tcl]
extract_parasitics -ext_model_file $rcx_rules -for_timing
add_handoff_output_budgets fast $handoff_port_allowance
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
set routed_repair_kind hold
set setup_slack_margin $eco_setup_slack_margin
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
    source $::env(ROUTE_REPAIR_HOOK)
}

# ECO
set routed_repair_kind setup
set setup_slack_margin $eco_setup_slack_margin
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
    source $::env(ROUTE_REPAIR_HOOK)
}
extract_parasitics -ext_model_file $rcx_rules
report_clock_slack "functional mode, after the ECO" {slow fast}

# ROUTE CHECKS
set drc_file $build_dir/5_3_eco_drc.rpt
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "DETAILED ROUTE violations $markers"
puts "DETAILED ROUTE antenna nets [check_antennas -report_file $build_dir/5_3_eco_antenna.rpt]"

save_stage 5_3_eco
