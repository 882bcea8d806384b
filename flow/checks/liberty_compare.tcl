# ------------------------------------------------------------------
# liberty_compare.tcl    Liberty model against the flat macro arcs
# ------------------------------------------------------------------

source flow/checks/corner.tcl
source flow/checks/port_arcs.tcl

set corner    [need_env CHECK_CORNER]
set model     [need_file [need_env CHECK_MODEL] "Liberty model"]
set flat_arcs [need_file [need_env CHECK_ARCS] "flat arc table"]
set wrapper   [need_file [need_env CHECK_WRAPPER] "model wrapper"]
set tolerance [need_env LIBERTY_TOLERANCE_NS]

set failures 0
proc judge {passed text} {
    if {!$passed} { incr ::failures }
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
}

# ------------------------------------------------------------------
# Flat arcs
# ------------------------------------------------------------------

set stream [open $flat_arcs]
set number 0
set flat {}
set ideal {}
set flat_latency {}
while {[gets $stream line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
        puts [string range $line 2 end]
        continue
    }
    if {[regexp {^arc (\S+) (\S+) (-?[0-9.eE+-]+) (\S+)$} $line -> port kind value clock]} {
        dict set flat $port $kind [list $value $clock]
    } elseif {[regexp {^ideal (\S+) (\S+) (-?[0-9.eE+-]+) (\S+)$} $line -> port kind value clock]} {
        dict set ideal $port $kind [list $value $clock]
    } elseif {[regexp {^latency (\S+) (-?[0-9.eE+-]+) (-?[0-9.eE+-]+)$} $line -> clock low high]} {
        dict set flat_latency $clock [list $low $high]
    } else {
        error "cannot run: line $number of $flat_arcs is not understood: $line"
    }
}
close $stream
if {![dict size $flat]} {
    error "cannot run: $flat_arcs holds no arc"
}

# ------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------

foreach lib [corner_libraries $corner] {
    read_liberty [need_file $lib "Liberty file"]
}
read_liberty $model
read_verilog $wrapper
link_design tsync_wrapper
read_boundary_sdc $::env(SDC_FUNC)
arc_boundary
set arcs [port_arcs]
puts "model $model at $corner"

# ------------------------------------------------------------------
# Arcs by port group
# ------------------------------------------------------------------

proc group_of {port} {
    regsub {\[[0-9]+\]$} $port {} base
    regsub {_(valid|source|time|data)$} $base {} base
    return $base
}

set groups {}
dict for {port kinds} $flat {
    dict for {kind entry} $kinds {
        lassign $entry value clock
        set key "[group_of $port] [regsub {_(rise|fall)$} $kind {}]"
        if {![dict exists $arcs $port $kind]} {
            dict lappend groups $key [list missing $port $kind]
            continue
        }
        lassign [dict get $arcs $port $kind] model_value model_clock
        if {$model_clock ne $clock} {
            dict lappend groups $key [list clock $port $kind $model_clock $clock]
            continue
        }
        dict lappend groups $key [list [expr {$model_value - $value}] $port $kind $model_value $value]
    }
}
dict for {port kinds} $arcs {
    dict for {kind entry} $kinds {
        if {![dict exists $flat $port $kind]} {
            dict lappend groups "[group_of $port] [regsub {_(rise|fall)$} $kind {}]" [list extra $port $kind]
        }
    }
}

foreach key [lsort [dict keys $groups]] {
    set worst ""
    set problems {}
    foreach entry [dict get $groups $key] {
        lassign $entry difference port kind
        switch $difference {
            missing { lappend problems "the model has no $kind arc at $port" }
            extra   { lappend problems "the model has a $kind arc at $port that the flat macro has not" }
            clock   { lappend problems "$port $kind is related to [lindex $entry 3] in the model, [lindex $entry 4] flat" }
            default {
                if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} { set worst $entry }
            }
        }
    }
    if {[llength $problems]} {
        judge 0 [format "%-18s %s%s" $key [lindex $problems 0] \
            [expr {[llength $problems] > 1 ? ", and [expr {[llength $problems] - 1}] more" : ""}]]
        continue
    }
    lassign $worst difference port kind model_value flat_value
    judge [expr {abs($difference) <= $tolerance}] \
        [format "%-18s %3d arcs, worst %+.3f ns at %s %s (model %.3f, flat %.3f), limit %.3f" \
            $key [llength [dict get $groups $key]] $difference $port $kind $model_value $flat_value $tolerance]
}

# ------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------

# The clock-to-output arcs must carry the insertion delay: the model
# must stand no more than the tolerance short of the flat arc that
# has the tree, against the same arc with an ideal clock.
set carried {}
dict for {port kinds} $ideal {
    dict for {kind entry} $kinds {
        lassign $entry ideal_value clock
        if {![dict exists $arcs $port $kind] || ![dict exists $flat $port $kind]} continue
        set insertion [expr {[lindex [dict get $flat $port $kind] 0] - $ideal_value}]
        set in_model [expr {[lindex [dict get $arcs $port $kind] 0] - $ideal_value}]
        if {![dict exists $carried $clock] || $in_model - $insertion < [lindex [dict get $carried $clock] 0]} {
            dict set carried $clock [list [expr {$in_model - $insertion}] $port $kind $in_model $insertion]
        }
    }
}
foreach clock {clk_core clk_ring} {
    if {![dict exists $carried $clock]} {
        judge 0 "latency $clock: no clock-to-output arc to judge it by"
        continue
    }
    lassign [dict get $carried $clock] shortfall port kind in_model insertion
    judge [expr {$shortfall >= -$tolerance}] \
        [format "latency %-10s arcs carry %.3f ns of the %.3f ns of tree at %s %s" $clock $in_model $insertion $port $kind]
}

# Latency that the chip's tree balances against
foreach clock {clk_core clk_ring} {
    set low  [clock_tree_path $model $clock min]
    set high [clock_tree_path $model $clock max]
    if {$low eq "" || $high eq ""} {
        judge 0 "clock tree $clock: the model gives no min_clock_tree_path and max_clock_tree_path rise"
        continue
    }
    if {![dict exists $flat_latency $clock]} {
        error "cannot run: $flat_arcs gives no latency of $clock"
    }
    lassign [dict get $flat_latency $clock] flat_low flat_high
    set off [expr {max(abs($low - $flat_low), abs($high - $flat_high))}]
    judge [expr {$off <= $tolerance}] \
        [format "clock tree %-7s model %.3f to %.3f ns, flat %.3f to %.3f ns" $clock $low $high $flat_low $flat_high]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "liberty compare at $corner: $failures failed"
if {$failures} {
    exit 1
}
