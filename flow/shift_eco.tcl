source [file join [file dirname [info script]] backend.tcl]

# The routed repair works under the functional constraints and can take back the delay that the shift-mode
# hold repair added at placement, so shift-mode hold is repaired once more here, on the routed database and
# extracted wires, under the shift constraints alone.
set sdc_file $shift_sdc_file
open_stage $build_dir/5_route.odb

# Port hold margin. The inputs' reference is the register at the mean scan_clk arrival, which this session finds
# with both corners loaded; sign-off and the hand-off views find it one corner at a time, and put the inputs of
# route-09's first build up to 0.073 ns earlier against the reset synchronizer's clock. The repair therefore
# sees every input's earliest arrival port_hold_margin sooner.
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$port_hold_margin}] [all_inputs -no_clocks]

# The outputs also get the hand-off constraints' hold budgets at fast, which give no credit for the clock path that
# a launch shares with the reference register.
source [file join [file dirname [info script]] handoff_budgets.tcl]
extract_parasitics -ext_model_file $rcx_rules -for_timing
add_handoff_output_budgets fast $handoff_port_allowance

# ECO
# The hold misses here lie on functional paths with little setup slack, so only the ends that miss are padded,
# with the smallest delay cells, and the functional ECO that follows repairs setup without removing the padding.
set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
set routed_repair_kind hold
set setup_slack_margin 0.0
set routed_hold_slack_margin $eco_shift_hold_margin
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
    source $::env(ROUTE_REPAIR_HOOK)
}
extract_parasitics -ext_model_file $rcx_rules
report_clock_slack "shift mode, after the ECO" {slow fast}

# ROUTE CHECKS
set drc_file $build_dir/5_2_eco_drc.rpt
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "DETAILED ROUTE violations $markers"
puts "DETAILED ROUTE antenna nets [check_antennas -report_file $build_dir/5_2_eco_antenna.rpt]"

save_stage 5_2_eco
