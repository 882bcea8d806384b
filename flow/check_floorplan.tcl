# ------------------------------------------------------------------
# check_floorplan.tcl    placed design against the floorplan and scan plan
# ------------------------------------------------------------------

source flow/libraries.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [build_path 4_place.odb]}]
read_db $database
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set failures 0

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc result {name passed detail} {
    puts [format "%-6s %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    error "no SRAM matches $pattern"
}

proc on_grid {value pitch} {
    set steps [expr {$value / double($pitch)}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# ------------------------------------------------------------------
# Outline and starting utilization
# ------------------------------------------------------------------

result die [expr {abs([microns [$die dx]] - $::env(FLOORPLAN_DIE_WIDTH)) < 0.005
                && abs([microns [$die dy]] - $::env(FLOORPLAN_DIE_HEIGHT)) < 0.005}] \
    [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]

set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $::env(FLOORPLAN_ASPECT)) < 0.01}] \
    [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $aspect]

# Keep-out area as the union of the hard placement blockages in the core
set xs {}
set ys {}
set boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set x0 [expr {max([$box xMin], [$core xMin])}]
    set y0 [expr {max([$box yMin], [$core yMin])}]
    set x1 [expr {min([$box xMax], [$core xMax])}]
    set y1 [expr {min([$box yMax], [$core yMax])}]
    lappend boxes [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [lindex $xs $i]
        set y [lindex $ys $j]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set blocked [expr {$blocked + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
                break
            }
        }
    }
}
set placeable [expr {$core_width * $core_height - $blocked / ($dbu * $dbu)}]

set property [odb::dbDoubleProperty_find $block scan_cell_area]
if {$property eq "NULL"} {
    result utilization 0 "the database has no scan cell area"
} else {
    set start [expr {[$property getValue] / $placeable}]
    result utilization [expr {abs($start - $::env(FLOORPLAN_UTILIZATION)) < 0.01}] \
        [format "%.1f %% of %.0f um2 placeable" [expr {100 * $start}] $placeable]
}

# ------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------

set rows {
    u_fft/u_fft_bank0/u_macro  R0   north
    u_fft/u_fft_bank1/u_macro  R0   north
    u_fft/u_twiddle/u_macro    R270 north
    u_fft/u_fft_bank2/u_macro  MX   middle
    u_fft/u_fft_bank3/u_macro  MX   middle
    u_binner/u_bin_bank0/u_macro MX south
    u_binner/u_bin_bank1/u_macro MX south
}

foreach {name orientation row} $rows {
    set inst [macro $name]
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}]
    foreach value [list [$box xMin] [$box yMin]] {
        set ok [expr {$ok && $value % 5 == 0}]
    }
    set ok [expr {$ok && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                  && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result "orientation $name" $ok "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]], $row row"
}

set fft0 [[macro u_fft/u_fft_bank0/u_macro] getBBox]
set fft1 [[macro u_fft/u_fft_bank1/u_macro] getBBox]
set fft2 [[macro u_fft/u_fft_bank2/u_macro] getBBox]
set fft3 [[macro u_fft/u_fft_bank3/u_macro] getBBox]
set bin0 [[macro u_binner/u_bin_bank0/u_macro] getBBox]
set twiddle [[macro u_fft/u_twiddle/u_macro] getBBox]

set west [$core xMin]
result "rows against west edge" \
    [expr {[$fft0 xMin] - $west < 0.48 * $dbu && [$fft2 xMin] - $west < 0.48 * $dbu && [$bin0 xMin] - $west < 0.48 * $dbu}] ""
result "north and south rows" \
    [expr {[$core yMax] - [$fft0 yMax] < 0.42 * $dbu && [$bin0 yMin] == [$core yMin]}] ""
result "middle row under north" \
    [expr {[$fft2 xMin] == [$fft0 xMin] && [$fft3 xMin] == [$fft1 xMin]}] ""
result "twiddle at east end" \
    [expr {[$twiddle xMin] > [$fft1 xMax] && [$core yMax] - [$twiddle yMax] < 0.42 * $dbu}] ""
set channel [microns [expr {[$fft1 xMin] - [$fft0 xMax]}]]
# The plan asks for at least 40 um between the banks of an FFT row.
result "north row channel" [expr {$channel >= 40.0 && $channel >= $::env(FLOORPLAN_CHANNEL) - 0.5}] [format "%.1f um" $channel]

# The bands share the height between the rows in the plan's 320 to 180.
set lane_band [microns [expr {[$fft0 yMin] - [$fft2 yMax]}]]
set tag_band [microns [expr {[$fft2 yMin] - [$bin0 yMax]}]]
set plan_ratio [expr {double($::env(FLOORPLAN_LANE_BAND)) / $::env(FLOORPLAN_TAG_BAND)}]
result "lane band" [expr {$lane_band >= $::env(FLOORPLAN_BAND_MIN) && abs($lane_band / $tag_band / $plan_ratio - 1.0) < 0.02}] \
    [format "%.1f um" $lane_band]
result "tag band" [expr {$tag_band >= $::env(FLOORPLAN_BAND_MIN)}] [format "%.1f um" $tag_band]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Each SRAM needs a blockage that covers its keep-outs, 10 um on the
# pin edge and 20 um on the others, and no cell may sit inside one.
proc keepouts {orientation} {
    set pin   $::env(FLOORPLAN_KEEPOUT_PIN)
    set other $::env(FLOORPLAN_KEEPOUT_OTHER)
    switch $orientation {
        R0      { return [list $other $pin $other $other] }
        MX      { return [list $other $other $other $pin] }
        R270    { return [list $pin $other $other $other] }
    }
}

set zones {}
foreach {name orientation row} $rows {
    set inst [macro $name]
    set box [$inst getBBox]
    lassign [keepouts $orientation] w s e n
    set zone [list \
        [expr {max([$box xMin] - round($w * $dbu), [$core xMin])}] \
        [expr {max([$box yMin] - round($s * $dbu), [$core yMin])}] \
        [expr {min([$box xMax] + round($e * $dbu), [$core xMax])}] \
        [expr {min([$box yMax] + round($n * $dbu), [$core yMax])}]]
    lappend zones $zone
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set b [$blockage getBBox]
        if {[$b xMin] <= [lindex $zone 0] && [$b yMin] <= [lindex $zone 1]
            && [$b xMax] >= [lindex $zone 2] && [$b yMax] >= [lindex $zone 3]} {
            set covered 1
        }
    }
    result "keep-out $name" $covered ""
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            break
        }
    }
}
result "cells outside keep-outs" [expr {$intruders == 0}] "$intruders cells inside"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} { error "port $name has [llength $boxes] shapes" }
    return [lindex $boxes 0]
}

set pairs {{tag_in_valid tag_out_valid} {ring_in_valid ring_out_valid}}
for {set i 0} {$i < 6} {incr i} { lappend pairs [list tag_in_source\[$i\] tag_out_source\[$i\]] }
for {set i 0} {$i < 48} {incr i} { lappend pairs [list tag_in_time\[$i\] tag_out_time\[$i\]] }
for {set i 0} {$i < 8} {incr i} { lappend pairs [list ring_in_data\[$i\] ring_out_data\[$i\]] }
for {set i 0} {$i < 4} {incr i} { lappend pairs [list scan_in\[$i\] scan_out\[$i\]] }

set bad {}
foreach pair $pairs {
    lassign $pair west_name east_name
    set w [pin_box $west_name]
    set e [pin_box $east_name]
    set y [microns [expr {([$w yMin] + [$w yMax]) / 2}]]
    if {[[$w getTechLayer] getName] ne "Metal3" || [[$e getTechLayer] getName] ne "Metal3"
        || [$w xMin] != [$die xMin] || [$e xMax] != [$die xMax]
        || [$w yMin] != [$e yMin] || [$w yMax] != [$e yMax]
        || [$w yMin] < [$bin0 yMax] || [$w yMax] > [$fft2 yMin]
        || ![on_grid $y 0.42]} {
        lappend bad $west_name
    }
}
result "west and east pins" [expr {![llength $bad]}] "[llength $pairs] pairs [lrange $bad 0 3]"

set bad {}
foreach name {clk_core clk_ring rst_core_n rst_ring_n scan_en} {
    set box [pin_box $name]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[[$box getTechLayer] getName] ne "Metal4" || [$box yMax] != [$die yMax]
        || [$box xMin] < [$fft0 xMax] || [$box xMax] > [$fft1 xMin] || ![on_grid $x 0.48]} {
        lappend bad $name
    }
}
result "north pins" [expr {![llength $bad]}] $bad

set bad 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { incr bad }
        }
    }
}
result "supply pins on TopMetal1" [expr {$bad == 0}] "$bad other shapes"

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
        }
    }
}
result "no TopMetal2" [expr {$top2 == 0}] "$top2 shapes"

set lowest  [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
result "signal layers" [expr {[$highest getName] eq "Metal5" && [$lowest getRoutingLevel] >= 1}] \
    "[$lowest getName] to [$highest getName]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc flop_clock {inst} {
    return [expr {[info exists ::clock_of($inst)] ? $::clock_of($inst) : ""}]
}
foreach clock {clk_core clk_ring} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set ::clock_of([sta::sta_to_db_inst $cell]) $clock
    }
}

# From a net, through buffers, to the one scan input, lockup latch or
# scan output that it feeds
proc next_stage {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && $master eq "sg13g2_dllrq_1"} {
                lappend found [list latch $inst]
            } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}

set lengths {}
set chained 0
for {set i 0} {$i < 4} {incr i} {
    set net [[$block findBTerm scan_in\[$i\]] getNet]
    set flops {}
    set problems {}
    set lockups 0
    set clock ""
    set latched 0
    while 1 {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            lappend problems "fork or break after [llength $flops] flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$i\]"} { lappend problems "ends on $object" }
            break
        }
        if {$kind eq "latch"} {
            incr lockups
            set latched 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        set this [flop_clock $object]
        if {$clock ne "" && $this ne $clock && !$latched} {
            lappend problems "no lockup latch before [$object getName]"
        }
        set clock $this
        set latched 0
        lappend flops $object
        set net [[$object findITerm Q] getNet]
    }
    incr chained [llength $flops]
    lappend lengths [llength $flops]
    if {[llength $flops]} {
        set first [lindex $flops 0]
        set last [lindex $flops end]
        if {[flop_clock $first] ne "clk_core" || [flop_clock $last] ne "clk_core"} {
            lappend problems "ends not on clk_core"
        }
        if {[string match *first_stage* [$last getName]]} {
            lappend problems "ends on a synchronizer"
        }
    }
    result "scan chain $i" [expr {![llength $problems]}] "[llength $flops] flops, $lockups lockups [join $problems {, }]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "scan chains balanced" [expr {$spread <= 1}] "lengths $lengths"
result "every flop chained" [expr {$chained == $scan_flops}] "$chained of $scan_flops"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "floorplan check of $database: $failures failed"
if {$failures} {
    exit 1
}
