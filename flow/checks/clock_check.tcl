# ------------------------------------------------------------------
# clock_check.tcl    insertion delay, skew and port-branch spread
# ------------------------------------------------------------------

source flow/checks/corner.tcl

set corner   [need_env CHECK_CORNER]
set mode     [need_env CHECK_MODE]
set database [need_file [need_env CHECK_DB] "database"]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

read_physical
read_corner $corner
read_db $database
read_sdc [need_file [need_env CHECK_SDC] "SDC"]
set parasitics [load_parasitics $spef]
puts "clock check of $database in $mode mode at $corner, parasitics $parasitics"

set failures 0
proc judge {name value limit detail} {
    set passed [expr {$value <= $limit}]
    if {!$passed} { incr ::failures }
    puts [format "%-5s %-36s %7.3f ns  limit %.2f  %s" \
        [expr {$passed ? "PASS" : "FAIL"}] $name $value $limit $detail]
}

# ------------------------------------------------------------------
# Clock arrivals at the sinks
# ------------------------------------------------------------------

# Arrivals count from the clock edge at the source and are the late
# ones, so the insertion delay carries the SDC's driving cell at the
# clock pin and its 5% late derate.
sta::worst_slack_cmd max
set clocks {clk_core clk_ring}

set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set reached 0
    foreach clock $clocks {
        set time [clock_arrival $pin $clock max]
        if {$time eq ""} continue
        dict set latency $clock $name $time
        set sink_instance([[sta::sta_to_db_inst [$pin instance]] getName]) $name
        set sink_macro($name) [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        set sink_clock($name) $clock
        set reached 1
    }
    if {!$reached} { lappend unclocked $name }
}
if {[llength $unclocked]} {
    incr failures
    puts "FAIL  [llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
}

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------

proc extremes {pins} {
    set low ""
    set high ""
    dict for {pin time} $pins {
        if {$low eq "" || $time < [lindex $low 0]} { set low [list $time $pin] }
        if {$high eq "" || $time > [lindex $high 0]} { set high [list $time $pin] }
    }
    return [list {*}$low {*}$high]
}

foreach clock $clocks {
    if {![dict exists $latency $clock]} {
        error "cannot run: $clock reaches no register or SRAM clock pin"
    }
    set pins [dict get $latency $clock]
    set macros 0
    dict for {pin time} $pins {
        incr macros $sink_macro($pin)
    }
    lassign [extremes $pins] low low_pin high high_pin
    puts [format "%-9s %5d clock pins (%d of them SRAM), insertion %.3f to %.3f ns" \
        $clock [dict size $pins] $macros $low $high]
    if {$corner eq "slow"} {
        judge "insertion delay $clock $mode $corner" $high $::env(CLOCK_INSERTION_MAX) $high_pin
    } else {
        puts [format "info  %-36s %7.3f ns  judged at slow only" "insertion delay $clock $mode $corner" $high]
    }
    judge "skew $clock $mode $corner" [expr {$high - $low}] $::env(CLOCK_SKEW_MAX) "$low_pin to $high_pin"
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

set block [ord::get_db_block]

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

# Scan ports reach their chain ends through port and repair buffers
proc chain_start {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [list flop $inst]
            } elseif {[is_buffer $inst]} {
                lappend next [list buffer $inst]
            }
        }
        if {[llength $next] != 1} {
            error "cannot run: the net [$net getName] from $port feeds [llength $next] scan inputs or buffers"
        }
        lassign [lindex $next 0] kind inst
        if {$kind eq "flop"} { return [$inst getName] }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
}

proc chain_end {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "cannot run: the net [$net getName] to $port has no driver"
        }
        if {[info exists ::sink_instance([$driver getName])]} { return [$driver getName] }
        if {![is_buffer $driver]} {
            error "cannot run: $port is driven through [[$driver getMaster] getName], which the trace does not follow"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

set port_registers {}
foreach pattern {u_tag_path/stage1_* u_tag_path/out_*} {
    set found 0
    foreach cell [get_cells -quiet $pattern] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[info exists sink_instance($name)]} {
            lappend port_registers $name
            incr found
        }
    }
    # One register for each of the 55 bits of the tag bus
    if {$found != 55} {
        error "cannot run: $pattern matches $found registers, not 55"
    }
}
for {set i 0} {$i < 4} {incr i} {
    lappend port_registers [chain_start scan_in\[$i\]] [chain_end scan_out\[$i\]]
}

set branch {}
foreach inst [lsort -unique $port_registers] {
    set pin $sink_instance($inst)
    if {$sink_clock($pin) ne "clk_core"} {
        incr failures
        puts "FAIL  port register $inst is clocked by $sink_clock($pin)"
        continue
    }
    dict set branch $pin [dict get $latency clk_core $pin]
}
lassign [extremes $branch] low low_pin high high_pin
judge "port-branch spread $mode $corner" [expr {$high - $low}] $::env(CLOCK_PORT_SPREAD_MAX) \
    [format "%d registers, %.3f ns at %s to %.3f ns at %s" [dict size $branch] $low $low_pin $high $high_pin]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "clock check in $mode mode at $corner: $failures failed"
if {$failures} {
    exit 1
}
