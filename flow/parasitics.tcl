source [file join [file dirname [info script]] settings.tcl]

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set spef_file $::env(VIEW_SPEF)
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

# EXTRACTION CORNER
# The flow's rules are nominal. Sign-off times the slow corner on maximum RC and the fast corner on minimum RC, which
# it makes by scaling the extracted capacitance by 1.12 and 0.88 and keeping the resistance. Each corner here gets
# a copy of the rules with the coupling and fringe columns scaled alike, written to the build folder.
switch $corner {
    slow { set capacitance_scale 1.12 }
    fast { set capacitance_scale 0.88 }
    default { error "corner $corner is neither slow nor fast" }
}
set corner_rules $::env(VIEW_RULES)
set source [open $rcx_rules]
set target [open $corner_rules w]
set table ""
set scaled 0
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal"} {
        set table [lindex $words 2]
    } elseif {[llength $words] == 4 && [string is double -strict [lindex $words 0]] && $table ne "RESOVER"} {
        lassign $words spacing coupling fringe resistance
        set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $capacitance_scale}] \
            [expr {$fringe * $capacitance_scale}] $resistance]
        incr scaled
    }
    puts $target $line
}
close $source
close $target
if {!$scaled} { error "no capacitance row found in $rcx_rules" }
puts "RULES $scaled rows scaled by $capacitance_scale in $corner_rules"

# EXTRACTION
# The layout is read from the DEF with the kit's LEFs, whose cut layers carry the via resistance that sign-off counts.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/6_final.def
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $corner_rules
write_spef $spef_file
