# ------------------------------------------------------------------
# eco1_cells.tcl    cells with master, origin and orientation
# ------------------------------------------------------------------

source flow/libraries.tcl

read_db $::env(ECO_CELLS_DB)
set stream [open $::env(ECO_CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set clock [expr {[$master findMTerm CLK] ne "NULL" || [string match clk* [$inst getName]]}]
    puts $stream [list cell [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] $clock]
}
close $stream
