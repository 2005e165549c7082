# ============================================================================
# repair.tcl  Slew, setup and hold repair of the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_INPUT ECO_SPEF ECO_SDC ECO_PROTECT} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
}
if {$::env(DONT_USE_CELLS) eq ""} {
  error "DONT_USE_CELLS is empty"
}

# Pins of every signal net, as sorted inst/pin names
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc report_slack {when} {
  puts [format "ECO %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d pins, capacitance %d pins" \
          $::env(ECO_MODE) $when [worst_slack -max] [sta::endpoint_violation_count max] \
          [worst_slack -min] [sta::endpoint_violation_count min] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ============================================================================
# Routed database and its parasitics
# ============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Fillers make room for new cells and return after routing. Global routing
# from here on follows the nets that change.
set block [ord::get_db_block]
log_cmd remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
log_cmd global_route -start_incremental

# Nets that repair changes are estimated from placement. Every other net
# keeps the extracted parasitics, which each corner reads on its own.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# as in shift, and would leave the gated registers untimed. The test enables
# are held at 0 instead, which times the same clock arcs in every mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

# The port budgets count from the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_slack before

# Clock trim, in the functional round only
if {$::env(ECO_MODE) eq "func"} {
  source [file join [file dirname [info script]] clock_trim.tcl]
  # The swaps leave the parasitics in a state that repair refuses
  # (EST-0104), so they are estimated and read again
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(ECO_SPEF)
  }
  report_slack "after clock trim"
}

# ============================================================================
# Repair
# ============================================================================

log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
report_slack "after slew repair"

# Setup is repaired by sizing and threshold swaps alone. Flow buffers stay,
# because removing one on a routed database reroutes both of its nets, and
# new buffers or clones stop the repair, since it builds their nets from
# global routes that a routed database lacks (RSZ-0074 in run clean_1).
if {[worst_slack -max] < 0} {
  log_cmd repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
  report_slack "after setup repair"
}

# Nets on the other mode's critical setup paths, listed by protect.tcl,
# are held dont_touch while hold is repaired
set protected {}
set channel [open $::env(ECO_PROTECT)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "protected net $name not found"
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend protected $net
  }
}
close $channel
puts "ECO $::env(ECO_MODE) holds [llength $protected] nets of the other mode's critical paths during hold repair"

log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack "after hold repair"
foreach net $protected {
  $net setDoNotTouch 0
}

# ============================================================================
# Legalization of new and resized cells
# ============================================================================

# A swap between threshold flavours keeps the cell's footprint and pins, so
# the cell keeps its place and its wires
set changed [dict create]
set inserted 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    incr inserted
  } elseif {[dict get $masters $name] eq $master} {
    continue
  } elseif {[regsub {_[A-Z]+$} [dict get $masters $name] {}] eq [regsub {_[A-Z]+$} $master {}]} {
    incr swapped
  } else {
    dict set changed $name $inst
    incr resized
  }
}
set removed [expr {[dict size $masters] + $inserted - [llength [$block getInsts]]}]

# Every other cell is locked, so that the legalizer moves only these
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Wires of changed nets
# ============================================================================

set reroute [dict create]
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_$::env(ECO_MODE)_congestion.rpt

# Nets left for the detailed router, which global routing can add to
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# ============================================================================
# Results
# ============================================================================

set edits [open $::env(ECO_EDITS) w]
foreach {name count} [list inserted $inserted resized $resized swapped $swapped removed $removed \
                           rerouted $unrouted] {
  puts $edits "EDITS $name $count"
  puts "ECO $::env(ECO_MODE) $name $count"
}
close $edits

log_cmd write_db $::env(ECO_OUTPUT)
