#!/bin/bash
# View check: the abstract with the kit's technology LEF, each corner's timing model against the flat block, and
# each mode's hand-off SDC against the flow SDC's port budgets
set -uo pipefail

views=${VIEWS_DIR:?set VIEWS_DIR to the views folder}
work=build/chk/views
design=sukkur_bde
threads=${THREADS:-3}
# Figures of a model and of the flat block may differ by the model's load interpolation and
# its 10 fs rounding. At the SDC's port loads that stays well below 2 ps; 5 ps is a tenth of
# the hold uncertainty, while a model of the wrong corner or a stale netlist is off by tens of
# picoseconds or more.
tolerance_ps=${VIEWS_TOLERANCE_PS:-5}
rm -rf $work
mkdir -p $work $views/reports
failed=

# A faulty input's reports stay in the work folder, clear of those of the views
reports=$views/reports
if [ -n "${VIEWS_LEF_EDIT:-}${VIEWS_SDC_EDIT:-}${VIEWS_MODEL_SLOW:-}${VIEWS_MODEL_TYPICAL:-}${VIEWS_MODEL_FAST:-}" ]; then
    reports=$work
fi

for tool in openroad sta; do
    command -v $tool > /dev/null || { echo "VIEW CHECK FAILED: $tool is not on PATH"; exit 1; }
done
for file in $views/$design.lef $views/$design.v; do
    test -f $file || { echo "VIEW CHECK FAILED: $file does not exist"; exit 1; }
done

# Kit views
# The check reads nothing of the flow, so the kit's files are named here.
platform=${FLOW_HOME:?set FLOW_HOME}/platforms/ihp-sg13g2
srams=${PDK_ROOT:?set PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
corner_name() {
    case $1 in
        slow) echo slow_1p08V_125C ;;
        typical) echo typ_1p20V_25C ;;
        fast) echo fast_1p32V_m40C ;;
        *) return 1 ;;
    esac
}
# The kit characterises the SRAMs' fast corner at -55 C
liberty_files() {
    local corner=$1 sram_corner=${1/m40C/m55C}
    echo $platform/lib/sg13g2_stdcell_$corner.lib \
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
        $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
}
export VIEWS_DESIGN=$design

# Abstract
lef=$views/$design.lef
if [ -n "${VIEWS_LEF_EDIT:-}" ]; then
    sed -f "$VIEWS_LEF_EDIT" $lef > $work/edited.lef
    if cmp -s $lef $work/edited.lef; then
        echo "VIEW CHECK FAILED: $VIEWS_LEF_EDIT changed nothing"
        exit 1
    fi
    lef=$work/edited.lef
fi
VIEWS_TECH_LEF=$platform/lef/sg13g2_tech.lef VIEWS_LEF=$lef VIEWS_NETLIST=$views/$design.v VIEWS_TAPS_CONFIG=signoff/$design.toml VIEWS_PIN_REPORT=$reports/pins.txt \
    openroad -no_init -exit scripts/check_views_lef.tcl > $work/lef.log 2>&1
status=$?
grep -E "^(PASS|FAIL|VIEW)" $work/lef.log
if [ $status -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" $work/lef.log; then
    grep -q "^VIEW CHECK FAILED" $work/lef.log || tail -5 $work/lef.log
    failed="$failed abstract"
fi

# Hand-off SDC
# A faulty input edits a copy of every SDC in the work folder
sdc_dir=$views/sdc
if [ -n "${VIEWS_SDC_EDIT:-}" ]; then
    sdc_dir=$work/sdc
    mkdir -p $sdc_dir
    changed=0
    for sdc in $views/sdc/*.sdc; do
        sed -f "$VIEWS_SDC_EDIT" $sdc > $sdc_dir/$(basename $sdc)
        cmp -s $sdc $sdc_dir/$(basename $sdc) || changed=1
    done
    if [ $changed = 0 ]; then
        echo "VIEW CHECK FAILED: $VIEWS_SDC_EDIT changed nothing"
        exit 1
    fi
fi
view_sdc() {
    echo $sdc_dir/$1_$2.sdc
}

# Timing models, each against the flat netlist, SPEF and SDC of its corner
for role in ${VIEWS_CHECK_CORNERS:-slow typical fast}; do
    corner=$(corner_name $role) || { echo "VIEW CHECK FAILED: no corner $role"; exit 1; }
    model_variable=VIEWS_MODEL_${role^^}
    model=${!model_variable:-$views/${design}_$corner.lib}
    VIEWS_CORNER_NAME=$corner VIEWS_LIBERTY="$(liberty_files $corner)" VIEWS_SDC=$(view_sdc func $corner) \
        VIEWS_FLAT_FIGURES=$work/flat_$corner.txt \
        sta -threads $threads -no_init -exit scripts/check_views_flat.tcl > $work/flat_$corner.log 2>&1
    if [ $? -ne 0 ] || [ ! -s $work/flat_$corner.txt ]; then
        grep -v "^Warning 1010" $work/flat_$corner.log | tail -5
        echo "FAIL  $corner: no flat figures"
        failed="$failed $role"
        continue
    fi
    VIEWS_CORNER_NAME=$corner VIEWS_MODEL=$model VIEWS_NETLIST=$views/$design.v VIEWS_FLAT_FIGURES=$work/flat_$corner.txt \
        VIEWS_TOLERANCE_PS=$tolerance_ps VIEWS_PORT_REPORT=$reports/ports_$corner.txt \
        sta -no_init -exit scripts/check_views_model.tcl > $work/model_$corner.log 2>&1
    status=$?
    grep "^FAIL" $work/model_$corner.log | head -20
    grep -E "^(PASS|INFO|VIEW)" $work/model_$corner.log
    if [ $status -ne 0 ] || grep -q "^FAIL" $work/model_$corner.log || ! grep -q "^PASS" $work/model_$corner.log; then
        grep -q "^VIEW CHECK FAILED" $work/model_$corner.log || tail -5 $work/model_$corner.log
        failed="$failed $role"
    fi
done

# Hand-off SDC of each mode against the port budgets of the flow SDC, the modes of a corner side
# by side
modes=${VIEWS_CHECK_MODES:-func shift capture mbist}
for role in ${VIEWS_CHECK_CORNERS:-slow typical fast}; do
    corner=$(corner_name $role) || { echo "VIEW CHECK FAILED: no corner $role"; exit 1; }
    for mode in $modes; do
        VIEWS_CORNER_NAME=$corner VIEWS_MODE=$mode VIEWS_LIBERTY="$(liberty_files $corner)" \
            VIEWS_SDC=$(view_sdc $mode $corner) VIEWS_TOLERANCE_PS=$tolerance_ps \
            sta -no_init -exit scripts/check_views_sdc.tcl > $work/sdc_${mode}_$corner.log 2>&1 &
        echo $! > $work/sdc_${mode}_$corner.pid
    done
    for mode in $modes; do
        wait $(cat $work/sdc_${mode}_$corner.pid)
        status=$?
        log=$work/sdc_${mode}_$corner.log
        grep "^FAIL" $log | head -20
        grep -E "^(PASS|VIEW)" $log
        if [ $status -ne 0 ] || grep -q "^FAIL" $log || ! grep -q "^PASS" $log; then
            grep -q "^VIEW CHECK FAILED" $log || tail -5 $log
            failed="$failed $mode/$role"
        fi
    done
done

if [ -n "$failed" ]; then
    echo "VIEW CHECK FAILED:$failed"
    exit 1
fi
echo "VIEW CHECK PASSED"
