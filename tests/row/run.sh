#!/bin/sh
# Build and run the row testbench with Verilator
set -eu
cd "$(dirname "$0")/../.."

build=build/row
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# Build the row of four instances
echo "row: building in $build"
verilator --binary --timing -Wno-fatal -j 2 --top-module row_tb -Mdir $build/obj \
    -DFUNCTIONAL \
    -f rtl/files.f \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tests/row/sg13g2_slgcp_1.v \
    tests/row/row_tb.sv > $build/build.log 2>&1 || {
    tail -n 20 $build/build.log
    echo "0 passed, 1 failed"
    exit 1
}

# Run it; the verdict is the last line that the bench prints
$build/obj/Vrow_tb +verilator+quiet "$@" > $build/run.log 2>&1 || true
grep -v '^- ' $build/run.log | grep -v '^$' > $build/verdict.log || true
cat $build/verdict.log
verdict=$(tail -n 1 $build/verdict.log)
if [ "$verdict" != "1 passed, 0 failed" ]; then
    [ "$verdict" = "0 passed, 1 failed" ] || echo "0 passed, 1 failed"
    exit 1
fi
