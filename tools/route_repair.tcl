# routed_repair_kind picks the round: both (setup and hold), hold (only the ends that miss hold get padding),
# or setup (no hold repair, and no buffer is taken out or cell made smaller, so that hold padding stays).
set repair_kind [expr {[info exists routed_repair_kind] ? $routed_repair_kind : "both"}]
set repair_options {}
switch $repair_kind {
    both {}
    hold { lappend repair_options -hold_args {-hold_missed_only} }
    setup { lappend repair_options -skip_hold -repair_args {-skip_buffer_removal -skip_size_down} }
    default { error "unknown routed repair kind $repair_kind" }
}
repair_routed_timing -setup_margin $setup_slack_margin -hold_margin $routed_hold_slack_margin \
    -extract_args [list -ext_model_file $rcx_rules] {*}$repair_options
