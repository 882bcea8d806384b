# ------------------------------------------------------------------
# scan_netlist.tcl    scan chains and netlist from a database
# ------------------------------------------------------------------

set_thread_count 1

set database $::env(SCAN_DB)
set work     $::env(SCAN_SIM_DIR)
read_db $database

set block [ord::get_db_block]
set chains 4

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Buffers, delay cells and inverters pass a chain on. Their input is A
# and their output X or Y.
proc repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc inverting {inst} {
    return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# ------------------------------------------------------------------
# Backward traces
# ------------------------------------------------------------------

# Follows a pin back through repeaters (and, for clocks, through clock
# gates) to a port, a tie cell or other logic.
proc source_of {iterm {through_gates 0}} {
    set net [$iterm getNet]
    set gated 0
    for {set steps 0} {$steps < 1000} {incr steps} {
        if {$net eq "NULL"} { return [list open $gated] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list undriven $gated] }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return [list tied $gated]
        } elseif {[repeater $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$through_gates && $master eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
            set gated 1
        } else {
            return [list logic $gated]
        }
    }
    return [list loop $gated]
}

# ------------------------------------------------------------------
# Forward trace
# ------------------------------------------------------------------

# Every load that continues a chain from a net: a scan input, a lockup
# latch or a scan output port, found through repeaters. Other loads are
# functional.
proc chain_loads {start} {
    set found {}
    set pending [list [list $start 0]]
    set seen($start) 1
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
                lappend found [list lockup $inst $inversions]
            } elseif {[repeater $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL" && ![info exists seen($next)]} {
                    set seen($next) 1
                    lappend pending [list $next [expr {$inversions + [inverting $inst]}]]
                }
            }
        }
    }
    return $found
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_total }
}

set problems {}
set report [open [file join $work chains.txt] w]
puts $report "# scan chains traced from $database"
puts $report "# chain INDEX INPUT OUTPUT FLOPS LOCKUPS INVERSIONS"
puts $report "# flop CHAIN POSITION INSTANCE CLOCK GATED RESET"

for {set i 0} {$i < $chains} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set flops {}
    set lockups 0
    set inversions 0
    set end none
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
            lappend problems "chain $i stops at net [plain [$net getName]]"
            break
        }
        if {[llength $loads] > 1} {
            lappend problems "chain $i forks at net [plain [$net getName]]"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[info exists on_chain($object)]} {
            lappend problems "chain $i meets [plain [$object getName]] a second time"
            break
        }
        set on_chain($object) $i
        if {$kind eq "flop"} {
            lappend flops $object
        } else {
            incr lockups
        }
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $i stops at the open output of [plain [$object getName]]"
            break
        }
    }
    set length($i) [llength $flops]
    puts $report "chain $i scan_in\[$i\] $end [llength $flops] $lockups $inversions"
    puts [format "chain %d: scan_in\[%d\] to %s, %d flops, %d lockup latches, %d inversions" \
        $i $i $end [llength $flops] $lockups $inversions]

    set position 0
    foreach inst $flops {
        lassign [source_of [$inst findITerm CLK] 1] clock gated
        lassign [source_of [$inst findITerm RESET_B]] reset
        if {[lindex [source_of [$inst findITerm SCE]] 0] ne "scan_en"} {
            lappend problems "scan enable of [plain [$inst getName]] does not come from scan_en"
        }
        puts $report "flop $i $position [plain [$inst getName]] $clock $gated $reset"
        incr position
    }
}
close $report

set chained_flops 0
foreach i [array names length] { incr chained_flops $length($i) }
if {$chained_flops != $scan_total} {
    lappend problems "[expr {$scan_total - $chained_flops}] of $scan_total scan flops are on no chain"
}

# ------------------------------------------------------------------
# Stitching report
# ------------------------------------------------------------------

# The placement stage writes its own record of the chains beside the
# database. Where it is present, the traced lengths must agree with it.
# SCAN_STITCH_REPORT names it for a database built in another folder,
# and must then exist.
if {[info exists ::env(SCAN_STITCH_REPORT)]} {
    set stitch_report $::env(SCAN_STITCH_REPORT)
    if {![file exists $stitch_report]} {
        lappend problems "no stitching report $stitch_report"
    }
} else {
    set stitch_report [file join [file dirname $database] 4_place_scan.rpt]
}
if {[file exists $stitch_report]} {
    set stream [open $stitch_report]
    set rows 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\d+)\s+(\d+)\s+(\d+)} $line -> i flops lockups] && [info exists length($i)]} {
            incr rows
            if {$flops != $length($i)} {
                lappend problems "chain $i: $length($i) flops traced, $flops in $stitch_report"
            }
        }
    }
    close $stream
    if {$rows != $chains} {
        lappend problems "$rows chain rows in $stitch_report, $chains expected"
    }
    puts "chain lengths compared with $stitch_report"
} else {
    puts "no stitching report $stitch_report, lengths taken from the trace alone"
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Fill, decap and antenna cells have no output and no function.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set outputs 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { incr outputs }
    }
    if {!$outputs} { lappend physical $master }
}
write_verilog -remove_cells $physical [file join $work tsync_netlist.v]

set written 0
set left_out 0
set delays 0
set repeaters 0
set clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
        incr left_out
        continue
    }
    incr written
    if {[string match sg13g2_dlygate* $master]} {
        incr delays
    } elseif {[repeater $inst]} {
        incr repeaters
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock_cells }
}
puts "netlist: $written cells, $repeaters buffers and inverters, $delays delay cells, $clock_cells driving clock nets;\
    $left_out fill, decap and antenna cells left out"

if {[llength $problems]} {
    foreach problem $problems { puts "SCAN TRACE FAIL: $problem" }
    exit 1
}
puts "traced $chained_flops scan flops on $chains chains"
