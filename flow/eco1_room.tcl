# ------------------------------------------------------------------
# eco1_room.tcl    room beside its target for a cell placed far away
# ------------------------------------------------------------------

# R20's rows keep one free site each side of every cell (PLACE_PADDING),
# so the tag band is 66% full but its free sites lie in gaps of two and
# three sites (5,090 and 2,220 such gaps there, against 51 of twenty sites
# or more). A new cell or a repair buffer that fits none of them was
# legalized where a wide gap was left, up to 300 um away and across an
# SRAM in R21. Such a cell is set at the nearest spot within ECO1_ROOM um
# of its target that covers only logic cells, and those step aside to the
# nearest free sites, by up to twice ECO1_ROOM um. Of the spots, the one
# with the least distance plus ECO1_MOVE_COST um for each cell it covers
# is taken, so that few cells of release 1.0 move: in a trial with the
# nearest spot, 29 far buffers of the repair stage moved 119 cells. With
# ECO1_ROOM at 0 no cell steps aside.
#
# eco1_make_room targets fresh ?force?
#   targets  dict of cell -> {x y}, the centre (database units) that each
#            cell was meant to have
#   fresh    cells that may not step aside (the new cells of the stage)
#   force    1 to find a spot for every target cell, far or not, as for
#            new registers before any legalization: a scan register is
#            16.8 um wide, and gaps that wide are rare in the band
# Returns a dict: far (cells over ECO1_FAR um from their targets before),
# left (after), moved (list of {name distance} of the cells that stepped
# aside), failed (1 where the pass was undone).

proc eco1_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco1_target_distance {inst targets} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [dict get $targets $inst] x y
    lassign [eco1_center $inst] center_x center_y
    return [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($units)}]
}

proc eco1_far_cells {targets} {
    set cells {}
    dict for {inst point} $targets {
        if {[eco1_target_distance $inst $targets] > $::env(ECO1_FAR)} {
            lappend cells $inst
        }
    }
    return $cells
}

# A cell that may step aside: plain logic, no register, latch, clock
# cell, tie or diode, and not one of the stage's own cells.
proc eco1_movable {inst fresh_set} {
    if {[dict exists $fresh_set $inst]} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        return 0
    }
    set name [$master getName]
    return [expr {[$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"
        && ![string match sg13g2_tie* $name] && ![string match sg13g2_antenna* $name]
        && ![string match clk* [$inst getName]]}]
}

proc eco1_make_room {targets fresh {force 0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set dpl [expr {[llength [info commands kit_detailed_placement]] ? "kit_detailed_placement" : "detailed_placement"}]

    set far [expr {$force ? [dict keys $targets] : [eco1_far_cells $targets]}]
    set result [dict create far [llength $far] left [llength $far] moved {} failed 0]
    if {![llength $far] || $::env(ECO1_ROOM) <= 0} {
        return $result
    }

    set fresh_set [dict create]
    foreach inst $fresh {
        dict set fresh_set $inst 1
    }
    set status [dict create]
    set origin [dict create]
    foreach inst [$block getInsts] {
        dict set status $inst [$inst getPlacementStatus]
        dict set origin $inst [$inst getLocation]
    }
    set movable [dict create]
    foreach inst [$block getInsts] {
        if {[eco1_movable $inst $fresh_set]} {
            dict set movable $inst 1
        }
    }

    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows [dict create]
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] $row
    }
    set by_row [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    set room [expr {$::env(ECO1_ROOM) * $units}]
    set move_cost [expr {$::env(ECO1_MOVE_COST) * $units}]
    set firm {}
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $far] {
        lassign [dict get $targets $inst] plan_x plan_y
        set width [[$inst getMaster] getWidth]
        set best ""
        dict for {y row} $rows {
            set box [$row getBBox]
            set row_y [expr {$y + [$box dy] / 2.0}]
            if {abs($row_y - $plan_y) > $room} continue
            set site [[$row getSite] getWidth]
            set window {}
            if {[dict exists $by_row $y]} {
                foreach entry [dict get $by_row $y] {
                    lassign $entry a b
                    if {$b > $plan_x - $room - $width && $a < $plan_x + $room + $width} {
                        lappend window $entry
                    }
                }
            }
            set first [expr {max([$box xMin], $plan_x - $room - $width / 2.0)}]
            set first [expr {[$box xMin] + int(ceil(($first - [$box xMin]) / $site)) * $site}]
            for {set x0 $first} {$x0 + $width <= min([$box xMax], $plan_x + $room + $width / 2.0)} {incr x0 $site} {
                set distance [expr {abs($x0 + $width / 2.0 - $plan_x) + abs($row_y - $plan_y)}]
                if {$best ne "" && $distance >= $best_cost} continue
                set x1 [expr {$x0 + $width}]
                set y1 [expr {$y + [$box dy]}]
                set clear 1
                foreach shape $blocked {
                    lassign $shape a b c d
                    if {$x0 < $c && $x1 > $a && $y < $d && $y1 > $b} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set covered 0
                foreach entry $window {
                    lassign $entry a b other
                    if {$b <= $x0 || $a >= $x1 || $other eq $inst} continue
                    if {![dict exists $movable $other]} {
                        set clear 0
                        break
                    }
                    incr covered
                }
                if {!$clear} continue
                set cost [expr {$distance + $covered * $move_cost}]
                if {$best ne "" && $cost >= $best_cost} continue
                set best [list $row $x0 $y]
                set best_cost $cost
            }
        }
        if {$best eq ""} continue
        lassign $best row x0 y
        $inst setLocationOrient [$row getOrient]
        $inst setLocation $x0 $y
        lappend firm $inst
        dict lappend by_row $y [list $x0 [expr {$x0 + $width}] $inst]
    }

    # Only the cells that may step aside move, and the far cells that
    # found no spot; the others hold their new spots and every other cell
    # is held where it stands.
    foreach inst [$block getInsts] {
        set was [dict get $status $inst]
        if {$was ni {PLACED LOCKED FIRM}} continue
        if {$inst in $firm} {
            $inst setPlacementStatus FIRM
        } elseif {[dict exists $movable $inst] || [dict exists $targets $inst]} {
            $inst setPlacementStatus PLACED
        } else {
            $inst setPlacementStatus LOCKED
        }
    }
    set reach [expr {2 * $::env(ECO1_ROOM)}]
    set failed [catch {$dpl -max_displacement [list $reach $reach]} problem]
    if {$failed} {
        puts "room pass failed and is undone: $problem"
        dict for {inst location} $origin {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}$location
        }
    }
    dict for {inst was} $status {
        $inst setPlacementStatus $was
    }

    set moved {}
    foreach inst [dict keys $movable] {
        set location [dict get $origin $inst]
        if {$location ne [$inst getLocation]} {
            lassign $location x0 y0
            lassign [$inst getLocation] x1 y1
            lappend moved [list [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]]
        }
    }
    dict set result left [llength [eco1_far_cells $targets]]
    dict set result moved [lsort -index 0 $moved]
    dict set result failed $failed
    return $result
}

# Legalization of the cells free to move, then room for those it sent
# far. The targets are the places the cells stand at before.
proc eco1_legalize {fresh args} {
    set dpl [expr {[llength [info commands kit_detailed_placement]] ? "kit_detailed_placement" : "detailed_placement"}]
    set targets [dict create]
    foreach inst $fresh {
        dict set targets $inst [eco1_center $inst]
    }
    $dpl {*}$args
    return [eco1_make_room $targets $fresh]
}
