# ------------------------------------------------------------------
# tsync_shift.sdc    scan shift mode constraints
# ------------------------------------------------------------------

# The tester drives both clocks from one 20 MHz source, so they are
# related in shift mode and the chains cross between them on latches.
set shift_period 50.0
set core_period  8.70

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]

# Slew limit on every net, clocks included, well inside the cells'
# characterized range. Long nets are then buffered before routing
# rather than found slow once extracted.
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode holds the scan enable high, so every flop takes its scan
# input, the clock gates are open and the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# In shift mode every input, the tag and ring ports too, is driven as the
# specification's default port, from a buf_4.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Scan ports and tag bus on clk_core
# ------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]

set_input_delay  {*}$core_edge -max 3.5 [get_ports {scan_in* tag_in_*}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in* tag_in_*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {scan_out* tag_out_*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out* tag_out_*}]

# The tester settles scan_en a shift period ahead of the capture edge,
# so it counts from the clock edge.
set_input_delay  {*}$core_edge -max 0.0 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_en]

# ------------------------------------------------------------------
# Register ring on clk_ring
# ------------------------------------------------------------------

set ring_edge [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_edge -max 18.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0  [get_ports ring_out_*]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The reset pins assert asynchronously and are released through a
# two-flop synchronizer, so only the wire to the synchronizers is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
# The reset pins have no clock at the boundary, so hold does not apply.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
