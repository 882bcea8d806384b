# ------------------------------------------------------------------
# finish.tcl    fill, final views and extracted timing
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/figures.tcl

read_db [build_path 6_eco.odb]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Supply pins of the fill and of every cell added since the grid
global_connect

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which
# drops the router's patches.
write_db  [build_path 6_final.odb]
write_def [build_path 6_final.def]

set fill_masters {}
foreach master $::env(FILL_CELLS) {
    lappend fill_masters $master
}
write_verilog -remove_cells $fill_masters [build_path 6_final.v]

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

read_extracted_parasitics 6_final

# Read again, so that the reference pins of the port delays follow the
# extracted tree.
read_sdc $::env(SDC_FUNC)
write_sdc [build_path 6_final.sdc]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_clock_figures [build_path 6_final_clocks.rpt]

set report [open [build_path 6_final.rpt] w]
write_slack_rows $report
close $report
puts [exec cat [build_path 6_final.rpt]]

report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
        > [build_path 6_final_${corner}_setup.rpt]
    report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
        > [build_path 6_final_${corner}_hold.rpt]
}

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

save_image -width 1600 [build_path 6_final.png]
