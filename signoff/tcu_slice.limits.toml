# Chittoor-TCU tag-cache slice: limits of the specification
kind = "block"
kit = "asap7"
cells = 44000

# 1% of the 3% static drop per rail falls inside the partition
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x28 = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Sustained hits: one lookup per cycle
[[goal]]
figure = "bench_lookup_pct"
min = 100

# Outline at the starting utilization of 52%: 108.11 x 88.56 um die, with 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 9670
