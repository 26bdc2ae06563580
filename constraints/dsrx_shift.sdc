# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode puts every register on scan_clk through the clock muxes, bypasses the reset synchronizers and the
# dividers, and selects the scan inputs of the flops.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port has 40% of the scan period outside the block.
set scan_clock [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 16.0 $inputs
set_input_delay {*}$scan_clock -min 0.0 $inputs
set_output_delay {*}$scan_clock -max 16.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]

# FORWARDED CLOCK PORTS
# In shift mode ofdm_clk and scq_clk carry scan_clk to the neighbours, which shift on their own scan clock
# and take no data from these ports, so the paths to them are not timed as data.
set_false_path -to [get_ports {ofdm_clk scq_clk}]
