# ============================================================================
# report.tcl  Timing and electrical figures at one corner and mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DB ECO_SPEF ECO_SDC} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner per session, not $::env(CORNERS)"
}

# One corner is loaded, so that a divided clock takes that corner's latency
# up to its divider
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DB)
log_cmd read_spef $::env(ECO_SPEF)

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# as in shift, and would leave the gated registers untimed. The test enables
# are held at 0 instead, which times the same clock arcs in every mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Figures
# ============================================================================

# Drivers without extracted parasitics, which must not grow with the ECO
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}

set figures [open $::env(ECO_FIGURES) w]
foreach {name value} [list \
    setup_ps       [format %.1f [worst_slack -max]] \
    setup_tns_ps   [format %.1f [total_negative_slack -max]] \
    setup_failing  [sta::endpoint_violation_count max] \
    hold_ps        [format %.1f [worst_slack -min]] \
    hold_tns_ps    [format %.1f [total_negative_slack -min]] \
    hold_failing   [sta::endpoint_violation_count min] \
    slew_pins      [sta::max_slew_violation_count] \
    slew_slack_ps  [format %.1f [sta::max_slew_check_slack]] \
    cap_pins       [sta::max_capacitance_violation_count] \
    unannotated    $unannotated] {
  puts $figures "FIGURE $name $value"
  puts "FIGURE $name $value"
}
close $figures

# ============================================================================
# Worst paths and pins
# ============================================================================

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
# Neither the constraints nor the kit's Liberty give a fanout limit, and
# OpenSTA's fanout count stops the session without one, so fanout is left out
report_check_types -max_slew -max_capacitance -violators -max_count 20 -digits 3
