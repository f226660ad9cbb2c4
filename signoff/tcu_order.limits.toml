# Chittoor-TCU ordering partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 40000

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
