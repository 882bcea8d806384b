# ------------------------------------------------------------------
# tsync_func.sdc    functional mode constraints
# ------------------------------------------------------------------

set core_period 8.70
set ring_period 40.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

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

# Functional mode holds the scan enable low, so the scan flops take their
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {tag_in_* ring_in_*}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Tag bus and scan ports on clk_core
# ------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers. The minimum
# of 0 leaves the abutted hop its launching clock-to-output as hold margin.
set core_edge [at_mean_arrival clk_core]

set_input_delay  {*}$core_edge -max 3.5 [get_ports {tag_in_* scan_in*}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {tag_in_* scan_in*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {tag_out_* scan_out*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {tag_out_* scan_out*}]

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
# Crossings and resets
# ------------------------------------------------------------------

# The ring node and the register file exchange a four-phase handshake
# through two-flop synchronizers, and the data stays stable while the
# request is up. The ring side launches its held address and data on
# the edge that raises the request, and the core uses them only in the
# cycle after the request has passed both synchronizer flops, so they
# have two clk_core periods, including the core's read multiplexer and
# write-rule logic. Hold does not apply.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The acknowledge, read data and result go back the same way, and the
# ring side takes them after its own two synchronizer flops, at least a
# clk_ring period later; one clk_core period keeps them well inside.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The reset pins assert asynchronously and are released through a
# two-flop synchronizer, so only the wire to the synchronizers is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
# The reset pins have no clock at the boundary, so hold does not apply.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
