# ------------------------------------------------------------------
# abstract.tcl    LEF abstract of the final layout
# ------------------------------------------------------------------

source flow/libraries.tcl

read_db [build_path 6_final.odb]

file mkdir [build_path views]
write_abstract_lef -bloat_occupied_layers [build_path views/$::env(DESIGN).lef]
