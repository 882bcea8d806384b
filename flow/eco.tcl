# ------------------------------------------------------------------
# eco.tcl    repair on extracted parasitics of the routed macro
# ------------------------------------------------------------------

# Detailed routing detours some nets round the SRAM rows further than
# global routing planned, and their slew, load and setup are only known
# once extracted. This stage extracts the routed wires, repairs design
# rules, setup and hold (hold between the clocks too, as shift mode times
# it), legalizes the new and resized cells, and routes again only the
# nets that these changes touched. It repeats while a round changed
# something and misses remain, up to ECO_ROUNDS times.

source flow/libraries.tcl
source flow/figures.tcl

read_db [build_path 6_route.odb]
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source flow/layers.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------

# A net's signature lists each of its pins with the cell's master,
# location and orientation. A net whose signature changes in a round
# has lost its wiring's fit, and its wires are destroyed so that the
# incremental global route and the detailed router route it afresh.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# ------------------------------------------------------------------
# Misses on the extracted wires
# ------------------------------------------------------------------

# The fanout count is left out, because sta::max_fanout_violation_count
# crashed on this database. Fanout is fixed by placement and synthesis,
# and sign-off checks it.
proc design_rule_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc write_round {stream title} {
    puts $stream $title
    write_slack_rows $stream
    puts $stream [format "%-24s %10d" "slew misses" [sta::max_slew_violation_count]]
    puts $stream [format "%-24s %10d" "capacitance misses" [sta::max_capacitance_violation_count]]
    puts $stream ""
    flush $stream
}

proc timing_met {} {
    return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 \
        && [design_rule_misses] == 0}]
}

proc route_details {} {
    detailed_route \
        -output_drc [build_path 6_eco_drc.rpt] \
        -output_maze [build_path 6_eco_maze.log] \
        -drc_report_iter_step 5 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Extraction rewrites each net's wire in place as one ordered tree and
# drops the router's patches. The router misreads a jog just ahead of an
# extended point on a pin edge in that form as a diagonal (DRT-1010),
# which hits about 1,950 nets at the SRAM and port pins. Each routed
# wire is therefore kept as the net's global wire during extraction and
# put back afterwards.
proc extract_routed {name} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            [odb::dbWire_create $net 1] append $wire
        }
    }
    read_extracted_parasitics $name
    foreach net [$block getNets] {
        set copy [$net getGlobalWire]
        if {$copy eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
    }
}

# ------------------------------------------------------------------
# Buffers at the pins over a rule
# ------------------------------------------------------------------

# repair_design finds the slew and load misses on the extracted wires,
# but plans its buffers on straight wires and the platform's wire
# values. On R15 it judged 14 of its misses mended that were still over
# once routed, most on long nets into SRAM pins and one SRAM output with
# 163 fF on 64. Such a net therefore gets one buffer where the routed
# wire shows the fault, ahead of repair_design:
#   - a driver over its own slew or load limit gets the buffer at its
#     pin, driving every load;
#   - a load over its slew limit, with the driver within its own, gets
#     it halfway along, driving the loads within ECO_PIN_RADIUS of it;
#   - a tie cell's load over its limit gets the tie moved beside it.
# Nets of the clock tree are left to the tree. A new net's name differs
# from its buffer's: given one name, the SPEF held a net and a cell
# under it, and sign-off found those nets without parasitics.
proc rule_miss_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
            error "unparsed rule line: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}

proc sta_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc buffer_rule_misses {stream} {
    set missing {}
    foreach name [rule_miss_pins] {
        if {[string first / $name] < 0} continue
        lappend missing [sta::sta_to_db_pin [get_pins $name]]
    }

    # The plan is made on the nets as they stand, before any buffer goes
    # in, and is kept in order of pin names: ordered by object handles it
    # changed from run to run, and so did the macro.
    set at_driver [dict create]
    set halfway [dict create]
    set moved 0
    foreach iterm $missing {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "" || [string match clk* [[$driver getInst] getName]]} continue

        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            # One tie cell a load, so the tie itself moves to the pin.
            lassign [iterm_point $iterm] x y
            set tie [$driver getInst]
            $tie setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
            lappend ::eco_free [$tie getName]
            incr moved
            puts $stream [format "  tie %s moved to %s" [$tie getName] [sta_pin_name $iterm]]
        } elseif {[$iterm isOutputSignal]} {
            dict set at_driver [sta_pin_name $driver] $driver
        } else {
            dict lappend halfway $driver $iterm
        }
    }

    set added 0
    foreach name [lsort [dict keys $at_driver]] {
        set driver [dict get $at_driver $name]
        lassign [iterm_point $driver] x y
        insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets [[$driver getNet] getName]] \
            -location [list $x $y] -buffer_name eco_rule -net_name eco_rule_net
        incr added
        puts $stream [format "  buffer at driver %s" [sta_pin_name $driver]]
    }
    dict for {driver iterms} $halfway {
        if {[dict exists $at_driver [sta_pin_name $driver]]} continue
        lassign [iterm_point $driver] driver_x driver_y
        set covered {}
        foreach iterm $iterms {
            if {$iterm in $covered} continue
            lassign [iterm_point $iterm] x y
            set net [$iterm getNet]
            set loads {}
            foreach other [$net getITerms] {
                if {$other eq $driver || ![$other isInputSignal] || $other in $covered} continue
                lassign [iterm_point $other] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) <= $::env(ECO_PIN_RADIUS)} {
                    lappend loads [get_pins [sta_pin_name $other]]
                    lappend covered $other
                }
            }
            insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets [$net getName]] -load_pins $loads \
                -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
                -buffer_name eco_rule -net_name eco_rule_net
            incr added
            puts $stream [format "  buffer halfway to %s, %d loads" [sta_pin_name $iterm] [llength $loads]]
        }
    }
    puts $stream [format "rule misses: %d pins, %d buffers added, %d ties moved" [llength $missing] $added $moved]
    flush $stream
}

# ------------------------------------------------------------------
# Buffers on failing paths
# ------------------------------------------------------------------

# A net that goes round an SRAM is far longer once routed than its
# placement estimate: on R16's worst path (u_regs/valid_shift[0] to
# u_fft/u_peak/peak_valid, -0.298 ns at slow) the nets across
# u_fft_bank2 extracted at 0.24 to 0.32 pF where placement gave 0.06 to
# 0.09 pF. repair_timing estimates a net that it changes from placement,
# so after one buffer resized it judged that path met and stopped. Each
# buffer on a failing path whose output slew on the extracted wires is
# over ECO_SIZE_SLEW is therefore given ECO_SIZE_BUFFER first, from the
# extracted figures alone.
proc size_slow_buffers {stream} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(ECO_SIZE_PATHS) \
                      -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {[get_property $pin slew_max] < $::env(ECO_SIZE_SLEW)} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> drive]
                || $drive >= [regsub {^sg13g2_buf_} $::env(ECO_SIZE_BUFFER) ""]} continue
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst getName] in $sized} continue
            set slew [get_property $pin slew_max]
            replace_cell $cell $::env(ECO_SIZE_BUFFER)
            lappend sized [$inst getName]
            lappend ::eco_free [$inst getName]
            puts $stream [format "  %s %s to %s, output slew %.3f ns" [get_full_name $cell] $master \
                $::env(ECO_SIZE_BUFFER) $slew]
        }
    }
    puts $stream [format "buffers on failing paths sized: %d" [llength $sized]]
    flush $stream
}

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

set report [open [build_path 6_eco.rpt] w]
write_db [build_path 6_eco.odb]
extract_routed 6_eco_in
write_round $report "routed, extracted"

set antenna_nets [check_antennas]
for {set round 1} {$round <= $::env(ECO_ROUNDS) && (![timing_met] || $antenna_nets)} {incr round} {
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The repairs would time the nets that they change without any wire
    # (EST-0027), and so gave a buf_1 400 um of load. Those nets are
    # estimated from placement, and every other net keeps its extraction.
    set ::eco_free {}
    # The incremental route tracks only what changes after it starts: the
    # buffers at the rule misses went in ahead of it in a trial on R15,
    # and two of their nets were never routed (opens in LVS).
    est::set_parasitics_src placement
    global_route -start_incremental
    size_slow_buffers $report
    buffer_rule_misses $report
    set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    repair_hold_between_clocks $::env(ECO_HOLD_MARGIN)
    # Only new and resized cells are legalized. With every cell free, the
    # buffers of the first round on R15 pushed small cells of the full tag
    # band up to 200 um away, and setup at slow went from +0.644 to -2.327
    # ns. A wider search than the default 240 um, as in the tree stage.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName] && $name ni $::eco_free} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {1000 1000}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed [changed_nets $before [net_signatures]]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    global_connect
    puts $report [format "round %d: %d nets routed again" $round [llength $changed]]
    flush $report

    if {[llength $changed]} {
        route_details
        set antenna_nets [check_antennas]
    }

    # New and rerouted nets may break an antenna rule, and one left from
    # the routing stage gets its diode here.
    for {set pass 0} {$antenna_nets && $pass < $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) -allow_congestion
        check_placement -verbose
        global_connect
        route_details
        set antenna_nets [check_antennas]
    }

    write_db [build_path 6_eco.odb]
    extract_routed 6_eco_in
    write_round $report "after round $round, extracted"
    if {[llength $changed] == 0} {
        break
    }
}

# A signal net with pins on two or more cells and no wire was left out
# of routing, which neither the router nor the antenna check reports.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

set antenna_nets [check_antennas -report_file [build_path 6_eco_antennas.rpt]]
set unrouted [unrouted_nets]
puts $report [format "%-24s %10d" "unrouted nets" [llength $unrouted]]
if {[llength $unrouted]} {
    close $report
    error "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}
set markers 0
if {[file exists [build_path 6_eco_drc.rpt]]} {
    set markers [regexp -all {violation type} [exec cat [build_path 6_eco_drc.rpt]]]
}
puts $report [format "%-24s %10d" "router markers" $markers]
puts $report [format "%-24s %10d" "antenna nets" $antenna_nets]
close $report
puts [exec cat [build_path 6_eco.rpt]]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [build_path 6_eco_paths.rpt]
report_check_types -max_slew -max_capacitance -violators > [build_path 6_eco_rules.rpt]
