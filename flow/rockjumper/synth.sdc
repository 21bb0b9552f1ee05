# ============================================================================
# synth.sdc
# Functional constraints as ORFS synthesis reads them
# ============================================================================

# ORFS reads a copy of SDC_FILE from its results folder, away from the shared
# interface file, so the functional SDC is read where it stands.
source $::env(PROJECT_DIR)/constraints/rockjumper.func.sdc
