#!/bin/bash
# Four-state reset check of sukkur_bde in Icarus
set -euo pipefail

work=build/chk/reset
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
rm -rf $work
mkdir -p $work

# Design under test
if [ -n "${RESET_NETLIST:-}" ]; then
    test -f "$RESET_NETLIST" || { echo "RESET CHECK FAILED: no netlist $RESET_NETLIST"; exit 1; }
    design=$RESET_NETLIST
else
    mkdir -p $work/rtl
    cp $rtl_files $work/rtl/
    if [ -n "${RESET_PATCH:-}" ]; then
        patch -d $work -p1 < "$RESET_PATCH"
    fi
    design=$(for file in $rtl_files; do echo $work/rtl/$(basename $file); done)
fi

# Cells and memories from the kit's models
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
memories="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Icarus rejects the cells' ifnone timing paths with a "sorry", which only drops the timing.
status=0
iverilog -g2012 -DFUNCTIONAL -s reset_check_tb -o $work/sim.vvp \
    scripts/reset_check_tb.v $design $memories $cells > $work/compile.log 2>&1 || status=$?
grep -v "sorry: ifnone" $work/compile.log || true
if [ $status -ne 0 ]; then
    echo "RESET CHECK FAILED: iverilog stopped"
    exit 1
fi

vvp -n $work/sim.vvp > $work/sim.log 2>&1 || true
cat $work/sim.log

# A design assertion that fires fails the check too
if grep -q "^ERROR" $work/sim.log; then
    echo "RESET CHECK FAILED: the design's assertions fired"
    exit 1
fi
grep -q "^RESET CHECK PASSED" $work/sim.log
