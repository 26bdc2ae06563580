kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling, twice the planned 32,000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# FUNCTIONAL CLOCKS, 3% setup uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

# SCAN SHIFT
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# FORWARDED DIVIDED CLOCKS
[[timing.clock]]
name = "ofdm_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]
optional = true

[[timing.clock]]
name = "scq_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]
optional = true

# PORT BUDGETS, time taken outside the block
[[timing.port]]                # ingress, MAC across the die
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]                # configuration responses
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]                # OFDM modulator, abutting
name = "ofdm_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]                # SC-QAM bus
name = "scq_*"
modes = ["func"]
input_ns = [0.0, 14.6]
output_ns = [0.0, 14.6]

[[timing.port]]                # test ports, and every port in shift
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]                       # sustained ingress, from FIGURE ingress_gbps
figure = "bench_ingress_gbps"
min = 7.86

[[goal]]                       # outline from 53% starting utilization, bounding box of the L
figure = "die_area_um2"
min = 5900000
max = 5950000
