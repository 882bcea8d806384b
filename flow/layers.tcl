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
