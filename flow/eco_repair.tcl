source [file join [file dirname [info script]] backend.tcl]

# The two repair rounds of the release's ECO stages, in the same order and with the same margins: shift-mode
# hold on the patched and routed database, then functional setup. The release cells are locked through each
# round, so that only the new cells and those that the round adds are placed.
set eco_mode $::env(ECO_MODE)
switch $eco_mode {
    shift {
        set sdc_file $shift_sdc_file
        set start_stage 5_route
        set stage 5_2_eco
    }
    func {
        set start_stage 5_2_eco
        set stage 5_3_eco
    }
    default { error "unknown ECO mode $eco_mode" }
}
open_stage $build_dir/$start_stage.odb
set block [ord::get_db_block]

# LOCK
set release [dict create]
set handle [open $build_dir/release_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set release $name 1 }
close $handle
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set masters [dict create]
foreach inst $locked { dict set masters [$inst getName] [[$inst getMaster] getName] }

# REPAIR
if {$eco_mode eq "shift"} {
    set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
    set routed_repair_kind hold
    set setup_slack_margin 0.0
    set routed_hold_slack_margin $eco_shift_hold_margin
} else {
    # Sign-off's extraction read the new paths 0.12 to 0.14 ns slower than the router's, which counts less
    # resistance in each via, so the functional round keeps 0.25 ns in hand instead of the release's 0.05.
    set routed_repair_kind setup
    set setup_slack_margin 0.25
}
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
    source $::env(ROUTE_REPAIR_HOOK)
}

# UNLOCK
set resized 0
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} { incr resized }
}
puts "ECO $eco_mode repair: [llength $locked] release cells locked, $resized of them resized"
check_placement

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_clock_slack "$eco_mode mode, after the ECO" {slow fast}

# ROUTE CHECKS
set drc_file $build_dir/${stage}_drc.rpt
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "DETAILED ROUTE violations $markers"
puts "DETAILED ROUTE antenna nets [check_antennas -report_file $build_dir/${stage}_antenna.rpt]"

save_stage $stage
