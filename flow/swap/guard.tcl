# ============================================================================
# guard.tcl  Cells on hold-critical paths at the fast corner, in one mode
# ============================================================================
#
# A cell swapped from RVT to LVT is faster at every corner, so a path
# through it loses hold margin too. This session lists every instance that
# drives a net whose hold slack, at the fast corner in the mode given, is
# under SWAP_HOLD_GUARD ps, and every dont_touch instance. The swap sessions
# leave those instances alone.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {SWAP_DB SWAP_SPEF SWAP_SDC} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner per session, not $::env(CORNERS)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SWAP_DB)
log_cmd read_spef $::env(SWAP_SPEF)

# As in the ECO's sessions, the test enables of the ICGs are held at 0 so
# that the gated registers are timed in every mode
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

set ::clock_tree_built 1
log_cmd read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]

set guard $::env(SWAP_HOLD_GUARD)
set block [ord::get_db_block]
set guarded {}
set timed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set pin_name "[string map {\\ {}} [$driver getName]]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "guard: driver pin $pin_name not found in the timing graph"
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    continue
  }
  incr timed
  if {$slack < $guard} {
    lappend guarded [$driver getName]
  }
}
set untouched 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend guarded [$inst getName]
    incr untouched
  }
}
if {!$timed} {
  error "guard: no net has a hold slack in [file tail $::env(SWAP_SDC)]"
}
set channel [open $::env(SWAP_GUARD).partial w]
puts $channel [join [lsort -unique $guarded] \n]
close $channel
file rename -force $::env(SWAP_GUARD).partial $::env(SWAP_GUARD)
puts [format "SWAP guard: %d of %d timed drivers under %.1f ps of hold slack in %s at %s, and %d dont_touch instances" \
  [expr {[llength $guarded] - $untouched}] $timed $guard [file rootname [file tail $::env(SWAP_SDC)]] $::env(CORNERS) $untouched]
