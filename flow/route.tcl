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

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin
# access only. TopMetal1 carries supply alone, and TopMetal2 belongs to
# the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 are kept light, because they hold the pins of the
# cells and the SRAMs and crowding them slows detailed routing most.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_ADJUST_UPPER)

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The overflow is read from the router's final congestion table.
proc route_globally {args} {
    utl::redirectStringBegin
    global_route {*}$args
    set messages [utl::redirectStringEnd]
    puts $messages
    set tables [regexp -all -inline {\nTotal +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +([0-9]+)} $messages]
    if {![llength $tables]} {
        error "global route printed no congestion table"
    }
    return [lindex $tables end]
}

set overflow [route_globally -allow_congestion -verbose \
    -congestion_report_file [build_path 6_route_congestion.rpt]]

estimate_parasitics -global_routing

set report [open [build_path 6_route_grt.rpt] w]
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
    -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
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
