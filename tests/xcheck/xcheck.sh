#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh    four-state Icarus run of the design after reset
# ------------------------------------------------------------------

set -uo pipefail

work=${1:?work folder}
from=${XCHECK_FROM:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

for tool in iverilog vvp yosys; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${RTL_FILES:-}" ] || fail "RTL_FILES names no source"
for file in $RTL_FILES; do
    [ -f "$file" ] || fail "no source $file"
done

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# Icarus 13 does not read three of the FFT modules. The other route
# simulates the Yosys elaboration of the same sources, which keeps the
# hierarchy and the register names but packs unpacked arrays.
case $from in
rtl)
    design="$RTL_FILES"
    defines=""
    ;;
yosys)
    blackboxes=""
    libraries=""
    for sram in $srams; do
        blackboxes="$blackboxes --blackboxed-module $sram"
        libraries="$libraries $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
    done
    yosys -q -l "$work/elaborate.log" -p "
        read_liberty -lib $TYPICAL_LIB $libraries
        read_slang --top tsync -G LANES=$LANES --keep-hierarchy --ignore-assertions $blackboxes $RTL_FILES
        hierarchy -top tsync
        proc
        opt_clean
        write_verilog -noattr $work/tsync_elaborated.v" \
        || fail "Yosys elaboration failed, see $work/elaborate.log"
    echo "xcheck: $(wc -w <<< "$RTL_FILES") sources elaborated at LANES = $LANES"
    design="$work/tsync_elaborated.v"
    defines="-DXCHECK_ELABORATED"
    ;;
*)
    fail "XCHECK_FROM is $from, not rtl or yosys"
    ;;
esac

# The source masks of release 1.1 are watched where the sources have them.
if grep -qw local_mask $RTL_FILES; then
    defines="$defines -DXCHECK_SOURCE_MASKS"
fi

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for sram in $srams; do
    models="$models $kit/sg13g2_sram/verilog/$sram.v"
done

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

echo "xcheck: Icarus on the $from sources${defines:+, $defines}"
iverilog -g2012 -DFUNCTIONAL $defines -s tsync_xcheck_tb \
    -o "$work/xcheck.vvp" $design $models tests/xcheck/tsync_xcheck_tb.sv > "$work/compile.log" 2>&1
status=$?

# The kit's cell models draw a warning for each timing path with ifnone.
grep -v "ifnone with an edge-sensitive path" "$work/compile.log" > "$work/compile_filtered.log"
if [ $status -ne 0 ] || [ ! -f "$work/xcheck.vvp" ]; then
    grep -v "sorry: constant selects in always_" "$work/compile_filtered.log" | head -40
    fail "Icarus could not compile the $from sources (exit $status), see $work/compile.log"
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep -v "^VCD\|^\$finish\|^.*: \$finish called" "$work/xcheck.log"
[ $status -eq 0 ] || fail "vvp ended with exit $status"
grep -q "^XCHECK FAIL" "$work/xcheck.log" && fail "unknowns after reset, see $work/xcheck.log"
grep -q "^XCHECK PASS$" "$work/xcheck.log" || fail "the bench did not finish, see $work/xcheck.log"
echo "xcheck: passed"
