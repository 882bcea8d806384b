# ------------------------------------------------------------------
# abutment.tcl    two abutted copies timed from Liberty and LEF
# ------------------------------------------------------------------

source flow/checks/corner.tcl

set corner [need_env CHECK_CORNER]
set mode   [need_env CHECK_MODE]
set sdc    [need_file [need_env CHECK_SDC] "SDC"]
set lef    [need_file [need_env CHECK_LEF] "macro LEF"]
set model  [need_file [need_env CHECK_MODEL] "Liberty model"]
set pair   [need_env CHECK_PAIR]
set design [need_env DESIGN]

set_thread_count [need_env THREADS]
read_physical
read_lef $lef
read_corner $corner
read_liberty $model

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "cannot run: $lef holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Pin pairs across the abutted edge
# ------------------------------------------------------------------

set ports {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend ports [$mterm getName] [string tolower [$mterm getIoType]]
}
set buses [port_buses $ports]

# Each east output continues into the input of the same name with
# _in for _out on the next copy.
set partner {}
dict for {name entry} $buses {
    lassign $entry direction indices
    if {$direction ne "output"} continue
    regsub {_out} $name {_in} input
    if {![dict exists $buses $input] || [lindex [dict get $buses $input] 1] ne $indices} {
        error "cannot run: output $name of $lef has no input $input of its width"
    }
    dict set partner $name $input
}
if {![dict size $partner]} {
    error "cannot run: $lef has no output to abut"
}

proc pin_box {mterm} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        error "cannot run: pin [$mterm getName] has [llength $boxes] shapes in the LEF"
    }
    return [lindex $boxes 0]
}

# Gap between an output shape of the west copy and its partner on the
# east copy, which sits one macro width further east
set width [$master getWidth]
set hops {}
set longest 0.0
set misaligned {}
dict for {output input} $partner {
    set indices [lindex [dict get $buses $output] 1]
    foreach index [expr {[llength $indices] ? $indices : {""}}] {
        set suffix [expr {$index eq "" ? "" : "\[$index\]"}]
        set from [pin_box [$master findMTerm $output$suffix]]
        set to   [pin_box [$master findMTerm $input$suffix]]
        if {[[$from getTechLayer] getName] ne [[$to getTechLayer] getName]} {
            error "cannot run: $output$suffix and $input$suffix lie on different layers"
        }
        set dx [expr {max(0, $width + [$to xMin] - [$from xMax], [$from xMin] - $width - [$to xMax])}]
        set dy [expr {max(0, [$to yMin] - [$from yMax], [$from yMin] - [$to yMax])}]
        set gap [expr {double($dx + $dy) / $dbu}]
        set longest [expr {max($longest, $gap)}]
        if {[$from yMin] != [$to yMin] || [$from yMax] != [$to yMax] || $gap > 0} {
            lappend misaligned "$output$suffix to $input$suffix"
        }
        lappend hops [list $output$suffix $input$suffix $gap [[$from getTechLayer] getName]]
    }
}

# ------------------------------------------------------------------
# Netlist of the pair
# ------------------------------------------------------------------

set inputs_taken [dict values $partner]
set declarations {}
set west {}
set east {}
dict for {name entry} $buses {
    lassign $entry direction indices
    set range [bus_range $indices]
    if {[dict exists $partner $name]} {
        set hop "hop_$name"
        lappend declarations "  wire $range$hop;" "  output $range$name;"
        lappend west ".$name\($hop\)"
        lappend east ".$name\($name\)"
        lappend east ".[dict get $partner $name]\($hop\)"
        lappend top_ports $name
    } elseif {$name in $inputs_taken} {
        lappend declarations "  input $range$name;"
        lappend west ".$name\($name\)"
        lappend top_ports $name
    } else {
        lappend declarations "  $direction $range$name;"
        lappend west ".$name\($name\)"
        lappend east ".$name\($name\)"
        lappend top_ports $name
    }
}

file mkdir [file dirname $pair]
set stream [open $pair w]
puts $stream "// Written by flow/checks/abutment.tcl from $lef"
puts $stream "module ${design}_pair ([join $top_ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_west ([join $west {, }]);"
puts $stream "  $design u_east ([join $east {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $pair
link_design ${design}_pair

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The block's own mode SDC reads on the pair unchanged, since the
# outer ports keep their names. One clock net feeds both copies, so
# the chip's clock reaches them with the same latency.
read_sdc $sdc
set_propagated_clock [all_clocks]

# Wire of each hop from its gap on the pins' layer, by the platform's
# layer resistance and capacitance per um
set stream [open [need_file $::env(PLATFORM_RC_TCL) "layer RC file"]]
set rc_text [read $stream]
close $stream
foreach hop $hops {
    lassign $hop output input gap layer
    if {$gap == 0.0} continue
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
        error "cannot run: $::env(PLATFORM_RC_TCL) gives no resistance and capacitance of $layer"
    }
    set load [get_property [get_lib_pins */$design/$input] capacitance]
    set wire_capacitance [expr {$capacitance * $gap}]
    set_load $wire_capacitance [get_nets hop_$output]
    set_assigned_delay -net -from [get_pins u_west/$output] -to [get_pins u_east/$input] \
        [expr {$resistance * $gap * ($wire_capacitance / 2 + $load)}]
}
puts [format "abutment of %s at %s in %s: %d hop pins, widest gap %.3f um between abutted pins" \
    $design $corner $mode [llength $hops] $longest]

# ------------------------------------------------------------------
# Slack of the hop
# ------------------------------------------------------------------

proc hop_slack {outputs inputs side} {
    set ends [find_timing_paths -through [get_pins $outputs] -to [get_pins $inputs] \
        -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        error "cannot run: no $side path runs from $outputs to $inputs"
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
        [get_name [get_property $end endpoint_clock]]]
}

# The capture copy's own clock latency lies inside its check arcs,
# which the SDC's cell derate does not reach. Its share of the derate
# (early for setup, late for hold) is taken off the slack here, with
# the latency from the model's clock tree path.
set derate [need_env OCV_DERATE]
proc derated {entry side} {
    lassign $entry slack endpoint clock
    set latency [clock_tree_path $::model $clock [expr {$side eq "max" ? "min" : "max"}]]
    if {$latency eq ""} {
        error "cannot run: $::model gives no clock tree path of $clock"
    }
    set share [expr {$::derate * $latency}]
    return [list [expr {$slack - $share}] $endpoint $slack $share $latency]
}

set results {}
foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    dict for {output input} $partner {
        regsub {_out.*} $output {} hop
        set entry [derated [hop_slack u_west/$output* u_east/$input* $side] $side]
        if {![dict exists $results $hop $kind] || [lindex $entry 0] < [lindex [dict get $results $hop $kind] 0]} {
            dict set results $hop $kind $entry
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

# Twins must stand at exactly one offset, because the chip joins them
# by abutment alone.
set failures [llength $misaligned]
puts [format "%-5s %-26s %d of %d pin pairs off their twins%s" [expr {$failures ? "FAIL" : "PASS"}] \
    "pin pairs $corner $mode" $failures [llength $hops] [expr {$failures ? ", first [lindex $misaligned 0]" : ""}]]
dict for {hop kinds} $results {
    foreach kind {setup hold} {
        lassign [dict get $kinds $kind] slack endpoint timed share latency
        set passed [expr {$slack >= 0}]
        if {!$passed} { incr failures }
        puts [format "%-5s %-26s %7.3f ns  at %s (%.3f less %.3f for the %.3f ns tree of u_east)" \
            [expr {$passed ? "PASS" : "FAIL"}] "$hop hop $kind $corner $mode" $slack $endpoint $timed $share $latency]
    }
}

puts "abutment at $corner in $mode: $failures failed"
if {$failures} {
    exit 1
}
