# ============================================================================
# top.mk  Flow targets for the top level
# ============================================================================

UCN_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

ifndef LANE_ORFS
include $(UCN_ROOT)/flow/flow.mk
endif

# ============================================================================
# Hardened lane views
# ============================================================================

# The top is built on views of the routed lane. Each corner's Liberty is
# written in a session of its own so that the fast view keeps its own
# clock-to-output. An earlier stage can stand in through
# LANE_ABSTRACT_SOURCE, with estimated parasitics.
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_VIEW_WORK       := $(UCN_ROOT)/build/flow_top/lane_view
LANE_VIEW            := $(LANE_VIEW_WORK)/results/asap7/ucn_lane/base
LANE_VIEWS           := $(LANE_VIEW)/ucn_lane.lef $(LANE_VIEW)/ucn_lane_slow.lib $(LANE_VIEW)/ucn_lane_fast.lib \
                        $(LANE_VIEW)/ucn_lane_typical.lib

# The top runs on four pinned cores beside the lane run
TOP_CORES ?= 4
TOP_CPUS  ?= 8-11

LANE_VIEW_ORFS = nice taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory \
                 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_VIEW_WORK) \
                 NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

# The views are current while the lane's inputs and the source stage are
# unchanged, which a stamp named by their hash records.
LANE_VIEW_STAMP := $(LANE_VIEW_WORK)/views.$(LANE_HASH).$(LANE_ABSTRACT_SOURCE).stamp

# ORFS has no rule for 6_final.odb itself. The routed lane is reached
# through 6_final.def, which the final report writes with the database and
# the SPEF. The finish target is avoided because it streams the GDS again on
# every call, and the new file no longer matches the lane's sign-off run.
LANE_SOURCE_TARGET := $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),$(LANE_RESULTS)/6_final.def,$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb)
LANE_VIEW_LOGS     := $(LANE_VIEW_WORK)/logs/asap7/ucn_lane/base

# generate_abstract reads <source>.sdc from the view folder. That file only
# sources the view constraints, which leave out the driving cell and build
# the port budgets on the lane's own tree. The routed lane's SPEF must be
# there too, or the views fall back to placement estimates.
$(LANE_VIEW_STAMP): | lane-current
	$(LANE_ORFS) $(LANE_SOURCE_TARGET)
	rm -rf $(LANE_VIEW) $(LANE_VIEW_WORK)/views.*.stamp
	mkdir -p $(LANE_VIEW) $(LANE_VIEW_LOGS)
	cp $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_VIEW)/
	test $(LANE_ABSTRACT_SOURCE) != 6_final || cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEW)/
	echo 'source $(UCN_ROOT)/constraints/ucn_lane/views.sdc' > $(LANE_VIEW)/$(LANE_ABSTRACT_SOURCE).sdc
	$(LANE_VIEW_ORFS) CORNERS=slow do-generate_abstract
	cp $(LANE_VIEW_LOGS)/generate_abstract.log $(LANE_VIEW_LOGS)/generate_abstract_slow.log
	$(LANE_VIEW_ORFS) CORNERS=fast do-generate_abstract
	cp $(LANE_VIEW_LOGS)/generate_abstract.log $(LANE_VIEW_LOGS)/generate_abstract_fast.log
	$(LANE_VIEW_ORFS) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' do-generate_abstract
	cp $(LANE_VIEW_LOGS)/generate_abstract.log $(LANE_VIEW_LOGS)/generate_abstract_typical.log
	touch $@

$(LANE_VIEWS): $(LANE_VIEW_STAMP)

.PHONY: lane-views
lane-views: $(LANE_VIEWS)

# ============================================================================
# Top level
# ============================================================================

TOP_CONFIG  := $(UCN_ROOT)/flow/ucn_top/config.mk
TOP_WORK    := $(UCN_ROOT)/build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ucn_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ucn_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/ucn_top/base

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = nice taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory \
           -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_VIEW=$(LANE_VIEW) \
           NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"

# As for the lane, the top restarts from synthesis only when the content of
# its inputs or of the lane views changes.
TOP_INPUTS := $(sort $(wildcard $(UCN_ROOT)/rtl/*.sv $(UCN_ROOT)/flow/top.mk $(UCN_ROOT)/flow/ucn_top/* \
                                $(UCN_ROOT)/constraints/ucn_top/*))
TOP_HASH   := $(shell cat $(TOP_INPUTS) | md5sum | cut -c1-16)
TOP_STAMP  := $(TOP_WORK)/inputs.$(TOP_HASH).$(LANE_HASH).stamp

$(TOP_STAMP): $(LANE_VIEW_STAMP)
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) clean_all
	rm -f $(TOP_WORK)/inputs.*.stamp
	touch $@

.PHONY: top-current
top-current: $(TOP_STAMP)
	touch $(TOP_STAMP)
	find $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  -type f -exec touch -r $(TOP_STAMP) {} + 2>/dev/null || true

.PHONY: top-synth
top-synth: top-current
	TMPDIR=/tmp $(TOP_ORFS) synth

.PHONY: top-floorplan
top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# Global placement is the last stage that CI runs
.PHONY: top-place
top-place: top-floorplan
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

# Trunk and trees, routing, and the final database with its GDS
.PHONY: top-cts top-route top-final
top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) LANE_GDS=$(LANE_RESULTS)/6_final.gds finish

# Placement picture
.PHONY: top-image
top-image: top-place
	ODB=$(TOP_RESULTS)/3_3_place_gp.odb BOXES=$(TOP_REPORTS)/placement_boxes.txt \
	  nice openroad -no_splash -exit $(UCN_ROOT)/flow/ucn_top/image.tcl
	BOXES=$(TOP_REPORTS)/placement_boxes.txt IMAGE=$(TOP_REPORTS)/placement.png \
	  nice klayout -zz -r $(UCN_ROOT)/flow/ucn_top/image.py
