# Fitzroy-JTX lane partition, hold-repair recovery: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 50000                       # twice the planned 25,000 cells

[limits]
ir_drop_pct = 1.0                   # the lane's share of 3%; the top has 2.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# Throughput

[[goal]]
figure = "bench_pass1_block_cycles"
max    = 56

# Outline at RTL freeze: 138.186 x 79.92 um, the cells and macros at 54%

[[goal]]
figure = "die_area_um2"
max    = 11044
