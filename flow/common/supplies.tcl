# ============================================================================
# supplies.tcl  Connect supply pins of cells added since the grid
# ============================================================================

# Port buffers and placement repair buffers arrive after the power grid
# step and have no supply net until the rules stored with the grid are
# applied again.
global_connect
