source [file join [file dirname [info script]] backend.tcl]

open_stage $build_dir/5_3_eco.odb

# FILL
# The decap cells placed before detailed routing stay, and fill cells take the gaps left between them.
filler_placement $fill_cells
global_connect
check_placement

# FINAL CHECKS
set drc_file $build_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "FINAL router rule violations $markers"
puts "FINAL antenna nets [check_antennas -report_file $build_dir/6_final_antenna.rpt]"

# HAND-OFF VIEWS

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells [get_lib_cells {*/sg13g2_fill_* */sg13g2_decap_*}] $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_lvs.v
write_abstract_lef $build_dir/6_final.lef

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_slack "extracted" {slow fast}
puts "FINAL slew violations [sta::max_slew_violation_count]"
puts "FINAL capacitance violations [sta::max_capacitance_violation_count]"
puts "FINAL fanout violations [sta::max_fanout_violation_count]"
