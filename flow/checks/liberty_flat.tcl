# ------------------------------------------------------------------
# liberty_flat.tcl    port arcs of the routed macro, flat
# ------------------------------------------------------------------

source flow/checks/corner.tcl
source flow/checks/port_arcs.tcl

set corner   [need_env CHECK_CORNER]
set database [need_file [need_env CHECK_DB] "database"]
set spef     [need_env CHECK_SPEF]
set output   [need_env CHECK_ARCS]
set wrapper  [need_env CHECK_WRAPPER]

# ------------------------------------------------------------------
# Parasitics of the corner
# ------------------------------------------------------------------

# The final stage writes the slow and fast SPEF as the nominal one with
# its capacitance unit scaled by FINAL_RC_SCALE, and the models of those
# corners are written from them. A nominal SPEF given for such a corner
# is scaled here in the same way, because otherwise the flat macro and
# the model would time different wires.
proc corner_spef {spef corner directory} {
    set scales [need_env FINAL_RC_SCALE]
    if {![dict exists $scales $corner]} { return $spef }
    set scale [dict get $scales $corner]

    set input [open [need_file $spef "SPEF"]]
    set header ""
    set unit ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} break
        if {[string match {\*D_NET*} $line]} break
        append header $line \n
    }
    if {$unit ne "" && abs($unit - $scale) < 1e-6} {
        close $input
        return $spef
    }
    if {$unit eq "" || abs($unit - 1) > 1e-6} {
        close $input
        error "cannot run: $spef has no capacitance unit of 1 PF or $scale PF for the $corner corner"
    }

    set scaled [file join $directory [file rootname [file tail $spef]]_$corner.spef]
    set output [open $scaled w]
    puts -nonewline $output $header
    puts $output "*C_UNIT $scale PF"
    fcopy $input $output
    close $input
    close $output
    return $scaled
}

read_physical
read_corner $corner
read_db $database
read_boundary_sdc $::env(SDC_FUNC)
set corner_file [corner_spef $spef $corner [file dirname $output]]
set parasitics [load_parasitics $corner_file 1]
if {$corner_file ne $spef} {
    append parasitics ", the capacitance of $spef scaled for $corner"
}
arc_boundary

set stream [open $output w]
puts $stream "# flat port arcs of $database at $corner, parasitics $parasitics"

# ------------------------------------------------------------------
# Arcs with the clock tree
# ------------------------------------------------------------------

dict for {port kinds} [port_arcs] {
    dict for {kind entry} $kinds {
        puts $stream [format "arc %s %s %.5f %s" $port $kind {*}$entry]
    }
}

dict for {clock pins} [clock_latencies {clk_core clk_ring} max] {
    set values [dict values $pins]
    puts $stream [format "latency %s %.5f %.5f" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------
# Arcs with ideal clocks
# ------------------------------------------------------------------

# The clock-to-output without the tree shows how much of each arc is
# insertion delay, so that a model without latency stands out.
unset_propagated_clock [all_clocks]
dict for {port kinds} [port_arcs] {
    dict for {kind entry} $kinds {
        if {[string match late_* $kind]} {
            puts $stream [format "ideal %s %s %.5f %s" $port $kind {*}$entry]
        }
    }
}
close $stream
puts "flat port arcs of $database at $corner written to $output"

# ------------------------------------------------------------------
# Wrapper around the model
# ------------------------------------------------------------------

# The wrapper has the macro's ports, so that the mode's SDC reads on it
# unchanged.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set buses [port_buses $ports]

set stream [open $wrapper w]
puts $stream "// Written by flow/checks/liberty_flat.tcl from $database"
puts $stream "module tsync_wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
    lassign $entry direction indices
    puts $stream "  $direction [bus_range $indices]$name;"
}
set connections {}
foreach name [dict keys $buses] {
    lappend connections ".$name\($name\)"
}
puts $stream "  $::env(DESIGN) u_model ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
