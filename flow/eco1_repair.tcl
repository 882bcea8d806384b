# ------------------------------------------------------------------
# eco1_repair.tcl    release 1.0 repair stage on the ECO's database
# ------------------------------------------------------------------

# The repair stage of release 1.0 runs as it is, except that its antenna
# repair places the diodes of eco1_antennas.tcl: repair_antennas crashed
# there on the ECO's database after the stage's own repairs.
source flow/eco1_antennas.tcl

rename repair_antennas kit_repair_antennas
proc repair_antennas {args} {
    puts "antenna pins given diodes: [place_antenna_diodes]"
}

source flow/eco.tcl
