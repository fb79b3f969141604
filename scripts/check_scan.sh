#!/bin/bash
# Scan shift through every chain of a stitched database
set -euo pipefail

work=build/chk/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_liberties="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
rm -rf $work
mkdir -p $work

# Netlist of the database
test -f "${SCAN_DB:-}" || { echo "SCAN CHECK FAILED: no database '${SCAN_DB:-}'"; exit 1; }
NETLIST_DB=$SCAN_DB NETLIST_OUT=$work/netlist.v openroad -no_init -exit scripts/write_netlist.tcl > $work/netlist.log 2>&1 \
    || { tail -5 $work/netlist.log; echo "SCAN CHECK FAILED: no netlist from $SCAN_DB"; exit 1; }
if [ -n "${SCAN_EDIT:-}" ]; then
    cp $work/netlist.v $work/netlist_unedited.v
    sed -i -f "$SCAN_EDIT" $work/netlist.v
    if cmp -s $work/netlist.v $work/netlist_unedited.v; then
        echo "SCAN CHECK FAILED: $SCAN_EDIT changed nothing"
        exit 1
    fi
fi

# Chains from the netlist's connections
python3 scripts/scan_chains.py $work/netlist.v $cell_liberty $macro_liberties \
    --clocks clk,clk,clk,clk,clk,clk,clk,hclk --include $work/chains.vh

# Cells from Liberty, clock gates and memories from our own and the kit's models
yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $work/cells.v"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -I$work --Mdir $work/obj -o scan_sim \
    scripts/scan_shift_tb.sv $work/netlist.v $work/cells.v scripts/sg13g2_clock_gates.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/build.log 2>&1 \
    || { tail -20 $work/build.log; echo "SCAN CHECK FAILED: Verilator stopped"; exit 1; }

$work/obj/scan_sim | tee $work/sim.log
grep -q "^SCAN SHIFT PASSED" $work/sim.log
