# ------------------------------------------------------------------
# tsync_l2.limits.toml    choshi-TSYNC specification limits, two lanes
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name      = "tag_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "tag_out_*"
modes     = ["func"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# The derivative has both butterfly lanes and meets the two-lane cycle
# counts as they stand.
[[goal]]
figure = "bench_lanes"
min    = 2
max    = 2

[[goal]]
figure = "bench_acquire_cycles"
max    = 15000

[[goal]]
figure = "bench_track_cycles"
max    = 2000

# One matched tag every two cycles is binned without a drop.
[[goal]]
figure = "bench_binner_drops"
max    = 0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The derivative's outline is fixed with its floorplan: 1,832.64 um x
# 1,224.72 um, 3:2 with the long side east-west, from 52% starting
# utilization of its scan-inserted netlist.
[[goal]]
figure = "die_area_um2"
max    = 2244500
