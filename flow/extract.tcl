source [file join [file dirname [info script]] settings.tcl]

set corner $::env(EXTRACT_CORNER)
set database [expr {[info exists ::env(EXTRACT_DATABASE)] ? $::env(EXTRACT_DATABASE) : "$build_dir/6_final.odb"}]
set spef_file $::env(EXTRACT_SPEF)

# CORNER RULES
# The flow's rules are nominal. The corners move every capacitance by 12% and keep the
# resistance nominal, as the sign-off timing does, so that both see the same wires.
switch $corner {
    slow { set capacitance_scale 1.12 }
    fast { set capacitance_scale 0.88 }
    default { error "corner $corner is neither slow nor fast" }
}
set corner_rules [file rootname $spef_file].rules

set handle [open $rcx_rules]
set lines [split [read $handle] "\n"]
close $handle
set scaled 0
set output [open $corner_rules w]
foreach line $lines {
    # Table rows hold distance, coupling capacitance, ground capacitance and resistance.
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s*$} $line -> distance coupling ground resistance]} {
        set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $capacitance_scale}] \
            [expr {$ground * $capacitance_scale}] $resistance]
        incr scaled
    }
    puts $output $line
}
close $output
if {$scaled == 0} { error "no table rows found in $rcx_rules" }
puts "EXTRACT $corner: $scaled rows of [file tail $rcx_rules] scaled by $capacitance_scale into $corner_rules"

# EXTRACTION
# The timing-view script sources this one with the database already read.
if {[ord::get_db_block] eq "NULL"} {
    read_db $database
}
extract_parasitics -ext_model_file $corner_rules
write_spef $spef_file
