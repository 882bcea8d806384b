# ------------------------------------------------------------------
# sram_diodes.tcl    diodes at SRAM inputs on the repaired database
# ------------------------------------------------------------------

# The router's antenna check and the kit's antenna deck count the
# driver or a diode from any layer, while the kit's limit holds for the
# metal that joins the gate before the driver or diode is joined. Inside
# the SRAM the gate of an input hangs on the macro's own wire, so a net
# that the top level joins to the pin on Metal3 or Metal4 can pass the
# limit. Each SRAM input of SRAM_DIODE_PINS gets an sg13g2_antennanp at
# its pin, so that the router joins the diode close to the gate on a low
# metal. Only the diodes are placed, and only their nets are routed
# again, so that no other net's wiring moves.
#
# The repair stage's database is kept as 6_eco_repair.odb, and the
# result replaces 6_eco.odb, which the finishing stage reads.

source flow/libraries.tcl

file copy -force [build_path 6_eco.odb] [build_path 6_eco_repair.odb]
read_db [build_path 6_eco_repair.odb]
source flow/layers.tcl

set block [ord::get_db_block]
set report [open [build_path 6_eco_diodes.rpt] w]

proc net_pins {} {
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

# ------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] $inst
    }
}

set before [net_pins]
global_route -start_incremental

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
set stream [open $::env(SRAM_DIODE_PINS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [regexp -inline -all {\S+} $line] inst_name pin_name
    if {![dict exists $macros $inst_name]} {
        error "$::env(SRAM_DIODE_PINS) names $inst_name, which is no SRAM of the database"
    }
    set iterm [[dict get $macros $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::env(SRAM_DIODE_PINS) names $inst_name $pin_name, which has no net"
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_[llength $diodes]]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes [list $diode $x $y $iterm]
}
close $stream
if {![llength $diodes]} {
    error "$::env(SRAM_DIODE_PINS) lists no SRAM input"
}

# Only the diodes are free, so each moves to the nearest free site.
set free [lmap entry $diodes {[lindex $entry 0] getName}]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $free} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A diode that finds no site near its pin is joined far from the gate
# and protects nothing, so the stage fails.
set dbu [$block getDbUnitsPerMicron]
set far {}
foreach entry $diodes {
    lassign $entry diode x y iterm
    set box [$diode getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [expr {hypot($dx, $dy) / double($dbu)}]
    puts $report [format "diode %-14s on %-12s for %s %s, %.2f um from the pin" [$diode getName] \
        [[$iterm getNet] getName] [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $distance]
    if {$distance > $::env(SRAM_DIODE_REACH)} {
        lappend far [$diode getName]
    }
}
puts $report "SRAM input diodes: [llength $diodes]"
if {[llength $far]} {
    close $report
    error "diodes over $::env(SRAM_DIODE_REACH) um from their pins: $far"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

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
    -output_drc [build_path 6_eco_diodes_drc.rpt] \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
set antenna_nets [check_antennas -report_file [build_path 6_eco_diodes_antennas.rpt]]

write_db [build_path 6_eco.odb]

set markers 0
if {[file exists [build_path 6_eco_diodes_drc.rpt]]} {
    set markers [regexp -all {violation type} [exec cat [build_path 6_eco_diodes_drc.rpt]]]
}
puts $report [format "%-24s %10d" "router markers" $markers]
puts $report [format "%-24s %10d" "antenna nets" $antenna_nets]
close $report
puts [exec cat [build_path 6_eco_diodes.rpt]]
if {$markers || $antenna_nets} {
    error "the diode routing left $markers router markers and $antenna_nets antenna nets"
}
