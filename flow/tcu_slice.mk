# Tag-cache slice settings

DESIGN = tcu_slice
RTL_FILES = rtl/common/*.sv rtl/slice/*.sv

# Synthesis
SYNTH_MACROS = fakeram_256x128 fakeram7_64x28

# Floorplan
FLOORPLAN_UTILIZATION = 52
FLOORPLAN_ATAG_GAP = 12

# Routing
ROUTING_LAYERS = M2 M5

# Power grid: layer, width, spacing, pitch and offset of each strap layer
PDN_STRAPS = M5 0.12 0.072 5.4 0.3
PDN_PIN_LAYER = M5

# Scan
SCAN_CHAINS = 0 clk_core 1 clk_core
