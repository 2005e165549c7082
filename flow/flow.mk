# ============================================================================
# flow.mk  Flow targets for the lane partition
# ============================================================================

UCN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# ORFS runs on eight pinned cores, one run at a time
FLOW_CORES ?= 8
FLOW_CPUS  ?= 0-7

# ============================================================================
# Lane partition
# ============================================================================

LANE_CONFIG  := $(UCN_ROOT)/flow/ucn_lane/config.mk
LANE_WORK    := $(UCN_ROOT)/build/flow_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/ucn_lane/base
LANE_PLACED  := $(LANE_RESULTS)/3_3_place_gp.odb

# The platform file overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin and must not be mapped.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_ORFS = TMPDIR=/tmp nice taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory \
            -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
            NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(LANE_DONT_USE)"

# ORFS follows the RTL and the flow SDC but not the hooks and settings, so
# a change to any of them starts the lane again from synthesis.
LANE_SETTINGS := $(wildcard $(UCN_ROOT)/flow/flow.mk $(UCN_ROOT)/flow/ucn_lane/* \
                            $(UCN_ROOT)/flow/common/* $(UCN_ROOT)/constraints/ucn_lane/*)

$(LANE_WORK)/settings.stamp: $(LANE_SETTINGS)
	mkdir -p $(LANE_WORK)
	$(LANE_ORFS) clean_all
	touch $@

.PHONY: lane-synth lane-floorplan lane-place
lane-synth: $(LANE_WORK)/settings.stamp
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

# Global placement is the last stage that CI runs
lane-place: lane-floorplan
	$(LANE_ORFS) $(LANE_PLACED)

# ============================================================================
# Lane checks
# ============================================================================

LANE_CHECK = CHECK_ODB=$(LANE_PLACED) CHECK_CONFIG=$(LANE_CONFIG) FLOW_HOME=$(FLOW_HOME) \
             nice openroad -no_init -no_splash -exit $(UCN_ROOT)/scripts/check_floorplan.tcl

# Floorplan, supply, macro and scan rules, with each mode's constraints
.PHONY: lane-check lane-ci
lane-check:
	CHECK_SDC=$(UCN_ROOT)/constraints/ucn_lane/func.sdc $(LANE_CHECK) > $(LANE_WORK)/check_func.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|INFO|CHECK)' $(LANE_WORK)/check_func.log; exit 1; }
	grep -E '^(PASS|FAIL|INFO|CHECK)' $(LANE_WORK)/check_func.log
	CHECK_SDC=$(UCN_ROOT)/constraints/ucn_lane/shift.sdc $(LANE_CHECK) > $(LANE_WORK)/check_shift.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|INFO|CHECK)' $(LANE_WORK)/check_shift.log; exit 1; }
	grep -E '^(PASS|FAIL|CHECK)' $(LANE_WORK)/check_shift.log

lane-ci: lane-place
	$(MAKE) -f $(UCN_ROOT)/flow/flow.mk lane-check

# Constraints and taps against the limits, on the placed lane
.PHONY: lane-early
lane-early: lane-place
	cd $(UCN_ROOT) && signoff run signoff/ucn_lane.toml --early $(LANE_PLACED)

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: floorplan-check early
floorplan-check: lane-ci

early: lane-early

# ============================================================================
# Check on a bad floorplan
# ============================================================================

# The lane is built again with every signal pin on the south edge. The
# floorplan check must fail on it, on the pin rule.
SOUTH_CONFIG := $(UCN_ROOT)/tests/cases/lane_pins_south/config.mk
SOUTH_WORK   := $(UCN_ROOT)/build/flow_lane_south
SOUTH_PLACED := $(SOUTH_WORK)/results/asap7/ucn_lane/base/3_2_place_iop.odb

.PHONY: lane-check-south
lane-check-south:
	TMPDIR=/tmp nice taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(SOUTH_CONFIG) WORK_HOME=$(SOUTH_WORK) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(LANE_DONT_USE)" $(SOUTH_PLACED)
	if CHECK_ODB=$(SOUTH_PLACED) CHECK_CONFIG=$(SOUTH_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  nice openroad -no_init -no_splash -exit $(UCN_ROOT)/scripts/check_floorplan.tcl \
	  > $(SOUTH_WORK)/check.log 2>&1; then echo "check passed a south-edge floorplan"; exit 1; fi
	grep -E '^FAIL +north_pins' $(SOUTH_WORK)/check.log
