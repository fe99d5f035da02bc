# Fitzroy-JTX top level, 900 MHz grade: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 36000                       # the top's own logic, as at 800 MHz

[limits]
ir_drop_pct = 1.8                   # the top's share of 3% at 900 MHz; the lane has 1.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"             # M8 and M9 carry power only

# Clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets in function mode: the delays outside the block do not scale with its clock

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

# Outline of the 800 MHz top: the L's bounding box, 316.98 x 352.08 um

[[goal]]
figure = "die_area_um2"
max    = 111603
