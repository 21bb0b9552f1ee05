# ============================================================================
# extract_spef.tcl
# Parasitics of a saved stage database
# ============================================================================

# Extraction rewrites the database's wires and drops the router's patches,
# so a stage that goes on routing or writes its database afterwards
# extracts in a session of its own.
source $::env(ORFS_VARS)
read_db $::env(BUILD_DIR)/$::env(EXTRACT_INPUT).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/$::env(EXTRACT_OUTPUT).spef
