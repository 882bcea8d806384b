# ------------------------------------------------------------------
# congestion_map.tcl    global-route usage of every routing cell
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(MAP_DB)
source $::env(RC_TCL)

# Routing layers and adjustments of the placement stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion

# Capacity and usage by layer
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set die   [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set table [open $::env(MAP_CSV) w]
puts $table "x0,y0,x1,y1,layer,capacity,usage"
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            puts $table [format "%.2f,%.2f,%.2f,%.2f,%s,%g,%g" \
                [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
                [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}] \
                $name [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
        }
    }
}
close $table

# SRAM outlines for the picture
set macros [open $::env(MAP_MACROS) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $macros [format "%s,%.2f,%.2f,%.2f,%.2f" [string map {\\ ""} [$inst getName]] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $macros
