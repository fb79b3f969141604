#!/bin/sh
# Parasitics of a routed database for an ECO round or the hold stage, extracted by the sign-off
# command itself (see parasitics_db.sh), so that the stage repairs against the wires that
# sign-off times: maximum RC at the slow corner, minimum RC at the fast one, and its via
# resistances.
# Usage: parasitics.sh ROUND. Round 1 reads 8_route.odb into eco_parasitics, round 2 reads
# 8_eco.odb into eco2_parasitics, and hold reads 8_eco2.odb into hold_parasitics for the hold
# stage.
set -eu
case "${1:-1}" in
  1) odb=$BUILD_DIR/8_route.odb; name=eco_parasitics ;;
  2) odb=$BUILD_DIR/8_eco.odb; name=eco2_parasitics ;;
  hold) odb=$BUILD_DIR/8_eco2.odb; name=hold_parasitics ;;
  *) echo "parasitics: unknown round ${1:-}" >&2; exit 1 ;;
esac
exec sh "$FLOW_DIR/scripts/parasitics_db.sh" "$odb" "$name"
