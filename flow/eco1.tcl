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

# Each new cell is planned at the mean of the pins that it connects,
# new cells included, found by a few rounds of averaging from the
# placed pins alone. Clock and scan pins are left out. The loads weigh
# ECO1_LOAD_WEIGHT times as much as the inputs, so that a cone gathers at
# the registers it feeds: with equal weights the binner's new match gates
# spread along the 900 um from the register file to the binner, each
# driving a long stretch, and setup read -7.8 ns once extracted.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach inst $added {
    set planned($inst) {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            if {[llength [$net getITerms]] > 40} continue
            set weight [expr {[$iterm isOutputSignal] ? $::env(ECO1_LOAD_WEIGHT) : 1}]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[info exists planned($cell)]} {
                    if {$planned($cell) eq {}} continue
                    lassign $planned($cell) x y
                } else {
                    lassign [pin_point $other] x y
                }
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                incr count $weight
            }
        }
        if {$count} {
            set mean($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    foreach inst $added {
        if {[info exists mean($inst)]} {
            set planned($inst) $mean($inst)
        }
    }
}

# A mean that falls on an SRAM or its keep-out moves to the nearest edge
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

foreach inst $added {
    if {$planned($inst) eq {}} {
        error "new cell [$inst getName] connects no placed cell"
    }
    set planned($inst) [placeable $planned($inst)]
    lassign $planned($inst) x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    $inst setPlacementStatus PLACED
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

# Where the rows near a plan hold no gap wide enough, as for the new
# registers in the tag band, a far cell is set at the nearest spot within
# ECO1_ROOM um of its plan that covers only logic cells, and those step
# aside to the nearest free sites. Registers, clock cells, ties, macros
# and the other new cells stay. Each cell that moves is listed in the
# report.
set far_first [llength [far_cells]]
set origin [dict create]
foreach inst [$block getInsts] {
    dict set origin [$inst getName] [$inst getLocation]
}

proc movable {inst} {
    set master [$inst getMaster]
    return [expr {![info exists ::planned($inst)] && [$master getType] eq "CORE"
        && [$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"
        && ![string match sg13g2_tie* [$master getName]] && ![string match clk* [$inst getName]]}]
}

# Cells by row, for the overlap search
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
set by_row [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc spot_is_free {y x0 x1} {
    if {![dict exists $::by_row $y]} {
        return 1
    }
    foreach entry [dict get $::by_row $y] {
        lassign $entry a b inst
        if {$b <= $x0 || $a >= $x1} continue
        if {![movable $inst]} {
            return 0
        }
    }
    return 1
}

proc blocked_spot {x0 y0 x1 y1} {
    foreach box $::blocked {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            return 1
        }
    }
    return 0
}

set room [expr {$::env(ECO1_ROOM) * $units}]
set firm {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} [far_cells]] {
    lassign $planned($inst) plan_x plan_y
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y row} $rows {
        set box [$row getBBox]
        set row_y [expr {$y + [$box dy] / 2.0}]
        if {abs($row_y - $plan_y) > $room} continue
        set site [[$row getSite] getWidth]
        set first [expr {max([$box xMin], $plan_x - $room - $width / 2.0)}]
        set first [expr {[$box xMin] + int(ceil(($first - [$box xMin]) / $site)) * $site}]
        for {set x0 $first} {$x0 + $width <= min([$box xMax], $plan_x + $room + $width / 2.0)} {incr x0 $site} {
            set distance [expr {abs($x0 + $width / 2.0 - $plan_x) + abs($row_y - $plan_y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            if {[blocked_spot $x0 $y [expr {$x0 + $width}] [expr {$y + [$box dy]}]]} continue
            if {![spot_is_free $y $x0 [expr {$x0 + $width}]]} continue
            set best [list $row $x0 $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    lassign $best row x0 y
    $inst setLocationOrient [$row getOrient]
    $inst setLocation $x0 $y
    $inst setPlacementStatus FIRM
    lappend firm $inst
    dict lappend by_row $y [list $x0 [expr {$x0 + $width}] $inst]
}

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![movable $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
# The cells that step aside may go twice as far as the search reached.
# Where even that fails, every cell goes back to its first-pass place.
set reach [expr {2 * $::env(ECO1_ROOM)}]
set room_failed [catch {detailed_placement -max_displacement [list $reach $reach]} room_problem]
if {$room_failed} {
    puts "room pass failed: $room_problem"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $origin $name]} {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}[dict get $origin $name]
        }
    }
}
foreach inst [concat $held $firm] {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    if {[info exists planned($inst)]} continue
    set name [$inst getName]
    if {[dict exists $origin $name] && [dict get $origin $name] ne [$inst getLocation]} {
        lassign [dict get $origin $name] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend moved [list $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]]
    }
}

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
# repair's own buffers are legalized.
estimate_parasitics -placement
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && ![info exists planned($inst)]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {500 500}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set report [open [build_path 6_eco1_repair.rpt] w]
write_slack_rows $report
close $report
puts [exec cat [build_path 6_eco1_repair.rpt]]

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

