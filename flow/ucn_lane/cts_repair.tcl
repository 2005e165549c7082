# ============================================================================
# cts_repair.tcl  Timing repair against the built clock tree
# ============================================================================

# Read the constraints again so that every port budget is taken from the
# register nearest the mean arrival. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LANE_TIMING_SDC)
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper

# Legalize new buffers
detailed_placement
check_placement -verbose
