# ------------------------------------------------------------------
# clock_slew.tcl    clock-path slew against the SDC's own limit
# ------------------------------------------------------------------

source flow/checks/corner.tcl

set mode     [need_env CHECK_MODE]
set sdc      [need_file [need_env CHECK_SDC] "SDC"]
set database [need_file [need_env CHECK_DB] "database"]
set corners  {slow typical fast}

set_thread_count [need_env THREADS]
read_physical
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner [need_file $lib "Liberty file"]
    }
}
read_db $database

# ------------------------------------------------------------------
# Limits that the SDC sets
# ------------------------------------------------------------------

# OpenSTA applies set_max_transition on a clock to its clock paths
# when -clock_path is given and also when neither path flag is, so
# both forms are recorded on their way in. A limit on the design holds
# every clock path too.
set limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    if {[lindex $values 1] eq [current_design]} {
        foreach clock [all_clocks] {
            lappend ::limits [list [sta::get_name $clock] [lindex $values 0]]
        }
    } elseif {"-clock_path" in $flags || "-data_path" ni $flags} {
        sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
        foreach clock $clocks {
            lappend ::limits [list [sta::get_name $clock] [lindex $values 0]]
        }
    }
    uplevel 1 [list check_set_max_transition {*}$args]
}
read_sdc $sdc
rename set_max_transition {}
rename check_set_max_transition set_max_transition

if {![llength $limits]} {
    puts "PASS  clock-path slew $mode: does not apply, because $sdc sets no set_max_transition on a clock path (note)"
    exit
}

# ------------------------------------------------------------------
# Slew at every pin of each clock's network
# ------------------------------------------------------------------

# The final layout is read with its SPEF of each corner. A database
# without routes gets placement estimates, and the report says so.
# Clock nets get estimates only while their clocks are propagated.
set_propagated_clock [all_clocks]
if {[routed_nets] == 0} {
    source $::env(RC_TCL)
    estimate_parasitics -placement
    puts "note: $database has no routed wires, so its parasitics are estimated from placement"
} else {
    foreach corner $corners {
        read_spef -corner $corner [need_file [need_env CHECK_SPEF_$corner] "SPEF of the $corner corner"]
    }
}

set limit_of {}
foreach entry $limits {
    lassign $entry clock value
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
        dict set limit_of $clock $value
    }
}

proc slew_at {pin corner} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set text [$vertex slew_scenes_string $transition [sta::find_scene $corner] max 0 6]
            if {![string is double -strict $text]} {
                error "cannot run: slew '$text' at [get_full_name $pin] is not understood"
            }
            set worst [expr {max($worst, $text)}]
        }
    }
    return $worst
}

set failures 0
dict for {clock limit} $limit_of {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        foreach reaching [get_property $pin clocks] {
            if {[get_name $reaching] eq $clock} { lappend pins $pin }
        }
    }
    if {![llength $pins]} {
        error "cannot run: the network of $clock has no pin"
    }
    foreach corner $corners {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [slew_at $pin $corner]
            if {$slew > $limit} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        set passed [expr {$over == 0}]
        if {!$passed} { incr failures }
        puts [format "%-5s clock-path slew %-8s %-5s %-8s %.3f ns  limit %.3f  %d of %d pins over, worst %s" \
            [expr {$passed ? "PASS" : "FAIL"}] $clock $mode $corner $worst $limit $over [llength $pins] $worst_pin]
    }
}
if {$failures} {
    exit 1
}
