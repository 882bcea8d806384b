# ------------------------------------------------------------------
# pins.tcl    edge, offset and layer of every signal pin
# ------------------------------------------------------------------

# The offset runs along the edge: from the south-west corner upwards
# on west and east, from the north-west corner eastwards on north.
proc pin_rows {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            error "$name has [llength $pins] pins"
        }
        set boxes [[lindex $pins 0] getBoxes]
        if {[llength $boxes] != 1} {
            error "$name has [llength $boxes] shapes"
        }
        set box   [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set direction [string tolower [$bterm getIoType]]
        if {[$box xMin] == [$die xMin]} {
            lappend rows [list west [format %.2f $y] $name $layer $direction]
        } elseif {[$box xMax] == [$die xMax]} {
            lappend rows [list east [format %.2f $y] $name $layer $direction]
        } elseif {[$box yMax] == [$die yMax]} {
            lappend rows [list north [format %.2f $x] $name $layer $direction]
        } else {
            error "$name is on no edge of the die"
        }
    }
    return $rows
}

# Rows of a pin-order table, in the same form
proc read_pin_order {path} {
    set file [open $path]
    set rows {}
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
        set fields [split $line ,]
        if {[llength $fields] != 5} {
            close $file
            error "$path: cannot parse '$line'"
        }
        lassign $fields edge offset name layer direction
        lappend rows [list $edge [format %.2f $offset] $name $layer $direction]
    }
    close $file
    return $rows
}
