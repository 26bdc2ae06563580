source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_verilog $netlist_file
link_design $design_top
read_constraints $sdc_file
set_dont_use $dont_use_cells

# STEPS
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_replace.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# CHECKS
check_macros
check_supplies

save_stage 2_floorplan
