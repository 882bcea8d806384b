# ------------------------------------------------------------------
# trunk.tcl    clock trunks through the channels of the SRAM rows
# ------------------------------------------------------------------

# Sourced by the clock tree stage ahead of the tree builder. No signal
# crosses an SRAM row upright, so a tree that the builder spans over
# the whole core detours around the rows at global route (ten times its
# length, 1.5 ns of skew). Each clock therefore gets a root under its
# pin and one buffered branch for each band, for the SRAM clock pins of
# each band, for the port registers of each edge and for each clock
# gate, whose own sinks branch again in the same way. The builder then
# grows a tree below each tap.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return [$inst getBBox]
        }
    }
    error "no SRAM matches $pattern"
}

set middle_west [macro_box *u_fft_bank2/u_macro]
set middle_east [macro_box *u_fft_bank3/u_macro]
set north_west  [macro_box *u_fft_bank0/u_macro]

set middle_low  [$middle_west yMin]
set middle_high [$middle_west yMax]
set channel_x   [expr {([$middle_west xMax] + [$middle_east xMin]) / 2}]
set east_x      [$middle_east xMax]
set root_y      [expr {[$north_west yMin] - round($::env(CTS_TRUNK_ROOT_DEPTH) * $dbu)}]
set crossing_y  [expr {$middle_high + round($::env(CTS_TRUNK_CROSSING) * $dbu)}]
set spacing     [expr {round($::env(CTS_TRUNK_SPACING) * $dbu)}]

# Lane band with the north channel, tag band with the south row's
# strips, and the pocket east of the middle row. Cells in the middle
# channel go with the nearer band.
proc band {x y} {
    if {$y >= $::middle_high} { return lane }
    if {$y <= $::middle_low}  { return tag }
    if {$x >= $::east_x}      { return east }
    return [expr {2 * $y > $::middle_low + $::middle_high ? "lane" : "tag"}]
}

# Corners of a branch: within a band straight to the tap, between the
# lane and the tag band down the middle channel, and into the east
# pocket along the band edge next to it, because the twiddle table
# stands above the pocket.
proc branch_path {start_x start_y target_x target_y} {
    set from [band $start_x $start_y]
    set to   [band $target_x $target_y]
    if {$to eq "east" && $from ne "east"} {
        set edge_y [expr {$from eq "tag" ? $::middle_low - ($::crossing_y - $::middle_high) : $::crossing_y}]
        return [list [list $start_x $edge_y] [list $target_x $edge_y] [list $target_x $target_y]]
    }
    if {$from eq $to || $from eq "east"} {
        return [list [list $start_x $target_y] [list $target_x $target_y]]
    }
    return [list [list $::channel_x $start_y] [list $::channel_x $target_y] [list $target_x $target_y]]
}

# Points every spacing along the path, from its start
proc stations {start corners} {
    set points [list $start]
    set here $start
    set left 0
    foreach corner $corners {
        lassign $here x0 y0
        lassign $corner x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set d [expr {$::spacing - $left}]} {$d < $length} {incr d $::spacing} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * $d / $length}] [expr {$y0 + ($y1 - $y0) * $d / $length}]]
        }
        set left [expr {($left + $length) % $::spacing}]
        set here $corner
    }
    return $points
}

# The net takes another name than its driver, because SPEF node names
# (net:index) would read as pins of an instance of the same name.
proc new_buffer {name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] [regsub {^clk_} $name clknet_]]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# ------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set leaf_master  [[ord::get_db] findMaster $::env(CTS_LEAF_BUF)]
set ports [port_registers]

# branch_of: instance -> branch, for the balance after the tree
# branch_start: branch -> first trunk buffer of the branch
set branch_of    {}
set branch_start {}
set tree_nets    {}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Sinks of a net by branch: a clock gate alone, the port registers of
# each edge, and the rest by band with the SRAM clock pins apart. The
# port registers stand at both edges, and one tap between them gave a
# tree 0.46 ns late with 0.79 ns of spread.
set core_center [[$block getCoreArea] xCenter]

# The tag band at a clock's root can be split into segments along x,
# each with its own trunk and tap. On the wider two-lane outline one tap
# for the whole band left its east end 0.2 ns late, behind the deepest
# tree that the builder grew below any tap.
set tag_segments [expr {[info exists ::env(CTS_TAG_SEGMENTS)] ? $::env(CTS_TAG_SEGMENTS) : 1}]
set core_west    [[$block getCoreArea] xMin]
set core_width   [[$block getCoreArea] dx]

proc tag_segment {x} {
    return [expr {min($::tag_segments - 1, ($x - $::core_west) * $::tag_segments / $::core_width)}]
}

proc sink_groups {net {segmented 0}} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            set branch [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [$inst getName]] _]
        } elseif {[$inst getName] in $::ports} {
            lassign [$iterm getAvgXY] ok x y
            set branch [expr {$x < $::core_center ? "port_west" : "port_east"}]
        } else {
            lassign [$iterm getAvgXY] ok x y
            set branch [band $x $y]
            if {[[$inst getMaster] isBlock]} {
                append branch _sram
            } elseif {$segmented && $branch eq "tag" && $::tag_segments > 1} {
                append branch _[tag_segment $x]
            }
        }
        dict lappend groups $branch $iterm
    }
    return $groups
}

# The builder clusters the sinks of large nets only. Smaller branches
# came out as deep trees without leaf buffers, 0.2 ns later than the
# others and with 16 sinks on one buffer, so their sinks are split here
# into groups of at most CTS_CLUSTER_SIZE within CTS_CLUSTER_DIAMETER,
# each behind a leaf buffer, by halving the longer side at the median.
# The port branches keep the builder's tree: their registers spread over
# most of the die, and with leaf groups they lay 0.133 ns apart after the
# tree (R15) against 0.063 ns without, no buffer above fanout 8.
proc leaf_groups {iterms} {
    set points [lmap iterm $iterms { lassign [$iterm getAvgXY] ok x y; list $iterm $x $y }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $::env(CTS_CLUSTER_SIZE)
        && max($width, $height) <= $::env(CTS_CLUSTER_DIAMETER) * $::dbu} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [leaf_groups [lmap point [lrange $sorted 0 $half-1] { lindex $point 0 }]] \
        [leaf_groups [lmap point [lrange $sorted $half end] { lindex $point 0 }]]]
}

proc add_leaves {name tap_net iterms} {
    set leaves 0
    foreach group [leaf_groups $iterms] {
        set leaf [odb::dbInst_create [ord::get_db_block] $::leaf_master [string map {/ _} clk_leaf_${name}_$leaves]]
        lassign [centroid $group] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set net [odb::dbNet_create [ord::get_db_block] [string map {/ _} clknet_leaf_${name}_$leaves]]
        $net setSigType CLOCK
        [$leaf findITerm X] connect $net
        [$leaf findITerm A] connect $tap_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        incr leaves
    }
    return $leaves
}

# One buffered branch from the driver net to each group. A clock gate
# ends its branch, and its own sinks branch again from its output.
proc grow_branches {prefix driver_net start_x start_y} {
    set groups [sink_groups $driver_net [expr {$prefix in {clk_core clk_ring}}]]
    dict for {branch iterms} $groups {
        set name $prefix/$branch
        set first [[lindex $iterms 0] getInst]
        set gated [expr {[llength $iterms] == 1 && [is_gate $first]}]
        if {$gated} {
            set end [lindex $iterms 0]
            lassign [$end getAvgXY] ok target_x target_y
        } else {
            lassign [centroid $iterms] target_x target_y
            set tap [new_buffer [string map {/ _} clk_tap_$name] [list $target_x $target_y]]
            set tap_net [[$tap findITerm X] getNet]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $tap_net
                dict set ::branch_of [[$iterm getInst] getName] $name
            }
            if {[llength $iterms] < $::env(CTS_LEAF_BELOW) && [llength $iterms] > 1 && ![string match */port_* $name]} {
                puts "branch $name: [add_leaves $name $tap_net $iterms] leaf buffers"
            }
            lappend ::tree_nets [$tap_net getName]
            set end [$tap findITerm A]
        }

        set net $driver_net
        set index 0
        foreach point [stations [list $start_x $start_y] [branch_path $start_x $start_y $target_x $target_y]] {
            set buffer [new_buffer [string map {/ _} clk_trunk_${name}_$index] $point]
            [$buffer findITerm A] connect $net
            if {$index == 0} { dict set ::branch_start $name [$buffer getName] }
            set net [[$buffer findITerm X] getNet]
            incr index
        }
        $end disconnect
        $end connect $net
        puts [format "trunk %-44s %5d sinks, %d buffers to %.0f %.0f" $name [llength $iterms] $index \
            [expr {$target_x / double($::dbu)}] [expr {$target_y / double($::dbu)}]]

        if {$gated} {
            lassign [$end getAvgXY] ok gate_x gate_y
            grow_branches $name [[$first findITerm GCLK] getNet] $gate_x $gate_y
        }
    }
}

# Each clock gate moves to the middle of its largest group of sinks. The
# placer had put the FFT gate in the tag band, by its enable, and the
# gated lane branch then climbed the middle channel, 0.47 ns later than
# with the gate in the lane band, which every other branch was padded to.
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set largest {}
    dict for {branch iterms} [sink_groups [[$inst findITerm GCLK] getNet]] {
        if {[llength $iterms] > [llength $largest]} { set largest $iterms }
    }
    lassign [centroid $largest] x y
    puts [format "clock gate %s moved from %s to %.0f %.0f" [$inst getName] [$inst getLocation] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $x $y
}

foreach clock {clk_core clk_ring} {
    set bterm    [$block findBTerm $clock]
    set pin_box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set root_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root     [new_buffer clk_root_$clock [list $root_x $root_y]]
    set port_net [$bterm getNet]
    [$root findITerm A] connect $port_net
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
            $iterm disconnect
            $iterm connect [[$root findITerm X] getNet]
        }
    }
    grow_branches $clock [[$root findITerm X] getNet] $root_x $root_y
}

# A root or trunk buffer that feeds more branches than the fanout limit
# gets a twin beside it on the same input net, which takes half of its
# loads without adding a stage.
foreach inst [$block getInsts] {
    if {![string match clk_root_* [$inst getName]] && ![string match clk_trunk_* [$inst getName]]} continue
    set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set twin [new_buffer [$inst getName]_twin [$inst getLocation]]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
        $iterm disconnect
        $iterm connect [[$twin findITerm X] getNet]
    }
    puts "[$inst getName]: [llength $loads] loads shared with [$twin getName]"
}

# Power for the new buffers
global_connect
