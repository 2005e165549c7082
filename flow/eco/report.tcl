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

set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Figures
# ============================================================================

set figures [open $::env(ECO_FIGURES) w]
foreach {name value} [list \
    setup_ps       [format %.1f [worst_slack -max]] \
    setup_tns_ps   [format %.1f [total_negative_slack -max]] \
    setup_failing  [sta::endpoint_violation_count max] \
    hold_ps        [format %.1f [worst_slack -min]] \
    hold_tns_ps    [format %.1f [total_negative_slack -min]] \
    hold_failing   [sta::endpoint_violation_count min] \
    slew_pins      [sta::max_slew_violation_count] \
    slew_slack_ps  [format %.1f [expr {[sta::max_slew_check_slack] * 1e12}]] \
    cap_pins       [sta::max_capacitance_violation_count] \
    fanout_pins    [sta::max_fanout_violation_count]] {
  puts $figures "FIGURE $name $value"
  puts "FIGURE $name $value"
}
close $figures

# ============================================================================
# Worst paths and pins
# ============================================================================

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 -digits 3
report_parasitic_annotation
