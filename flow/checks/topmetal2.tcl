# ------------------------------------------------------------------
# topmetal2.tcl    no TopMetal2 shape in the macro database
# ------------------------------------------------------------------

source flow/checks/corner.tcl

set database [need_file [need_env CHECK_DB] "database"]
read_db $database

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
if {$layer eq "NULL"} {
    error "cannot run: the technology of $database has no layer TopMetal2"
}
set found {}

proc count {kind name} {
    dict lappend ::found $kind $name
}

# ------------------------------------------------------------------
# Shapes of the block
# ------------------------------------------------------------------

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} { count "supply wires" [$net getName] }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[$via getTopLayer] eq $layer} { count "supply vias" [$net getName] }
            }
        }
    }

    # A via to TopMetal2 leaves the decoder on that layer too
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] eq $layer} {
            count "signal wires" [$net getName]
            break
        }
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} { count pins [$bterm getName] }
        }
    }
}

foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} { count obstructions "obstruction" }
}

foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} { count fill "fill" }
}

# ------------------------------------------------------------------
# Shapes of the placed masters
# ------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} { count "cell pins" $name }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { count "cell obstructions" $name }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[dict size $found]} {
    dict for {kind names} $found {
        puts [format "      %-18s %6d, first %s" $kind [llength $names] [lindex $names 0]]
    }
    puts "FAIL  TopMetal2 in database: shapes in $database"
    exit 1
}
puts "PASS  TopMetal2 in database: no shape in $database, its pins or its masters"
