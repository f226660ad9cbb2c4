# Chittoor-TCU ordering partition: limits of the specification
kind = "block"
kit = "asap7"
# Planned size from trial synthesis: about 59,000 logic cells with 24 MMT entries a slice
cells = 60000

# 1% of the 3% static drop per rail falls inside the partition
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0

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

# Outline at the starting utilization of 54%: 162.16 x 134.46 um die, with 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 22030
