# ------------------------------------------------------------------
# libraries.tcl    kit views, corners and thread count
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Slow corner first, so that reports without -corner are the slow ones
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(SRAM_FAST_LIBS) {
    read_liberty -corner fast $lib
}

proc build_path {name} {
    return [file join $::env(BUILD_DIR) $name]
}
