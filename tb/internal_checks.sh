#!/usr/bin/env bash
# ------------------------------------------------------------------
# internal_checks.sh    bench runs with the internal-net checks
# ------------------------------------------------------------------

set -uo pipefail

work=${1:?work folder}
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "INTERNAL CHECKS FAIL: $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Sources and runs
# ------------------------------------------------------------------

# Files, runs and the core clock's period are those of design.json, so
# these runs repeat the sign-off bench's.
read_design() {
    python3 -c "
import json, sys
design = json.load(open('design.json'))
bench = design['bench']
if sys.argv[1] == 'files':
    print(' '.join(design['files'] + bench['files']))
elif sys.argv[1] == 'runs':
    print('\n'.join(bench['plusargs']))
else:
    print(design['clocks'][0]['period_ns'])
" "$1"
}

files=$(read_design files) || fail "design.json not read"
period=$(read_design period) || fail "design.json not read"
if [ $# -gt 0 ]; then
    runs=$(printf '%s\n' "$@")
else
    runs=$(read_design runs) || fail "design.json not read"
fi

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for sram in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
for file in $models $files tb/tsync_internal_tb.sv; do
    [ -f "$file" ] || fail "no source $file"
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module tsync_internal_tb --Mdir "$work/obj" -o bench -j 2 \
    $models $files tb/tsync_internal_tb.sv > "$work/build.log" 2>&1 \
    || fail "Verilator build failed, see $work/build.log"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

passed=0
failed=0
while IFS= read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$work/$name.log"
    timeout 120 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && grep -q "^INTERNAL PASS$" "$log" \
        && ! grep -q "BENCH FAIL\|INTERNAL FAIL\|INTERNAL ERROR\|%Error" "$log"; then
        passed=$((passed + 1))
        echo "pass  $name"
        grep "^clock gate:\|^write pulses:" "$log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status), see $log"
        grep "INTERNAL ERROR\|ERROR\|BENCH FAIL\|INTERNAL FAIL\|%Error" "$log" | head -5 | sed 's/^/      /'
    fi
done <<< "$runs"

echo "internal checks: $passed runs passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
