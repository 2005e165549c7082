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

# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date. The stamp is named by
# a hash of the RTL, constraints, hooks and settings. When it exists, the
# built files are touched so that ORFS takes them as current; otherwise the
# lane starts again from synthesis.
LANE_RTL    := $(addprefix $(UCN_ROOT)/,$(shell grep -o 'rtl/[a-z_]*\.sv' $(LANE_CONFIG)))
LANE_INPUTS := $(LANE_RTL) $(sort $(wildcard $(UCN_ROOT)/flow/flow.mk $(UCN_ROOT)/flow/ucn_lane/* \
                                 $(UCN_ROOT)/flow/common/* $(UCN_ROOT)/constraints/ucn_lane/*))
LANE_HASH   := $(shell cat $(LANE_INPUTS) | md5sum | cut -c1-16)
LANE_STAMP  := $(LANE_WORK)/inputs.$(LANE_HASH).stamp

$(LANE_STAMP):
	mkdir -p $(LANE_WORK)
	$(LANE_ORFS) clean_all
	rm -f $(LANE_WORK)/inputs.*.stamp
	touch $@

.PHONY: lane-current
lane-current: $(LANE_STAMP)
	touch $(LANE_STAMP)
	find $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects \
	  -type f -exec touch -r $(LANE_STAMP) {} + 2>/dev/null || true

.PHONY: lane-synth lane-floorplan lane-place
lane-synth: lane-current
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

# Global placement is the last stage that CI runs
lane-place: lane-floorplan
	$(LANE_ORFS) $(LANE_PLACED)

# Clock tree, routing and the final database with its GDS
.PHONY: lane-cts lane-route lane-final
lane-cts: lane-place
	$(LANE_ORFS) cts

lane-route: lane-cts
	$(LANE_ORFS) route

lane-final: lane-route
	$(LANE_ORFS) finish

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
