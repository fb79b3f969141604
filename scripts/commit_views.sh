#!/bin/bash
# Committed views from the last make views, with a note naming the database they come from
set -euo pipefail

views=${VIEWS_DIR:?set VIEWS_DIR to the views folder}
database=${VIEWS_DB:?set VIEWS_DB to the database of the views}
run=${VIEWS_RUN:-}
design=sukkur_bde
if [ -z "$run" ]; then
    echo "views-commit: name the run that made $database in VIEWS_RUN, for example VIEWS_RUN=eco_5"
    exit 1
fi
sdc_files=
for mode in func shift capture mbist; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        sdc_files="$sdc_files $views/sdc/${mode}_$corner.sdc"
    done
done
for file in $views/$design.lef $views/${design}_*.lib $sdc_files $database; do
    test -f $file || { echo "views-commit: $file does not exist, run make views first"; exit 1; }
done
if [ $database -nt $views/$design.lef ]; then
    echo "views-commit: $database is newer than the views in $views, run make views again"
    exit 1
fi

rm -rf views
mkdir -p views/sdc
cp $views/$design.lef $views/${design}_*.lib views/
cp $sdc_files views/sdc/
{
    echo "Hand-off views"
    echo "=============="
    echo
    fmt -w 96 <<NOTE
Written by \`\`make views-commit VIEWS_RUN=$run\`\` from the views that \`\`make views\`\` built
on the final database of run $run (\`\`$database\`\`, sha256 $(sha256sum $database | cut -c1-16)),
and copied at commit $(git rev-parse --short HEAD). The sign-off command's rebuilt check holds
them equal to the views of the database it judges, so they are renewed after every flow run
that changes the final database, with \`\`make views\`\` and then \`\`make views-commit
VIEWS_RUN=<run>\`\`, and committed with this note.
NOTE
    echo
    fmt -w 96 <<NOTE
Each SDC holds one mode at one corner. Its port budgets count from the clock pin of the register
nearest the clock's mean arrival at that corner, named by \`\`-reference_pin\`\`, so it reads
nothing but the netlist.
NOTE
    echo
    echo ".. list-table::"
    echo "   :header-rows: 1"
    echo
    echo "   * - file"
    echo "     - view"
    echo "   * - \`\`$design.lef\`\`"
    echo "     - abstract"
    for lib in views/${design}_*.lib; do
        echo "   * - \`\`$(basename $lib)\`\`"
        echo "     - timing model, $(basename $lib .lib | sed "s/^${design}_//") corner"
    done
    for sdc in $sdc_files; do
        name=$(basename $sdc .sdc)
        echo "   * - \`\`sdc/$name.sdc\`\`"
        echo "     - constraints of ${name%%_*} mode at the ${name#*_} corner, from \`\`flow/sdc/${name%%_*}.sdc\`\`"
    done
} > views/README.rst
ls -l views views/sdc
