source [file join [file dirname [info script]] corner.tcl]

# REFERENCE LATENCY
# The port budgets count from the clock arrival at the register that at_mean_arrival picks. Its early and late
# rising arrival are written for every clock that the constraints hand to it, or "port" for a forwarded clock,
# whose budgets count from its own pin and need no number.
set handle [open $view_sdc]
set text [read $handle]
close $handle
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} $text] { set clock }]]
if {![llength $clocks]} { error "$view_sdc calls at_mean_arrival for no clock" }

set handle [open $::env(VIEW_LATENCY) w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "spef [file tail $view_spef]"
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] == 2} {
        puts $handle "port $clock"
        continue
    }
    set pin [lindex $words 3]
    set arrival [rise_arrival_window $pin $clock]
    puts $handle [format "reference %s %s %.4f %.4f %.4f" $clock [get_full_name $pin] {*}$arrival \
        [mean_clock_arrival $clock]]
}
close $handle

write_port_slack $::env(VIEW_PORTS)
