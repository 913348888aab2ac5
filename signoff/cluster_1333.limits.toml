# Guadalope-CGRA cluster, 1.333 GHz grade: the specification's limits for the top level
kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice its estimate of 32,000 cells
cells = 64000

[limits]
# The 2% static drop is shared: 1.4% at the cluster, 0.6% inside each tile
ir_drop_pct = 1.4

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# SRAM power estimates for the drop analysis
[power.macro_mw]
fakeram_256x64  = 4.0
fakeram_256x128 = 7.0

[timing]
# Longest bound on a crossing or an asynchronous input: one core clock period
max_delay_ns = 0.75

# Core clock, functional mode: 1.333 GHz at SS, one 128-bit beat per cycle
# of an LPDDR5X-10667 x16 channel
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.75
uncertainty_ns = [0.008, 0.025]

# Fabric clock for AHB-Lite, functional mode: 400 MHz
[[timing.clock]]
name           = "ahb_hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Network streams: the router is a millimetre away
[[timing.port]]
name      = ["net_rd_*", "net_wr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# AHB-Lite and the interrupt, on the fabric clock
[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Sustained workload: every tile fires every cycle, 32 multiply-adds
[[goal]]
figure = "bench_macs_per_cycle"
min    = 32.0

# One 128-bit network beat per core cycle
[[goal]]
figure = "bench_stream_beats_per_cycle"
min    = 1.0

# Same outline as the 1.2 GHz grade, so the cluster drops into the same
# accelerator floorplan: 7:4 at 62% utilization, 498.04 x 284.58 um
[[goal]]
figure = "die_area_um2"
max    = 142400
