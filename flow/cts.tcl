# ------------------------------------------------------------------
# cts.tcl    clock trees, timing repair and legalization
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/figures.tcl

read_db [build_path 4_place.odb]
read_sdc $::env(SDC_FUNC)

# scan_en stays free, as in placement, so that the shift paths are
# repaired for hold too.
unset_case_analysis [get_ports scan_en]

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

source flow/trunk.tcl

# The builder grows a tree below each tap and each clock gate, and
# leaves the trunks alone. Leaf and SRAM clusters hold at most 8 sinks,
# the Liberty fanout limit. Obstruction awareness is off, because with
# it the builder moved branch buffers of the south-east corner 600 um
# away into the lane band. A buffer that lands on an SRAM is legalized
# to its edge instead.
clock_tree_synthesis \
    -clk_nets                      [join $tree_nets] \
    -sink_clustering_enable \
    -sink_clustering_size          $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter  $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size         $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
    -distance_between_buffers      $::env(CTS_BUF_DISTANCE) \
    -buf_list                      $::env(CTS_BUF_LIST) \
    -root_buf                      $::env(CTS_ROOT_BUF) \
    -apply_ndr none \
    -no_obstruction_aware \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's buffers crowd the port registers at the west edge, and the
# default search range (240 um across) left two of them without a site.
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set ::displacement {1000 1000}
detailed_placement -max_displacement $::displacement
estimate_parasitics -placement

report_cts

# The SRAM clock pins hang on long leaf wires with slow edges, so each
# gets a buffer of its own beside it, as does any other clock pin with
# a slow edge.
set slow_pins 0
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [get_property $pin slew_max] <= $::env(CTS_CLOCK_SLEW)} continue
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] ok x y
    insert_buffer -buffer_cell $::env(CTS_SLEW_CELL) -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_edge_$slow_pins -net_name clknet_edge_$slow_pins
    incr slow_pins
}
detailed_placement -max_displacement $::displacement
estimate_parasitics -placement
puts "clock pins with a buffer of their own: $slow_pins"

# ------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------

# Each tree is balanced on its own, so the branches of a clock are
# brought to its latest register branch by delay buffers at their
# start. A branch takes a buffer only when it is early by most of a
# buffer's delay, because one too many sets the insertion delay. The SRAM branches are left earlier by a set advance, because
# the SRAM inputs need about 1 ns of hold at slow and the read paths
# bind setup, while the write paths have slack to spare. The port
# branches are left earlier too, because the tag inputs' minimum delay
# of 0 ns counts from the mean arrival, and at the mean the first stage
# needed some 400 hold buffers crowded at the west edge.
proc branch_means {} {
    set times {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            if {[dict exists $::branch_of $name]} {
                dict lappend times [dict get $::branch_of $name] [expr {[dict get $corners slow] * 1e9}]
            }
        }
    }
    return [dict map {branch values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

set padding 0
for {set round 0} {$round < $::env(CTS_BRANCH_ROUNDS)} {incr round} {
    set means [branch_means]
    set latest {}
    dict for {branch mean} $means {
        set clock [lindex [split $branch /] 0]
        if {[string match *_sram $branch] || [string match */port_* $branch]} continue
        if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
            dict set latest $clock $mean
        }
    }
    set added 0
    dict for {branch mean} $means {
        puts [format "round %d branch %-32s mean %.3f ns" $round $branch $mean]
        set clock [lindex [split $branch /] 0]
        set target [dict get $latest $clock]
        if {[string match *_sram $branch]} {
            set target [expr {$target - $::env(CTS_SRAM_ADVANCE)}]
        } elseif {[string match */port_* $branch]} {
            set target [expr {$target - $::env(CTS_PORT_ADVANCE)}]
        }
        set count [expr {int(($target - $mean) / $::env(CTS_TRUNK_DELAY) + $::env(CTS_PAD_ROUNDING))}]
        set start [$block findInst [dict get $branch_start $branch]]
        lassign [$start getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins [get_pins [$start getName]/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clk_pad_$padding -net_name clknet_pad_$padding
            incr padding
            incr added
        }
    }
    if {!$added} break
    detailed_placement -max_displacement $::displacement
    estimate_parasitics -placement
}
puts "branch balance: $padding delay buffers"

# ------------------------------------------------------------------
# Port branch
# ------------------------------------------------------------------

# The builder leaves the port registers up to 0.2 ns apart. Each leaf
# net that clocks an early one is slowed towards the latest of them:
# by a smaller driver where it is a little early, or by a delay buffer
# in front of the early clock pins where it is early by more than one
# buffer delay.
proc port_latencies {ports} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[$inst getName] in $ports} {
                dict set found $inst [dict map {corner time} $corners { expr {$time * 1e9} }]
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set ports [port_registers]
set latencies [port_latencies $ports]
set latest {}
dict for {inst corners} $latencies {
    dict for {corner time} $corners {
        if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
            dict set latest $corner $time
        }
    }
}

set sizes    $::env(CTS_PORT_SIZES)
set delays   0
set resized  0
set buffered {}
for {set round 0} {$round < $::env(CTS_PORT_ROUNDS)} {incr round} {
    set early {}
    dict for {inst corners} $latencies {
        set gap [expr {[dict get $latest slow] - [dict get $corners slow]}]
        if {$gap > $::env(CTS_PORT_SPREAD)
            || [dict get $latest fast] - [dict get $corners fast] > $::env(CTS_PORT_SPREAD)} {
            set iterm [$inst findITerm CLK]
            dict lappend early [[$iterm getNet] getName] [list $iterm $gap]
        }
    }
    if {![dict size $early]} break

    set smaller {}
    dict for {name entries} $early {
        set net [$block findNet $name]
        set gap [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
        set driver [net_driver $net]
        set size [lsearch $sizes [[$driver getMaster] getName]]
        if {$gap > $::env(CTS_PORT_BUFFER_GAP) && $name ni $buffered} {
            set pins {}
            set x 0
            set y 0
            foreach entry $entries {
                set iterm [lindex $entry 0]
                lassign [$iterm getAvgXY] ok pin_x pin_y
                incr x $pin_x
                incr y $pin_y
                lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            }
            set count [llength $entries]
            insert_buffer -buffer_cell $::env(CTS_PORT_DELAY_CELL) -load_pins $pins \
                -location [list [expr {$x / double($count * $dbu)}] [expr {$y / double($count * $dbu)}]] \
                -buffer_name clk_port_$delays -net_name clknet_port_$delays
            lappend buffered clknet_port_$delays
            incr delays
        } elseif {$size > 0} {
            lappend smaller [$driver getName] [lindex $sizes [expr {$size - 1}]]
        }
    }

    # Drivers are swapped after the insertions, because insert_buffer
    # stops on the estimator's state (EST-0104) after a replace_cell.
    foreach {name master} $smaller {
        replace_cell [get_cells $name] $master
        incr resized
    }
    detailed_placement -max_displacement $::displacement
    estimate_parasitics -placement
    set latencies [port_latencies $ports]
}
puts "port branch: $delays delay buffers and $resized smaller drivers in $round rounds"

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Read again, so that the port delays count from the mean arrival of
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
write_clock_figures [build_path 5_cts_tree.rpt]
set tree_report [open [build_path 5_cts_tree.rpt] a]
puts $tree_report ""
write_slack_rows $tree_report
close $tree_report

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
repair_hold_between_clocks $::env(CTS_HOLD_MARGIN)
detailed_placement -max_displacement $::displacement
improve_placement_around_clocks

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Nets between the bands go round the SRAM rows, far longer than the
# placement estimate. A global route here gives their real lengths for
# one more repair, and the routing stage routes afresh.
source flow/layers.tcl

global_route -allow_congestion -congestion_report_file [build_path 5_cts_congestion.rpt]
estimate_parasitics -global_routing

write_clock_figures [build_path 5_cts_grt.rpt]
set grt_report [open [build_path 5_cts_grt.rpt] a]
puts $grt_report ""
write_slack_rows $grt_report
close $grt_report

# Slew and load are repaired with margin, because the detoured nets
# come out longer still once routed, and weak gates on them lost up to
# 3 ns of setup after extraction.
repair_design -slew_margin $::env(CTS_SLEW_MARGIN) -cap_margin $::env(CTS_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
repair_hold_between_clocks $::env(CTS_HOLD_MARGIN)

# Legalizing the repairs in the full tag band moved 977 small cells by
# over 50 um, up to 268 um, and setup read -4.3 ns on the placement
# estimate. Improving the placement afterwards took 8% off the wire
# length and brought setup back to +0.34 ns.
detailed_placement -max_displacement $::displacement
improve_placement_around_clocks
optimize_mirroring
check_placement -verbose

# Hold buffers by the name that repair_timing gives them
set hold_area  0.0
set hold_count 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_clock_figures [build_path 5_cts_clocks.rpt]

set summary [open [build_path 5_cts.rpt] w]
write_slack_rows $summary
puts $summary ""
puts $summary [format "%-24s %10d" "hold buffers" $hold_count]
puts $summary [format "%-24s %10.0f um2" "hold buffer area" $hold_area]
puts $summary [format "%-24s %10.0f um2" "standard cell area" $total_area]
puts $summary [format "%-24s %10.2f %%" "hold buffer share" [expr {100 * $hold_area / $total_area}]]
close $summary
puts [exec cat [build_path 5_cts.rpt]]

report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [build_path 5_cts_paths.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [build_path 5_cts_hold_paths.rpt]

write_db [build_path 5_cts.odb]
