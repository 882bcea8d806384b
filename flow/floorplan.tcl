# ------------------------------------------------------------------
# floorplan.tcl    outline, SRAM rows, keep-outs and pins
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/pins.tcl

read_verilog [build_path 1_synth.v]
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Netlist clean-up and scan flops
# ------------------------------------------------------------------

# ABC's buffers go, because placement repair buffers from real wires.
remove_buffers

# Scan flops replace the plain ones before the power grid, because
# scan_replace fails on this kit once the grid exists.
scan_replace

set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential]} {
        incr flops
    }
}

# ------------------------------------------------------------------
# SRAMs and their keep-outs
# ------------------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each row lists its SRAMs from west to east with their orientation.
# R0 faces the pins south, MX north, R270 west.
set north_row  {{*u_fft_bank0/u_macro R0} {*u_fft_bank1/u_macro R0} {*u_twiddle/u_macro R270}}
set middle_row {{*u_fft_bank2/u_macro MX} {*u_fft_bank3/u_macro MX}}
set south_row  {{*u_bin_bank0/u_macro MX} {*u_bin_bank1/u_macro MX}}

set pin_keepout   $::env(FLOORPLAN_KEEPOUT_PIN)
set other_keepout $::env(FLOORPLAN_KEEPOUT_OTHER)

# Keep-outs {west south east north} of one orientation
proc keepouts {orientation} {
    set pin   $::env(FLOORPLAN_KEEPOUT_PIN)
    set other $::env(FLOORPLAN_KEEPOUT_OTHER)
    switch $orientation {
        R0      { return [list $other $pin $other $other] }
        MX      { return [list $other $other $other $pin] }
        R270    { return [list $pin $other $other $other] }
        default { error "no keep-outs for orientation $orientation" }
    }
}

proc footprint {inst orientation} {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$orientation in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The rows lie against the west, north and south edges of the core, so
# only the keep-outs on their inner sides take core area. With the
# layout below these keep-outs never overlap.
set sram_area 0.0
foreach row [list $north_row $middle_row $south_row] edges {{west north} {west} {west south}} {
    set first 1
    foreach entry $row {
        lassign $entry pattern orientation
        lassign [footprint [find_macro $pattern] $orientation] width height
        lassign [keepouts $orientation] west south east north
        if {$first && "west" in $edges} { set west 0 }
        if {"north" in $edges} { set north 0 }
        if {"south" in $edges} { set south 0 }
        set sram_area [expr {$sram_area + ($width + $west + $east) * ($height + $south + $north)}]
        set first 0
    }
}

# The outline is fixed with the RTL, so a new netlist moves neither the
# die nor a pin. The utilization that it gives is reported.
set margin_x $::env(FLOORPLAN_MARGIN_X)
set margin_y $::env(FLOORPLAN_MARGIN_Y)
set die_width   $::env(FLOORPLAN_DIE_WIDTH)
set die_height  $::env(FLOORPLAN_DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cell grid rather than the technology pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ------------------------------------------------------------------
# Row heights
# ------------------------------------------------------------------

# The bands take the height that the rows leave, in proportion to the
# plan's 320 um and 180 um. At one lane the 52% outline is lower than
# the plan's, so the bands shrink in the same proportion, down to the
# least height that still holds the keep-outs and some rows of cells.
set fft_height [lindex [footprint [find_macro *u_fft_bank0/u_macro] R0] 1]
set bin_height [lindex [footprint [find_macro *u_bin_bank0/u_macro] MX] 1]
set lane_plan  $::env(FLOORPLAN_LANE_BAND)
set tag_plan   $::env(FLOORPLAN_TAG_BAND)
set bands [expr {$core_height - 2 * $fft_height - $bin_height}]
set lane_band [expr {$bands * $lane_plan / ($lane_plan + $tag_plan)}]
set tag_band  [expr {$bands * $tag_plan / ($lane_plan + $tag_plan)}]
if {$tag_band < $::env(FLOORPLAN_BAND_MIN)} {
    error "core height [format %.1f $core_height] um leaves no room for the rows and bands"
}
puts "bands: lane [format %.1f $lane_band] um, tag [format %.1f $tag_band] um"

set core_top    [expr {$margin_y + $core_height}]
set north_y     [expr {$core_top - $fft_height}]
set middle_y    [expr {$north_y - $lane_band - $fft_height}]
set south_y     $margin_y
set tag_band_lo [expr {$south_y + $bin_height}]
set tag_band_hi $middle_y

# ------------------------------------------------------------------
# SRAM placement
# ------------------------------------------------------------------

# Positions go to the site and track grid, east and south of the exact
# values, so gaps never shrink and no SRAM leaves the core.
proc snap {value pitch origin} {
    return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc snap_up {value pitch} {
    return [expr {$pitch * ceil($value / $pitch - 1e-9)}]
}

proc snap_down {value pitch} {
    return [expr {$pitch * floor($value / $pitch + 1e-9)}]
}

set channel $::env(FLOORPLAN_CHANNEL)
set placed {}

proc place_row {row y_bottom y_top gaps} {
    upvar placed placed
    set x $::env(FLOORPLAN_MARGIN_X)
    foreach entry $row gap $gaps {
        lassign $entry pattern orientation
        set inst [find_macro $pattern]
        lassign [footprint $inst $orientation] width height
        set y [expr {$y_top ne "" ? $y_top - $height : $y_bottom}]
        set x_snapped [snap_up $x 0.48]
        set y_snapped [snap_down $y 0.42]
        # odb places the lower-left corner of the turned outline, which
        # place_macro does not for R270.
        $inst setOrient $orientation
        $inst setLocation [expr {round($x_snapped * $::dbu)}] [expr {round($y_snapped * $::dbu)}]
        $inst setPlacementStatus FIRM
        lappend placed [list $inst $orientation]
        set x [expr {$x_snapped + $width + $gap}]
    }
}

set fft_gap  $channel
set tile_gap [expr {$other_keepout + $pin_keepout}]
set bin_gap  [expr {2 * $other_keepout}]

place_row $north_row  "" $core_top [list $fft_gap $tile_gap 0]
place_row $middle_row "" [expr {$middle_y + $fft_height}] [list $fft_gap 0]
place_row $south_row  $south_y "" [list $bin_gap 0]

# Placement blockages carry the keep-outs, and no row runs under an SRAM.
foreach entry $placed {
    lassign $entry inst orientation
    set box [$inst getBBox]
    lassign [keepouts $orientation] west south east north
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - round($west * $dbu), [[$block getCoreArea] xMin])}] \
        [expr {max([$box yMin] - round($south * $dbu), [[$block getCoreArea] yMin])}] \
        [expr {min([$box xMax] + round($east * $dbu), [[$block getCoreArea] xMax])}] \
        [expr {min([$box yMax] + round($north * $dbu), [[$block getCoreArea] yMax])}]]
    puts [format "%-32s %-5s %8.2f %8.2f" [$inst getName] $orientation [microns [$box xMin]] [microns [$box yMin]]]
}
cut_rows -halo_width_x $pin_keepout -halo_width_y $pin_keepout

# The channels between the FFT banks carry the clock trunk and every net
# between the lane band and the tag band. Soft blockages keep logic out
# of them in global placement, while the tree and legalization may still
# use them.
foreach pair {{u_fft_bank0 u_fft_bank1} {u_fft_bank2 u_fft_bank3}} {
    set west_box [[find_macro *[lindex $pair 0]/u_macro] getBBox]
    set east_box [[find_macro *[lindex $pair 1]/u_macro] getBBox]
    set channel_blockage [odb::dbBlockage_create $block \
        [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $channel_blockage setSoft
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# West and east pins pair up at one offset, so copies abut. From north
# to south: tag bus, ring, scan chains.
set pairs {}
lappend pairs {tag_in_valid tag_out_valid}
for {set i 0} {$i < 6} {incr i} {
    lappend pairs [list tag_in_source\[$i\] tag_out_source\[$i\]]
}
for {set i 0} {$i < 48} {incr i} {
    lappend pairs [list tag_in_time\[$i\] tag_out_time\[$i\]]
}
lappend pairs {ring_in_valid ring_out_valid}
for {set i 0} {$i < 8} {incr i} {
    lappend pairs [list ring_in_data\[$i\] ring_out_data\[$i\]]
}
for {set i 0} {$i < 4} {incr i} {
    lappend pairs [list scan_in\[$i\] scan_out\[$i\]]
}

set pin_pitch [expr {0.42 * $::env(FLOORPLAN_PIN_TRACKS)}]
set span [expr {$pin_pitch * ([llength $pairs] - 1)}]
if {$span > $tag_band_hi - $tag_band_lo} {
    error "[llength $pairs] edge pins at $pin_pitch um do not fit the tag band"
}
set y [snap [expr {($tag_band_lo + $tag_band_hi + $span) / 2}] 0.42 0]
foreach pair $pairs {
    lassign $pair west east
    place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}

# Clocks, resets and scan enable enter over the channel of the north
# row, with clk_core in its middle.
set north_pins {scan_en rst_core_n clk_core clk_ring rst_ring_n}
set fft1_x [[[find_macro *u_fft_bank1/u_macro] getBBox] xMin]
set channel_mid [expr {([microns $fft1_x] - $channel / 2.0)}]
set x [snap [expr {$channel_mid - 2 * 2.88}] 0.48 0]
foreach name $north_pins {
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + 2.88}]
}

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# The pins must stand where the committed pin order puts them, because
# the chip is laid out to that table.
set expected [lsort [read_pin_order $::env(FLOORPLAN_PIN_ORDER)]]
set placed_pins [lsort [pin_rows]]
set moved 0
foreach row $placed_pins {
    if {$row ni $expected} {
        puts "pin order: placed $row"
        incr moved
    }
}
foreach row $expected {
    if {$row ni $placed_pins} {
        puts "pin order: expected $row"
        incr moved
    }
}
if {$moved} {
    error "$moved pin rows differ from $::env(FLOORPLAN_PIN_ORDER)"
}
puts "pin order: [llength $placed_pins] pins as in $::env(FLOORPLAN_PIN_ORDER)"

# ------------------------------------------------------------------
# Records for the later stages and the floorplan check
# ------------------------------------------------------------------

odb::dbDoubleProperty_create $block scan_cell_area $cell_area
odb::dbDoubleProperty_create $block lane_band $lane_band
odb::dbDoubleProperty_create $block tag_band $tag_band

set report [open [build_path 2_floorplan.rpt] w]
puts $report [format "%-24s %12.1f um x %.1f um" die  $die_width $die_height]
puts $report [format "%-24s %12.1f um x %.1f um" core $core_width $core_height]
puts $report [format "%-24s %12.0f um2" cell_area $cell_area]
puts $report [format "%-24s %12d" flops $flops]
puts $report [format "%-24s %12.0f um2" sram_and_keepout_area $sram_area]
puts $report [format "%-24s %12.1f %%" utilization [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}]]
puts $report [format "%-24s %12.1f um" lane_band $lane_band]
puts $report [format "%-24s %12.1f um" tag_band $tag_band]
close $report

write_db [build_path 2_floorplan.odb]
