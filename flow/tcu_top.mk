# Top level settings

DESIGN = tcu_top
RTL_FILES = rtl/common/*.sv rtl/slice/*.sv rtl/order/*.sv rtl/top/*.sv

# Synthesis
SYNTH_MACROS = fakeram_256x128 fakeram7_64x28 fakeregfile_128x64
SYNTH_BLACKBOXES = tcu_slice tcu_order

# Partitions, placed and abstracted
BLOCK_VIEWS = $(BUILD)/tcu_slice/views $(BUILD)/tcu_order/views
BLOCK_LEFS = $(BUILD)/tcu_slice/views/tcu_slice.lef $(BUILD)/tcu_order/views/tcu_order.lef
BLOCK_LIBS = $(BUILD)/tcu_slice/views/tcu_slice_CORNER.lib $(BUILD)/tcu_order/views/tcu_order_CORNER.lib

# Floorplan
# Two slice dies (108.32 um) and one channel give the width. Two slice dies (88.56 um), u_order's die
# (131.22 um), two channels and the south strip give the height.
FLOORPLAN_CHANNEL = 8.64
FLOORPLAN_SOUTH_STRIP = 10.8
FLOORPLAN_CORE_WIDTH = 225.28
FLOORPLAN_CORE_HEIGHT = 336.42
FLOORPLAN_UTILIZATION = 60

# Routing
ROUTING_LAYERS = M2 M7

# Scan
SCAN_CHAINS = 12 clk_core 13 clk_core 14 clk_core 15 clk_ring
