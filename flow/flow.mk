# ============================================================================
# flow.mk  Flow targets for the lane partition
# ============================================================================

UCN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# Lane partition
# ============================================================================

LANE_CONFIG  := $(UCN_ROOT)/flow/ucn_lane/config.mk
LANE_WORK    := $(UCN_ROOT)/build/flow_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/ucn_lane/base
LANE_REPORTS := $(LANE_WORK)/reports/asap7/ucn_lane/base
LANE_LOGS    := $(LANE_WORK)/logs/asap7/ucn_lane/base

# ORFS runs on eight pinned cores, one run at a time
FLOW_CORES ?= 8
FLOW_CPUS  ?= 0-7

# The platform file overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin and must not be mapped.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_ORFS = nice taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory \
            -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
            NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane-synth
lane-synth:
	TMPDIR=/tmp $(LANE_ORFS) synth
