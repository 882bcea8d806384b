# ------------------------------------------------------------------
# eco1.tcl    source-mask patch placed and routed on release 1.0
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/figures.tcl

set start $::env(ECO1_START)
set openroad "openroad -no_init -no_splash -exit"

# ------------------------------------------------------------------
# Cone patch
# ------------------------------------------------------------------

# Both netlists are listed by a session of their own, since the new one
# is linked from Verilog.
exec env ECO_DUMP_DB=$start ECO_DUMP_OUT=[build_path eco1_start.dump] \
    {*}$openroad flow/eco1_dump.tcl > [build_path eco1_dump_start.log] 2>@1
exec env ECO_DUMP_NETLIST=[build_path 1_synth.v] ECO_DUMP_OUT=[build_path eco1_synth.dump] \
    {*}$openroad flow/eco1_dump.tcl > [build_path eco1_dump_synth.log] 2>@1
puts [exec python3 flow/eco1_cones.py [build_path eco1_start.dump] [build_path eco1_synth.dump] \
    [build_path eco1_patch.tcl] [build_path eco1_cones.rpt] $::env(SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)]

read_db $start
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source flow/layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]



# Fill goes, and the finishing stage places it again.
remove_fillers

# ------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------

# A net's signature lists each of its pins with the cell's master and
# place. The nets whose signature the patch changes lose their wires.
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

# Chain lengths, traced from each input port. From a register output
# the search goes through buffers and lockup latches to the next scan
# input or to the output port.
proc next_scan_stage {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" && $pin eq "D"} {
                lappend queue [[$inst findITerm Q] getNet]
            } elseif {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

proc chain_length {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    while {1} {
        set found [next_scan_stage $net]
        if {[llength $found] != 1} {
            error "scan chain $index branches or ends after $length registers: $found"
        }
        if {$found eq "port"} {
            return $length
        }
        incr length
        set net [[$found findITerm Q] getNet]
        if {$length > 100000} {
            error "scan chain $index loops"
        }
    }
}

foreach index {0 1 2 3} {
    set chain_before($index) [chain_length $index]
}

set before [net_signatures]

# The incremental route follows every change from here on.
global_route -start_incremental

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

set added {}
set removed 0
set new_flops {}

proc add_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name of $master could not be made"
    }
    lappend ::added $inst
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend ::new_flops $inst
    }
}

proc add_net {name} {
    odb::dbNet_create $::block $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the patch names a cell $name that the database lacks"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the patch names a net $name that the database lacks"
    }
    return $net
}

proc connect {cell pin net} {
    [[find_inst $cell] findITerm $pin] connect [find_net $net]
}

proc disconnect {cell pin} {
    [[find_inst $cell] findITerm $pin] disconnect
}

proc remove_cell {cell} {
    odb::dbInst_destroy [find_inst $cell]
    incr ::removed
}

proc remove_net {net} {
    odb::dbNet_destroy [find_net $net]
}

proc clock_peers {cell pin peers} {
    set ::clock_peers([find_inst $cell]) [list $pin $peers]
}

source [build_path eco1_patch.tcl]
global_connect

# ------------------------------------------------------------------
# Planned places
# ------------------------------------------------------------------

# Each new cell is planned where its nets' half-perimeter wire length is
# least given the places of the others: for each of its nets the box of
# the net's other pins is taken, and the cell goes to the middle of the
# median range of those boxes' edges, in x and y apart. The new cells'
# plans are found by rounds over the patch, each using the latest plans.
# Clock and scan pins are left out. A plan at the mean of the pins
# instead pulled a cone that fans in from registers at the east end of
# the tag band (the tag path's source IDs and the source registers) and
# drives one net to the binner at the west end into the middle of the
# band: the new mask registers stood 600 um from the gates they feed,
# and R21 missed setup at slow by 4.5 ns on such paths. Each load pin
# counts ECO1_LOAD_WEIGHT times.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc median_range_middle {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set low [lindex $values [expr {($count - 1) / 2}]]
    set high [lindex $values [expr {$count / 2}]]
    return [expr {($low + $high) / 2.0}]
}

foreach inst $added {
    set planned($inst) {}
}
for {set round 0} {$round < 20} {incr round} {
    set change 0.0
    foreach inst $added {
        set edges_x {}
        set edges_y {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            if {[llength [$net getITerms]] > 40} continue
            set weight [expr {[$iterm isOutputSignal] ? $::env(ECO1_LOAD_WEIGHT) : 1}]
            set box {}
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[info exists planned($cell)]} {
                    if {$planned($cell) eq {}} continue
                    lassign $planned($cell) x y
                } else {
                    lassign [pin_point $other] x y
                }
                if {$box eq {}} {
                    set box [list $x $y $x $y]
                } else {
                    lassign $box x0 y0 x1 y1
                    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
                }
            }
            if {$box eq {}} continue
            lassign $box x0 y0 x1 y1
            for {set copy 0} {$copy < $weight} {incr copy} {
                lappend edges_x $x0 $x1
                lappend edges_y $y0 $y1
            }
        }
        if {[llength $edges_x]} {
            set plan [list [median_range_middle $edges_x] [median_range_middle $edges_y]]
            if {$planned($inst) ne {}} {
                lassign $planned($inst) old_x old_y
                set change [expr {$change + abs([lindex $plan 0] - $old_x) + abs([lindex $plan 1] - $old_y)}]
            }
            set planned($inst) $plan
        }
    }
    puts [format "plan round %d: plans moved %.1f um in all" $round [expr {$change / [$block getDbUnitsPerMicron]}]]
}

# A plan that falls on an SRAM or its keep-out moves to the nearest edge
# of that blockage, so that the plan is a place that rows can hold.
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
proc placeable {point} {
    lassign $point x y
    set core $::core
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set inside 0
        foreach box $::blocked {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set inside 1
            set moves [list [list [expr {$x0 - 1}] $y [expr {$x - $x0}]] [list [expr {$x1 + 1}] $y [expr {$x1 - $x}]] \
                [list $x [expr {$y0 - 1}] [expr {$y - $y0}]] [list $x [expr {$y1 + 1}] [expr {$y1 - $y}]]]
            set moves [lsort -real -index 2 $moves]
            foreach move $moves {
                lassign $move next_x next_y
                if {$next_x >= [$core xMin] && $next_x <= [$core xMax] && $next_y >= [$core yMin] && $next_y <= [$core yMax]} {
                    break
                }
            }
            set x $next_x
            set y $next_y
        }
        if {!$inside} break
    }
    return [list $x $y]
}

set units [$block getDbUnitsPerMicron]
proc set_at_plan {inst} {
    lassign $::planned($inst) x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
}

foreach inst $added {
    if {$planned($inst) eq {}} {
        error "new cell [$inst getName] connects no placed cell"
    }
    set planned($inst) [placeable $planned($inst)]
}

# The new registers are 16.8 um wide, and gaps that wide are rare in the
# tag band: in a trial with these plans the legalizer found none within
# 500 um for three of them. They get room beside their plans first
# (flow/eco1_room.tcl). The legalizer also places cells that have no
# place yet, so the other new cells wait, held, inside the first SRAM's
# outline, where no row runs.
source flow/eco1_room.tcl
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places $inst [$inst getLocation]
}
set register_targets [dict create]
foreach inst $new_flops {
    set_at_plan $inst
    dict set register_targets $inst $planned($inst)
}
set waiting_place ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set waiting_place [list [expr {[$box xMin] + 10 * $units}] [expr {[$box yMin] + 10 * $units}]]
        break
    }
}
foreach inst $added {
    if {$inst ni $new_flops} {
        $inst setLocation {*}$waiting_place
        $inst setPlacementStatus LOCKED
    }
}
set register_room [eco1_make_room $register_targets $added 1]
foreach inst $added {
    if {$inst ni $new_flops} {
        set_at_plan $inst
    }
}

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

# Only the new cells move. The sweep left the room of the old cones
# free, next to the logic that the new ones join.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists planned($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(ECO1_PADDING) -right $::env(ECO1_PADDING)
detailed_placement -max_displacement {500 500}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose


# Distance of each new cell from its planned place, centre to centre
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set units [$block getDbUnitsPerMicron]
proc plan_distance {inst} {
    lassign $::planned($inst) x y
    lassign [inst_center $inst] center_x center_y
    return [expr {(abs($center_x - $x) + abs($center_y - $y)) / $::units}]
}

proc far_cells {} {
    set cells {}
    foreach inst $::added {
        if {[plan_distance $inst] > $::env(ECO1_FAR)} {
            lappend cells $inst
        }
    }
    return $cells
}

# ------------------------------------------------------------------
# Room for far cells
# ------------------------------------------------------------------

# A cell still over ECO1_FAR um from its plan gets room beside it
# (flow/eco1_room.tcl). Registers, clock cells, ties, macros and the
# other new cells stay; each logic cell that steps aside is listed in the
# report.
set far_first [llength [far_cells]]
set targets [dict create]
foreach inst $added {
    dict set targets $inst $planned($inst)
}
set room [eco1_make_room $targets $added]
set room_failed [expr {[dict get $register_room failed] || [dict get $room failed]}]
set moved {}
dict for {inst location} $start_places {
    if {[info exists planned($inst)] || $location eq [$inst getLocation]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moved [list [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]]
}
set moved [lsort -index 0 $moved]
check_placement -verbose

set report [open [build_path 6_eco1_place.rpt] w]
puts $report [format "%-52s %-18s %10s %10s %10s" cell master planned_x planned_y distance]
set distances {}
foreach inst $added {
    lassign $planned($inst) x y
    set distance [plan_distance $inst]
    lappend distances $distance
    puts $report [format "%-52s %-18s %10.2f %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $units}] [expr {$y / $units}] $distance]
}
puts $report ""
puts $report [format "%-52s %10s" "cell moved to make room" distance]
foreach entry $moved {
    puts $report [format "%-52s %10.2f" {*}$entry]
}
set distances [lsort -real $distances]
set count [llength $distances]
puts $report ""
puts $report [format "%-36s %10d" "cells added" $count]
puts $report [format "%-36s %10d" "cells removed" $removed]
puts $report [format "%-36s %10d" "cells moved" [llength $moved]]
puts $report [format "%-36s %10s" "room pass" [expr {$room_failed ? "failed, undone" : "done"}]]
puts $report [format "%-36s %10.2f" "median distance (um)" [lindex $distances [expr {$count / 2}]]]
puts $report [format "%-36s %10.2f" "largest distance (um)" [lindex $distances end]]
puts $report [format "%-36s %10d" "cells over $::env(ECO1_FAR) um, first pass" $far_first]
puts $report [format "%-36s %10d" "cells over $::env(ECO1_FAR) um" [llength [far_cells]]]
close $report
puts [exec tail -n 7 [build_path 6_eco1_place.rpt]]

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# The leaves near the new registers hold their eight sinks, and the
# nearest ones with room lay 114 to 352 um away on a trial. The new
# registers therefore get leaves of their own: groups of up to
# CTS_CLUSTER_SIZE, each on a copy of the nearest leaf buffer of their
# clock, driven from that buffer's own input net where it has room.

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set clock_report {}
set clock_cells {}
if {[llength $new_flops]} {
    lassign $clock_peers([lindex $new_flops 0]) pin peers
    set leaf_buffers [dict create]
    foreach name $peers {
        set peer [find_inst $name]
        if {[$peer findITerm SCD] eq "NULL"} continue
        set net [[$peer findITerm $pin] getNet]
        if {$net eq "NULL" || [string match *port* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaf_buffers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }

    set flops [lsort -real -index 1 [lmap inst $new_flops {list $inst {*}[inst_center $inst]}]]
    set groups [expr {int(ceil([llength $flops] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $flops] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]

        set best ""
        foreach name [lsort [dict keys $leaf_buffers]] {
            set buffer [dict get $leaf_buffers $name]
            set input [[$buffer findITerm A] getNet]
            if {[loads_of $input] >= $::env(CTS_CLUSTER_SIZE)} continue
            lassign [inst_center $buffer] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no leaf buffer with room on its input net for the new registers"
        }
        set leaf [odb::dbInst_create $block [$best getMaster] "eco1_clock_leaf_$group"]
        set net [odb::dbNet_create $block "eco1_clock_net_$group"]
        $net setSigType CLOCK
        [$leaf findITerm A] connect [[$best findITerm A] getNet]
        [$leaf findITerm X] connect $net
        foreach entry $members {
            [[lindex $entry 0] findITerm $pin] connect $net
        }
        set width [[$leaf getMaster] getWidth]
        set height [[$leaf getMaster] getHeight]
        $leaf setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
        $leaf setPlacementStatus PLACED
        set planned($leaf) [list $x $y]
        lappend added $leaf
        lappend clock_cells $leaf
        lappend clock_report [format "  %-24s %2d registers, copy of %-44s %8.1f um from it" [$leaf getName] \
            [llength $members] [$best getName] [expr {$best_distance / $units}]]
    }

    # The leaf buffers alone are legalized now.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clock_cells} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {500 500}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach leaf $clock_cells {
        lappend clock_report [format "  %-24s legalized %.1f um from the mean of its registers" [$leaf getName] \
            [plan_distance $leaf]]
    }
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The new registers form one segment, spliced between two neighbouring
# registers of their clock whose link is a plain wire. Synchronizer
# stages and the chain ends are not split.
proc scan_successor {inst} {
    if {[$inst findITerm SCD] eq "NULL"} {
        return ""
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set successor ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor [$iterm getInst]
        }
    }
    return $successor
}

set splice ""
if {[llength $new_flops]} {
    set peers [lindex $clock_peers([lindex $new_flops 0]) 1]
    set peer_set [dict create]
    foreach name $peers {
        dict set peer_set $name 1
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $new_flops {
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $new_flops]}]
    set center_y [expr {$sum_y / [llength $new_flops]}]

    set head ""
    foreach name [lsort $peers] {
        if {[string match *_stage* $name]} continue
        set inst [find_inst $name]
        set successor [scan_successor $inst]
        if {$successor eq "" || ![dict exists $peer_set [$successor getName]]} continue
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$head eq "" || $distance < $head_distance} {
            set head $inst
            set tail $successor
            set head_distance $distance
        }
    }
    if {$head eq ""} {
        error "no scan link to splice the new registers into"
    }

    # Nearest neighbour order from the head
    set order {}
    set left $new_flops
    set point [inst_center $head]
    while {[llength $left]} {
        set best ""
        foreach inst $left {
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set point [inst_center $best]
    }

    set scan_enable [[$head findITerm SCE] getNet]
    [$tail findITerm SCD] disconnect
    set previous $head
    foreach inst [concat $order [list $tail]] {
        set net [[$previous findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$previous getName]_Q"]
            [$previous findITerm Q] connect $net
        }
        [$inst findITerm SCD] connect $net
        if {$inst ne $tail} {
            [$inst findITerm SCE] connect $scan_enable
        }
        set previous $inst
    }
    set splice "[$head getName] -> [llength $order] new registers -> [$tail getName]"
}

set report [open [build_path 6_eco1_scan.rpt] w]
puts $report "leaves of the new registers"
puts $report [join $clock_report "\n"]
puts $report ""
puts $report "scan splice: $splice"
foreach index {0 1 2 3} {
    puts $report [format "chain %d: %d registers, %d before" $index [chain_length $index] $chain_before($index)]
}
close $report
puts [exec cat [build_path 6_eco1_scan.rpt]]

# ------------------------------------------------------------------
# Repair on the placement
# ------------------------------------------------------------------

# Slew, load and setup of the new nets are repaired on placement
# estimates before they are routed, and only the new cells and the
# repair's own buffers are legalized, with room made beside their
# targets for those that legalization sends far. Timing is estimated
# again on the legal places after each round: in R21 the figure before
# legalization read +0.211 ns at slow, and its buffers had been
# legalized up to 300 um away. Up to ECO1_PLACE_ROUNDS rounds run while
# setup or a rule misses.
set report [open [build_path 6_eco1_repair.rpt] w]
estimate_parasitics -placement
puts $report "placed, placement estimate"
write_slack_rows $report
puts $report [format "%-24s %10d" "slew misses" [sta::max_slew_violation_count]]
puts $report [format "%-24s %10d" "capacitance misses" [sta::max_capacitance_violation_count]]
puts $report ""
set repair_moved {}
for {set round 1} {$round <= $::env(ECO1_PLACE_ROUNDS)} {incr round} {
    if {[sta::worst_slack_cmd max] >= 0 && [sta::max_slew_violation_count] == 0
        && [sta::max_capacitance_violation_count] == 0} break
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    set held {}
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && ![info exists planned($inst)]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } else {
            lappend free $inst
        }
    }
    set room [eco1_legalize $free -max_displacement {500 500}]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set repair_moved [concat $repair_moved [dict get $room moved]]
    estimate_parasitics -placement
    puts $report "repair round $round, legalized, placement estimate"
    write_slack_rows $report
    puts $report [format "%-24s %10d" "slew misses" [sta::max_slew_violation_count]]
    puts $report [format "%-24s %10d" "capacitance misses" [sta::max_capacitance_violation_count]]
    puts $report [format "%-24s %10d" "cells over $::env(ECO1_FAR) um" [dict get $room far]]
    puts $report [format "%-24s %10d" "  after the room pass" [dict get $room left]]
    puts $report [format "%-24s %10d" "cells moved for room" [llength [dict get $room moved]]]
    puts $report ""
    flush $report
}
flush $report

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set changed {}
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -allow_congestion
global_connect

# Timing on the global route, where ideas are judged before the detailed
# router runs. With ECO1_UNTIL = global_route the stage ends here and
# writes 6_eco1_grt.odb.
estimate_parasitics -global_routing
puts $report "global route, global-route estimate"
write_slack_rows $report
puts $report [format "%-24s %10d" "slew misses" [sta::max_slew_violation_count]]
puts $report [format "%-24s %10d" "capacitance misses" [sta::max_capacitance_violation_count]]
puts $report [format "%-24s %10d" "nets routed again" [llength $changed]]
close $report
puts [exec cat [build_path 6_eco1_repair.rpt]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [build_path 6_eco1_grt_paths.rpt]
if {[info exists ::env(ECO1_UNTIL)] && $::env(ECO1_UNTIL) eq "global_route"} {
    write_db [build_path 6_eco1_grt.odb]
    exit
}

proc route_details {} {
    detailed_route \
        -output_drc [build_path 6_eco1_drc.rpt] \
        -output_maze [build_path 6_eco1_maze.log] \
        -drc_report_iter_step 5 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
}
route_details

# Antennas of the new wires get diodes beside their gates
source flow/eco1_antennas.tcl
set diodes 0
for {set pass 0} {$pass < $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    set placed [place_antenna_diodes]
    if {!$placed} break
    incr diodes $placed
    route_details
}
set antenna_nets [check_antennas]

set markers 0
if {[file exists [build_path 6_eco1_drc.rpt]]} {
    set markers [regexp -all {violation type} [exec cat [build_path 6_eco1_drc.rpt]]]
}
set report [open [build_path 6_eco1_route.rpt] w]
puts $report [format "%-24s %10d" "nets routed again" [llength $changed]]
puts $report [format "%-24s %10d" "router markers" $markers]
puts $report [format "%-24s %10d" "antenna diodes" $diodes]
puts $report [format "%-24s %10d" "antenna nets" $antenna_nets]
close $report
puts [exec cat [build_path 6_eco1_route.rpt]]

write_db [build_path 6_route.odb]

