source [file join [file dirname [info script]] backend.tcl]

open_stage $build_dir/4_1_cts.odb
estimate_parasitics -placement
report_clock_slack "clock tree built" {slow fast}

# USEFUL SKEW
# One skew_buffer between each leaf net and the registers of skew_registers on it.
set skew_loads [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical $skew_registers] -filter "lib_pin_name == CLK"] {
    dict lappend skew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
if {![dict size $skew_loads]} { error "no register matches $skew_registers" }
set skew_count 0
dict for {net pins} $skew_loads {
    insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name useful_skew -net_name useful_skew
    incr skew_count [llength $pins]
}
puts "SKEW [dict size $skew_loads] $skew_buffer on leaf nets ahead of $skew_count registers of $skew_registers"
estimate_parasitics -placement
report_clock_slack "useful skew inserted" {slow fast}

# SETUP AND HOLD
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_slack "timing repaired" {slow fast}

save_stage 4_cts
