repair_routed_timing -setup_margin $setup_slack_margin -hold_margin $routed_hold_slack_margin \
    -extract_args [list -ext_model_file $rcx_rules]
