# ------------------------------------------------------------------
# corner.tcl    one corner's views for the own checks
# ------------------------------------------------------------------

# Sourced by the checks that time the macro. Each session holds one
# corner, as sign-off does, so that no figure mixes corners.

proc need_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        error "cannot run: $what '$path' does not exist"
    }
    return $path
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cannot run: the variable $name is not set"
    }
    return $::env($name)
}

proc corner_libraries {corner} {
    switch $corner {
        slow    { return [list $::env(SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)] }
        typical { return [list $::env(TYPICAL_LIB) {*}$::env(SRAM_TYPICAL_LIBS)] }
        fast    { return [list $::env(FAST_LIB) {*}$::env(SRAM_FAST_LIBS)] }
    }
    error "cannot run: unknown corner '$corner'"
}

proc read_corner {corner} {
    if {[info commands set_thread_count] ne ""} {
        set_thread_count [need_env THREADS]
    }
    foreach lib [corner_libraries $corner] {
        read_liberty [need_file $lib "Liberty file"]
    }
}

proc read_physical {} {
    read_lef [need_file $::env(TECH_LEF) "technology LEF"]
    read_lef [need_file $::env(CELL_LEF) "cell LEF"]
    foreach lef $::env(SRAM_LEFS) {
        read_lef [need_file $lef "SRAM LEF"]
    }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

# A routed database takes its SPEF where one is given, or is extracted
# here with the kit's rules unless the SPEF is required. A placed one
# gets placement estimates. Clock nets get estimates only while their
# clocks are propagated, so the clocks are propagated first.
proc load_parasitics {spef {required 0}} {
    set_propagated_clock [all_clocks]
    if {[routed_nets] == 0} {
        source $::env(RC_TCL)
        estimate_parasitics -placement
        return "estimated from placement (no routed wires)"
    }
    if {$spef ne "" && [file isfile $spef]} {
        read_spef $spef
        return "read from $spef"
    }
    if {$required} {
        need_file $spef "SPEF"
    }
    set rules [need_file $::env(RCX_RULES) "extraction rules"]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    return "extracted in the session with $rules, since no SPEF '$spef' exists"
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# The latest (max) or earliest (min) arrival in ns of the rising edge
# at the clock's source, in whichever transition it reaches the pin
proc clock_arrival {pin clock side} {
    set found ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} continue
                if {$name ne $clock} continue
                set time [expr {[$path arrival] * 1e9}]
                if {$found eq "" || [tcl::mathfunc::$side $time $found] != $found} { set found $time }
            }
            $paths finish
        }
    }
    return $found
}

# {clock {pin latency}} over every register and SRAM clock pin
proc clock_latencies {clocks side} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach clock $clocks {
        foreach pin [sta::all_registers -clock_pins] {
            set time [clock_arrival $pin $clock $side]
            if {$time ne ""} {
                dict set latencies $clock [get_full_name $pin] $time
            }
        }
    }
    return $latencies
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# {base {direction indices}} from {name direction} pairs, so that
# buses are declared as buses
proc port_buses {ports} {
    set buses {}
    foreach {name direction} $ports {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            set indices [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : {}}]
            dict set buses $base [list $direction [lappend indices $index]]
        } else {
            dict set buses $name [list $direction {}]
        }
    }
    return $buses
}

proc bus_range {indices} {
    if {![llength $indices]} { return "" }
    return "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
}

# ------------------------------------------------------------------
# Clock latency in a Liberty model
# ------------------------------------------------------------------

# The rise value of the pin's min_ or max_clock_tree_path, read from
# the file, because OpenSTA keeps these groups out of its arcs. Empty
# when the model has none.
proc clock_tree_path {model pin side} {
    set stream [open $model]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { return "" }
    set depth 0
    set block ""
    for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    set block [string range $text $start $i]
                    break
                }
            }
        }
    }
    if {$block eq ""} {
        error "cannot run: pin $pin of $model does not close"
    }
    set pattern "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*\\x7b\\s*values\\s*\\(\\s*\"(\[-0-9.eE+\]+)\"\\s*\\)"
    if {![regexp $pattern $block -> value]} { return "" }
    return $value
}
