# ------------------------------------------------------------------
# eco1_repair.tcl    release 1.0 repair stage on the ECO's database
# ------------------------------------------------------------------

# The repair stage of release 1.0 runs as it is, with two changes:
#   - its antenna repair places the diodes of eco1_antennas.tcl, since
#     repair_antennas crashed there on the ECO's database after the
#     stage's own repairs;
#   - its legalization of new and resized cells is followed by the room
#     pass of eco1_room.tcl. The release 1.0 stage searches up to
#     1,000 um, and in R21 it set rule-miss buffers of the tag band 300 um
#     away across an SRAM, where setup went from -2.283 ns after the first
#     round to -4.504 ns after the fourth.
source flow/eco1_antennas.tcl
source flow/eco1_room.tcl

rename repair_antennas kit_repair_antennas
proc repair_antennas {args} {
    puts "antenna pins given diodes: [place_antenna_diodes]"
}

rename detailed_placement kit_detailed_placement
proc detailed_placement {args} {
    set free {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
            lappend free $inst
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                incr cells
            }
        }
    }
    # Diodes alone are placed as before: their caller routes again only
    # the diodes' nets, so no other cell may step aside for them.
    if {!$cells} {
        return [kit_detailed_placement {*}$args]
    }
    set room [eco1_legalize $free {*}$args]
    set line [format "room pass: %d cells over %s um from their places, %d after, %d cells stepped aside%s" \
        [dict get $room far] $::env(ECO1_FAR) [dict get $room left] [llength [dict get $room moved]] \
        [expr {[dict get $room failed] ? ", failed and undone" : ""}]]
    puts $line
    set stream [open [build_path 6_eco1_room.rpt] a]
    puts $stream $line
    foreach entry [dict get $room moved] {
        puts $stream [format "  %-52s %10.2f" {*}$entry]
    }
    close $stream
}

file delete [file join $::env(BUILD_DIR) 6_eco1_room.rpt]
source flow/eco.tcl
