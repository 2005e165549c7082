# ============================================================================
# config.mk  Lane flow with its signal pins on the south edge
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))/../../../flow/ucn_lane/config.mk

export PRE_IO_PLACEMENT_TCL = $(UCN_ROOT)/tests/cases/lane_pins_south/pins.tcl
