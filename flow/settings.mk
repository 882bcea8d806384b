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
export RC_TCL         = $(PLATFORM)/setRC.tcl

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

# Starting utilization: cell area of the scan netlist over the core
# less the SRAMs and their keep-outs. Outline 3:2, long side east-west.
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT      = 1.5
export FLOORPLAN_MARGIN_X    = 7.68
export FLOORPLAN_MARGIN_Y    = 7.56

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
