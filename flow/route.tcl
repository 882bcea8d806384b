# ------------------------------------------------------------------
# route.tcl    global route, antenna repair and detailed route
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/figures.tcl

read_db [build_path 5_cts.odb]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source flow/layers.tcl

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The overflow is read from the router's final congestion table. An
# incremental route prints none, and -1 stands for that.
proc route_globally {args} {
    utl::redirectStringBegin
    set failed [catch {global_route {*}$args} problem]
    set messages [utl::redirectStringEnd]
    puts $messages
    if {$failed} {
        error $problem
    }
    set tables [regexp -all -inline {\nTotal +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +([0-9]+)} $messages]
    if {![llength $tables]} {
        if {"-end_incremental" in $args} { return -1 }
        error "global route printed no congestion table"
    }
    return [lindex $tables end]
}

set overflow [route_globally -allow_congestion -verbose \
    -congestion_report_file [build_path 6_route_congestion.rpt]]

estimate_parasitics -global_routing

set report [open [build_path 6_route_grt.rpt] w]
puts $report "global route"
puts $report [format "%-24s %10d" "global route overflow" $overflow]
write_slack_rows $report

# Slew, load, setup and hold misses on the routed lengths are repaired
# here, and only the nets that change are routed again.
# With the incremental route started ahead of the repairs, one pass of
# repair_design ran for over 15 minutes, so the repairs come first and
# the resizer keeps their nets' routes itself.
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
repair_design -slew_margin $::env(CTS_SLEW_MARGIN) -cap_margin $::env(CTS_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
repair_hold_between_clocks $::env(CTS_HOLD_MARGIN)

# A wider search than the default 240 um, as in the tree stage, and the
# wire length that legalization costs won back
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
improve_placement_around_clocks
# The incremental route takes no report file: given one, it wrote
# files under unreadable names in the working folder.
set rerouted [route_globally -end_incremental -allow_congestion]
if {$rerouted >= 0} { set overflow $rerouted }
estimate_parasitics -global_routing

puts $report "\nafter repair"
puts $report [format "%-24s %10d" "global route overflow" $overflow]
write_slack_rows $report
close $report
puts [exec cat [build_path 6_route_grt.rpt]]
write_clock_figures [build_path 6_route_grt_clocks.rpt]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [build_path 6_route_grt_paths.rpt]

# Detailed routing starts only from a clean global route with setup
# nearly met, because either miss costs more to mend afterwards.
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$overflow > $::env(ROUTE_OVERFLOW_MAX) || $setup_wns < $::env(ROUTE_SETUP_FLOOR)} {
    write_db [build_path 6_route_grt.odb]
    error [format "global route not clean enough for detailed routing: overflow %d, setup wns %.3f ns" \
        $overflow $setup_wns]
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations $::env(ROUTE_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) -allow_congestion
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
    -output_drc [build_path 6_route_drc.rpt] \
    -output_maze [build_path 6_route_maze.log] \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1

# Antennas left after routing get diodes, and the router mends the
# wires around them.
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) -allow_congestion
    check_placement -verbose
    global_connect
    detailed_route \
        -output_drc [build_path 6_route_drc.rpt] \
        -output_maze [build_path 6_route_maze.log] \
        -drc_report_iter_step 5 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
    set antenna_nets [check_antennas]
}
set antenna_nets [check_antennas -report_file [build_path 6_route_antennas.rpt]]

# Router markers, one "violation type" line each
set markers 0
if {[file exists [build_path 6_route_drc.rpt]]} {
    set markers [regexp -all {violation type} [exec cat [build_path 6_route_drc.rpt]]]
}

set report [open [build_path 6_route.rpt] w]
puts $report [format "%-24s %10d" "global route overflow" $overflow]
puts $report [format "%-24s %10d" "router markers" $markers]
puts $report [format "%-24s %10d" "antenna nets" $antenna_nets]
close $report
puts [exec cat [build_path 6_route.rpt]]

write_db [build_path 6_route.odb]
