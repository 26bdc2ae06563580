# CLOCKS
create_clock -name clk_core -period 8.138 [get_ports clk_core]

# Synthesis names the mux cells hierarchically and the layout names them flat, so the output pin is found by its
# full name with either separator.
proc clock_mux_output {mux} {
    foreach pin [get_pins -hierarchical *u_cell/X] {
        if {[string match "u_clkrst?${mux}?u_cell/X" [get_full_name $pin]]} {
            return $pin
        }
    }
    error "clock mux u_clkrst/$mux not found"
}
set mux_d2 [clock_mux_output u_mux_d2]
set mux_d4 [clock_mux_output u_mux_d4]

# The divided clocks are defined on the scan clock mux outputs, not on the divider flops, because a clock created on
# a divider flop output stops the tree builder. Their rising edges coincide with every second and fourth core edge.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -divide_by 2 $mux_d2
create_generated_clock -name clk_d4 -source [get_ports clk_core] -divide_by 4 $mux_d4

# The forwarded clocks are the reference of the OFDM and SC-QAM buses at the block edge.
create_generated_clock -name ofdm_clk -source $mux_d2 -master_clock clk_d2 -divide_by 1 [get_ports ofdm_clk]
create_generated_clock -name scq_clk -source $mux_d4 -master_clock clk_d4 -divide_by 1 [get_ports scq_clk]

set_clock_uncertainty -setup 0.245 [get_clocks clk_core]
set_clock_uncertainty -setup 0.489 [get_clocks {clk_d2 ofdm_clk}]
set_clock_uncertainty -setup 0.977 [get_clocks {clk_d4 scq_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan muxes on the functional clocks, the reset synchronizers in the path and the scan
# flops on their data inputs.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4.4 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core_clock -max 4.4 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# RESPONSES
set_input_delay {*}$core_clock -max 3.3 [get_ports rsp_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rsp_tready]
set_output_delay {*}$core_clock -max 3.3 [get_ports {rsp_tdata* rsp_tlast rsp_tvalid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rsp_tdata* rsp_tlast rsp_tvalid}]

# OFDM BUS
set ofdm_clock [at_mean_arrival ofdm_clk]
set ofdm_outputs [get_ports {ofdm_data* ofdm_keep* ofdm_channel ofdm_first ofdm_last ofdm_valid}]
set_input_delay {*}$ofdm_clock -max 5.7 [get_ports ofdm_ready]
set_input_delay {*}$ofdm_clock -min 0.0 [get_ports ofdm_ready]
set_output_delay {*}$ofdm_clock -max 5.7 $ofdm_outputs
set_output_delay {*}$ofdm_clock -min 0.0 $ofdm_outputs

# SC-QAM BUS
set scq_clock [at_mean_arrival scq_clk]
set scq_outputs [get_ports {scq_data* scq_channel* scq_sop scq_eop scq_valid}]
set_input_delay {*}$scq_clock -max 14.6 [get_ports scq_ready]
set_input_delay {*}$scq_clock -min 0.0 [get_ports scq_ready]
set_output_delay {*}$scq_clock -max 14.6 $scq_outputs
set_output_delay {*}$scq_clock -min 0.0 $scq_outputs

# TEST PORTS
# Test ports have 40% of the core period outside the block in this mode.
set_input_delay {*}$core_clock -max 3.255 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$core_clock -max 3.255 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# RESETS
set resets [get_ports {rst_core_n rst_d2_n rst_d4_n}]

# The reset inputs are asynchronous and enter two-flop synchronizers. Their delay to the first stages is bounded to
# one core period, so that a release reaches every synchronizer of the block within one cycle of the fastest clock.
set_max_delay -ignore_clock_latency 8.138 -from $resets

# The synchronizers, not the arrival time, resolve a reset edge, so the reset inputs have no hold requirement.
set_false_path -hold -from $resets
