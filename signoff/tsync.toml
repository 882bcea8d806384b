# ------------------------------------------------------------------
# tsync.toml    sign-off configuration of the tsync macro
# ------------------------------------------------------------------

include = "signoff/tsync.limits.toml"
design  = "design.json"

[files]
synth = "build/tsync/1_synth.v"
odb   = "build/tsync/6_final.odb"
gds   = "build/tsync/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsync_shift.sdc"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# The scan ports abut the next copy like the tag bus, so they take its
# budget in both modes.
[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In shift mode the neighbour copies shift too, and the tag and ring
# ports keep their functional budgets.
[[timing.port]]
name      = "tag_in_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "tag_out_*"
modes     = ["shift"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the four chains stitched after synthesis"
