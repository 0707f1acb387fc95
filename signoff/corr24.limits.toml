kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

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
modes = ["func"]
period_ns = 6.982

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
