#!/bin/sh
# Parasitics of a routed database for an ECO round, extracted by the sign-off command itself
# (its parasitics check alone), so that the ECO repairs against the wires that sign-off times:
# maximum RC at the slow corner, minimum RC at the fast one, and its via resistances.
# Usage: parasitics.sh ROUND. Round 1 reads 8_route.odb into eco_parasitics, round 2 reads
# 8_eco.odb into eco2_parasitics, and hold reads 8_eco2.odb into hold_parasitics for the hold
# stage. The configuration that the command reads is generated here with that database as the
# final one and only what extraction needs: the locked limits (kit and corners), the modes, the
# macros and the design description without its bench. The bench, fault, power and view
# settings of signoff/sukkur_bde.toml are left out, so that a change to them does not redo the
# ECO. The configuration is written under the build folder and not kept.
set -eu
build=$BUILD_DIR
case "${1:-1}" in
  1) odb=$build/8_route.odb; name=eco_parasitics ;;
  2) odb=$build/8_eco.odb; name=eco2_parasitics ;;
  hold) odb=$build/8_eco2.odb; name=hold_parasitics ;;
  *) echo "parasitics: unknown round ${1:-}" >&2; exit 1 ;;
esac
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
