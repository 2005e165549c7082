# ============================================================================
# views.mk  Hand-off views of the routed block
# ============================================================================

UCN_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# One tool session at a time, on one pinned core
VIEWS_CPUS    ?= 14
VIEWS_TIMEOUT ?= 3600
VIEWS         ?= $(UCN_ROOT)/build/views

VIEWS_RUN = VIEWS_CPUS=$(VIEWS_CPUS) VIEWS_TIMEOUT=$(VIEWS_TIMEOUT) FLOW_HOME=$(FLOW_HOME) \
            $(UCN_ROOT)/scripts/views/run.sh
VIEWS_SCRIPTS := $(UCN_ROOT)/scripts/views

# Liberty name of each corner
views_lib = $(VIEWS)/ucn_top_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib

# ============================================================================
# Inputs
# ============================================================================

# The routed databases of both levels, and the sign-off command's own
# extraction at each corner where its run read the same layouts. Everything
# is copied before it is read, because a flow run can rewrite it meanwhile.
VIEWS_SOURCE       ?= $(UCN_ROOT)/build
VIEWS_TOP_RESULTS  ?= $(VIEWS_SOURCE)/flow_top_swap
VIEWS_LANE_RESULTS ?= $(VIEWS_SOURCE)/flow_lane/results/asap7/ucn_lane/base
VIEWS_LANE_VIEW    ?= $(VIEWS_SOURCE)/flow_top/lane_view/results/asap7/ucn_lane/base
VIEWS_SIGNOFF      ?= $(VIEWS_SOURCE)/signoff

# signoff: the sign-off run's SPEF of each corner, which must come from the
# same databases. flow: the flow's own 6_final.spef at every corner.
VIEWS_PARASITICS ?= signoff
VIEWS_CORNERS    := SS FF TT
VIEWS_INPUTS     := $(VIEWS)/inputs

# Arguments: level, results folder. In a fresh clone nothing is routed yet,
# and make signoff builds both levels and runs sign-off before the views.
views_copy_level = for file in 6_final.odb 6_final.v 6_final.gds 6_final.spef; do \
	  test -s $(2)/$$file || { echo "FAIL    views_inputs  no $(2)/$$file; make signoff builds it, then the views"; exit 1; }; \
	  cp $(2)/$$file $(VIEWS_INPUTS)/$(1).$${file\#6_final.}; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  if [ $(VIEWS_PARASITICS) = flow ]; then \
	    cp $(VIEWS_INPUTS)/$(1).spef $(VIEWS_INPUTS)/$(1)_$$corner.spef; \
	  elif cmp -s $(VIEWS_SIGNOFF)/$(1)/layout/final.odb $(VIEWS_INPUTS)/$(1).odb && \
	       test -s $(VIEWS_SIGNOFF)/$(1)/parasitics/$$corner.spef; then \
	    cp $(VIEWS_SIGNOFF)/$(1)/parasitics/$$corner.spef $(VIEWS_INPUTS)/$(1)_$$corner.spef; \
	  else \
	    echo "FAIL    views_inputs  no $$corner extraction of this $(1) in $(VIEWS_SIGNOFF)/$(1);" \
	         "run signoff on it, or set VIEWS_PARASITICS=flow"; \
	    exit 1; \
	  fi; \
	done

.PHONY: views-inputs
views-inputs:
	rm -rf $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_INPUTS)
	$(call views_copy_level,ucn_top,$(VIEWS_TOP_RESULTS))
	$(call views_copy_level,ucn_lane,$(VIEWS_LANE_RESULTS))
	cp $(VIEWS_LANE_VIEW)/ucn_lane_slow.lib $(VIEWS_LANE_VIEW)/ucn_lane_fast.lib $(VIEWS_INPUTS)/
	echo "parasitics: $(VIEWS_PARASITICS)" > $(VIEWS_INPUTS)/source.txt
	cd $(VIEWS_INPUTS) && md5sum *.odb *.v *.spef >> source.txt

# ============================================================================
# Layout views
# ============================================================================

# The flow's final GDS already holds the lane's layout. The kit's memories
# are LEF and Liberty only, so their cells stay empty, which the check says.
.PHONY: views-gds views-lef
views-lef: views-inputs
	VIEWS_ODB=$(VIEWS_INPUTS)/ucn_top.odb VIEWS_LEF=$(VIEWS)/ucn_top.lef \
	  $(VIEWS_RUN) $(VIEWS)/logs/write_lef.log openroad $(VIEWS_SCRIPTS)/write_lef.tcl
	VIEWS_ODB=$(VIEWS_INPUTS)/ucn_top.odb VIEWS_LEF=$(VIEWS)/ucn_top.lef \
	  $(VIEWS_RUN) $(VIEWS)/logs/check_lef.log openroad $(VIEWS_SCRIPTS)/check_lef.tcl | tee $(VIEWS)/lef_check.txt

views-gds: views-lef
	cp $(VIEWS_INPUTS)/ucn_top.gds $(VIEWS)/ucn_top.gds
	VIEWS_GDS=$(VIEWS)/ucn_top.gds VIEWS_LEF=$(VIEWS)/ucn_top.lef \
	VIEWS_KEEPOUT="$$(sed -n 's/^INFO *keepout *\(.*\) um$$/\1/p' $(VIEWS)/logs/check_lef.log)" \
	  $(VIEWS_RUN) $(VIEWS)/logs/check_gds.log klayout $(VIEWS_SCRIPTS)/check_gds.py | tee $(VIEWS)/gds_check.txt

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The top's netlist holds the lanes as ucn_lane instances, each of which
# reads the lane's SPEF of the same corner
.PHONY: views-netlists
views-netlists: views-inputs
	cp $(VIEWS_INPUTS)/ucn_top.v $(VIEWS_INPUTS)/ucn_lane.v $(VIEWS)/
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_INPUTS)/ucn_top_$$corner.spef $(VIEWS_INPUTS)/ucn_lane_$$corner.spef $(VIEWS)/; \
	done

# ============================================================================
# Liberty views and their comparison with flat timing
# ============================================================================

# Arguments: corner. The flat block of that corner, as the views see it.
views_session = VIEWS_CORNER=$(1) VIEWS_TOP_NETLIST=$(VIEWS_INPUTS)/ucn_top.v \
                VIEWS_LANE_NETLIST=$(VIEWS_INPUTS)/ucn_lane.v \
                VIEWS_TOP_SPEF=$(VIEWS_INPUTS)/ucn_top_$(1).spef VIEWS_LANE_SPEF=$(VIEWS_INPUTS)/ucn_lane_$(1).spef

# Each corner is written in a session of its own, so that no view takes
# another corner's delays
.PHONY: views-lib
views-lib: views-lef
	mkdir -p $(VIEWS)/logs
	area=$$(awk '$$1 == "SIZE" { print $$2 * $$4 }' $(VIEWS)/ucn_top.lef); \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) view=slow;; FF) view=fast;; TT) view=typical;; esac; \
	  $(call views_session,$$corner) VIEWS_AREA=$$area VIEWS_LIBERTY=$(VIEWS)/ucn_top_$$view.lib \
	    $(VIEWS_RUN) $(VIEWS)/logs/write_model_$$corner.log sta $(VIEWS_SCRIPTS)/write_model.tcl || exit 1; \
	done
	VIEWS_LIBERTIES="$(foreach corner,$(VIEWS_CORNERS),$(call views_lib,$(corner)))" \
	  $(VIEWS_RUN) $(VIEWS)/logs/read_views.log sta $(VIEWS_SCRIPTS)/read_views.tcl

# Every corner is compared, and the target fails afterwards if any failed.
# Output arcs are compared at the 10 fF that the block's timing assumes.
.PHONY: views-compare
views-compare: views-lib
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) view=slow;; FF) view=fast;; TT) view=typical;; esac; \
	  $(call views_session,$$corner) VIEWS_LOAD=10 VIEWS_LIBERTY=$(VIEWS)/ucn_top_$$view.lib \
	    VIEWS_ARCS=$(VIEWS)/arcs_$$corner.txt VIEWS_ARRIVALS=$(VIEWS)/arrivals_$$corner.txt \
	    $(VIEWS_RUN) $(VIEWS)/logs/compare_$$corner.log sta $(VIEWS_SCRIPTS)/compare_model.tcl \
	    > $(VIEWS)/compare_$$corner.txt || status=1; \
	  grep -E '^(FIGURE|REPORT)' $(VIEWS)/compare_$$corner.txt; \
	done; \
	exit $$status

# ============================================================================
# Constraints that the chip sees
# ============================================================================

# Written from the mean clock arrivals that the comparison measured at each
# corner, and read on the slow and the fast model in a wrapper, each with
# its own corner's arrivals. The shift mode is also read on both netlists,
# where every clock gate and register must keep its clock.
.PHONY: views-sdc
views-sdc: views-compare views-netlists
	tclsh $(VIEWS_SCRIPTS)/write_chip_sdc.tcl $(VIEWS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/arrivals_$(corner).txt)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    case $$corner in SS) view=slow;; FF) view=fast;; esac; \
	    VIEWS_LIBERTY=$(VIEWS)/ucn_top_$$view.lib VIEWS_SDC=$(VIEWS)/$$mode.sdc VIEWS_SDC_CORNER=$$corner \
	    VIEWS_WRAPPER=$(VIEWS)/logs/ucn_chip.v \
	      $(VIEWS_RUN) $(VIEWS)/logs/check_sdc_$${mode}_$$corner.log sta $(VIEWS_SCRIPTS)/check_chip_sdc.tcl \
	      > $(VIEWS)/sdc_check_$${mode}_$$corner.txt || { cat $(VIEWS)/sdc_check_$${mode}_$$corner.txt; exit 1; }; \
	    echo "$$mode at $$corner"; cat $(VIEWS)/sdc_check_$${mode}_$$corner.txt; \
	  done; \
	done
	VIEWS_NETLISTS="$(VIEWS)/ucn_lane.v $(VIEWS)/ucn_top.v" VIEWS_SDC=$(VIEWS)/shift.sdc VIEWS_SDC_CORNER=SS \
	  $(VIEWS_RUN) $(VIEWS)/logs/check_sdc_shift_netlist.log sta $(VIEWS_SCRIPTS)/check_chip_sdc.tcl \
	  > $(VIEWS)/sdc_check_shift_netlist.txt || { cat $(VIEWS)/sdc_check_shift_netlist.txt; exit 1; }
	echo "shift on the netlists"; cat $(VIEWS)/sdc_check_shift_netlist.txt

# The chip constraints are committed under constraints/chip/, and make views
# fails while they differ from those it has just written. views-constraints
# copies them there from a views folder whose MANIFEST.txt lists them, so
# only the constraints of a finished views run are committed.
VIEWS_CHIP_SDC ?= $(UCN_ROOT)/constraints/chip

views_committed = status=0; \
	for mode in func shift; do \
	  if ! test -s $(VIEWS)/$$mode.sdc; then \
	    echo "FAIL    chip_sdc  no $(VIEWS)/$$mode.sdc; make views writes it"; status=1; \
	  elif ! cmp -s $(VIEWS_CHIP_SDC)/$$mode.sdc $(VIEWS)/$$mode.sdc; then \
	    diff -u $(VIEWS_CHIP_SDC)/$$mode.sdc $(VIEWS)/$$mode.sdc 2>&1 | head -n 20 || true; \
	    echo "FAIL    chip_sdc  $(VIEWS_CHIP_SDC)/$$mode.sdc differs from $(VIEWS)/$$mode.sdc;" \
	         "make views-constraints VIEWS=$(VIEWS) copies the new files there"; \
	    status=1; \
	  else \
	    echo "PASS    chip_sdc  $(VIEWS_CHIP_SDC)/$$mode.sdc is the one in $(VIEWS)"; \
	  fi; \
	done; \
	exit $$status

.PHONY: views-committed views-constraints
views-committed:
	$(views_committed)

views-constraints:
	for mode in func shift; do \
	  (cd $(VIEWS) && grep -E "^[0-9a-f]{32}  $$mode\.sdc$$" MANIFEST.txt | md5sum --check --status) || \
	    { echo "FAIL    chip_sdc  $(VIEWS)/$$mode.sdc is not listed as it stands in $(VIEWS)/MANIFEST.txt; make views writes both"; exit 1; }; \
	done
	mkdir -p $(VIEWS_CHIP_SDC)
	cp $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS_CHIP_SDC)/
	echo "PASS    chip_sdc  $(VIEWS_CHIP_SDC)/func.sdc and shift.sdc copied from $(VIEWS)"

# ============================================================================
# Clock tables
# ============================================================================

# The project's clock report on the routed top with the sign-off
# extraction of each corner and the lane views. A report may fail on a
# limit, which the tables show, so its exit status is not read. Any other
# failure, a tool error or a report cut short, fails the tables.
VIEWS_CLOCK := $(VIEWS)/clock
VIEWS_REPORT = FLOW_HOME=$(FLOW_HOME) timeout $(VIEWS_TIMEOUT) nice taskset -c $(VIEWS_CPUS) \
               openroad -threads 1 -no_init -no_splash -exit

.PHONY: views-clock
views-clock: views-inputs
	mkdir -p $(VIEWS_CLOCK)
	REPORT=$(VIEWS_CLOCK)/lane_design.rpt ODB=$(VIEWS_INPUTS)/ucn_lane.odb CORNER=SS MODE=func \
	  $(VIEWS_REPORT) $(UCN_ROOT)/scripts/design_report.tcl > $(VIEWS_CLOCK)/lane_design.log 2>&1 || true
	for corner in SS FF; do \
	  for mode in func shift; do \
	    REPORT=$(VIEWS_CLOCK)/clock_$${corner}_$$mode.rpt ODB=$(VIEWS_INPUTS)/ucn_top.odb \
	    SPEF=$(VIEWS_INPUTS)/ucn_top_$$corner.spef CORNER=$$corner MODE=$$mode \
	    LANE_VIEW=$(VIEWS_INPUTS) LANE_FIGURES=$(VIEWS_CLOCK)/lane_design.rpt \
	      $(VIEWS_REPORT) $(UCN_ROOT)/scripts/clock_report.tcl > $(VIEWS_CLOCK)/clock_$${corner}_$$mode.log 2>&1 || true; \
	    if grep -q '^\[ERROR' $(VIEWS_CLOCK)/clock_$${corner}_$$mode.log; then \
	      echo "FAIL    clock_tables  tool error in clock_$${corner}_$$mode.log"; exit 1; \
	    fi; \
	  done; \
	done
	tclsh $(VIEWS_SCRIPTS)/clock_tables.tcl $(VIEWS_CLOCK) $(VIEWS)/clock_tables.txt

# ============================================================================
# All views
# ============================================================================

.PHONY: views
views: views-gds views-lef views-netlists views-lib views-compare views-sdc views-clock
	cd $(VIEWS) && md5sum ucn_top.gds ucn_top.lef ucn_top_*.lib ucn_top.v ucn_lane.v ucn_*_??.spef \
	  func.sdc shift.sdc > MANIFEST.txt
	cat $(VIEWS_INPUTS)/source.txt >> $(VIEWS)/MANIFEST.txt
	echo "views written to $(VIEWS)"
	$(views_committed)

# ============================================================================
# Tables of the integration notes
# ============================================================================

# The run name goes into the tables as given, so it has no default that a
# table could carry for a run that did not make the views. The IR drop is
# read from VIEWS_SIGNOFF, whose layouts must be those of the views.
VIEWS_RUN_NAME ?=
VIEWS_NOTES    ?= $(UCN_ROOT)/doc/integration_views.rst

.PHONY: views-notes
views-notes:
	test -n "$(VIEWS_RUN_NAME)" || \
	  { echo "FAIL    views_notes  VIEWS_RUN_NAME must name the run that made $(VIEWS)"; exit 1; }
	VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) python3 $(VIEWS_SCRIPTS)/notes_tables.py $(VIEWS) $(VIEWS_RUN_NAME) $(VIEWS_NOTES)

# Sign-off part of the notes on bad inputs
# ----------------------------------------------------------------------------

# The cases of views-notes-self-test read the good case's sign-off folder.
# Those below each read the sign-off folder of their own copy of the good
# case, and are judged by the same case macro after those have run.
views-notes-self-test: export VIEWS_SIGNOFF := $(UCN_ROOT)/tests/cases/views_notes/signoff
checks-self-test: views-notes-signoff-self-test

.PHONY: views-notes-signoff-self-test
views-notes-signoff-self-test: views-notes-self-test
	cp -r $(NOTES_GOOD) $(NOTES_OUT)/ir_unparsed
	cp $(NOTES_BAD)/signoff/ucn_top/report.json $(NOTES_OUT)/ir_unparsed/signoff/ucn_top/
	export VIEWS_SIGNOFF=$(NOTES_OUT)/ir_unparsed/signoff; \
	  $(call notes_expect,ir_unparsed,^FAIL +notes_tables +ucn_top/report.json: drop/VSS does not parse)

	cp -r $(NOTES_GOOD) $(NOTES_OUT)/other_layout
	echo "another layout" >> $(NOTES_OUT)/other_layout/signoff/ucn_lane/layout/final.odb
	export VIEWS_SIGNOFF=$(NOTES_OUT)/other_layout/signoff; \
	  $(call notes_expect,other_layout,^FAIL +notes_tables +ucn_lane/layout/final.odb: checksum [0-9a-f]+ is not that of ucn_lane.odb)

	cp -r $(NOTES_GOOD) $(NOTES_OUT)/no_signoff
	export VIEWS_SIGNOFF=$(NOTES_OUT)/no_signoff/absent; \
	  $(call notes_expect,no_signoff,^FAIL +notes_tables +.*/absent: no sign-off folder$$)

	cp -r $(NOTES_GOOD) $(NOTES_OUT)/clock_short
	head -n 30 $(NOTES_GOOD)/clock/clock_FF_func.rpt > $(NOTES_OUT)/clock_short/clock/clock_FF_func.rpt
	export VIEWS_SIGNOFF=$(NOTES_OUT)/clock_short/signoff; \
	  $(call notes_expect,clock_short,^FAIL +notes_tables +clock/clock_FF_func.rpt: no REPORT line)

# ============================================================================
# Checks on bad inputs
# ============================================================================

# Each case must fail, and for its own reason. The bad inputs are made from
# the views just built, so views must have run first.
VIEWS_TEST := $(VIEWS)/self_test

# Arguments: case, pattern of the expected line, command
views_expect = if $(3) > $(VIEWS_TEST)/$(1).txt 2>&1; then \
	  echo "FAIL    self_test  $(1) passed"; exit 1; \
	fi; \
	if ! grep -Eq '$(2)' $(VIEWS_TEST)/$(1).txt; then \
	  cat $(VIEWS_TEST)/$(1).txt; echo "FAIL    self_test  $(1) failed for another reason"; exit 1; \
	fi; \
	echo "PASS    self_test  $(1): $$(grep -m1 -E '$(2)' $(VIEWS_TEST)/$(1).txt | tr -s ' ')"

VIEWS_JUDGE_RUN = tclsh $(VIEWS_SCRIPTS)/judge_model.tcl

.PHONY: views-self-test
views-self-test:
	rm -rf $(VIEWS_TEST)
	mkdir -p $(VIEWS_TEST)
	$(VIEWS_JUDGE_RUN) $(VIEWS)/ucn_top_slow.lib $(VIEWS)/arcs_SS.txt > $(VIEWS_TEST)/clean.txt || \
	  { cat $(VIEWS_TEST)/clean.txt; echo "FAIL    self_test  clean comparison failed"; exit 1; }
	echo "PASS    self_test  clean"
# Liberty views against the measured arcs of the slow corner
	$(call views_expect,wrong_corner,^FAIL +library_ss ,$(VIEWS_JUDGE_RUN) $(VIEWS)/ucn_top_fast.lib $(VIEWS)/arcs_SS.txt)
	grep -Eq '^FAIL +arc ' $(VIEWS_TEST)/wrong_corner.txt
	tclsh $(VIEWS_SCRIPTS)/bad_view.tcl $(VIEWS)/ucn_top_slow.lib $(VIEWS_TEST)/dropped.lib drop_arc est_valid
	$(call views_expect,missing_arc,^FAIL +missing_arc +(setup|hold) est_valid ,$(VIEWS_JUDGE_RUN) $(VIEWS_TEST)/dropped.lib $(VIEWS)/arcs_SS.txt)
	tclsh $(VIEWS_SCRIPTS)/bad_view.tcl $(VIEWS)/ucn_top_slow.lib $(VIEWS_TEST)/shifted.lib shift_arc est_ready
	$(call views_expect,shifted_arc,^FAIL +arc +clock_to_output est_ready ,$(VIEWS_JUDGE_RUN) $(VIEWS_TEST)/shifted.lib $(VIEWS)/arcs_SS.txt)
	tclsh $(VIEWS_SCRIPTS)/bad_view.tcl $(VIEWS)/ucn_top_slow.lib $(VIEWS_TEST)/garbage.lib garbage
	$(call views_expect,unparsed_view,^FAIL +liberty .*unparsed line 2,$(VIEWS_JUDGE_RUN) $(VIEWS_TEST)/garbage.lib $(VIEWS)/arcs_SS.txt)
	head -n 100 $(VIEWS)/arcs_SS.txt > $(VIEWS_TEST)/short.arcs
	$(call views_expect,short_arcs,^FAIL +measured_arcs +no END line,$(VIEWS_JUDGE_RUN) $(VIEWS)/ucn_top_slow.lib $(VIEWS_TEST)/short.arcs)
	$(call views_expect,missing_corner,^FAIL +inputs +no view file,$(VIEWS_JUDGE_RUN) $(VIEWS_TEST)/ucn_top_absent.lib $(VIEWS)/arcs_SS.txt)
# A log with a stray tool line, judged without a run
	sed '3a Error: 1670 stray line' $(VIEWS)/logs/compare_SS.log > $(VIEWS_TEST)/stray.log
	$(call views_expect,stray_line,^FAIL +views_log +unparsed line 4: Error,VIEWS_JUDGE=1 $(VIEWS_RUN) $(VIEWS_TEST)/stray.log sta none)
# LEF abstracts without the M7 obstruction, or with a pin on another layer
	awk '/^  OBS/ { obstruction = 1 } /^  END$$/ { obstruction = 0 } obstruction && $$1 == "LAYER" { layer = $$2 } \
	  !(obstruction && layer == "M7") { print }' $(VIEWS)/ucn_top.lef > $(VIEWS_TEST)/no_m7.lef
	$(call views_expect,lef_obstruction,^FAIL +obstruction +M7 ,VIEWS_ODB=$(VIEWS_INPUTS)/ucn_top.odb VIEWS_LEF=$(VIEWS_TEST)/no_m7.lef \
	  $(VIEWS_RUN) $(VIEWS_TEST)/lef_obstruction.log openroad $(VIEWS_SCRIPTS)/check_lef.tcl)
	sed '/PIN core_clk/,/END core_clk/ s/LAYER M5 ;/LAYER M4 ;/' $(VIEWS)/ucn_top.lef > $(VIEWS_TEST)/pin_layer.lef
	$(call views_expect,lef_pin_layer,^FAIL +pin_layer +core_clk ,VIEWS_ODB=$(VIEWS_INPUTS)/ucn_top.odb VIEWS_LEF=$(VIEWS_TEST)/pin_layer.lef \
	  $(VIEWS_RUN) $(VIEWS_TEST)/lef_pin_layer.log openroad $(VIEWS_SCRIPTS)/check_lef.tcl)
# LEF abstracts obstructed over the whole die, or on M1 over the footprint
# alone, which leaves the rail on the keep-out's north edge uncovered
	awk '$$1 == "SIZE" { whole = "      RECT 0 0 " $$2 " " $$4 " ;" } /^  OBS/ { obstruction = 1 } \
	  obstruction && $$1 == "LAYER" && $$2 != "OVERLAP" { print; print whole; next } \
	  obstruction && $$1 ~ /^(LAYER|RECT|POLYGON)$$/ { next } { print }' $(VIEWS)/ucn_top.lef > $(VIEWS_TEST)/whole_die.lef
	$(call views_expect,lef_whole_die,^FAIL +footprint +no OVERLAP ,VIEWS_ODB=$(VIEWS_INPUTS)/ucn_top.odb VIEWS_LEF=$(VIEWS_TEST)/whole_die.lef \
	  $(VIEWS_RUN) $(VIEWS_TEST)/lef_whole_die.log openroad $(VIEWS_SCRIPTS)/check_lef.tcl)
	grep -Eq '^FAIL +keepout_free +.*M1 ' $(VIEWS_TEST)/lef_whole_die.txt
	awk 'NR == FNR { if ($$1 == "POLYGON") footprint = $$0; next } /^  OBS/ { obstruction = 1 } /^  END$$/ { obstruction = 0 } \
	  obstruction && $$1 == "LAYER" { layer = $$2; if (layer == "M1") { print; print footprint; next } } \
	  obstruction && layer == "M1" { next } { print }' $(VIEWS)/ucn_top.lef $(VIEWS)/ucn_top.lef > $(VIEWS_TEST)/edge.lef
	$(call views_expect,lef_edge,^FAIL +block_shapes .* on M1 at ,VIEWS_ODB=$(VIEWS_INPUTS)/ucn_top.odb VIEWS_LEF=$(VIEWS_TEST)/edge.lef \
	  $(VIEWS_RUN) $(VIEWS_TEST)/lef_edge.log openroad $(VIEWS_SCRIPTS)/check_lef.tcl)
# GDS of the lane alone, and a keep-out moved west over the lane array
	$(call views_expect,gds_lane_only,^FAIL +top_cell ,VIEWS_GDS=$(VIEWS_INPUTS)/ucn_lane.gds VIEWS_LEF=$(VIEWS)/ucn_top.lef \
	  VIEWS_KEEPOUT="100 0 180 80" $(VIEWS_RUN) $(VIEWS_TEST)/gds_lane_only.log klayout $(VIEWS_SCRIPTS)/check_gds.py)
	$(call views_expect,gds_keepout,^FAIL +keepout_M1 ,VIEWS_GDS=$(VIEWS)/ucn_top.gds VIEWS_LEF=$(VIEWS)/ucn_top.lef \
	  VIEWS_KEEPOUT="100 0 180 80" $(VIEWS_RUN) $(VIEWS_TEST)/gds_keepout.log klayout $(VIEWS_SCRIPTS)/check_gds.py)
# Chip constraints without the est_ready budget, and arrivals cut short
	grep -v 'est_ready' $(VIEWS)/func.sdc > $(VIEWS_TEST)/no_est_ready.sdc
	$(call views_expect,sdc_budget,^FAIL +unconstrained +est_ready ,VIEWS_LIBERTY=$(VIEWS)/ucn_top_slow.lib \
	  VIEWS_SDC=$(VIEWS_TEST)/no_est_ready.sdc VIEWS_SDC_CORNER=SS VIEWS_WRAPPER=$(VIEWS_TEST)/ucn_chip.v \
	  $(VIEWS_RUN) $(VIEWS_TEST)/sdc_budget.log sta $(VIEWS_SCRIPTS)/check_chip_sdc.tcl)
	grep -v cfg_clk $(VIEWS)/arrivals_FF.txt > $(VIEWS_TEST)/arrivals_FF.txt
	$(call views_expect,sdc_arrivals,^FAIL +chip_sdc .*no arrival of cfg_clk,tclsh $(VIEWS_SCRIPTS)/write_chip_sdc.tcl \
	  $(VIEWS_TEST)/sdc $(VIEWS)/arrivals_SS.txt $(VIEWS_TEST)/arrivals_FF.txt $(VIEWS)/arrivals_TT.txt)
# Shift constraints that hold test_mode, read on both netlists
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/&\nset_case_analysis 1 [get_ports test_mode]/' \
	  $(VIEWS)/shift.sdc > $(VIEWS_TEST)/test_mode_case.sdc
	$(call views_expect,sdc_gates,^FAIL +gate_clock ,VIEWS_NETLISTS="$(VIEWS)/ucn_lane.v $(VIEWS)/ucn_top.v" \
	  VIEWS_SDC=$(VIEWS_TEST)/test_mode_case.sdc VIEWS_SDC_CORNER=SS \
	  $(VIEWS_RUN) $(VIEWS_TEST)/sdc_gates.log sta $(VIEWS_SCRIPTS)/check_chip_sdc.tcl)
# Clock reports cut short, or failing on their inputs
	mkdir -p $(VIEWS_TEST)/clock_short $(VIEWS_TEST)/clock_inputs
	cp $(VIEWS_CLOCK)/clock_*.rpt $(VIEWS_TEST)/clock_short/
	head -n 30 $(VIEWS_CLOCK)/clock_FF_shift.rpt > $(VIEWS_TEST)/clock_short/clock_FF_shift.rpt
	$(call views_expect,clock_short,^FAIL +clock_tables .*no REPORT line,tclsh $(VIEWS_SCRIPTS)/clock_tables.tcl \
	  $(VIEWS_TEST)/clock_short $(VIEWS_TEST)/clock_short.tables)
	cp $(VIEWS_CLOCK)/clock_*.rpt $(VIEWS_TEST)/clock_inputs/
	sed '2i FAIL    inputs                             SPEF: no file' $(VIEWS_CLOCK)/clock_SS_func.rpt \
	  > $(VIEWS_TEST)/clock_inputs/clock_SS_func.rpt
	$(call views_expect,clock_inputs,^FAIL +clock_tables .*another reason than a limit,tclsh $(VIEWS_SCRIPTS)/clock_tables.tcl \
	  $(VIEWS_TEST)/clock_inputs $(VIEWS_TEST)/clock_inputs.tables)

# ============================================================================
# Chip constraints on small inputs
# ============================================================================

# The writer, the netlist check and the committed copy on the small top of
# tests/cases/views_sdc_netlist, with the arrivals of tests/cases/views_notes.
# It needs no build, so it runs with the other self-tests in CI.
checks-self-test: views-sdc-self-test

VIEWS_SDC_TEST  := $(BUILD)/checks_self_test/views_sdc
VIEWS_SDC_CASES := $(UCN_ROOT)/tests/cases
VIEWS_SDC_CHECK  = VIEWS_NETLISTS="$(VIEWS_SDC_CASES)/views_sdc_netlist/ucn_lane.v $(VIEWS_SDC_CASES)/views_sdc_netlist/ucn_top.v" \
                   VIEWS_SDC_CORNER=SS $(VIEWS_RUN)
VIEWS_SDC_MAKE   = $(MAKE) --no-print-directory -C $(UCN_ROOT) VIEWS=$(abspath $(VIEWS_SDC_TEST))/views \
                   VIEWS_CHIP_SDC=$(abspath $(VIEWS_SDC_TEST))/committed

.PHONY: views-sdc-self-test
views-sdc-self-test: VIEWS_TEST := $(VIEWS_SDC_TEST)
views-sdc-self-test:
	rm -rf $(VIEWS_SDC_TEST)
	mkdir -p $(VIEWS_SDC_TEST)/views
	tclsh $(VIEWS_SCRIPTS)/write_chip_sdc.tcl $(VIEWS_SDC_TEST)/views \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SDC_CASES)/views_notes/arrivals_$(corner).txt)
	VIEWS_SDC=$(VIEWS_SDC_TEST)/views/shift.sdc $(VIEWS_SDC_CHECK) $(VIEWS_SDC_TEST)/clean.log sta \
	  $(VIEWS_SCRIPTS)/check_chip_sdc.tcl > $(VIEWS_SDC_TEST)/clean.txt || \
	  { cat $(VIEWS_SDC_TEST)/clean.txt; echo "FAIL    self_test  shift constraints failed on the small netlist"; exit 1; }
	echo "PASS    self_test  clean: $$(grep -m1 '^FIGURE' $(VIEWS_SDC_TEST)/clean.txt | tr -s ' ')"
# Shift constraints that hold test_mode, which stops both gates
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/&\nset_case_analysis 1 [get_ports test_mode]/' \
	  $(VIEWS_SDC_TEST)/views/shift.sdc > $(VIEWS_SDC_TEST)/test_mode_case.sdc
	$(call views_expect,test_mode_case,^FAIL +gate_clock +u_root_cluster/g_gate\[0\]\.u_gate/u_icg passes no clock,\
	  VIEWS_SDC=$(VIEWS_SDC_TEST)/test_mode_case.sdc $(VIEWS_SDC_CHECK) $(VIEWS_SDC_TEST)/test_mode_case.log sta \
	  $(VIEWS_SCRIPTS)/check_chip_sdc.tcl)
# Committed constraints copied from a finished views folder, then changed
	cd $(VIEWS_SDC_TEST)/views && md5sum func.sdc shift.sdc > MANIFEST.txt
	$(VIEWS_SDC_MAKE) views-constraints > $(VIEWS_SDC_TEST)/copy.log 2>&1 || \
	  { cat $(VIEWS_SDC_TEST)/copy.log; echo "FAIL    self_test  views-constraints failed"; exit 1; }
	$(VIEWS_SDC_MAKE) views-committed > $(VIEWS_SDC_TEST)/committed.log 2>&1 || \
	  { cat $(VIEWS_SDC_TEST)/committed.log; echo "FAIL    self_test  the copied constraints differ"; exit 1; }
	echo "PASS    self_test  committed: $$(grep -c '^PASS' $(VIEWS_SDC_TEST)/committed.log) files as written"
	sed -i '/^  SS {/ s/chain_rx_clk [0-9.]*/chain_rx_clk 167.9/' $(VIEWS_SDC_TEST)/committed/shift.sdc
	$(call views_expect,stale_committed,^FAIL +chip_sdc .*/committed/shift.sdc differs from .*make views-constraints,\
	  $(VIEWS_SDC_MAKE) views-committed)
	echo "# changed" >> $(VIEWS_SDC_TEST)/views/func.sdc
	$(call views_expect,stale_manifest,^FAIL +chip_sdc .*func.sdc is not listed as it stands,$(VIEWS_SDC_MAKE) views-constraints)
