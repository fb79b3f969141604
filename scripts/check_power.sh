#!/bin/bash
# Idle and two-carrier power ratios from the testbench's runs on a database's netlist
set -euo pipefail

work=build/chk/power
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p $work

test -f "${POWER_DB:-}" || { echo "POWER CHECK FAILED: no database '${POWER_DB:-}'"; exit 1; }
if [ -n "${POWER_SPEF:-}" ] && [ ! -f "$POWER_SPEF" ]; then
    echo "POWER CHECK FAILED: no parasitics '$POWER_SPEF'"
    exit 1
fi

# Runs that no given SAIF file replaces
runs=
for pair in FULL:workload TWO:two_carriers IDLE:idle; do
    variable=POWER_${pair%%:*}
    if [ -z "${!variable:-}" ]; then
        runs="$runs ${pair#*:}"
        export $variable=$work/${pair#*:}.saif
    fi
done

# Testbench on the database's netlist, with cells from Liberty and no delays, as sign-off runs it.
# Only the netlist's own nets are recorded, and saif_pins.py gives each cell pin its net's activity.
# Most nets have names that begin with an underscore, which Verilator leaves out unless told.
if [ -n "$runs" ]; then
    rm -rf $work/obj
    NETLIST_DB=$POWER_DB NETLIST_OUT=$work/netlist.v openroad -no_init -exit scripts/write_netlist.tcl > $work/netlist.log 2>&1 \
        || { tail -5 $work/netlist.log; echo "POWER CHECK FAILED: no netlist from $POWER_DB"; exit 1; }
    yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $work/cells.v"
    verilator --binary --timing --trace-saif --trace-depth 3 --trace-underscore --timescale 1ns/1ps -j 4 \
        -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module power_activity --Mdir $work/obj -o bench \
        tb/sukkur_bde_tb.sv scripts/power_activity.sv $work/netlist.v $work/cells.v scripts/sg13g2_clock_gates.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/build.log 2>&1 \
        || { tail -20 $work/build.log; echo "POWER CHECK FAILED: Verilator stopped"; exit 1; }
fi

# Activity counts from 40 us on, once the first samples leave east and every unit of the
# workload is busy, so that the start-up is not averaged into full load.
from_ns=40000
for run in $runs; do
    rm -f $work/$run.saif $work/$run.nets.saif
    $work/obj/bench +test=$run +saif=$work/$run.nets.saif +from_ns=$from_ns > $work/$run.log 2>&1 &
done
wait
for run in $runs; do
    grep "^FIGURE\|^BENCH" $work/$run.log || true
    if ! grep -q "^BENCH PASS" $work/$run.log || grep -q "BENCH FAIL" $work/$run.log; then
        echo "POWER CHECK FAILED: run $run does not pass on the netlist"
        exit 1
    fi
    python3 scripts/saif_pins.py $work/netlist.v $work/$run.nets.saif $work/$run.saif --from-ns $from_ns
done

openroad -threads 4 -no_init -exit scripts/power_ratios.tcl 2>&1 | tee $work/power.log
grep -q "^POWER CHECK PASSED" $work/power.log
