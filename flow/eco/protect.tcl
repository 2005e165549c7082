# ============================================================================
# protect.tcl  Nets that a round's hold repair must leave alone
# ============================================================================

# A round repairs hold on its own mode's constraints and cannot see the
# other mode's setup slack. In run clean_1 the shift round put three hold
# buffers (93 ps) on a path that had 44 ps of setup slack in func, which
# then missed by 48.4 ps. This session loads the round's input with the
# other mode's constraints at the slow corner and lists every signal net
# whose driver has less setup slack there than ECO_PROTECT_MARGIN. The
# round holds those nets dont_touch while it repairs hold, so that its
# buffers go on branches that the other mode's critical paths do not use.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DB ECO_SPEF ECO_SDC} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner per session, not $::env(CORNERS)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DB)
log_cmd read_spef $::env(ECO_SPEF)

# As in the repair and report sessions, the test enables of the ICGs are
# held at 0 so that the gated registers are timed in every mode
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_PROTECT_MARGIN)
set block [ord::get_db_block]
set protected {}
set timed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    error "protect: driver pin $driver not found in the timing graph"
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    continue
  }
  incr timed
  if {$slack < $margin} {
    lappend protected [$net getName]
  }
}
if {!$timed} {
  error "protect: no net has a setup slack in [file tail $::env(ECO_SDC)]"
}
set channel [open $::env(ECO_PROTECT) w]
puts $channel [join $protected \n]
close $channel
puts [format "ECO protect: %d of %d timed nets under %.1f ps of setup slack in %s" \
  [llength $protected] $timed $margin [file rootname [file tail $::env(ECO_SDC)]]]
