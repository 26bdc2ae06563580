# DESIGN
set design_top dsrx
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist_file [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/dsrx.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/dsrx_func.sdc"}]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters {string cat $kit_dir/sg13g2_sram/lef/$master.lef}]
set macro_slow_libs [lmap master $macro_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib}]
set site_name CoreSite
set dont_use_cells {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*}

# ROUTING LAYERS
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# FLOORPLAN
set target_utilization 0.53
set utilization_tolerance 0.03  ;# placed utilization may differ this much from the target after scan and repair
set aspect_ratio 0.894          ;# height over width of the bounding box
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin 9.6             ;# die edge to core edge, 20 sites
# Die width, die height, notch width and notch height in um, fixed once the netlist is final, or empty while it
# changes, which lays out the outline derived at the target utilization. The floorplan prints both.
set fixed_outline {2562.72 2317.14 1025.28 1043.28}

# MACROS
set macro_halo 40.0
set rstate_capture_rows 40.0    ;# um of rows between u_rstate and u_session for the state capture registers
set bank_channel_rows 8         ;# rows for the capture registers between the lower banks of a column
set macro_grid 0.005
set macro_x_step 0.48
set macro_y_step 3.78
set min_row_width 14.0

# Instances are matched by pattern because synthesis picks the hierarchy separator.
set macro_patterns {
    bank0   *u_bufmgr?u_bank0?u_macro
    bank1   *u_bufmgr?u_bank1?u_macro
    bank2   *u_bufmgr?u_bank2?u_macro
    bank3   *u_bufmgr?u_bank3?u_macro
    bank4   *u_bufmgr?u_bank4?u_macro
    bank5   *u_bufmgr?u_bank5?u_macro
    link    *u_bufmgr?u_link?u_macro
    session *u_lookup?u_session?u_macro
    rstate  *u_reorder?u_rstate?u_macro
    rdesc   *u_reorder?u_rdesc?u_macro
}

# PINS
set pin_min_distance 2          ;# tracks
set pin_corner_avoidance 20.0
# Pin table whose places every signal pin keeps, or empty to let the pin placer choose them
set fixed_pins doc/pins.rst
set ofdm_pin_tracks 4

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_layer Metal1
set rail_width 0.44
set strap_layer_horizontal Metal5
set strap_width_horizontal 1.2   ;# fits between two rails with room for their stacked vias
set strap_pitch_horizontal 75.6
set strap_layer_vertical TopMetal1
set strap_width_vertical 2.2
set strap_pitch_vertical 75.6
set strap_offset_vertical 13.6
set macro_strap_width 2.2
set macro_strap_margin 1.0      ;# kept between a macro strap and the edge of its supply band

# SCAN
set scan_chain_count 8
set scan_swap_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 37.8       ;# band height of the serpentine that orders each chain
set clock_domains {
    clk_core *u_clkrst?u_mux_core?u_cell
    clk_d2   *u_clkrst?u_mux_d2?u_cell
    clk_d4   *u_clkrst?u_mux_d4?u_cell
}
set synchronizer_patterns {*u_clkrst?* *sync?*}

# PLACEMENT
set place_density 0.60
set place_setup_margin 0.0       ;# ns kept at placement repair
set tie_separation 2.0          ;# um between a tie cell and its load
set place_timing_driven 1
set report_path_count 10

# CORNERS AFTER PLACEMENT
set fast_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_fast_libs [lmap master $macro_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib}]
set backend_threads [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 4}]

# CLOCK TREE
set clock_roots {
    clk_core *u_clkrst?u_core_delay?u_cell/X
    clk_d2   *u_clkrst?u_mux_d2?u_cell/X
    clk_d4   *u_clkrst?u_mux_d4?u_cell/X
}
set forwarded_clocks {ofdm_clk scq_clk}
set cts_cluster_size 8          ;# the kit's fanout limit holds on clock nets too
set cts_cluster_diameter 100
set gate_leaf_registers 5       ;# a clock gate with at most this many registers drives them directly
set gate_leaf_span 60.0          ;# um, half-perimeter of a leaf gate's registers beyond which they are drawn in
set port_clock_buffer sg13g2_buf_8
# Useful skew. The buffer banks' read registers capture the SRAM's A_DOUT, whose access time at the slow corner
# takes most of the cycle, and launch into paths with more than 3 ns to spare (route-08). The leaf net of each such
# register group gets one more buffer, ahead of timing repair, which delays their clock by its delay.
set skew_registers {u_bufmgr?u_bank??read_data*}
set skew_buffer sg13g2_buf_2
set divider_data_buffer sg13g2_buf_2
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set balance_tolerance 0.05      ;# ns between the mean arrivals of two trees
set balance_step_limit 12

# TIMING REPAIR
set design_slew_margin 20       ;# percent kept below the limits for the change from estimated to extracted wires
set design_cap_margin 20
set setup_slack_margin 0.05
set route_setup_slack_margin 0.20   ;# kept for the step from global-route estimates to extracted wires
set hold_slack_margin 0.10      ;# hold into the SRAM inputs needs it
set hold_buffer_percent 20
set shift_sdc_file constraints/dsrx_shift.sdc
set shift_hold_margin 0.05     ;# ns kept on shift-mode hold
set shift_repair_period 8.138  ;# ns, scan_clk's period in the shift-mode hold repairs: the functional core period
set shift_repair_setup_margin 0.30 ;# ns of setup slack at that period that shift-mode hold padding keeps where it can
set backend_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_fill_* sg13g2_decap_*}

# GLOBAL ROUTE
set route_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# DECAP CELLS
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}  ;# pF at 1.2 V and 25 C
set decap_target_cap 10400      ;# pF, one clk_core cycle of the workload current within a 60 mV droop
set decap_reserve_cell sg13g2_buf_4 ;# placeholder of 8 sites, unconnected; insert_decap refuses to run beside filler
set decap_reserve_sites 16      ;# sites of each free stretch kept for the later repairs
set decap_reserve_pitch 660.0   ;# um of row for each stretch, at least one in every row

# DETAILED ROUTE
set route_end_iteration 64
set routed_hold_slack_margin 0.05

# SHIFT-MODE ECO
set eco_shift_hold_margin 0.05  ;# ns kept on shift-mode hold on extracted wires
set port_hold_margin 0.05       ;# ns more kept on the inputs' shift-mode hold in that ECO
set eco_setup_slack_margin 0.05 ;# ns kept on functional setup after the shift-mode padding
set handoff_port_allowance 0.02 ;# ns, sign-off's minimum-RC extraction against the repair's, 0.014 on rsp_tdata (route-09)

# FINISH
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}    ;# no decap cells, which break M1.b
set rcx_rules $platform_dir/rcx_patterns.rules
