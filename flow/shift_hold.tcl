source [file join [file dirname [info script]] backend.tcl]

# Shift mode clocks every register from scan_clk through the three scan muxes, which the functional trees were
# not matched for, so its hold misses are repaired here under the shift constraints alone. The later stages
# read the functional constraints again and repair setup there.
set sdc_file [shift_repair_sdc]
open_stage $build_dir/4_cts.odb
estimate_parasitics -placement
report_clock_slack "shift mode, trees built" {slow fast}

repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $shift_repair_setup_margin \
    -allow_setup_violations -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_clock_slack "shift mode, hold repaired" {slow fast}

save_stage 4_2_shift
