# HAND-OFF OUTPUT BUDGETS
# The hand-off constraints give the chip each output budget against the reference register's late clock arrival as
# a number, so the clock path that a launch shares with that register earns no credit there, as it does under the
# committed constraints. This adds those hold budgets at one corner beside the committed ones, less an allowance for
# the sign-off extraction, so that a hold repair pads the port paths that the chip would see as short. The arrivals
# are read as numbers, so the session must hold extracted wires first.
proc add_handoff_output_budgets {corner allowance} {
    global sdc_file
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle

    set references {}
    foreach {match variable clock} [regexp -all -inline -line {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
        set late [reference_late $clock $corner]
        if {$late ne ""} { dict set references $variable [list $clock $late] }
    }
    if {![dict size $references]} { error "$sdc_file gives no output budget against a register's clock arrival" }

    set pattern {^set_output_delay\s+\{\*\}\$(\w+)\s+-min\s+([-0-9.]+)\s+(.+)$}
    foreach {match variable budget targets} [regexp -all -inline -line $pattern $text] {
        if {![dict exists $references $variable]} continue
        lassign [dict get $references $variable] clock late
        set delay [expr {$budget - $late - $allowance}]
        uplevel #0 "set_output_delay -clock $clock -min $delay -add_delay $targets"
        puts [format "HANDOFF BUDGET %s %s late %.4f min %.4f on %s" $corner $clock $late $delay $targets]
    }
}

# Late rising arrival at one corner of the register that a session with only that corner takes as the clock's
# reference (the sign-off constraint helper's sinks, nearest their mean), or nothing for a clock that reaches no
# register.
proc reference_late {clock corner} {
    if {[info commands ::clock_arrival::sinks] eq ""} { error "the constraint helper gives no clock sinks here" }
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} { return "" }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    with_output_to_variable text [list report_arrival -digits 5 -scene $corner $pin]
    set pattern [format {\(%s \^\) r +([-0-9.]+):([-0-9.]+)} [string map {. \\.} $clock]]
    if {![regexp $pattern $text -> early late]} { error "no rising arrival of $clock at [get_full_name $pin]: $text" }
    puts "HANDOFF REFERENCE $corner $clock [get_full_name $pin] $early $late"
    return $late
}
