# ------------------------------------------------------------------
# correlation.tcl    wire estimates against extraction, one routed macro
# ------------------------------------------------------------------

source flow/libraries.tcl

set database    $::env(CORRELATION_DB)
set spef        $::env(CORRELATION_SPEF)
set rc_files    $::env(CORRELATION_RC)
set out_dir     $::env(CORRELATION_DIR)
set path_count  $::env(CORRELATION_PATHS)
set net_count   $::env(CORRELATION_NETS)
file mkdir $out_dir

read_db $database

set scene [sta::find_scene slow]

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc ns {seconds} { return [expr {$seconds * 1e9}] }
proc pf {farads}  { return [expr {$farads * 1e12}] }

# Linear interpolation between the nearest ranks
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { error "percentile of an empty list" }
    set position [expr {$fraction * ($count - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, $count - 1)}]
    set weight [expr {$position - $low}]
    return [expr {[lindex $sorted $low] * (1 - $weight) + [lindex $sorted $high] * $weight}]
}

proc ratio {numerator denominator} {
    if {$denominator == 0} { return 0.0 }
    return [expr {double($numerator) / $denominator}]
}

proc net_driver {net} {
    set iterator [$net pin_iterator]
    set driver ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} { set driver $pin }
    }
    $iterator finish
    return $driver
}

# A port's pin has no net of its own in the timer's view.
proc pin_net {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        set net [[$pin term] net]
    }
    return $net
}

proc worst_slew {pin} {
    return [get_property $pin slew_max]
}

proc net_figures {net} {
    set driver [net_driver $net]
    set slew [expr {$driver eq "" ? 0.0 : [worst_slew $driver]}]
    return [list \
        [pf [$net capacitance $::scene max]] \
        [pf [$net wire_capacitance $::scene max]] \
        $slew]
}

# Slack, data arrival and data-path delay of one recorded path, timed
# again through exactly its pins, with the worst slew and the largest
# net load along its data part. The launch is the clock edge at the
# start register that precedes the start point's latest arrival, so
# that a latch or a falling edge is counted from its own edge.
proc path_figures {record} {
    lassign $record launch start_pin through end_pin
    set arguments [list -from $launch]
    foreach pin $through {
        lappend arguments -through $pin
    }
    lappend arguments -to $end_pin -path_delay max -scenes slow
    set ends [find_timing_paths {*}$arguments]
    if {![llength $ends]} {
        error "path to [get_full_name $end_pin] not found again"
    }
    # Path ends are freed by the next search, so read them first.
    set end [lindex $ends 0]
    set slack [ns [$end slack]]
    set arrival [ns [$end data_arrival_time]]

    set start_arrival [expr {max([get_property $start_pin arrival_max_rise], [get_property $start_pin arrival_max_fall])}]
    set launch_arrival $start_arrival
    if {$launch ne $start_pin} {
        set launch_arrival 0.0
        foreach property {arrival_max_rise arrival_max_fall} {
            set time [get_property $launch $property]
            if {$time <= $start_arrival && $time > $launch_arrival} {
                set launch_arrival $time
            }
        }
    }

    set slew 0.0
    set load 0.0
    foreach pin [concat [list $start_pin] $through] {
        set slew [expr {max($slew, [worst_slew $pin])}]
        if {[$pin is_driver]} {
            set load [expr {max($load, [pf [[pin_net $pin] capacitance $::scene max]])}]
        }
    }
    return [list $slack $arrival [expr {$arrival - $launch_arrival}] $slew $load]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The routing stage's view: built tree, propagated clocks, scan_en free
set ::clock_tree_built 1
source flow/layers.tcl
read_spef -corner slow $spef
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Paths and nets chosen on the extraction
# ------------------------------------------------------------------

# One path per endpoint. Each is kept as launch pin, start point, the
# data pins in order and the endpoint.
set found {}
foreach end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                 -group_path_count $path_count -endpoint_path_count 1] {
    lappend found [list [lreverse [[$end path] pins]] [[[$end path] start_path] pin] [$end pin]]
}
set paths {}
foreach entry $found {
    lassign $entry pins start_pin end_pin
    set first [lsearch -exact $pins $start_pin]
    set launch $start_pin
    if {$first > 0 && [sta::is_clock [lindex $pins [expr {$first - 1}]]]} {
        set launch [lindex $pins [expr {$first - 1}]]
    }
    set through [lrange $pins [expr {$first + 1}] end-1]
    lappend paths [list $launch $start_pin $through $end_pin]
}
set paths [lrange $paths 0 [expr {$path_count - 1}]]
if {[llength $paths] < $path_count} {
    error "only [llength $paths] setup paths found, $path_count asked for"
}

# Resistance of each net in kohm, the sum of its resistors in the SPEF
proc spef_resistances {path} {
    set stream [open $path]
    set names {}
    set sums {}
    set unit ""
    set net ""
    set in_resistors 0
    while {[gets $stream line] >= 0} {
        if {$in_resistors} {
            if {[string match {\*END*} $line]} {
                set in_resistors 0
            } elseif {[llength $line] == 4} {
                dict set sums $net [expr {[dict get $sums $net] + [lindex $line 3] * $unit}]
            }
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index $name
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            dict set sums $net 0.0
        } elseif {[string match {\*RES*} $line]} {
            set in_resistors 1
        } elseif {[regexp {^\*R_UNIT ([0-9.eE+-]+) (OHM|KOHM)} $line -> scale base]} {
            set unit [expr {$scale * ($base eq "OHM" ? 1e-3 : 1.0)}]
        }
    }
    close $stream
    if {$unit eq ""} { error "$path has no resistance unit" }
    return $sums
}
set spef_resistance [spef_resistances $spef]

# Every signal net with its extracted load and resistance, for the
# selection and for the fit by layer below
set loads {}
set extracted_wire {}
set sta_net {}
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial]} continue
    set name [$db_net getName]
    lappend loads [list $name [pf [$net capacitance $scene max]]]
    dict set sta_net $name $net
    dict set extracted_wire $name [list [pf [$net wire_capacitance $scene max]] \
        [expr {[dict exists $spef_resistance $name] ? [dict get $spef_resistance $name] : 0.0}]]
}
set all_nets [dict values $sta_net]
set all_wires {}
set nets {}
foreach entry [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {$net_count - 1}]] {
    lappend nets [dict get $sta_net [lindex $entry 0]]
}

# ------------------------------------------------------------------
# Figures under each parasitic view
# ------------------------------------------------------------------

proc measure {view} {
    global paths nets figures views
    lappend views $view
    set index 0
    foreach record $paths {
        dict set figures path $index $view [path_figures $record]
        incr index
    }
    foreach net $nets {
        dict set figures net [get_full_name $net] $view [net_figures $net]
    }
    foreach net $::all_nets {
        dict lappend ::all_wires [get_full_name $net] [pf [$net wire_capacitance $::scene max]]
    }
    dict set figures wns $view [ns [sta::worst_slack_scene $::scene max]]
    dict set figures tns $view [ns [sta::total_negative_slack_scene_cmd $::scene max]]
}

set views {}
set figures {}
measure extracted

set routed 0
foreach rc_file $rc_files {
    set label [file rootname [file tail $rc_file]]
    source $rc_file

    estimate_parasitics -placement
    measure $label/placement

    if {!$routed} {
        global_route -allow_congestion -congestion_report_file [file join $out_dir congestion.rpt]
        set routed 1
    }
    estimate_parasitics -global_routing
    measure $label/global_route
}

# ------------------------------------------------------------------
# Lengths by layer, global and detailed route
# ------------------------------------------------------------------

set length_file [file join $out_dir lengths.txt]
utl::redirectStringBegin
report_wire_length -net [get_nets *] -global_route -detailed_route -verbose -file $length_file
utl::redirectStringEnd

set stream [open $length_file]
gets $stream header
set layer_names {}
foreach column [lrange $header 5 end] {
    lappend layer_names [regsub {_wl$} $column {}]
}
set lengths {}
while {[gets $stream line] >= 0} {
    if {![regexp {^(grt|drt): (\S+) (.*)$} $line -> tool name values]} {
        if {[string trim $line] ne ""} { error "unparsed line in $length_file: $line" }
        continue
    }
    dict set lengths $name $tool $values
}
close $stream
if {![dict size $lengths]} {
    error "$length_file lists no net"
}

proc dominant_layer {name} {
    global lengths layer_names
    if {![dict exists $lengths $name drt]} { return none }
    set per_layer [lrange [dict get $lengths $name drt] 3 end]
    set best 0.0
    set layer none
    foreach length $per_layer layer_name $layer_names {
        if {$length > $best} {
            set best $length
            set layer $layer_name
        }
    }
    return $layer
}

proc routed_length {name tool} {
    global lengths
    if {![dict exists $lengths $name $tool]} { return 0.0 }
    return [lindex [dict get $lengths $name $tool] 0]
}

# ------------------------------------------------------------------
# Fit by layer
# ------------------------------------------------------------------

# Least squares of the extracted wire capacitance and resistance of
# every routed net on its detailed-route lengths by layer and its via
# count, clock and signal nets apart. Nets under 20 um are left out,
# because their pin access dominates.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            lset vector $column 0.0
            continue
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k < $size} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result {}
    for {set column 0} {$column < $size} {incr column} {
        set diagonal [lindex $matrix $column $column]
        lappend result [expr {$diagonal == 0 ? 0.0 : [lindex $vector $column] / $diagonal}]
    }
    return $result
}

set routing_layers {Metal2 Metal3 Metal4 Metal5}
set layer_columns {}
foreach layer $routing_layers {
    lappend layer_columns [lsearch -exact $layer_names $layer]
}

# Every routed net's extracted wire and its lengths, for the fit
set stream [open [file join $out_dir wires.tsv] w]
puts $stream [join [concat {net kind "wire pF" "resistance kohm" vias} \
    [lmap view [lrange $views 1 end] {string cat "wire $view pF"}] \
    [lmap layer $routing_layers {string cat "detailed $layer um"}] \
    [lmap layer $routing_layers {string cat "global $layer um"}]] \t]
dict for {name wire} $extracted_wire {
    if {![dict exists $lengths $name drt]} continue
    set driver [net_driver [dict get $sta_net $name]]
    set kind [expr {$driver ne "" && [sta::is_clock $driver] ? "clock" : "signal"}]
    set detailed [dict get $lengths $name drt]
    set global [expr {[dict exists $lengths $name grt] ? [dict get $lengths $name grt] : [lrepeat [llength $detailed] 0]}]
    set row [list $name $kind {*}$wire [lindex $detailed 2] {*}[lrange [dict get $all_wires [get_full_name [dict get $sta_net $name]]] 1 end]]
    foreach column $layer_columns { lappend row [lindex $detailed [expr {3 + $column}]] }
    foreach column $layer_columns { lappend row [lindex $global [expr {3 + $column}]] }
    puts $stream [join $row \t]
}
close $stream

set fits {}
foreach kind {signal clock} {
    set size [expr {[llength $routing_layers] + 1}]
    set normal [lrepeat $size [lrepeat $size 0.0]]
    set capacitance_side [lrepeat $size 0.0]
    set resistance_side [lrepeat $size 0.0]
    set fitted 0
    set totals [lrepeat $size 0.0]
    set global_totals [lrepeat [llength $routing_layers] 0.0]
    dict for {name wire} $extracted_wire {
        if {![dict exists $lengths $name drt]} continue
        set values [dict get $lengths $name drt]
        if {[lindex $values 0] < 20} continue
        set driver [net_driver [dict get $sta_net $name]]
        set is_clock [expr {$driver ne "" && [sta::is_clock $driver]}]
        if {$is_clock != ($kind eq "clock")} continue
        set row {}
        foreach column $layer_columns {
            lappend row [lindex $values [expr {3 + $column}]]
        }
        lappend row [lindex $values 2]
        lassign $wire capacitance resistance
        for {set i 0} {$i < $size} {incr i} {
            for {set j 0} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + [lindex $row $i] * [lindex $row $j]}]
            }
            lset capacitance_side $i [expr {[lindex $capacitance_side $i] + [lindex $row $i] * $capacitance}]
            lset resistance_side $i [expr {[lindex $resistance_side $i] + [lindex $row $i] * $resistance}]
            lset totals $i [expr {[lindex $totals $i] + [lindex $row $i]}]
        }
        if {[dict exists $lengths $name grt]} {
            set global [dict get $lengths $name grt]
            set i 0
            foreach column $layer_columns {
                lset global_totals $i [expr {[lindex $global_totals $i] + [lindex $global [expr {3 + $column}]]}]
                incr i
            }
        }
        incr fitted
    }
    dict set fits $kind count $fitted
    dict set fits $kind capacitance [solve $normal $capacitance_side]
    dict set fits $kind resistance [solve $normal $resistance_side]
    dict set fits $kind detailed $totals
    dict set fits $kind global $global_totals
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set estimate_views [lrange $views 1 end]

set stream [open [file join $out_dir paths.tsv] w]
set header {rank endpoint startpoint}
foreach view $views { lappend header "slack $view" }
foreach view $views { lappend header "delay $view" }
foreach view $estimate_views { lappend header "delay ratio extracted/$view" }
foreach view $views { lappend header "slew $view" }
foreach view $views { lappend header "load $view" }
puts $stream [join $header \t]
set index 0
foreach record $paths {
    set row [list [expr {$index + 1}] [get_full_name [lindex $record 3]] [get_full_name [lindex $record 1]]]
    set extracted [dict get $figures path $index extracted]
    foreach field {0 2} {
        foreach view $views {
            lappend row [format %.3f [lindex [dict get $figures path $index $view] $field]]
        }
        if {$field == 2} {
            foreach view $estimate_views {
                lappend row [format %.3f [ratio [lindex $extracted 2] [lindex [dict get $figures path $index $view] 2]]]
            }
        }
    }
    foreach field {3 4} {
        foreach view $views {
            lappend row [format %.4f [lindex [dict get $figures path $index $view] $field]]
        }
    }
    puts $stream [join $row \t]
    incr index
}
close $stream

set stream [open [file join $out_dir nets.tsv] w]
set header {rank net driver fanout kind layer "detailed um" "global um"}
foreach view $views { lappend header "load $view" }
foreach view $estimate_views { lappend header "load ratio extracted/$view" }
foreach view $views { lappend header "wire $view" }
foreach view $views { lappend header "slew $view" }
puts $stream [join $header \t]
set rank 0
set net_ratios {}
set wire_ratios {}
foreach net $nets {
    incr rank
    set name [get_full_name $net]
    set db_name [[sta::sta_to_db_net $net] getName]
    set driver [net_driver $net]
    set driver_cell [expr {$driver eq "" ? "-" : [get_full_name $driver]}]
    if {$driver ne "" && [$driver instance] ne "NULL" && ![$driver is_top_level_port]} {
        append driver_cell " ([get_property [$driver instance] ref_name])"
    }
    set kind [expr {$driver ne "" && [sta::is_clock $driver] ? "clock" : "signal"}]
    set layer [dominant_layer $db_name]
    set row [list $rank $name $driver_cell [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}] \
        $kind $layer [format %.1f [routed_length $db_name drt]] [format %.1f [routed_length $db_name grt]]]
    set extracted [dict get $figures net $name extracted]
    foreach view $views {
        lappend row [format %.4f [lindex [dict get $figures net $name $view] 0]]
    }
    foreach view $estimate_views {
        set value [ratio [lindex $extracted 0] [lindex [dict get $figures net $name $view] 0]]
        lappend row [format %.3f $value]
        set wire_value [ratio [lindex $extracted 1] [lindex [dict get $figures net $name $view] 1]]
        foreach group [list all $layer] {
            dict lappend net_ratios [list $view $group] $value
            dict lappend wire_ratios [list $view $group] $wire_value
        }
    }
    foreach field {1 2} {
        foreach view $views {
            lappend row [format %.4f [lindex [dict get $figures net $name $view] $field]]
        }
    }
    puts $stream [join $row \t]
}
close $stream

# Summary in fixed columns
set stream [open [file join $out_dir summary.txt] w]
puts $stream "database   $database"
puts $stream "extraction $spef"
puts $stream "views      [join $views {, }]"
puts $stream ""
puts $stream "Ratio extracted/estimate of the load (wire and pins) and of the wire alone,"
puts $stream "over the $net_count nets of largest extracted load, by the layer of most detailed-route length"
puts $stream [format "%-26s %-8s %5s %8s %8s %8s %8s %8s %8s" estimate layer nets median p90 min max "wire med" "wire p90"]
foreach view $estimate_views {
    set groups {}
    foreach key [dict keys $net_ratios] {
        if {[lindex $key 0] eq $view && [lindex $key 1] ne "all"} { lappend groups [lindex $key 1] }
    }
    foreach group [concat all [lsort $groups]] {
        set values [dict get $net_ratios [list $view $group]]
        set wires [dict get $wire_ratios [list $view $group]]
        puts $stream [format "%-26s %-8s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $view $group [llength $values] \
            [percentile $values 0.5] [percentile $values 0.9] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [percentile $wires 0.5] [percentile $wires 0.9]]
    }
}

puts $stream ""
puts $stream "Slack (ns) over the $path_count worst extracted setup paths, and of the whole macro"
puts $stream "optimism is the most by which a path's slack exceeds its extracted slack,"
puts $stream "ahead counts the paths whose slack does by more than 0.5 ps"
puts $stream [format "%-26s %10s %10s %10s %12s %12s %12s" view "worst" "median" "optimism" "ahead" "wns" "tns"]
foreach view $views {
    set slacks {}
    set optimistic 0
    set optimism -1e9
    for {set index 0} {$index < [llength $paths]} {incr index} {
        set slack [lindex [dict get $figures path $index $view] 0]
        set difference [expr {$slack - [lindex [dict get $figures path $index extracted] 0]}]
        lappend slacks $slack
        if {$difference > 0.0005} { incr optimistic }
        set optimism [expr {max($optimism, $difference)}]
    }
    puts $stream [format "%-26s %10.3f %10.3f %10.3f %12d %12.3f %12.3f" $view \
        [tcl::mathfunc::min {*}$slacks] [percentile $slacks 0.5] $optimism $optimistic \
        [dict get $figures wns $view] [dict get $figures tns $view]]
}

puts $stream ""
puts $stream "Net load (pF) against extraction over the $net_count nets"
puts $stream [format "%-26s %12s %12s %14s" view "nets lower" "worst short" "worst ratio"]
foreach view $estimate_views {
    set lower 0
    set short 0.0
    set worst 0.0
    foreach net $nets {
        set name [get_full_name $net]
        set extracted [lindex [dict get $figures net $name extracted] 0]
        set estimate [lindex [dict get $figures net $name $view] 0]
        if {$estimate < $extracted - 0.0005} { incr lower }
        set short [expr {max($short, $extracted - $estimate)}]
        set worst [expr {max($worst, [ratio $extracted $estimate])}]
    }
    puts $stream [format "%-26s %12d %12.4f %14.3f" $view $lower $short $worst]
}

puts $stream ""
puts $stream "Fit of the extracted wires on detailed-route lengths, per um (pF, kohm) and per via"
puts $stream [format "%-7s %-8s %6s %12s %12s %12s %12s %9s" kind layer nets "fit C" "estimate C" "fit R" "estimate R" "grt/drt"]
foreach kind {signal clock} {
    set capacitances [dict get $fits $kind capacitance]
    set resistances [dict get $fits $kind resistance]
    set detailed [dict get $fits $kind detailed]
    set global [dict get $fits $kind global]
    set index 0
    foreach layer $routing_layers {
        set db_layer [[ord::get_db_tech] findLayer $layer]
        puts $stream [format "%-7s %-8s %6d %12.4e %12.4e %12.4e %12.4e %9.3f" $kind $layer [dict get $fits $kind count] \
            [lindex $capacitances $index] [expr {[est::layer_capacitance $db_layer $scene] * 1e6}] \
            [lindex $resistances $index] [expr {[est::layer_resistance $db_layer $scene] * 1e-9}] \
            [ratio [lindex $global $index] [lindex $detailed $index]]]
        incr index
    }
    puts $stream [format "%-7s %-8s %6d %12.4e %12s %12.4e %12s %9s" $kind via [dict get $fits $kind count] \
        [lindex $capacitances end] - [lindex $resistances end] - -]
}
puts $stream ""
puts $stream "estimate C and R are those of the last view, [lindex $rc_files end]"
close $stream

puts [exec cat [file join $out_dir summary.txt]]
