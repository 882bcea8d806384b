# ------------------------------------------------------------------
# place.tcl    global placement, repair and legalization
# ------------------------------------------------------------------

source flow/libraries.tcl

read_db [build_path 3_pdn.odb]

# The flow stops on an SDC object that matches nothing.
utl::redirectStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {[regexp {WARNING STA-[0-9]+[^\n]*not found} $sdc_messages unmatched]} {
    error "constraint matches nothing: $unmatched"
}

# scan_en stays free in the flow, so that its tree is buffered and the
# shift paths are repaired too. The sign-off modes hold it constant.
unset_case_analysis [get_ports scan_en]

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Signals route on Metal2 to Metal5 and reach Metal1 only at cell pins.
# TopMetal1 carries supply alone.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 are kept light, because Metal2 is the pin layer of
# the cells and the SRAMs and crowding it slows detailed routing most.
# The placer reads these figures too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------
# Ports and ties
# ------------------------------------------------------------------

# Port buffers keep the edge registers' wires short and give each pin
# one known load.
buffer_ports -inputs -outputs

# One tie cell for each load, placed next to it
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Timing-driven, because the butterfly multiplies and the SRAM read
# paths take most of the period. Routability-driven, because the lanes
# move 256 bits of SRAM data each cycle over few layers. One site of
# padding on each side keeps Metal2 pin access open. A density of 0.60
# against the 52 % start keeps each unit together without packing it.
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source flow/scan.tcl

# The flow stops on an endpoint without a constraint.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts $setup_messages
if {[regexp {Warning: [^\n]*} $setup_messages problem]} {
    error "timing setup is incomplete: $problem"
}

estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

repair_design -verbose

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
estimate_parasitics -placement

# A setup pass on the legal placement, so that the placed timing is
# judged after sizing. Hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [build_path 4_place_paths.rpt]

# Failing paths by unit, named by the first two levels of their pins
proc unit_of {pin} {
    set levels [lrange [split $pin /] 0 end-2]
    if {![llength $levels]} {
        return [expr {[string first / $pin] < 0 ? "port" : "top"}]
    }
    return [join [lrange $levels 0 1] /]
}

set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to   [unit_of [get_full_name [get_property $path endpoint]]]
    dict lappend units "$from -> $to" [get_property $path slack]
}
set summary [open [build_path 4_place_units.rpt] w]
puts $summary [format "%-44s %8s %10s %10s" "start unit -> end unit" paths "worst ns" "total ns"]
dict for {unit slacks} $units {
    puts $summary [format "%-44s %8d %10.3f %10.3f" $unit [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
close $summary

# Global route for the congestion figure only
global_route -verbose -allow_congestion \
    -congestion_report_file [build_path 4_place_congestion.rpt]

write_db [build_path 4_place.odb]

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

save_image -width 1600 [build_path 4_place.png]
