# ------------------------------------------------------------------
# l2_clock_eco.tcl    clock leaves and SRAM diodes on the derivative
# ------------------------------------------------------------------

# The port balance of the tree stage slows early port registers by
# giving their leaf drivers a smaller size. On the derivative that left
# one leaf with 0.29 ns of clock-pin slew at slow and its registers the
# latest of the port branch. Each leaf driver whose clock pins are over
# L2_CLOCK_SLEW on the extracted wires is given the next larger size, and
# only the nets of the resized buffers are routed again.

source flow/libraries.tcl
source flow/figures.tcl

read_db $::env(L2_CLOCK_START)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source flow/layers.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# As in the repair stage, each routed wire is kept as the net's global
# wire while extraction rewrites it, and put back afterwards.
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

proc clock_report {stream title} {
    puts $stream $title
    write_slack_rows $stream
    write_clock_figures [build_path 6_clock_eco_clocks.rpt]
    set figures [open [build_path 6_clock_eco_clocks.rpt]]
    puts -nonewline $stream [read $figures]
    close $figures
    puts $stream ""
    flush $stream
}

# ------------------------------------------------------------------
# Leaf drivers over the slew, SRAM clock pins far ahead
# ------------------------------------------------------------------

set report [open [build_path 6_clock_eco.rpt] w]
extract_routed 6_clock_eco_in
clock_report $report "routed, extracted, before"

set sizes $::env(CTS_BUF_LIST)
set resized {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(L2_CLOCK_SLEW)} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set size [lsearch $sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $sizes] - 1 && [$driver getName] ni [dict keys $resized]} {
            dict set resized [$driver getName] [list [[$driver getMaster] getName] [lindex $sizes $size+1] \
                [format "slew %.3f ns" [get_property $pin slew_max]] [get_full_name $pin]]
        }
    }
}
# The SRAM branches are left early for the SRAM inputs' hold, and at the
# derivative's width the earliest SRAM clock pins stand over 0.6 ns ahead
# of the latest registers. A buffer that clocks only an SRAM pin earlier
# than the latest register by more than L2_CLOCK_SRAM_LEAD gets the next
# smaller size. A second step (sg13g2_buf_2) read the SRAM pin 0.021 ns
# earlier once routed and extracted, so the step is made once.
proc sram_clock_leads {} {
    set latest 0.0
    set leads {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        if {$clock ne "clk_core"} continue
        dict for {pin corners} $pins {
            set time [expr {[dict get $corners slow] * 1e9}]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} {
                lappend leads [list $pin $inst $time]
            } elseif {$time > $latest} {
                set latest $time
            }
        }
    }
    return [lmap entry $leads { lassign $entry pin inst time; list $pin $inst [expr {$latest - $time}] }]
}

set slowed {}
for {set pass 0} {$pass < 1} {incr pass} {
    set changes 0
    foreach entry [sram_clock_leads] {
        lassign $entry pin inst lead
        if {$lead <= $::env(L2_CLOCK_SRAM_LEAD)} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {[llength [$net getITerms]] != 2} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set size [lsearch $sizes [[$driver getMaster] getName]]
            if {$size <= 0 || [dict exists $resized [$driver getName]]} continue
            set from [expr {[dict exists $slowed [$driver getName]] ? [lindex [dict get $slowed [$driver getName]] 0] : [[$driver getMaster] getName]}]
            replace_cell [get_cells [$driver getName]] [lindex $sizes $size-1]
            dict set slowed [$driver getName] [list $from [lindex $sizes $size-1] \
                [format "%.3f ns before the latest register" $lead] [get_full_name $pin]]
            incr changes
        }
    }
    if {!$changes} break
}

# The sizes are put back until the incremental route has started, which
# tracks only the changes made after its start.
dict for {name change} $slowed {
    replace_cell [get_cells $name] [lindex $change 0]
}

dict for {name change} [dict merge $resized $slowed] {
    lassign $change from to why pin
    puts $report [format "resized %-52s %-14s to %-14s %s at %s" $name $from $to $why $pin]
}
puts $report "leaf drivers resized: [dict size [dict merge $resized $slowed]]"

# ------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------

proc net_pins {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_pins]
est::set_parasitics_src placement
global_route -start_incremental
dict for {name change} [dict merge $resized $slowed] {
    replace_cell [get_cells $name] [lindex $change 1]
}

# ------------------------------------------------------------------
# Diodes beside SRAM inputs
# ------------------------------------------------------------------

# The strict antenna deck leaves out a diode that only a higher metal
# joins. Each SRAM input listed in L2_ANTENNA_PINS gets an
# sg13g2_antennanp placed at its pin, so that the router joins the diode
# close to the gate on a low metal.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] $inst
    }
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
set stream [open $::env(L2_ANTENNA_PINS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [regexp -inline -all {\S+} $line] inst_name pin_name
    if {![dict exists $macros $inst_name]} {
        error "$::env(L2_ANTENNA_PINS) names $inst_name, which is no SRAM of the database"
    }
    set iterm [[dict get $macros $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::env(L2_ANTENNA_PINS) names $inst_name $pin_name, which has no net"
    }
    set diode [odb::dbInst_create $block $diode_master l2_diode_[llength $diodes]]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes [$diode getName]
    puts $report [format "diode %-14s on %-12s for %s %s" [$diode getName] [[$iterm getNet] getName] $inst_name $pin_name]
}
close $stream
puts $report "SRAM input diodes: [llength $diodes]"

# Only the resized buffers and the diodes are free, so each moves to the
# nearest free sites that hold it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists [dict merge $resized $slowed] [$inst getName]]
        && [$inst getName] ni $diodes} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1000 1000}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
global_connect
puts $report "nets routed again: [llength $changed]"
detailed_route \
    -output_drc [build_path 6_clock_eco_drc.rpt] \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
set antenna_nets [check_antennas]
for {set pass 0} {$antenna_nets && $pass < $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) -allow_congestion
    check_placement -verbose
    global_connect
    detailed_route -output_drc [build_path 6_clock_eco_drc.rpt] -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set antenna_nets [check_antennas]
}

write_db [build_path 6_eco.odb]
extract_routed 6_clock_eco_in
clock_report $report "routed, extracted, after"

set markers 0
if {[file exists [build_path 6_clock_eco_drc.rpt]]} {
    set markers [regexp -all {violation type} [exec cat [build_path 6_clock_eco_drc.rpt]]]
}
puts $report [format "%-24s %10d" "router markers" $markers]
puts $report [format "%-24s %10d" "antenna nets" $antenna_nets]
close $report
puts [exec cat [build_path 6_clock_eco.rpt]]
