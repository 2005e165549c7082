# ============================================================================
# swap.mk  Threshold swaps on the routed ECO top, for the last setup misses
# ============================================================================

UCN_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# Inputs and settings
# ============================================================================

# The ECO stage's routed top and its extraction
SWAP_SOURCE ?= $(UCN_ROOT)/build/flow_top_eco/6_final.odb
SWAP_SPEF   ?= $(UCN_ROOT)/build/flow_top_eco/6_final.spef
SWAP_WORK   ?= $(UCN_ROOT)/build/flow_top_swap

# The same top's netlist, and the routed lane, for the flat sessions
SWAP_NETLIST      ?= $(dir $(SWAP_SOURCE))6_final.v
SWAP_LANE_RESULTS ?= $(UCN_ROOT)/build/flow_lane/results/asap7/ucn_lane/base

SWAP_CPUS  ?= 8-11
SWAP_CORES ?= 4

# Setup is taken to this margin (ps) at SS in the functional mode. Cells
# that drive a net under SWAP_HOLD_GUARD ps of hold slack at FF, in either
# mode, are not swapped: an LVT twin is about 5 to 10 ps faster at FF.
SWAP_SETUP_MARGIN ?= 5
SWAP_HOLD_GUARD   ?= 20

# Every session is stopped, and fails, after one hour
SWAP_TIMEOUT ?= 3600

# Flat sessions run on one core each
SWAP_FLAT_CPUS ?= 10 11

SWAP_ORFS = timeout $(SWAP_TIMEOUT) nice taskset -c $(SWAP_CPUS) $(MAKE) --no-print-directory \
            -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(UCN_ROOT)/flow/ucn_top/config.mk WORK_HOME=$(SWAP_WORK) RESULTS_DIR=$(SWAP_WORK) \
            LOG_DIR=$(SWAP_WORK)/logs REPORTS_DIR=$(SWAP_WORK)/reports OBJECTS_DIR=$(SWAP_WORK)/objects \
            LANE_VIEW=$(ECO_LANE_VIEW) LANE_GDS=$(ECO_LANE_GDS) NUM_CORES=$(SWAP_CORES) \
            DONT_USE_CELLS="$(TOP_DONT_USE)"

# Arguments: script, log name, settings
swap_session = $(3) $(SWAP_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

# The stage is redone when its own scripts, or the ECO's, the top's or the
# lane's inputs, change in content
SWAP_INPUTS := $(sort $(wildcard $(UCN_ROOT)/flow/swap.mk $(UCN_ROOT)/flow/swap/* $(UCN_ROOT)/scripts/flat_load.tcl))
SWAP_HASH   := $(shell cat $(SWAP_INPUTS) | md5sum | cut -c1-16)
SWAP_STAMP  := $(SWAP_WORK)/inputs.$(SWAP_HASH).$(ECO_HASH).$(TOP_HASH).$(LANE_HASH).stamp

$(SWAP_STAMP): | $(SWAP_SOURCE)
	mkdir -p $(SWAP_WORK)
	rm -rf $(SWAP_WORK)/*
	mkdir -p $(SWAP_WORK)/logs $(SWAP_WORK)/reports
	touch $@

# ============================================================================
# Sessions
# ============================================================================

# A flat session of the top with every lane (flat_swap.tcl), as the flat
# timing check loads it. Arguments: action, corner, mode, output file,
# settings. The session's core is the first of SWAP_FLAT_CPUS for the
# functional mode and the last for the shift mode.
swap_flat = mkdir -p $(SWAP_WORK)/logs; \
	CORNER=$(2) MODE=$(3) FLOW_HOME=$(FLOW_HOME) SWAP_ACTION=$(1) SWAP_EDITS=$(4).partial \
	TOP_NETLIST=$(SWAP_NETLIST) TOP_SPEF=$(SWAP_SPEF) \
	LANE_NETLIST=$(SWAP_LANE_RESULTS)/6_final.v LANE_SPEF=$(SWAP_LANE_RESULTS)/6_final.spef $(5) \
	timeout $(SWAP_TIMEOUT) nice taskset -c $(if $(filter shift,$(3)),$(lastword $(SWAP_FLAT_CPUS)),$(firstword $(SWAP_FLAT_CPUS))) \
	  sta -no_init -no_splash -threads 1 -exit $(UCN_ROOT)/flow/swap/flat_swap.tcl \
	  > $(SWAP_WORK)/logs/flat_$(1)_$(3).log 2>&1 || { tail -n 20 $(SWAP_WORK)/logs/flat_$(1)_$(3).log; exit 1; }; \
	grep -q '^REPORT  flat swap PASS' $(SWAP_WORK)/logs/flat_$(1)_$(3).log; \
	grep '^SWAP' $(SWAP_WORK)/logs/flat_$(1)_$(3).log; \
	mv $(4).partial $(4)

# Hold-critical top drivers at FF in each mode, timed flat
$(SWAP_WORK)/flat_guard_%.txt: $(SWAP_STAMP) | $(SWAP_SPEF)
	$(call swap_flat,guard,FF,$*,$@,SWAP_HOLD_GUARD=$(SWAP_HOLD_GUARD))

# The swaps that the flat timing needs, at SS in the functional mode
SWAP_GUARD_FILES := $(foreach mode,func shift,$(SWAP_WORK)/guard_$(mode).txt $(SWAP_WORK)/flat_guard_$(mode).txt)
$(SWAP_WORK)/flat_swaps.txt: $(SWAP_GUARD_FILES)
	$(call swap_flat,swap,SS,func,$@,SWAP_SETUP_MARGIN=$(SWAP_SETUP_MARGIN) SWAP_GUARDS="$^")

# Hold-critical drivers at FF in each mode
$(SWAP_WORK)/guard_%.txt: $(SWAP_STAMP) | $(SWAP_SPEF)
	$(call swap_session,$(UCN_ROOT)/flow/swap/guard.tcl,guard_$*,SWAP_DB=$(SWAP_SOURCE) SWAP_SPEF=$(SWAP_SPEF) \
	  SWAP_SDC=$(UCN_ROOT)/constraints/ucn_top/$*.sdc SWAP_HOLD_GUARD=$(SWAP_HOLD_GUARD) SWAP_GUARD=$@) CORNERS=fast

# The flat session's swaps, then the swaps against the lane views, at SS in
# the functional mode
$(SWAP_WORK)/swapped.odb: $(SWAP_GUARD_FILES) $(SWAP_WORK)/flat_swaps.txt
	$(call swap_session,$(UCN_ROOT)/flow/swap/swap.tcl,swap,SWAP_DB=$(SWAP_SOURCE) SWAP_SPEF=$(SWAP_SPEF) \
	  SWAP_SDC=$(UCN_ROOT)/constraints/ucn_top/func.sdc SWAP_SETUP_MARGIN=$(SWAP_SETUP_MARGIN) \
	  SWAP_GUARDS="$(SWAP_GUARD_FILES)" SWAP_FLAT_EDITS=$(SWAP_WORK)/flat_swaps.txt \
	  SWAP_EDITS=$(SWAP_WORK)/swaps.txt SWAP_OUTPUT=$@.partial) CORNERS=slow
	mv $@.partial $@

# Database, netlist, constraints and DEF as the ECO writes them, then its
# parasitics and the GDS with the lane's layout merged
$(SWAP_WORK)/6_final.odb: $(SWAP_WORK)/swapped.odb
	$(call swap_session,$(UCN_ROOT)/flow/eco/finish.tcl,finish,ECO_INPUT=$< \
	  ECO_SDC=$(UCN_ROOT)/constraints/ucn_top/flow.sdc ECO_OUTPUT=$@.partial)
	mv $@.partial $@

$(SWAP_WORK)/6_final.spef: $(SWAP_WORK)/6_final.odb
	$(call swap_session,$(UCN_ROOT)/flow/eco/extract.tcl,extract,ECO_DB=$< ECO_SPEF=$@.partial)
	mv $@.partial $@

$(SWAP_WORK)/6_final.gds: $(SWAP_WORK)/6_final.odb | $(ECO_LANE_GDS)
	$(SWAP_ORFS) do-gds

# ============================================================================
# Figures after the swaps
# ============================================================================

# Arguments: mode and corner as in func_SS, figures file
swap_report = $(call swap_session,$(UCN_ROOT)/flow/eco/report.tcl,report_$(notdir $(basename $(2))),\
	        ECO_DB=$(SWAP_WORK)/6_final.odb ECO_SPEF=$(SWAP_WORK)/6_final.spef \
	        ECO_SDC=$(UCN_ROOT)/constraints/ucn_top/$(firstword $(subst _, ,$(1))).sdc \
	        ECO_FIGURES=$(2).partial) $(eco_corner_$(lastword $(subst _, ,$(1)))) NUM_CORES=1 \
	      > /dev/null && mv $(2).partial $(2)

$(SWAP_WORK)/reports/after_%.txt: $(SWAP_WORK)/6_final.odb $(SWAP_WORK)/6_final.spef
	$(call swap_report,$*,$@)

SWAP_FIGURE_FILES := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(SWAP_WORK)/reports/after_$(mode)_$(corner).txt))

# The ECO's own figures after its rounds stand for "before"
.PHONY: top-swap
top-swap: $(SWAP_WORK)/6_final.gds $(SWAP_WORK)/6_final.spef
	$(MAKE) --no-print-directory -f $(UCN_ROOT)/Makefile -C $(UCN_ROOT) -j 2 $(SWAP_FIGURE_FILES)
	{ echo "Threshold swaps on the ECO's routed top: $$(grep -c . $(SWAP_WORK)/swaps.txt || true) cells RVT to LVT"; \
	  grep -h '^SWAP ' $(SWAP_WORK)/logs/flat_guard_func.log $(SWAP_WORK)/logs/flat_guard_shift.log \
	    $(SWAP_WORK)/logs/flat_swap_func.log $(SWAP_WORK)/logs/swap.log; \
	  echo; echo "Mode   Corner   Setup WNS (ps)   Setup fails   Hold WNS (ps)   Hold fails   Slew pins   Cap pins"; \
	  for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    file=$(SWAP_WORK)/reports/after_$${mode}_$$corner.txt; \
	    printf '%-6s %-8s %14s %13s %15s %12s %11s %10s\n' $$mode $$corner \
	      $$(for f in setup_ps setup_failing hold_ps hold_failing slew_pins cap_pins; do \
	           awk -v f=$$f '$$1 == "FIGURE" && $$2 == f {print $$3; n++} END {if (!n) print "missing"}' $$file; done); \
	  done; done; } > $(SWAP_WORK)/summary.txt.partial
	! grep -q missing $(SWAP_WORK)/summary.txt.partial
	mv $(SWAP_WORK)/summary.txt.partial $(SWAP_WORK)/summary.txt
	cat $(SWAP_WORK)/summary.txt
