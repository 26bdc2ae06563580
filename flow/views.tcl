source [file join [file dirname [info script]] corner.tcl]

# PORT SLACK
if {[info exists ::env(VIEW_PORTS)]} {
    write_port_slack $::env(VIEW_PORTS)
}

# TIMING MODEL
# The constraints of this session must not set a driving cell, which the model would count into every arc.
if {[info exists ::env(VIEW_LIB)]} {
    set handle [open $view_sdc]
    set constraints [read $handle]
    close $handle
    if {[regexp -line {^\s*set_driving_cell} $constraints]} { error "$view_sdc sets a driving cell" }
    write_timing_model -library_name ${design_top}_${mode}_$corner $::env(VIEW_LIB)
}
