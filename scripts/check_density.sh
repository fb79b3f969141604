#!/bin/bash
# Density rules of the kit's KLayout deck on the block's GDS
set -euo pipefail

work=build/chk/density
gds=${DENSITY_GDS:-build/sukkur_bde/final.gds}
threads=${DENSITY_THREADS:-3}
python=${PYTHON_EXE:-python3}
deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# The deck took 31 minutes on the routed block with three threads, so a run past three hours is
# taken as hung
limit=${DENSITY_TIMEOUT:-10800}

# Tools, deck and layout
command -v klayout > /dev/null || { echo "DENSITY CHECK FAILED: no klayout on PATH"; exit 1; }
"$python" -c "import klayout.db" 2> /dev/null || { echo "DENSITY CHECK FAILED: $python has no klayout module"; exit 1; }
test -f "$deck" || { echo "DENSITY CHECK FAILED: no density deck at '$deck'"; exit 1; }
test -f "$gds" || { echo "DENSITY CHECK FAILED: no layout '$gds'"; exit 1; }
[[ $threads =~ ^[1-9][0-9]*$ ]] || { echo "DENSITY CHECK FAILED: DENSITY_THREADS '$threads' is not a count"; exit 1; }

# Old reports go first, so that a failed run can't leave a clean one behind
rm -rf $work
mkdir -p $work

# Deck run
# The density deck alone runs in one KLayout process, and --density_thr sets its threads. A late
# deck is killed outright, since KLayout ignores the TERM signal and would run on without its parent.
echo "density deck on $gds with $threads threads, log in $work/run.log"
start=$(date +%s)
status=0
timeout --signal=KILL "$limit" "$python" "$deck" --path="$gds" --topcell=sukkur_bde --run_dir=$work \
    --density_only --density_thr="$threads" > $work/run.log 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "density deck $elapsed s, exit status $status" | tee $work/time

if [ $status -ne 0 ] && [ $elapsed -ge "$limit" ]; then
    echo "DENSITY CHECK FAILED: the deck ran past $limit s"
    exit 1
fi

# Report and log of the deck, named after the layout file
stem=$(basename "$gds")
stem=${stem%.*}
report=$work/${stem}_sukkur_bde_density.lyrdb
log=$work/${stem}_sukkur_bde_density.log
if [ ! -f "$report" ]; then
    tail -20 $work/run.log
    echo "DENSITY CHECK FAILED: no report $report (deck exit status $status)"
    exit 1
fi

python3 scripts/density_report.py "$report" "$log"

# The deck exits 1 on markers as on errors, so a clean report with a failed exit is still a failure.
if [ $status -ne 0 ]; then
    tail -20 $work/run.log
    echo "DENSITY CHECK FAILED: the deck exited with status $status and no marker"
    exit 1
fi
echo "DENSITY CHECK PASSED"
