# ------------------------------------------------------------------
# settings.mk    flow settings of the tsync macro, by stage
# ------------------------------------------------------------------

export DESIGN       = tsync
export LANES       ?= 1

export PDK_ROOT    ?= /opt/pdk
export FLOW_HOME   ?= /opt/orfs/flow
export PYTHON_EXE  ?= /opt/eda/bin/python3

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF       = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF       = $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEFS      = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export SLOW_LIB       = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB       = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYPICAL_LIB    = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export SRAM_TYPICAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export RC_TCL         = flow/rc.tcl
export PLATFORM_RC_TCL = $(PLATFORM)/setRC.tcl
export RCX_RULES      = $(PLATFORM)/IHP_rcx_patterns.rules
export GDS_FILES      = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)

# The platform's own list: clock gates are only instantiated by hand,
# and the sighold and the double-strength reset flop are barred.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

export SDC_FUNC  = constraints/tsync_func.sdc
export SDC_SHIFT = constraints/tsync_shift.sdc

# Every OpenROAD run uses this many threads, so runs repeat exactly.
export THREADS = 8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_PERIOD_PS   = 8700
export SYNTH_DRIVER_CELL = sg13g2_buf_4
export SYNTH_LOAD_FF     = 6.0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline frozen with the RTL. It was sized for 52% starting
# utilization (cell area of the scan netlist over the core less the
# SRAMs and their keep-outs) at 3:2, long side east-west, and the
# floorplan check holds each new netlist to both.
export FLOORPLAN_DIE_WIDTH   = 1676.64
export FLOORPLAN_DIE_HEIGHT  = 1122.66
export FLOORPLAN_MARGIN_X    = 7.68
export FLOORPLAN_MARGIN_Y    = 7.56
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT      = 1.5

# The floorplan stage fails where a pin differs from this table.
export FLOORPLAN_PIN_ORDER   = views/pin_order.csv

# Keep-outs around every SRAM, on the pin edge and on the others
export FLOORPLAN_KEEPOUT_PIN   = 10
export FLOORPLAN_KEEPOUT_OTHER = 20

# Channel between the FFT banks of one row, bands between the rows. The
# channel is wider than the 40 um minimum, because every net between the
# lane band and the tag band crosses the middle row there or east of it,
# and at 40 um global routing overflowed over the middle row.
export FLOORPLAN_CHANNEL   = 100
export FLOORPLAN_LANE_BAND = 320
export FLOORPLAN_TAG_BAND  = 180
export FLOORPLAN_BAND_MIN  = 120

# Edge pins: pitch of the west and east pins in Metal3 tracks
export FLOORPLAN_PIN_TRACKS = 6

# Distance from the core edge at which the tag path's first and last
# stages are put beside their pins, leaving room for the port buffers,
# and the space between registers that share a row
export FLOORPLAN_PORT_INSET = 12
export FLOORPLAN_PORT_GAP   = 4

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

export PDN_RAIL_WIDTH       = 0.44
export PDN_TOP_WIDTH        = 2.20
export PDN_TOP_PITCH        = 75.60
export PDN_TOP_OFFSET       = 13.60
export PDN_SRAM_STRAP_WIDTH = 2.00
export PDN_SRAM_STRAP_PITCH = 20.00

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PLACE_PADDING        = 1
export PLACE_SETUP_MARGIN   = 0.05

# The tag path's first and last stages are held beside their pins
# (edge) or left to the placer (free). Held at the edges, they crowded
# the tag band: global routing overflowed 181 times and binner paths
# missed setup by 1.6 ns after the tree. Left free, the per-edge port
# branches of the tree still balance them.
export PLACE_PORT_REGISTERS = free

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaf clusters of at most 8 sinks, the Liberty fanout limit. The
# builder clusters only trees of 200 sinks or more, so smaller branches
# get their leaf buffers from the trunk script. SRAM clock pins go in
# pairs, which keeps their slew low. Buffers 200 um apart on the long
# wires gave 0.18 ns less insertion delay than 100 um, at 0.19 ns of
# clock-pin slew at slow.
export CTS_CLUSTER_SIZE           = 8
export CTS_LEAF_BELOW             = 200
export CTS_LEAF_BUF               = sg13g2_buf_4
export CTS_CLUSTER_DIAMETER       = 60
export CTS_MACRO_CLUSTER_SIZE     = 2
export CTS_MACRO_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE           = 200
export CTS_BUF_LIST               = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF               = sg13g2_buf_16

# Trunks: root this far under the north row, a buffer every 200 um,
# the east pocket reached 40 um above the middle row. One trunk buffer
# adds about 0.1 ns at slow when branches are balanced.
export CTS_TRUNK_ROOT_DEPTH = 10
export CTS_TRUNK_SPACING    = 200
export CTS_TRUNK_CROSSING   = 40
export CTS_TRUNK_DELAY      = 0.10
export CTS_BRANCH_ROUNDS    = 3
export CTS_PAD_ROUNDING     = 0.3
export CTS_SRAM_ADVANCE     = 0.20
export CTS_PORT_ADVANCE     = 0.20

# Clock-pin slew at slow, about 130 ps at typical against the
# specification's 150 ps
export CTS_CLOCK_SLEW = 0.20
export CTS_SLEW_CELL  = sg13g2_buf_8

# Port registers (tag stages 1 and 4, chain ends) within 0.1 ns of each
# other, with room for routing. A buf_1 adds about 0.2 ns at slow.
export CTS_PORT_SPREAD     = 0.07
export CTS_PORT_BUFFER_GAP = 0.15
export CTS_PORT_DELAY_CELL = sg13g2_buf_1
export CTS_PORT_SIZES      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_PORT_ROUNDS     = 8

# The tree stage repairs once on placement estimates and once on a
# global route. Hold is repaired at slow and fast together, with room
# for the change from estimate to extraction. Slew and load are
# repaired to 80% of the SDC's and the cells' limits.
export CTS_SETUP_MARGIN = 0.10
export CTS_HOLD_MARGIN  = 0.08
export CTS_SLEW_MARGIN  = 20
export CTS_CAP_MARGIN   = 20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global-route capacity kept free on each layer. Metal2 and Metal3 hold
# the cell and SRAM pins. With 0.65, 0.5 and 0.15 the route after the
# tree overflowed 739 times in the middle channel and the tag band, and
# with 0.5, 0.4 and 0.1 still 70 times in the tag band once the slew
# repair had buffered the detoured nets.
export ROUTE_ADJUST_METAL2 = 0.50
export ROUTE_ADJUST_METAL3 = 0.35
export ROUTE_ADJUST_UPPER  = 0.05

# Detailed routing starts only below these. Setup reads up to 0.6 ns
# worse at global route than once extracted.
export ROUTE_OVERFLOW_MAX  = 200
export ROUTE_SETUP_FLOOR   = -0.50
export ROUTE_SETUP_MARGIN  = 0.10

export ROUTE_ANTENNA_ITERATIONS = 5
export ROUTE_ANTENNA_MARGIN     = 30
export ROUTE_ANTENNA_ROUNDS     = 2
export ROUTE_END_ITERATION      = 64

# ------------------------------------------------------------------
# Repair on the extracted routed macro
# ------------------------------------------------------------------

# Rounds of repair and incremental routing, the margins that the
# repairs aim for on the extracted wires, and the passes of diodes and
# routing after each round. One round on R10 (with its SDC, before the
# 1.0 ns transition limit) took setup at slow from -1.130 to +0.085 ns
# and needed three such passes. A round runs only while a miss is left.
export ECO_ROUNDS         = 2
export ECO_SLEW_MARGIN    = 20
export ECO_CAP_MARGIN     = 20
export ECO_SETUP_MARGIN   = 0.05
export ECO_HOLD_MARGIN    = 0.05
export ECO_ANTENNA_ROUNDS = 4
# A net whose routed wire breaks a slew or load limit gets one buffer
# where the wire shows the fault (flow/eco.tcl), driving the loads
# within the radius (um) of the pin over its limit.
export ECO_PIN_BUFFER     = sg13g2_buf_8
export ECO_PIN_RADIUS     = 40
# Buffers on the worst ECO_SIZE_PATHS failing paths whose output slew is
# over ECO_SIZE_SLEW (ns) on the extracted wires get ECO_SIZE_BUFFER.
export ECO_SIZE_PATHS     = 100
export ECO_SIZE_SLEW      = 0.25
export ECO_SIZE_BUFFER    = sg13g2_buf_8

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill cells only, no decap
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Capacitance scale of each corner on the nominal extraction
export FINAL_RC_SCALE = slow 1.12 fast 0.88

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# Placeholder cells of the SRAM views, empty in the kit's GDS
export GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
