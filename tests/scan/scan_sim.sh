#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_sim.sh    scan chain simulation of a layout database
# ------------------------------------------------------------------

set -uo pipefail

database=${1:?database}
work=${2:?work folder}

fail() {
    echo "SCAN SIM FAIL: $*"
    exit 1
}

for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$TYPICAL_LIB" ] || fail "no Liberty view $TYPICAL_LIB"

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Chains and netlist
# ------------------------------------------------------------------

echo "scan-sim: tracing the chains of $database"
SCAN_DB=$database SCAN_SIM_DIR=$work \
    timeout 600 openroad -no_init -no_splash -exit tests/scan/scan_netlist.tcl > "$work/netlist.log" 2>&1
status=$?
grep "^chain \|^SCAN TRACE FAIL\|lengths\|^netlist:" "$work/netlist.log"
[ $status -eq 0 ] || fail "chain trace ended with exit $status, see $work/netlist.log"
grep -q "^traced " "$work/netlist.log" || fail "chain trace did not finish, see $work/netlist.log"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The lockup latch and the clock gate come from scan_cells.sv. The
# SRAMs are empty shells, which the capture check allows for, because
# it samples every D pin instead of predicting the logic.
yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func $TYPICAL_LIB
    delete sg13g2_dllrq_1
    write_verilog -noattr $work/kit_cells.v
    design -reset
    read_liberty -lib $SRAM_SLOW_LIBS
    write_verilog -noattr -blackboxes $work/kit_srams.v" \
    || fail "cell models not written, see $work/cells.log"

python3 tests/scan/scan_probes.py "$work/chains.txt" "$work/tsync_netlist.v" "$work/scan_chains.svh" \
    || fail "bench tables not written"

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

echo "scan-sim: building the netlist simulation"
timeout 1200 verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tsync_scan_tb -I"$work" --Mdir "$work/obj" -o tsync_scan_sim \
    "$work/kit_cells.v" "$work/kit_srams.v" tests/scan/scan_cells.sv "$work/tsync_netlist.v" \
    tests/scan/tsync_scan_tb.sv > "$work/verilate.log" 2>&1 \
    || { grep "%Error" "$work/verilate.log" | head -20; fail "Verilator build failed, see $work/verilate.log"; }

timeout 600 "$work/obj/tsync_scan_sim" +seed=${SCAN_SEED:-1} > "$work/scan_sim.log" 2>&1
status=$?
grep -v "^- " "$work/scan_sim.log"
[ $status -eq 0 ] || fail "simulation ended with exit $status"
grep -q "^SCAN FAIL" "$work/scan_sim.log" && fail "chain or capture check failed, see $work/scan_sim.log"
grep -q "^SCAN PASS$" "$work/scan_sim.log" || fail "the bench did not finish, see $work/scan_sim.log"
echo "scan-sim: passed"
