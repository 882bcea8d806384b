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
# Strip east of the twiddle table
# ------------------------------------------------------------------

# The rows between the twiddle table's east keep-out and the core edge
# are closed before global placement. Nets of cells there could leave
# the strip only over the table, where Metal5 alone is free: global
# routing overflowed there, and once the strip was closed after
# placement, legalization could not find room for nine of its cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set twiddle ""
foreach inst [$block getInsts] {
    if {[string match *u_twiddle/u_macro [string map {\\ ""} [$inst getName]]]} {
        set twiddle $inst
    }
}
if {$twiddle eq ""} {
    error "no twiddle table in the database"
}
set box  [$twiddle getBBox]
set core [$block getCoreArea]
set strip_west [expr {[$box xMax] + round($::env(FLOORPLAN_KEEPOUT_OTHER) * $dbu)}]
if {$strip_west < [$core xMax]} {
    odb::dbBlockage_create $block $strip_west [expr {[$box yMin] - round($::env(FLOORPLAN_KEEPOUT_OTHER) * $dbu)}] \
        [$core xMax] [$core yMax]
}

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
# Tag port registers
# ------------------------------------------------------------------

# The first and last stages of the tag path are set on legal sites
# beside their pins on the west and east edges and held there while the
# placer runs. Left free, the placer put most first-stage registers in
# the middle of the die, and the port branch of the clock tree spread
# over 370 um. Moved to the edges after placement, they crowded the tag
# band until legalization failed. The placer's own regions made it
# diverge.
proc rows_at {x} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax]} {
            dict set rows [$box yMin] $row
        }
    }
    return $rows
}

proc hold_at_pins {stage prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set inset [expr {round($::env(FLOORPLAN_PORT_INSET) * $dbu)}]
    set gap   [expr {round($::env(FLOORPLAN_PORT_GAP) * $dbu)}]

    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp "^u_tag_path/${stage}_(\[a-z\]+)(\\\[\[0-9\]+\\\])?\\\$_DFF" $name -> field index]} continue
        set bterm [$block findBTerm ${prefix}_$field$index]
        if {$bterm eq "NULL"} {
            error "no port ${prefix}_$field$index for $name"
        }
        lappend registers [list $inst [[$bterm getBBox] yCenter] [[$bterm getBBox] xCenter]]
    }
    if {![llength $registers]} {
        error "no register of $stage"
    }

    # Each register takes the row nearest its pin, and registers that
    # share a row stand side by side away from the edge.
    set west [expr {[lindex $registers 0 2] < [$core xCenter]}]
    set edge_x [expr {$west ? [$core xMin] + $inset : [$core xMax] - $inset}]
    set rows [rows_at $edge_x]
    set next {}
    foreach entry [lsort -real -index 1 $registers] {
        lassign $entry inst pin_y
        set master [$inst getMaster]
        set best ""
        dict for {row_y row} $rows {
            if {$best eq "" || abs($row_y + [$master getHeight] / 2 - $pin_y) < abs($best + [$master getHeight] / 2 - $pin_y)} {
                set best $row_y
            }
        }
        set row [dict get $rows $best]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        if {![dict exists $next $best]} {
            dict set next $best $edge_x
        }
        set x [dict get $next $best]
        if {$west} {
            set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
            dict set next $best [expr {$x + [$master getWidth] + $gap}]
        } else {
            set x [expr {$origin + (($x - [$master getWidth] - $origin) / $site) * $site}]
            dict set next $best [expr {$x - $gap}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $best
        $inst setPlacementStatus FIRM
    }
    puts "$stage: [llength $registers] registers held beside their pins"
    return [lmap entry $registers { lindex $entry 0 }]
}

set port_registers {}
if {$::env(PLACE_PORT_REGISTERS) eq "edge"} {
    set port_registers [concat [hold_at_pins stage1 tag_in] [hold_at_pins out tag_out]]
}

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

foreach inst $port_registers {
    $inst setPlacementStatus PLACED
}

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
improve_placement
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
