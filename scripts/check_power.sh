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

# Windows in cycles from each run's first stimulus cycle, derived in the verification chapter
# (Activity windows)
declare -A window=(
    [workload]="${POWER_FULL_WINDOW:-1901:17672}"
    [two_carriers]="${POWER_TWO_WINDOW:-1900:7157 17670:22929}"
    [idle]="${POWER_IDLE_WINDOW:-1436:8000}"
)
for run in "${!window[@]}"; do
    for piece in ${window[$run]}; do
        if [[ ! $piece =~ ^[0-9]+:[0-9]+$ ]] || [ ${piece%:*} -ge ${piece#*:} ]; then
            echo "POWER CHECK FAILED: window piece '$piece' of $run is not FIRST:END with FIRST before END"
            exit 1
        fi
    done
done

# The bench's half period of 4.3475 ns rounds to 4.348 ns at its 1 ps precision, so a cycle
# lasts 8,696 ps in simulation.
clock_ps=8696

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
# The SRAMs take the bench's own models, which the testbench's memory-enable monitor reads.
if [ -n "$runs" ]; then
    rm -rf $work/obj
    NETLIST_DB=$POWER_DB NETLIST_OUT=$work/netlist.v openroad -no_init -exit scripts/write_netlist.tcl > $work/netlist.log 2>&1 \
        || { tail -5 $work/netlist.log; echo "POWER CHECK FAILED: no netlist from $POWER_DB"; exit 1; }
    yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $work/cells.v"
    verilator --binary --timing --trace-saif --trace-depth 3 --trace-underscore --timescale 1ns/1ps -j 4 \
        -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module power_activity --Mdir $work/obj -o bench \
        tb/macro_probe.sv tb/sukkur_bde_tb.sv scripts/power_activity.sv $work/netlist.v $work/cells.v scripts/sg13g2_clock_gates.v \
        tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/build.log 2>&1 \
        || { tail -20 $work/build.log; echo "POWER CHECK FAILED: Verilator stopped"; exit 1; }
fi

# Recordings from each end of every window piece, at most four at a time
running=0
for run in $runs; do
    rm -f $work/$run.saif $work/$run.*.saif $work/$run.*.log
    for cycle in $(tr ' :' '\n\n' <<< "${window[$run]}" | sort -nu); do
        $work/obj/bench +test=$run +saif=$work/$run.$cycle.nets.saif +record_cycle=$cycle > $work/$run.$cycle.log 2>&1 &
        running=$((running + 1))
        if [ $running -ge 4 ]; then
            wait -n || true
            running=$((running - 1))
        fi
    done
done
wait

for run in $runs; do
    recordings=
    for cycle in $(tr ' :' '\n\n' <<< "${window[$run]}" | sort -nu); do
        log=$work/$run.$cycle.log
        if [ -z "$recordings" ]; then
            grep "^FIGURE\|^BENCH" $log || true
        fi
        if ! grep -q "^BENCH PASS" $log || grep -q "BENCH FAIL" $log; then
            echo "POWER CHECK FAILED: run $run does not pass on the netlist ($log)"
            exit 1
        fi
        length=$(sed -n 's/^POWER RUN \([0-9]*\) cycles$/\1/p' $log)
        if [ -z "$length" ] || [ $cycle -gt $length ]; then
            echo "POWER CHECK FAILED: window ${window[$run]} of $run lies outside the run's ${length:-unknown} cycles"
            exit 1
        fi
        recordings="$recordings --recording $work/$run.$cycle.nets.saif $log"
    done
    python3 scripts/saif_pins.py $work/netlist.v $work/$run.saif --clock-ps $clock_ps \
        $(printf -- "--window %s " ${window[$run]}) $recordings \
        || { echo "POWER CHECK FAILED: no activity of $run over its window"; exit 1; }
done

# Every activity file, given or recorded, must last exactly its run's window
for pair in FULL:workload TWO:two_carriers IDLE:idle; do
    variable=POWER_${pair%%:*}
    run=${pair#*:}
    if [ ! -f "${!variable}" ]; then
        echo "POWER CHECK FAILED: $variable '${!variable}' does not exist"
        exit 1
    fi
    cycles=0
    for piece in ${window[$run]}; do
        cycles=$((cycles + ${piece#*:} - ${piece%:*}))
    done
    duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "${!variable}" | head -1)
    if [ "$duration" != $((cycles * clock_ps)) ]; then
        echo "POWER CHECK FAILED: ${!variable} lasts ${duration:-no time} ps, the window of $run $((cycles * clock_ps)) ps ($cycles cycles)"
        exit 1
    fi
done

openroad -threads 4 -no_init -exit scripts/power_ratios.tcl 2>&1 | tee $work/power.log
grep -q "^POWER CHECK PASSED" $work/power.log
