# ------------------------------------------------------------------
# scan.tcl    scan chains stitched by location
# ------------------------------------------------------------------

# Sourced by the placement stage after global placement, so that the
# chains follow the cell positions. Every flop is a scan flop already.

set block [ord::get_db_block]
set chains 4

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [scan_flops clk_core]
set ring_flops [scan_flops clk_ring]
foreach inst $core_flops { set domain($inst) clk_core }
foreach inst $ring_flops { set domain($inst) clk_ring }

set scan_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_cells
    }
}
if {$scan_cells != [llength $core_flops] + [llength $ring_flops]} {
    error "[expr {$scan_cells - [llength $core_flops] - [llength $ring_flops]}] scan flops are on neither clock"
}

# A synchronizer's first stage must feed its second stage and nothing
# else, so the second stage follows it in the chain and the pair moves
# as one.
proc second_stage {inst} {
    set net [pin_net $inst Q]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    error "[$inst getName] drives no second stage"
}

foreach inst [concat $core_flops $ring_flops] {
    if {[string match *first_stage* [$inst getName]]} {
        set partner($inst) [second_stage $inst]
        set paired($partner($inst)) 1
    }
}

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# Each chain starts and ends on the clk_core flop nearest to its pins,
# so the ends sit with the tag registers at the edges. No synchronizer
# stage ends a chain. The ends join the port branch of the clock tree,
# so they are taken from the free-running flops: a gated end made a
# port branch of its own behind the gate, 0.2 ns later than the rest.
proc gated {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc nearest {flops point} {
    set best ""
    foreach inst $flops {
        if {[info exists ::used($inst)] || [info exists ::partner($inst)] || [info exists ::paired($inst)]} continue
        if {[gated $inst]} continue
        set d [distance [location $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

for {set i 0} {$i < $chains} {incr i} {
    set first($i) [nearest $core_flops [bterm_location scan_in\[$i\]]]
    set used($first($i)) 1
    set last($i) [nearest $core_flops [bterm_location scan_out\[$i\]]]
    set used($last($i)) 1
}

# ------------------------------------------------------------------
# Chain bodies
# ------------------------------------------------------------------

# The rest split into four strips of equal count from south to north,
# each crossed west to east in columns that alternate up and down. The
# southmost pins take the southmost strip.
set column [expr {40 * [$block getDbUnitsPerMicron]}]

set rest {}
set total 0
foreach inst [concat $core_flops $ring_flops] {
    if {![info exists used($inst)] && ![info exists paired($inst)]} {
        lappend rest [list $inst {*}[location $inst]]
        incr total [expr {[info exists partner($inst)] ? 2 : 1}]
    }
}
set rest [lsort -integer -index 2 $rest]

# Strips are cut by flop count, a pair counting twice
set strip_of {}
set weight 0
foreach entry $rest {
    set inst [lindex $entry 0]
    lappend strip_of [expr {min($chains - 1, $weight * $chains / $total)}]
    incr weight [expr {[info exists partner($inst)] ? 2 : 1}]
}

for {set i 0} {$i < $chains} {incr i} {
    set strip [expr {$chains - 1 - $i}]
    set cells {}
    foreach entry $rest index $strip_of {
        if {$index != $strip} continue
        lassign $entry inst x y
        set band [expr {$x / $column}]
        lappend cells [list $inst $band [expr {$band % 2 ? -$y : $y}]]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $cells]] {
        lappend order [lindex $entry 0]
    }

    # clk_ring flops stay together where the first of them falls, so a
    # chain changes clock at most twice.
    set core_part {}
    set ring_part {}
    set insert -1
    foreach inst $order {
        if {$domain($inst) eq "clk_ring"} {
            if {$insert < 0} { set insert [llength $core_part] }
            lappend ring_part $inst
        } else {
            lappend core_part $inst
        }
    }
    if {$insert >= 0} {
        set core_part [linsert $core_part $insert {*}$ring_part]
    }
    set body {}
    foreach inst $core_part {
        lappend body $inst
        if {[info exists partner($inst)]} {
            lappend body $partner($inst)
        }
    }
    set chain($i) [list $first($i) {*}$body $last($i)]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set latches 0

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst other} {
    lassign [location $other] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A lockup latch, open while the launching clock is low, holds the
# shifted bit for half a cycle where a chain passes between clocks.
proc lockup {from index} {
    set block [ord::get_db_block]
    set name "scan_lockup_$index"
    set latch [odb::dbInst_create $block $::latch_master $name]
    set tie [odb::dbInst_create $block $::tie_master "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [pin_net $from CLK]
    [$latch findITerm D] connect [output_net $from Q]
    place_beside $latch $from
    place_beside $tie $from
    return [output_net $latch Q]
}

set report [open [build_path 4_place_scan.rpt] w]
puts $report [format "%-6s %6s %8s  %-40s %-40s" chain flops lockups first last]

for {set i 0} {$i < $chains} {incr i} {
    set previous ""
    set net [[$block findBTerm scan_in\[$i\]] getNet]
    set chain_lockups 0
    foreach inst $chain($i) {
        if {$previous ne ""} {
            set net [output_net $previous Q]
            if {$domain($previous) ne $domain($inst)} {
                set net [lockup $previous [incr latches]]
                incr chain_lockups
            }
        }
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $scan_enable
        set previous $inst
    }

    # The RTL ties the scan output low until now: its driver makes way
    # for a buffer from the last flop.
    set port_net [[$block findBTerm scan_out\[$i\]] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set outputs 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr outputs }
            }
            if {!$outputs} { odb::dbInst_destroy $driver }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
    [$buffer findITerm A] connect [output_net $previous Q]
    [$buffer findITerm X] connect $port_net
    place_beside $buffer $previous

    puts $report [format "%-6d %6d %8d  %-40s %-40s" $i [llength $chain($i)] $chain_lockups \
        [$first($i) getName] [$last($i) getName]]
}
close $report

# Power for the new cells
global_connect
