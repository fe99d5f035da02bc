# Fitzroy-JTX top level, hold-repair recovery: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 36000                       # the top's own logic, first estimated at 18,000 cells; synthesized at 42,119

[limits]
ir_drop_pct = 2.0                   # the top's share of 3%; the lane has 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"             # M8 and M9 carry power only

# Clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets in function mode

[[timing.port]]
name      = ["bits_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["bits_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["coef_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.60]

[[timing.port]]
name      = ["coef_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = ["cfg_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Port budgets in scan shift

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Drivers and loads

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput

[[goal]]
figure = "bench_pass1_block_cycles"
max    = 56

[[goal]]
figure = "bench_table_build_cycles"
max    = 16000

# Outline at RTL freeze: the L's bounding box, 316.98 x 352.08 um

[[goal]]
figure = "die_area_um2"
max    = 111603
