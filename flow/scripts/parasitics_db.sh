#!/bin/sh
# Parasitics of one routed database, extracted by the sign-off command itself (its parasitics
# check alone), for the ECO rounds and the hold stage (through parasitics.sh) and for the
# closing and fast-corner hold stages. The configuration that the command reads names that
# database as the final one and holds only what extraction needs: the locked limits (kit and
# corners), the modes, the macros and the design description without its bench, so that a
# change to the bench or to the other sign-off settings does not redo the stage. It is written
# under the build folder and not kept.
# Usage: parasitics_db.sh ODB NAME; the corners' SPEF files go to BUILD_DIR/NAME/parasitics.
set -eu
build=$BUILD_DIR
odb=${1:?usage: parasitics_db.sh ODB NAME}
name=${2:?usage: parasitics_db.sh ODB NAME}
toml=$build/$name.toml
design=$build/$name.design.json
out=$build/$name
if [ ! -s "$odb" ]; then
  echo "parasitics: no $odb" >&2
  exit 1
fi
python3 -c 'import json, sys; d = json.load(open("design.json")); d["bench"] = None; json.dump(d, open(sys.argv[1], "w"), indent=2)' "$design"
cat > "$toml" <<END
include = "signoff/sukkur_bde.limits.toml"
design = "$design"
patience = 4

[files]
odb = "$odb"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
END
signoff run "$toml" --only parasitics --out "$out" -j 3
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  if [ ! -s "$out/parasitics/$corner.spef" ]; then
    echo "parasitics: no $out/parasitics/$corner.spef" >&2
    exit 1
  fi
done
echo "parasitics: three corners of $odb written under $out/parasitics"
