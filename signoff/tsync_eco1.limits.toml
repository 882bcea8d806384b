# ------------------------------------------------------------------
# tsync_eco1.limits.toml    choshi-TSYNC specification limits, ECO 1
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

# One lane is accepted at twice the two-lane cycle counts.
[[goal]]
figure = "acquire_cycles_at_two_lanes"
value  = "bench_acquire_cycles * bench_lanes / 2"
max    = 15000

[[goal]]
figure = "track_cycles_at_two_lanes"
value  = "bench_track_cycles * bench_lanes / 2"
max    = 2000

# One matched tag every two cycles is binned without a drop.
[[goal]]
figure = "bench_binner_drops"
max    = 0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The outline is fixed at RTL freeze: 1,676.64 um x 1,122.66 um, 3:2 with
# the long side east-west, from 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max    = 1882300
