# ------------------------------------------------------------------
# layers.tcl    routing layers and global-route adjustments
# ------------------------------------------------------------------

# Sourced by the stages that route globally.

# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin
# access only. TopMetal1 carries supply alone, and TopMetal2 belongs to
# the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 are kept light, because they hold the pins of the
# cells and the SRAMs and crowding them slows detailed routing most.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_ADJUST_UPPER)

# Every net between the lane band and the tag band passes the middle
# channel or the east pocket, and the tag band carries the binner's
# long buses, so both are given more of their capacity.
proc sram_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return [$inst getBBox]
        }
    }
    error "no SRAM matches $pattern"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set west_bank  [sram_box *u_fft_bank2/u_macro]
set east_bank  [sram_box *u_fft_bank3/u_macro]
set south_bank [sram_box *u_binner/u_bin_bank0/u_macro]
set core_box   [[ord::get_db_block] getCoreArea]

set channel [list [microns [$west_bank xMax]] [microns [$south_bank yMax]] \
                  [microns [$east_bank xMin]] [microns [$west_bank yMax]]]
set tag_band [list [microns [$core_box xMin]] [microns [$south_bank yMax]] \
                   [microns [$core_box xMax]] [microns [$west_bank yMin]]]
foreach {layer adjustment} $::env(ROUTE_ADJUST_CHANNEL) {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $adjustment
}
foreach {layer adjustment} $::env(ROUTE_ADJUST_TAG_BAND) {
    set_global_routing_region_adjustment $tag_band -layer $layer -adjustment $adjustment
}
