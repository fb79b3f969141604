#!/bin/sh
# Parasitics of a routed database for an ECO round, extracted by the sign-off command itself
# (its parasitics check alone), so that the ECO repairs against the wires that sign-off times:
# maximum RC at the slow corner, minimum RC at the fast one, and its via resistances.
# Usage: parasitics.sh ROUND. Round 1 reads 8_route.odb into eco_parasitics, round 2 reads
# 8_eco.odb into eco2_parasitics, and hold reads 8_eco2.odb into hold_parasitics for the hold
# stage. The configuration that the command reads is generated here from signoff/sukkur_bde.toml,
# with that database in place of the final one; it is written under the build folder and not kept.
set -eu
build=$BUILD_DIR
case "${1:-1}" in
  1) odb=$build/8_route.odb; name=eco_parasitics ;;
  2) odb=$build/8_eco.odb; name=eco2_parasitics ;;
  hold) odb=$build/8_eco2.odb; name=hold_parasitics ;;
  *) echo "parasitics: unknown round ${1:-}" >&2; exit 1 ;;
esac
toml=$build/$name.toml
out=$build/$name
if [ ! -s "$odb" ]; then
  echo "parasitics: no $odb" >&2
  exit 1
fi
sed "s|^odb = .*|odb = \"$odb\"|" signoff/sukkur_bde.toml > "$toml"
if ! grep -q "^odb = \"$odb\"\$" "$toml"; then
  echo "parasitics: the generated configuration does not name $odb" >&2
  exit 1
fi
signoff run "$toml" --only parasitics --out "$out" -j 3
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  if [ ! -s "$out/parasitics/$corner.spef" ]; then
    echo "parasitics: no $out/parasitics/$corner.spef" >&2
    exit 1
  fi
done
echo "parasitics: three corners of $odb written under $out/parasitics"
