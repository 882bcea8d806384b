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
