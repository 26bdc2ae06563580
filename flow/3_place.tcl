source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file

# STEPS
source [file join [file dirname [info script]] place.tcl]

# CHECKS
check_macros
check_supplies

save_stage 3_place
write_verilog $build_dir/3_place.v
if {[llength $stage_faults]} {
    error "stage 3_place failed: [join $stage_faults {; }]"
}
