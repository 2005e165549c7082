# ============================================================================
# eco.mk  Timing and electrical ECO of the routed top
# ============================================================================

UCN_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# Inputs and settings
# ============================================================================

# The routed top, the lane views that it was built on and the lane's layout.
# Each can be pointed at a copy.
ECO_SOURCE    ?= $(UCN_ROOT)/build/flow_top/results/asap7/ucn_top/base/6_final.odb
ECO_LANE_VIEW ?= $(UCN_ROOT)/build/flow_top/lane_view/results/asap7/ucn_lane/base
ECO_LANE_GDS  ?= $(UCN_ROOT)/build/flow_lane/results/asap7/ucn_lane/base/6_final.gds
ECO_WORK      ?= $(UCN_ROOT)/build/flow_top_eco

ECO_ROUNDS  := $(ECO_WORK)/rounds
ECO_LOGS    := $(ECO_WORK)/logs
ECO_REPORTS := $(ECO_WORK)/reports

# The ECO follows the top's flow on its four pinned cores
ECO_CPUS  ?= 8-11
ECO_CORES ?= 4

# Hold is repaired to 5 ps above its limit at both corners, and slew to
# 10% below its limit. The ECO's extracted hold slack read within 1.2 ps of
# sign-off's on run top_route_3; the flow itself repairs hold with 10 ps of
# margin, 35 ps at the input ports, so the ECO takes only what routing
# left below 5 ps.
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 10

# A round's hold repair leaves alone the nets whose setup slack in the other
# mode, at SS on the round's input, is under this margin (ps): a hold
# buffer costs 25 to 35 ps at SS
ECO_PROTECT_MARGIN ?= 40

# The functional round first trims each core_clk tap group to within this
# many ps of the lanes' register arrival by threshold swaps (clock_trim.tcl)
ECO_CLOCK_TOLERANCE ?= 8

# Detailed routing attempts of a round, in order (route.tcl): 1 routes the
# repaired database incrementally, 2 also removes the wires of the nets
# whose pins attempt 1 found without access point (DRT-1231), and 3 removes
# every signal wire and routes from the round's guides. On run clean_10 the
# first two attempts stopped on DRT-1231 in both rounds, each time on nets
# that the round had not changed, and cost 81 minutes; attempt 3 routed both
# rounds with 0 violations. The flow repeats exactly at a fixed thread
# count, so the rounds go to attempt 3 at once.
ECO_ROUTE_ATTEMPTS ?= 3

# Every session is stopped, and fails, after three hours
ECO_TIMEOUT ?= 10800

# Report sessions load one corner each and run two at a time
ECO_REPORT_JOBS ?= 2

ECO_MODES   := func shift
ECO_CORNERS := SS FF TT

# ============================================================================
# Sessions
# ============================================================================

# Each session runs in the top's ORFS settings, with its results in the ECO
# folder. The cell list is the top flow's.
ECO_ORFS = timeout $(ECO_TIMEOUT) nice taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory \
           -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(UCN_ROOT)/flow/ucn_top/config.mk WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_WORK) \
           LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_WORK)/objects \
           LANE_VIEW=$(ECO_LANE_VIEW) LANE_GDS=$(ECO_LANE_GDS) NUM_CORES=$(ECO_CORES) \
           DONT_USE_CELLS="$(TOP_DONT_USE)"

# The ECO is redone when the content of its scripts or constraints, or of
# the top's or the lane's inputs, changes. Dates are not compared, because a
# fresh checkout gives every file a new one and the top's flow touches its
# results whenever it is called.
ECO_INPUTS := $(sort $(wildcard $(UCN_ROOT)/flow/eco.mk $(UCN_ROOT)/flow/eco/* $(UCN_ROOT)/constraints/ucn_top/*))
ECO_HASH   := $(shell cat $(ECO_INPUTS) | md5sum | cut -c1-16)
ECO_STAMP  := $(ECO_WORK)/inputs.$(ECO_HASH).$(TOP_HASH).$(LANE_HASH).stamp

$(ECO_STAMP): | $(ECO_SOURCE)
	mkdir -p $(ECO_WORK)
	rm -rf $(ECO_ROUNDS) $(ECO_WORK)/6_final.* $(ECO_WORK)/inputs.*.stamp
	touch $@

# Arguments: script, log name, settings
eco_session = $(3) $(ECO_ORFS) run RUN_SCRIPT=$(UCN_ROOT)/flow/eco/$(1) RUN_LOG_NAME_STEM=$(2)

# Arguments: routed database, SPEF, log name
eco_extract = $(call eco_session,extract.tcl,$(3),ECO_DB=$(1) ECO_SPEF=$(2).partial) && mv $(2).partial $(2)

# ============================================================================
# Rounds
# ============================================================================

# One round a mode, func first, each on the routed result of the one before
# and with its own constraints. A round extracts its input, lists the nets
# on the other mode's critical setup paths (protect.tcl), repairs and
# legalizes, routes again globally what changed, and then routes in detail
# in a session of its own. Detailed routing can stop on a pin without access
# point (DRT-1231) on a net that kept its wire. It then starts again from
# the repaired database with the wires of the nets named removed, and after
# a second stop with every signal wire removed and the guides kept.

# Arguments: mode, routed input, the other mode
define eco_round
$(ECO_ROUNDS)/$(1)_input.spef: $(ECO_STAMP) $(filter-out $(ECO_SOURCE),$(2)) | $(2)
	mkdir -p $(ECO_ROUNDS) $(ECO_LOGS) $(ECO_REPORTS)
	$$(call eco_extract,$(2),$$@,extract_$(1))

$(ECO_ROUNDS)/$(1)_protect.txt: $(ECO_ROUNDS)/$(1)_input.spef
	$$(call eco_session,protect.tcl,protect_$(1),ECO_DB=$(2) ECO_SPEF=$(ECO_ROUNDS)/$(1)_input.spef \
	  ECO_SDC=$(UCN_ROOT)/constraints/ucn_top/$(3).sdc ECO_PROTECT_MARGIN=$(ECO_PROTECT_MARGIN) \
	  ECO_PROTECT=$$@.partial) CORNERS=slow
	mv $$@.partial $$@

$(ECO_ROUNDS)/$(1)_repaired.odb: $(ECO_ROUNDS)/$(1)_input.spef $(ECO_ROUNDS)/$(1)_protect.txt
	$$(call eco_session,repair.tcl,repair_$(1),ECO_MODE=$(1) ECO_INPUT=$(2) ECO_SPEF=$(ECO_ROUNDS)/$(1)_input.spef \
	  ECO_SDC=$(UCN_ROOT)/constraints/ucn_top/$(1).sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_PROTECT=$(ECO_ROUNDS)/$(1)_protect.txt \
	  ECO_CLOCK_TOLERANCE=$(ECO_CLOCK_TOLERANCE) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_EDITS=$(ECO_ROUNDS)/$(1)_edits.txt ECO_OUTPUT=$$@.partial)
	mv $$@.partial $$@

$(ECO_ROUNDS)/$(1).odb: $(ECO_ROUNDS)/$(1)_repaired.odb
	rm -f $(ECO_ROUNDS)/$(1)_retry_pins.txt
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  if $$(call eco_session,route.tcl,route_$(1),ECO_MODE=$(1) ECO_INPUT=$$< ECO_OUTPUT=$$@.partial \
	       ECO_ATTEMPT=$$$$attempt ECO_RETRY_PINS=$(ECO_ROUNDS)/$(1)_retry_pins.txt ECO_EDITS=$(ECO_ROUNDS)/$(1)_edits.txt \
	       ECO_DRC=$(ECO_REPORTS)/route_$(1)_drc.rpt ECO_ROUTE_FIGURES=$(ECO_ROUNDS)/$(1)_route.txt); then \
	    mv $$@.partial $$@; exit 0; \
	  fi; \
	  cp $(ECO_LOGS)/route_$(1).log $(ECO_LOGS)/route_$(1)_attempt$$$$attempt.log; \
	  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(ECO_LOGS)/route_$(1).log | \
	    cut -d' ' -f3 >> $(ECO_ROUNDS)/$(1)_retry_pins.txt || exit 1; \
	done; \
	exit 1
endef

$(eval $(call eco_round,func,$(ECO_SOURCE),shift))
$(eval $(call eco_round,shift,$(ECO_ROUNDS)/func.odb,func))

# ============================================================================
# Results
# ============================================================================

# Database, netlist, constraints and DEF, then the parasitics and the GDS
# streamed as the flow does, with the lane's layout merged.
$(ECO_WORK)/6_final.odb: $(ECO_ROUNDS)/shift.odb
	$(call eco_session,finish.tcl,finish,ECO_INPUT=$< ECO_SDC=$(UCN_ROOT)/constraints/ucn_top/flow.sdc ECO_OUTPUT=$@.partial)
	mv $@.partial $@

$(ECO_WORK)/6_final.spef: $(ECO_WORK)/6_final.odb
	$(call eco_extract,$<,$@,extract_final)

$(ECO_WORK)/6_final.gds: $(ECO_WORK)/6_final.odb | $(ECO_LANE_GDS)
	$(ECO_ORFS) do-gds

# ============================================================================
# Figures before and after
# ============================================================================

eco_corner_SS = CORNERS=slow
eco_corner_FF = CORNERS=fast
eco_corner_TT = CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_VIEW)/ucn_lane_typical.lib $$(KIT_MACRO_LIB)'

# Arguments: database, SPEF, mode and corner as in func_SS, figures file
eco_report = $(call eco_session,report.tcl,report_$(notdir $(basename $(4))),\
	       ECO_DB=$(1) ECO_SPEF=$(2) ECO_SDC=$(UCN_ROOT)/constraints/ucn_top/$(firstword $(subst _, ,$(3))).sdc \
	       ECO_FIGURES=$(4).partial) $(eco_corner_$(lastword $(subst _, ,$(3)))) NUM_CORES=1 \
	     > /dev/null && mv $(4).partial $(4)

$(ECO_REPORTS)/before_%.txt: $(ECO_ROUNDS)/func_input.spef
	$(call eco_report,$(ECO_SOURCE),$(ECO_ROUNDS)/func_input.spef,$*,$@)

$(ECO_REPORTS)/after_%.txt: $(ECO_WORK)/6_final.odb $(ECO_WORK)/6_final.spef
	$(call eco_report,$(ECO_WORK)/6_final.odb,$(ECO_WORK)/6_final.spef,$*,$@)

ECO_FIGURE_FILES := $(foreach stage,before after,$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
                 $(ECO_REPORTS)/$(stage)_$(mode)_$(corner).txt)))

# The report sessions start once every round has ended, so that detailed
# routing has the memory to itself
.PHONY: top-eco-figures
top-eco-figures: $(ECO_WORK)/6_final.spef $(ECO_ROUNDS)/func_input.spef
	$(MAKE) --no-print-directory -f $(UCN_ROOT)/Makefile -C $(UCN_ROOT) -j $(ECO_REPORT_JOBS) $(ECO_FIGURE_FILES)

.PHONY: top-eco
top-eco: $(ECO_WORK)/6_final.gds top-eco-figures
	tclsh $(UCN_ROOT)/flow/eco/summary.tcl $(ECO_WORK) "$(ECO_MODES)" "$(ECO_CORNERS)" > $(ECO_WORK)/summary.txt.partial
	mv $(ECO_WORK)/summary.txt.partial $(ECO_WORK)/summary.txt
	cat $(ECO_WORK)/summary.txt
