# ------------------------------------------------------------------
# lockup_removed.tcl    deliberate test bug: a lockup latch taken out
# ------------------------------------------------------------------

# A deliberate test bug for the fault runs of sign-off. The first lockup
# latch of the placed database is removed and its input net joined to
# the scan input behind it, so one chain passes between clocks without
# a latch. The scan check must report the chain.

set database build/tsync/4_place.odb
read_db $database

set block [ord::get_db_block]
set latch [$block findInst scan_lockup_1]
if {$latch eq "NULL"} {
    error "$database has no scan_lockup_1"
}
set input  [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
set reset  [[$latch findITerm RESET_B] getNet]

set loads {}
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} { lappend loads $iterm }
}
odb::dbInst_destroy $latch
foreach iterm $loads {
    $iterm connect $input
}
odb::dbNet_destroy $output
odb::dbInst_destroy [$block findInst scan_lockup_1_tie]
odb::dbNet_destroy $reset

write_db $database
puts "scan_lockup_1 removed from $database, [llength $loads] loads moved to [$input getName]"
