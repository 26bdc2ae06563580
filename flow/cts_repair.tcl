source [file join [file dirname [info script]] backend.tcl]

open_stage $build_dir/4_1_cts.odb
estimate_parasitics -placement
report_clock_slack "clock tree built" {slow fast}

# SETUP AND HOLD
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_slack "timing repaired" {slow fast}

save_stage 4_cts
