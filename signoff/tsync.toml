# ------------------------------------------------------------------
# tsync.toml    sign-off configuration of the tsync macro
# ------------------------------------------------------------------

include = ["signoff/tsync.limits.toml", "flow/checks/ir_sources.toml"]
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
# Committed views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/tsync.lef"
built     = "build/tsync/views/tsync.lef"

[[rebuilt]]
committed = "views/tsync_*.lib"
built     = "build/tsync/views/tsync_*.lib"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The damaged databases are checked with place taken as built, so that
# no flow stage runs in the copy.
[[fault]]
name  = "tag_path_five_cycles"
patch = "tests/faults/tag_path_five_cycles.patch"
fails = "bench"

[[fault]]
name    = "separation_keeps_mean"
patch   = "tests/faults/separation_keeps_mean.patch"
command = "python3 -m pytest -q model"
says    = "FAILED model/test_model.py::test_four_point_delay"

[[fault]]
name    = "east_pin_off_twin"
build   = "openroad -no_init -no_splash -threads 4 -exit tests/faults/east_pin_moved.tcl"
command = "make -o place check THREADS=4"
says    = "FAIL   west and east pins"
needs   = ["build/tsync/4_place.odb"]

[[fault]]
name    = "lockup_latch_removed"
build   = "openroad -no_init -no_splash -threads 4 -exit tests/faults/lockup_removed.tcl"
command = "make -o place check THREADS=4"
says    = "no lockup latch before"
needs   = ["build/tsync/4_place.odb"]

[[fault]]
name    = "liberty_arc_moved"
build   = "python3 tests/faults/liberty_arc_moved.py"
command = "make liberty-compare"
says    = "FAIL  tag_out late"
needs   = ["build/tsync/6_final.odb", "build/tsync/6_final.spef", "build/tsync/6_final_slow.spef",
           "build/tsync/6_final_fast.spef"]
release = true

[[fault]]
name    = "abutted_pin_off_twin"
build   = "python3 tests/faults/lef_pin_moved.py"
command = "make abutment"
says    = "FAIL  pin pairs"

[[fault]]
name    = "seam_pin_off_twin"
build   = "python3 tests/faults/seam_overlap.py"
command = "make seam-drc CHECK_THREADS=4"
says    = "new M3.a at"
needs   = ["build/tsync/6_final.gds", "build/tsync/views/tsync.lef"]

[[fault]]
name  = "separation_keeps_product"
patch = "tests/faults/separation_keeps_product.patch"
fails = "bench"

# The internal-net checks of the bench catch what no port shows.
[[fault]]
name    = "fft_gate_always_on"
patch   = "tests/faults/fft_gate_always_on.patch"
command = "make internal-checks"
says    = "FFT datapath clock rose while the engine was idle"

[[fault]]
name    = "offset_pulse_no_reset"
patch   = "tests/faults/offset_pulse_no_reset.patch"
command = "make internal-checks"
says    = "still up in core reset"
