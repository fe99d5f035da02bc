# Fitzroy-JTX lane partition, 900 MHz grade: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 50000                       # twice the planned 25,000 cells, as at 800 MHz

[limits]
ir_drop_pct = 1.2                   # the lane's share of 3% at 900 MHz; the top has 1.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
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

# Outline of the 800 MHz lane: 138.186 x 79.92 um

[[goal]]
figure = "die_area_um2"
max    = 11044
