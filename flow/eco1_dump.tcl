# ------------------------------------------------------------------
# eco1_dump.tcl    cells and connections of a netlist or database
# ------------------------------------------------------------------

# Writes one line a cell pin and one a port for the cone patch. Reads
# ECO_DUMP_DB, or ECO_DUMP_NETLIST linked against the kit's views.
source flow/libraries.tcl

if {[info exists ::env(ECO_DUMP_DB)]} {
    read_db $::env(ECO_DUMP_DB)
} else {
    read_verilog $::env(ECO_DUMP_NETLIST)
    link_design $::env(DESIGN)
}

set block [ord::get_db_block]
set stream [open $::env(ECO_DUMP_OUT) w]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    puts $stream [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box [$inst getBBox]
    puts $stream [list cell [$inst getName] [$master getName] [$inst getPlacementStatus] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        puts $stream [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
}
close $stream
