source [file join [file dirname [info script]] backend.tcl]

# Setup repair under the functional constraints on the routed database after the shift-mode ECO. It takes out
# no buffer and makes no cell smaller, so the shift-mode hold padding stays.
open_stage $build_dir/5_2_eco.odb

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
