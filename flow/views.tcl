# ------------------------------------------------------------------
# views.tcl    timing model of the final layout at one corner
# ------------------------------------------------------------------

# One corner a session: with several corners loaded, the fast model
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

switch $corner {
    slow    { set libraries [list $::env(SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)] }
    typ     { set libraries [list $::env(TYPICAL_LIB) {*}$::env(SRAM_TYPICAL_LIBS)] }
    fast    { set libraries [list $::env(FAST_LIB) {*}$::env(SRAM_FAST_LIBS)] }
    default { error "no corner $corner" }
}
foreach lib $libraries {
    read_liberty $lib
}

proc build_path {name} {
    return [file join $::env(BUILD_DIR) $name]
}

read_db [build_path 6_final.odb]
read_spef [build_path [expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]]

# ------------------------------------------------------------------
# Boundary of the model
# ------------------------------------------------------------------

# The port delays and loads are put out of the way while the SDC is
# read, since the model's arcs stand for the boundary. An output load
# would stay in the clock-to-output tables, which the top indexes by its
# own load. The clock ports lose their driving cell, which
# write_timing_model would count into every arc.
rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_load         sdc_set_load
rename set_driving_cell sdc_set_driving_cell
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_load {args} {}
proc set_driving_cell {args} {
    set clocks [lmap clock {clk_core clk_ring} { get_full_name [get_ports $clock] }]
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $clocks} continue
        set port
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    lappend ::driven_ports {*}$ports
}

set ::driven_ports {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

rename set_input_delay  ""
rename set_output_delay ""
rename set_load         ""
rename set_driving_cell ""
rename sdc_set_input_delay  set_input_delay
rename sdc_set_output_delay set_output_delay
rename sdc_set_load         set_load
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# Input slews
# write_timing_model would count each data input's driving cell into its
# setup and hold, and the top counts its own driver at the pin again.
# The inputs keep the slew of their driver instead, because the checks
# are scalar. OpenSTA has no command that removes a driving cell, so the
# cell is cleared through the command beneath set_driving_cell.
foreach port [lsort -unique $::driven_ports] {
    set slews {}
    foreach transition {rise fall} {
        foreach side {max min} {
            lappend slews $transition $side [get_property $port slew_${side}_$transition]
        }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    foreach {transition side slew} $slews {
        set_input_transition -$transition -$side $slew $port
    }
}

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : [build_path views]}]
file mkdir $views
write_timing_model -library_name tsync_$corner -cell_name $::env(DESIGN) \
    [file join $views $::env(DESIGN)_$corner.lib]
