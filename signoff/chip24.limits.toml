kind = "block"
kit = "ihp-sg13g2"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 6.982

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["clk_div4", "clk_htx"]
modes = ["func", "bist"]
period_ns = 27.928

[[timing.clock]]
name = ["clk_rhcp", "clk_lhcp"]
modes = ["func", "bist"]
period_ns = 48.875

[[timing.clock]]
name = ["clk_hrx"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.port]]
name = ["rhcp_i*", "rhcp_q*", "lhcp_i*", "lhcp_q*"]
modes = ["func", "bist"]
input_ns = [2.0, 22.0]
against = "pin"

[[timing.port]]
name = ["host_rx_d*", "host_rx_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = ["host_tx_d*", "host_tx_frame", "alarm", "irq", "bist_status"]
modes = ["func", "bist"]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["host_tx_*", "alarm", "irq", "bist_status"]
load_ff = 10000.0

[[goal]]
figure = "sweep_cycles_per_sample"
value = "bench_sweep_cycles / bench_block_samples"
max = 6.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_loop_update_cycles"
max = 112

[[goal]]
figure = "bench_channels"
min = 24
max = 24

[[goal]]
figure = "bench_bist_cycles"
max = 10000

# outline fixed from the first routed layout: core 1,738.56 x 1,738.80 um at 53% utilization, die 2,499 x 2,499 um
[[goal]]
figure = "die_area_um2"
max = 6245001
