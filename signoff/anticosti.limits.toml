kind = "block"
kit = "ihp-sg13g2"

# own cells only, the lanes are hardened: twice the 26,819 of the first synthesis at 20 taps
cells = 54000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 3% per rail, shared with the lane's 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# 137 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

# scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 61.09
uncertainty_ns = [0.05, 1.833]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample port, west edge
[[timing.port]]
name = ["sample_l1_i*", "sample_l1_q*", "sample_l2_i*", "sample_l2_q*"]
modes = ["func"]
input_ns = [2.0, 27.0]

# host link, east edge, also in shift where its domain runs on core_clk
[[timing.port]]
name = ["host_rx_frame", "host_rx_data*"]
modes = ["func", "shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["host_tx_frame", "host_tx_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

# scan, south edge, with the host link's budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

# board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000

# 24 channels need 393 M channel-samples/s
[[goal]]
figure = "bench_channel_msps"
min = 393

# 52% starting utilization at RTL freeze: 2,546,902 um2 of cells and SRAMs need a 4.90 mm2 core
[[goal]]
figure = "die_area_um2"
max = 8600000
