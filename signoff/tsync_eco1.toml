# ------------------------------------------------------------------
# tsync_eco1.toml    sign-off of the source-mask ECO
# ------------------------------------------------------------------

include = ["signoff/tsync_eco1.limits.toml", "flow/checks/ir_sources.toml", "signoff/tsync_eco1_frozen.toml"]
design  = "$src/design.json"

[vars]
src = "build/eco1/src"

[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco1/6_final.odb"
gds   = "build/eco1/6_final.gds"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cross_request", "u_regs.cross_acknowledge", "u_core_reset.second_stage"]
reason = "four-phase request and acknowledge, and the core reset seen by the ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cross_address", "u_ring.cross_wdata", "u_ring.cross_write"]
reason = "hold registers loaded only while the crossing is idle and stable while the request is up; the core acts on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cross_rdata", "u_regs.cross_refused"]
reason = "read data and result held stable while the acknowledge is up; the ring node takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ring_n"]
reason = "ring reset pin, asserted asynchronously and released through the ring reset synchronizer"


# ------------------------------------------------------------------
# Frozen release 1.0
# ------------------------------------------------------------------

# The ECO starts from the routed and filled database of release 1.0.
# The cells that the patch adds and removes, and those that the repair
# stage adds, are listed in the included file, which make writes from
# the ECO's reports.
[frozen]
start = "build/tsync/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own bounds, from the patch and one trial of the stages before
# the run of record. The patch of commit 262c6ba's cone script took 429
# cells; with the copied gates reading the repeated copies of their
# inputs near the logic they join, it takes 275 (12 of them scan
# registers). A trial of the patch, repair and finishing stages in a
# scratch folder, with the nearest spot taken for room, gave 370 cells
# added (the patch, two leaf buffers, five diodes and 88 repair buffers),
# 286 cells moved (160 in the patch stage, 119 in the repair stage, each
# a few um) and 1,670 nets routed again. The bounds allow about a tenth
# more; the spot's cost per covered cell (ECO1_MOVE_COST) is meant to
# move fewer.
[[goal]]
figure = "cells_added"
max    = 410

[[goal]]
figure = "cells_moved"
max    = 310

[[goal]]
figure = "nets_rerouted"
max    = 1850

# ------------------------------------------------------------------
# Committed views of release 1.1
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/tsync.lef"
built     = "build/eco1/views/tsync.lef"

[[rebuilt]]
committed = "views/eco1/tsync_*.lib"
built     = "build/eco1/views/tsync_*.lib"

# ------------------------------------------------------------------
# Faults of the changed logic
# ------------------------------------------------------------------

[[fault]]
name  = "tag_path_ignores_remote_mask"
patch = "eco/faults/tag_path_ignores_remote_mask.patch"
fails = "bench"

[[fault]]
name  = "binner_ignores_local_mask"
patch = "eco/faults/binner_ignores_local_mask.patch"
fails = "bench"

[[fault]]
name  = "binner_ignores_remote_mask"
patch = "eco/faults/binner_ignores_remote_mask.patch"
fails = "bench"

[[fault]]
name  = "remote_mask_resets_to_zero"
patch = "eco/faults/remote_mask_resets_to_zero.patch"
fails = "bench"

[[fault]]
name  = "source_masks_read_swapped"
patch = "eco/faults/source_masks_read_swapped.patch"
fails = "bench"

[[fault]]
name  = "both_counts_once"
patch = "eco/faults/both_counts_once.patch"
fails = "bench"

[[fault]]
name  = "mask_write_no_generation"
patch = "eco/faults/mask_write_no_generation.patch"
fails = "bench"

[[fault]]
name  = "remote_mask_from_wrong_bits"
patch = "eco/faults/remote_mask_from_wrong_bits.patch"
fails = "bench"

# The internal-net checks of the copy catch what no port shows. The
# project copy that a fault is planted in holds no built file over 1 MB
# that sign-off itself does not read, so the cases that big are named.
[[fault]]
name    = "fft_gate_always_on"
patch   = "eco/faults/fft_gate_always_on.patch"
command = "make eco1-internal-checks"
says    = "FFT datapath clock rose while the engine was idle"
needs   = ["build/eco1/src/tests/cases/drift_l1_tags.hex",
           "build/eco1/src/tests/cases/first_b_l1_tags.hex",
           "build/eco1/src/tests/cases/lock_l1_tags.hex",
           "build/eco1/src/tests/cases/offset_a_l1_tags.hex",
           "build/eco1/src/tests/cases/workload_l1_tags.hex"]

[[fault]]
name    = "offset_pulse_no_reset"
patch   = "eco/faults/offset_pulse_no_reset.patch"
command = "make eco1-internal-checks"
says    = "still up in core reset"
needs   = ["build/eco1/src/tests/cases/drift_l1_tags.hex",
           "build/eco1/src/tests/cases/first_b_l1_tags.hex",
           "build/eco1/src/tests/cases/lock_l1_tags.hex",
           "build/eco1/src/tests/cases/offset_a_l1_tags.hex",
           "build/eco1/src/tests/cases/workload_l1_tags.hex"]
