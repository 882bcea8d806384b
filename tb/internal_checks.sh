#!/usr/bin/env bash
# ------------------------------------------------------------------
# internal_checks.sh    bench runs with the internal-net checks
# ------------------------------------------------------------------

set -uo pipefail

usage="usage: internal_checks.sh [--design FILE] WORK [PLUSARGS ...]"
design=design.json
if [ "${1:-}" = "--design" ]; then
    design=${2:?$usage}
    shift 2
fi
work=${1:?$usage}
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "INTERNAL CHECKS FAIL: $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "no design description $design"

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Sources and runs
# ------------------------------------------------------------------

# Files, defines, runs and the core clock's period are those of the
# design description, so these runs repeat the sign-off bench's. The
# wrapper is taken from the bench's own folder, so that a patched copy
# runs its own.
read_design() {
    python3 -c "
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design['bench']
field = sys.argv[2]
if field == 'files':
    print('\n'.join(design['files'] + bench['files']))
elif field == 'options':
    for folder in design.get('inc', []) + bench.get('inc', []):
        print('-I' + folder)
    for name, value in bench.get('defines', {}).items():
        print(f'-D{name}={value}')
elif field == 'wrapper':
    top = [name for name in bench['files'] if os.path.basename(name) == bench['top'] + '.sv']
    print(os.path.join(os.path.dirname(top[0]), 'tsync_internal_tb.sv'))
elif field == 'timescale':
    print(bench.get('timescale', '1ns/1ps'))
elif field == 'runs':
    print('\n'.join(bench['plusargs']))
else:
    print(design['clocks'][0]['period_ns'])
" "$design" "$1"
}

files=$(read_design files) || fail "$design not read"
options=$(read_design options) || fail "$design not read"
wrapper=$(read_design wrapper) || fail "$design names no file for bench top"
timescale=$(read_design timescale) || fail "$design not read"
period=$(read_design period) || fail "$design not read"
if [ $# -gt 0 ]; then
    runs=$(printf '%s\n' "$@")
else
    runs=$(read_design runs) || fail "$design not read"
fi
mapfile -t files <<< "$files"
mapfile -t options < <([ -n "$options" ] && echo "$options")

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for sram in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
for file in $models "${files[@]}" "$wrapper"; do
    [ -f "$file" ] || fail "no source $file"
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

jobs=${INTERNAL_JOBS:-4}

echo "$design: ${options[*]}" > "$work/build.log"
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -DFUNCTIONAL "${options[@]}" --x-initial unique --x-assign unique \
    --top-module tsync_internal_tb --Mdir "$work/obj" -o bench -j "$jobs" \
    $models "${files[@]}" "$wrapper" >> "$work/build.log" 2>&1 \
    || fail "Verilator build failed, see $work/build.log"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Plusargs may hold paths, so the log name keeps only characters safe in
# a file name, and a clash gets the run's number. The runs go side by
# side, at most INTERNAL_JOBS at a time, and are judged in their order.
names=()
number=0
while IFS= read -r plusargs; do
    [ -n "$plusargs" ] || continue
    number=$((number + 1))
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
    for taken in "${names[@]}"; do
        [ "$taken" = "$name" ] && name="${name}_$number"
    done
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    ( timeout 120 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$work/$name.log" 2>&1
      echo $? > "$work/$name.status" ) &
done <<< "$runs"
wait

passed=0
failed=0
for name in "${names[@]}"; do
    log="$work/$name.log"
    status=$(cat "$work/$name.status" 2>/dev/null || echo "none")
    if [ "$status" = 0 ] && grep -q "^BENCH PASS$" "$log" && grep -q "^INTERNAL PASS$" "$log" \
        && ! grep -q "BENCH FAIL\|INTERNAL FAIL\|INTERNAL ERROR\|%Error" "$log"; then
        passed=$((passed + 1))
        echo "pass  $name"
        grep "^clock gate:\|^write pulses:" "$log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status), see $log"
        grep "INTERNAL ERROR\|ERROR\|BENCH FAIL\|INTERNAL FAIL\|%Error" "$log" | head -5 | sed 's/^/      /'
    fi
done

echo "internal checks of $design: $passed runs passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
