# ------------------------------------------------------------------
# tsync_l2.toml    sign-off of the two-lane derivative
# ------------------------------------------------------------------

include = ["signoff/tsync_l2.limits.toml", "flow/checks/ir_sources_l2.toml"]
design  = "$src/design.json"

[vars]
src = "build/tsync_l2/src"

# The layout is the routed database after the clock-leaf ECO, which has
# a build folder of its own.
[files]
synth = "build/tsync_l2/1_synth.v"
odb   = "build/tsync_l2_clock/6_final.odb"
gds   = "build/tsync_l2_clock/6_final.gds"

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
# Committed views of the derivative
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/l2/tsync.lef"
built     = "build/tsync_l2_clock/views/tsync.lef"

[[rebuilt]]
committed = "views/l2/tsync_*.lib"
built     = "build/tsync_l2_clock/views/tsync_*.lib"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The internal-net checks of the copy catch what no port shows. The
# project copy that a fault is planted in holds no built file over 1 MB
# that sign-off itself does not read, so the cases that big are named.
[[fault]]
name    = "fft_gate_always_on"
patch   = "l2/faults/fft_gate_always_on.patch"
command = "make l2-internal-checks"
says    = "FFT datapath clock rose while the engine was idle"
needs   = ["build/tsync_l2/src/tests/cases/drift_tags.hex",
           "build/tsync_l2/src/tests/cases/lock_tags.hex"]

[[fault]]
name    = "offset_pulse_no_reset"
patch   = "l2/faults/offset_pulse_no_reset.patch"
command = "make l2-internal-checks"
says    = "still up in core reset"
needs   = ["build/tsync_l2/src/tests/cases/drift_tags.hex",
           "build/tsync_l2/src/tests/cases/lock_tags.hex"]
