# Chittoor-TCU top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 20000

# 3% static drop per rail, shared: 2% top grid, 1% inside each partition
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Cluster AXI4 slave, west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# NoC AXI4 master, east edge (base revision)
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

# Tag-fetch AXI4 read master (base revision)
[[timing.port]]
name = "tf_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Register ring, south edge, against clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]

# Fault interrupt, south edge, against clk_ring
[[timing.port]]
name = "fault_irq"
modes = ["func"]
output_pct = [0, 50]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained hit traffic: one 128-bit beat per cycle in each direction
[[goal]]
figure = "bench_hit_beat_pct"
min = 100

# Outline of the partitions, their channels and the top's own regions: 227.07 x 341.82 um die, with 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 78400
