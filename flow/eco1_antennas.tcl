# ------------------------------------------------------------------
# eco1_antennas.tcl    diodes beside the gates of antenna nets
# ------------------------------------------------------------------

# repair_antennas crashed on the ECO's databases (signal 11 in
# setDiodeLoc), in the patch stage and in the repair stage after its own
# repairs. Each gate pin over the rule gets an sg13g2_antennanp beside it
# here instead, and its net is routed again.

# Gate pins over the rule, from the checker's report
proc antenna_pins {} {
    set path [build_path 6_eco1_antennas.rpt]
    check_antennas -report_file $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    set pins {}
    set net ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^  Pin: +(\S+)/(\S+) \(\S+\)$} $line -> inst terminal]} {
            set pin [list $net $inst $terminal]
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "antenna report line without a pin: $line"
            }
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# One pass: the diodes go in under an incremental global route, and the
# caller routes the nets in detail.
proc place_antenna_diodes {} {
    set block [ord::get_db_block]
    set pins [antenna_pins]
    if {![llength $pins]} {
        return 0
    }
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    global_route -start_incremental
    set nets {}
    set index 0
    foreach entry $pins {
        lassign $entry net_name inst_name terminal
        set net [$block findNet $net_name]
        set gate [$block findInst $inst_name]
        if {$net eq "NULL" || $gate eq "NULL"} {
            error "antenna report names $net_name and $inst_name, which the database lacks"
        }
        while {[$block findInst "eco1_diode_[incr index]"] ne "NULL"} {}
        set cell [odb::dbInst_create $block $diode "eco1_diode_$index"]
        [$cell findITerm A] connect $net
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        lappend nets $net
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {100 100}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    return [llength $pins]
}
