#!/bin/sh
# Parasitics of the hold stage's result for the closing stage (see parasitics_db.sh)
exec sh "$FLOW_DIR/scripts/parasitics_db.sh" "$BUILD_DIR/8_hold.odb" close_parasitics
