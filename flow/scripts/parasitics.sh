#!/bin/sh
# Parasitics of the routed database for the ECO stage, extracted by the sign-off command itself
# (its parasitics check alone), so that the ECO repairs against the wires that sign-off times:
# maximum RC at the slow corner, minimum RC at the fast one, and its via resistances.
# The configuration that it reads is generated here from signoff/sukkur_bde.toml, with the
# routed database in place of the final one; it is written under the build folder and not kept.
set -eu
build=$BUILD_DIR
toml=$build/eco_parasitics.toml
out=$build/eco_parasitics
sed "s|^odb = .*|odb = \"$build/8_route.odb\"|" signoff/sukkur_bde.toml > "$toml"
if ! grep -q "^odb = \"$build/8_route.odb\"\$" "$toml"; then
  echo "parasitics: the generated configuration does not name $build/8_route.odb" >&2
  exit 1
fi
signoff run "$toml" --only parasitics --out "$out" -j 3
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  if [ ! -s "$out/parasitics/$corner.spef" ]; then
    echo "parasitics: no $out/parasitics/$corner.spef" >&2
    exit 1
  fi
done
echo "parasitics: three corners written under $out/parasitics"
