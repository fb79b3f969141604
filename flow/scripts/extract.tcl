# Parasitics of the routed database for the ECO stage
# Extraction rewrites the database's wires into a form that the detailed router then rejects
# (DRT-1010, non-orthogonal wires), so it runs in a session of its own that saves no database.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
open_stage $build/8_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_route.spef
