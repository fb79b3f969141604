#!/bin/bash
# View check: the abstract with the kit's technology LEF, and each corner's timing model against the flat block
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
if [ -n "${VIEWS_LEF_EDIT:-}${VIEWS_MODEL_SLOW:-}${VIEWS_MODEL_TYPICAL:-}${VIEWS_MODEL_FAST:-}" ]; then
    reports=$work
fi

for tool in openroad sta tclsh; do
    command -v $tool > /dev/null || { echo "VIEW CHECK FAILED: $tool is not on PATH"; exit 1; }
done
for file in $views/$design.lef $views/$design.v $views/sdc/func.sdc; do
    test -f $file || { echo "VIEW CHECK FAILED: $file does not exist"; exit 1; }
done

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
VIEWS_LEF=$lef VIEWS_NETLIST=$views/$design.v VIEWS_TAPS_CONFIG=signoff/$design.toml VIEWS_PIN_REPORT=$reports/pins.txt \
    openroad -no_init -exit scripts/check_views_lef.tcl > $work/lef.log 2>&1
status=$?
grep -E "^(PASS|FAIL|VIEW)" $work/lef.log
if [ $status -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" $work/lef.log; then
    grep -q "^VIEW CHECK FAILED" $work/lef.log || tail -5 $work/lef.log
    failed="$failed abstract"
fi

# Timing models, each against the flat netlist, SPEF and SDC of its corner
for role in ${VIEWS_CHECK_CORNERS:-slow typical fast}; do
    corner=$(echo 'source $env(DESIGN_SETUP); puts [dict get $corner_names '$role']' | tclsh) \
        || { echo "VIEW CHECK FAILED: no corner $role in $DESIGN_SETUP"; exit 1; }
    model_variable=VIEWS_MODEL_${role^^}
    model=${!model_variable:-$views/${design}_$corner.lib}
    VIEWS_CORNER=$role VIEWS_FLAT_FIGURES=$work/flat_$corner.txt \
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

if [ -n "$failed" ]; then
    echo "VIEW CHECK FAILED:$failed"
    exit 1
fi
echo "VIEW CHECK PASSED"
