# ------------------------------------------------------------------
# port_arcs.tcl    port arcs measured from a timing session
# ------------------------------------------------------------------

# Sourced after the mode's SDC, by the flat macro and by the model
# wrapper alike, so that both are timed under the same boundary.

set port_clocks {
    tag_in_*   clk_core
    scan_in*   clk_core
    ring_in_*  clk_ring
    tag_out_*  clk_core
    scan_out*  clk_core
    ring_out_* clk_ring
}

# The clock ports take no driving cell, because the driver of a clock
# pin belongs to the top and OpenSTA can't remove one once it is set.
proc read_boundary_sdc {sdc} {
    rename set_driving_cell check_set_driving_cell
    proc set_driving_cell {args} {
        set sources {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
        }
        set kept {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $sources} { lappend kept $port }
        }
        if {[llength $kept]} {
            uplevel 1 [list check_set_driving_cell {*}[lrange $args 0 end-1] $kept]
        }
    }
    read_sdc [need_file $sdc "SDC"]
    rename set_driving_cell {}
    rename check_set_driving_cell set_driving_cell
}

# The models are characterized without derates or uncertainty, and
# the top applies its own, so both are removed here. The scan enable
# is left free, so that the tag arcs and the scan arcs are all timed.
proc arc_boundary {} {
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    foreach {pattern clock} $::port_clocks {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "cannot run: no port matches $pattern"
        }
        if {[get_property [lindex $ports 0] direction] eq "input"} {
            set_input_delay 0 -clock $clock $ports
        } else {
            set_output_delay 0 -clock $clock $ports
        }
    }
}

proc worst_end {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $ends]} { return "" }
    return [lindex $ends 0]
}

# {port {kind {value clock}}}. Inputs give setup and hold by the data
# transition at the port, outputs the latest and earliest clock to
# output. A kind that no path reaches is left out.
proc port_arcs {} {
    set arcs {}
    foreach {pattern clock} $::port_clocks {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                if {[get_property $port direction] eq "input"} {
                    set queries [list setup_$transition [list -${transition}_from $port -path_delay max] \
                                      hold_$transition  [list -${transition}_from $port -path_delay min]]
                } else {
                    set queries [list late_$transition  [list -${transition}_to $port -path_delay max] \
                                      early_$transition [list -${transition}_to $port -path_delay min]]
                }
                foreach {kind query} $queries {
                    set end [worst_end {*}$query]
                    if {$end eq ""} continue
                    set slack [get_property $end slack]
                    set related [get_name [get_property $end [expr {[string match *_in* $pattern] ? "endpoint_clock" : "startpoint_clock"}]]]
                    set period [get_property [get_clocks $related] period]
                    switch -glob $kind {
                        setup_* - late_* { set value [expr {$period - $slack}] }
                        hold_*           { set value [expr {-$slack}] }
                        early_*          { set value $slack }
                    }
                    dict set arcs $name $kind [list $value $related]
                }
            }
        }
    }
    return $arcs
}
