# ------------------------------------------------------------------
# synth.tcl    flat Yosys synthesis to the IHP SG13G2 cells
# ------------------------------------------------------------------

yosys -import

set output   $::env(BUILD_DIR)
set slow_lib $::env(SLOW_LIB)

# ------------------------------------------------------------------
# Libraries and sources
# ------------------------------------------------------------------

# The kit cells and SRAMs are read as blackboxes, so the wrappers keep
# their instances and nothing else is taken from the Liberty views.
foreach lib [concat $slow_lib $::env(SRAM_SLOW_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set blackboxes {}
foreach lib $::env(SRAM_SLOW_LIBS) {
    lappend blackboxes --blackboxed-module [file rootname [file tail [regsub {_slow_.*} $lib ""]]]
}

read_slang -D SYNTHESIS --top $::env(DESIGN) -G LANES=$::env(LANES) \
    --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $::env(DESIGN)

# Registers whose signal carries the RTL's keep attribute, such as the
# FFT crossbar's per-bank loader copies, get it on their cells too, or
# merging identical cells would fold the copies back into one.
select -set kept_registers w:* a:keep %i %ci1:+\$dff,\$adff\[Q\] t:\$dff t:\$adff %u %i
setattr -set keep 1 @kept_registers

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# Multipliers go to Booth encoding and the carry chains of plain adders
# to Kogge-Stone trees. The RTL spells out its own prefix adder for the
# offset, which stays as written. ABC maps later at the real period.
# Flat names keep the RTL's instance paths, such as u_fft/u_twiddle.
# State registers keep the RTL's names and encoding (-nofsm): a recoded
# state register has no partner in the RTL for the netlist's comparison
# with it, as the ring node's packet status had.
proc_clean
flatten -separator /
synth -booth -noabc -nofsm -top $::env(DESIGN) \
    -extra-map +/choices/kogge-stone.v

yosys rename -wire
opt -purge

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use
opt

setundef -zero

# Delay-oriented mapping at the clk_core period
set abc_script [file join $output abc.script]
set script [open $abc_script w]
puts $script "strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c"
close $script

set constraints [file join $output abc.constr]
set constr [open $constraints w]
puts $constr "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constr "set_load $::env(SYNTH_LOAD_FF)"
close $constr

abc -script $abc_script -liberty $slow_lib {*}$dont_use \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

check -assert -mapped
tee -o [file join $output 1_synth_stat.txt] stat -liberty $slow_lib

proc count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] end-1]
}

set total   [count {t:sg13g2_*}]
set buffers [count {t:sg13g2_buf_*}]
set ties    [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops   [count {t:sg13g2_dfr* t:sg13g2_sdf*}]
set macros  [count {t:RM_IHPSG13_*}]

set summary [open [file join $output 1_synth_cells.txt] w]
puts $summary [format "%-28s %s" lanes              $::env(LANES)]
puts $summary [format "%-28s %d" cells              $total]
puts $summary [format "%-28s %d" buffers            $buffers]
puts $summary [format "%-28s %d" ties               $ties]
puts $summary [format "%-28s %d" cells_without_buffers_ties [expr {$total - $buffers - $ties}]]
puts $summary [format "%-28s %d" flops              $flops]
puts $summary [format "%-28s %d" srams              $macros]
close $summary

write_verilog -noattr -noexpr -nohex -nodec [file join $output 1_synth.v]
