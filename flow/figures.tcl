# ------------------------------------------------------------------
# figures.tcl    clock and slack figures of the late stages
# ------------------------------------------------------------------

# Sourced after the mode's SDC with propagated clocks. Latencies are
# those of the sign-off tool's at_mean_arrival procedure, midway between the early and the late
# arrival, the same as the port delays are counted from.

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

# Chain ends, traced from the scan ports through port and repair buffers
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
            error "net [$net getName] from $port feeds [llength $next] scan inputs or buffers"
        }
        lassign [lindex $next 0] kind inst
        if {$kind eq "flop"} { return $inst }
        set net [[$inst findITerm X] getNet]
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
            error "net [$net getName] to $port has no driver"
        }
        if {![is_buffer $driver]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

# Tag stages 1 and 4 and the ends of the four chains
proc port_registers {} {
    set names {}
    foreach pattern {u_tag_path/stage1_* u_tag_path/out_*} {
        foreach cell [get_cells $pattern] {
            lappend names [[sta::sta_to_db_inst $cell] getName]
        }
    }
    for {set i 0} {$i < 4} {incr i} {
        lappend names [[chain_start scan_in\[$i\]] getName] [[chain_end scan_out\[$i\]] getName]
    }
    return [lsort -unique $names]
}

# Rows {clock corner group count min mean max} in ns, the groups being
# every sink, the registers, the SRAM clock pins and the port registers
proc clock_figures {} {
    set ports [port_registers]
    set rows {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        set times {}
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set groups {all}
            lappend groups [expr {[[$inst getMaster] isBlock] ? "sram" : "reg"}]
            if {[$inst getName] in $ports} { lappend groups port }
            dict for {corner time} $corners {
                foreach group $groups {
                    dict lappend times [list $corner $group] [expr {$time * 1e9}]
                }
            }
        }
        foreach key [lsort [dict keys $times]] {
            set values [dict get $times $key]
            lappend rows [list $clock {*}$key [llength $values] \
                [tcl::mathfunc::min {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
    }
    return $rows
}

proc write_clock_figures {path} {
    set stream [open $path w]
    puts $stream [format "%-9s %-6s %-5s %6s %8s %8s %8s %8s" clock corner group pins min mean max spread]
    foreach row [clock_figures] {
        lassign $row clock corner group count low mean high
        puts $stream [format "%-9s %-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f" \
            $clock $corner $group $count $low $mean $high [expr {$high - $low}]]
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $stream ""
    puts $stream [format "worst clock pin slew %.3f ns at %s" $worst $worst_pin]
    close $stream
    puts [exec cat $path]
}

# Worst and total slack of each corner in ns, setup then hold
proc slack_rows {} {
    set rows {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend rows [list $check $corner \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
    return $rows
}

proc write_slack_rows {stream} {
    puts $stream [format "%-6s %-6s %10s %12s" check corner "wns ns" "tns ns"]
    foreach row [slack_rows] {
        puts $stream [format "%-6s %-6s %10.3f %12.3f" {*}$row]
    }
}

# ------------------------------------------------------------------
# Hold between the clocks, as shift mode times it
# ------------------------------------------------------------------

# In shift mode the tester drives clk_core and clk_ring from one source,
# so a path between them is held on the common edge at time 0, and the
# scan enable does not stop the timer from checking the functional D
# pins. The functional SDC drops hold between the clocks. With those two
# exceptions taken away, the functional clocks' common edge at time 0
# is the tightest hold edge, the same check as in shift mode, and
# repair_timing mends it. The exceptions are read again afterwards.
proc repair_hold_between_clocks {margin} {
    unset_path_exceptions -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
    unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
    repair_timing -hold -hold_margin $margin -verbose
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# The platform's extraction rules are nominal. The slow and the fast
# corner take their capacitance 12% higher and lower, the spread of the
# kit's max and min rule sets, by the unit in the SPEF header. Writes
# NAME.spef and NAME_CORNER.spef and reads the corners' files.
proc read_extracted_parasitics {name} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 nominal
        set ::extraction_corner nominal
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [build_path $name.spef]

    set stream [open [build_path $name.spef]]
    set nominal [read $stream]
    close $stream
    foreach {corner scale} $::env(FINAL_RC_SCALE) {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "$name.spef has no capacitance unit of 1 PF"
        }
        set stream [open [build_path ${name}_$corner.spef] w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner [build_path ${name}_$corner.spef]
    }
}

# Placement improvement after a repair's legalization, with the clock
# network held where the tree and its balance put it. Left free, the
# clock buffers moved with their loads and the skew at slow rose from
# 0.395 to 0.892 ns.
proc improve_placement_around_clocks {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set clock [expr {[string match clk* [$inst getName]] || [[$inst getMaster] findMTerm GCLK] ne "NULL"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    improve_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "placement improved around [llength $held] clock drivers"
}
