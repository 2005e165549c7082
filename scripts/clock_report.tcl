# ============================================================================
# clock_report.tcl  Trunk arrivals, gate enables, insertion and gated share
# ============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

report_open clock

set spread_limit    30.0
set insertion_limit 595.0
set skew_limit      80.0
set share_limit     90.0

set ::required_sections {trunk enables insertion gated}

# ============================================================================
# Inputs
# ============================================================================

set corner -
set mode -
set constraints [file normalize [file join [file dirname [info script]] .. constraints ucn_top]]
if {[catch {
  set corner [require_choice CORNER {SS FF}]
  set mode [require_choice MODE {func shift}]
  set odb [require_file ODB]
  require_file FLOW_HOME
  set lane_figures [read_lane_figures [require_file LANE_FIGURES]]
  set lane_lib [file join [require_file LANE_VIEW] [expr {$corner eq "SS" ? "ucn_lane_slow.lib" : "ucn_lane_fast.lib"}]]
  if {![file readable $lane_lib]} {
    error "no lane view $lane_lib"
  }
  read_corner_libraries $corner
  read_liberty $lane_lib
  read_db $odb
  read_sdc $constraints/$mode.sdc
} message]} {
  failure inputs [lindex [split $message \n] 0]
  report_close $corner $mode
}

set block [ord::get_db_block]
info_line "database $odb ([$block getName]), $corner corner, $mode constraints"
info_line "lane view [file tail $lane_lib]"

set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    failure inputs "SPEF: [lindex [split $message \n] 0]"
    report_close $corner $mode
  }
  info_line "parasitics from [file tail $::env(SPEF)]"
} else {
  # Clock wires as the balance step estimates them
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  info_line "parasitics estimated from placement, clock wires as M5"
}

# Gate pins by index, so that a missing or doubled gate is caught
proc gate_pins {term} {
  set pins [dict create]
  foreach pin [get_pins -hierarchical u_root_cluster/g_gate*/$term] {
    if {![regexp {g_gate\[(\d+)\]} [get_full_name $pin] -> index]} {
      error "gate pin without index: [get_full_name $pin]"
    }
    if {[dict exists $pins $index]} {
      error "gate $index found twice"
    }
    dict set pins $index $pin
  }
  for {set index 0} {$index < 10} {incr index} {
    if {![dict exists $pins $index]} {
      error "no $term pin of gate $index"
    }
  }
  return $pins
}

# ============================================================================
# Trunk arrivals
# ============================================================================

run_section trunk {
  set clk_pins [gate_pins CLK]
  set gclk_pins [gate_pins GCLK]
  for {set index 0} {$index < 10} {incr index} {
    lassign [clock_arrival [dict get $clk_pins $index] core_clk] early late
    figure gate${index}_clk_early $early ps
    figure gate${index}_clk_late $late ps
    lassign [clock_arrival [dict get $gclk_pins $index] core_clk] early late
    figure gate${index}_gclk_early $early ps
    figure gate${index}_gclk_late $late ps
  }

  # Lane clock pins, each on the branch of its own gate
  set earliest {}
  set latest {}
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_lane$index/core_clk]
    if {$pin eq ""} {
      error "no pin u_lane$index/core_clk"
    }
    lassign [clock_root [sta::sta_to_db_pin $pin]] kind name inversions
    verdict lane${index}_branch [expr {$kind eq "gate" && $name == $index && $inversions % 2 == 0}] \
      "driven from $kind $name through $inversions inversions"
    lassign [clock_arrival $pin core_clk] early late
    figure lane${index}_pin_early $early ps
    figure lane${index}_pin_late $late ps
    lappend earliest $early
    lappend latest $late
  }
  set lowest_late [tcl::mathfunc::min {*}$latest]
  set highest_late [tcl::mathfunc::max {*}$latest]
  set spread [expr {$highest_late - [tcl::mathfunc::min {*}$earliest]}]
  figure trunk_late_mismatch [expr {$highest_late - $lowest_late}] ps

  # The spread is judged as the timer judges a path between two lanes:
  # latest late less earliest early, with the derate of the path that all
  # eight share removed at its last common pin, the output that feeds the
  # eight lane gates. The spread with that path counted is shown beside.
  set feeds {}
  for {set index 0} {$index < 8} {incr index} {
    lappend feeds [[[sta::sta_to_db_pin [dict get $clk_pins $index]] getNet] getName]
  }
  if {[llength [lsort -unique $feeds]] != 1} {
    error "lane gates are fed from [llength [lsort -unique $feeds]] nets, so they have no common pin"
  }
  set driver [get_pins -of_objects [get_nets [lindex $feeds 0]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "lane gates share net [lindex $feeds 0] without a single driver pin"
  }
  lassign [clock_arrival $driver core_clk] early late
  info_line "common pin [get_full_name $driver], early $early ps, late $late ps"
  figure trunk_common_pessimism [expr {$late - $early}] ps
  figure trunk_spread_with_common $spread ps
  judge trunk_spread [expr {$spread - ($late - $early)}] ps <= $spread_limit
}

# ============================================================================
# Gate enables
# ============================================================================

# Each enable register launches on the ungated tree and is captured at the
# ENA pin by the gate's own clock.
run_section enables {
  set ena_pins [gate_pins ENA]
  if {$mode eq "shift"} {
    info_line "enable slacks are not judged in shift, where test_mode holds every gate open"
  }
  for {set index 0} {$index < 10} {incr index} {
    set pin [dict get $ena_pins $index]
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      failure gate${index}_enable_slack "no setup check at [get_full_name $pin]"
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    if {![string match "u_root_cluster/gate_enable*" $start]} {
      info_line "gate $index enable launched from $start"
    }
    figure gate${index}_enable_arrival [sta::time_sta_ui [$path data_arrival_time]] ps
    figure gate${index}_enable_required [sta::time_sta_ui [$path data_required_time]] ps
    set slack [get_property $path slack]
    if {$mode eq "func"} {
      judge gate${index}_enable_slack $slack ps >= 0.0
    } else {
      figure gate${index}_enable_slack $slack ps
    }
  }
}

# ============================================================================
# Insertion and skew on the top's own registers
# ============================================================================

run_section insertion {
  # The timer also lists the cfg_clk registers behind the divider mux under
  # core_clk, so registers are grouped by where their clock pin leads. The
  # divider flop sits at the trunk root by design and makes cfg_clk, so it
  # is reported on its own and kept out of the skew.
  set groups [dict create]
  set other 0
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[string match u_root_cluster/divide* [get_full_name $pin]]} {
      lassign [clock_arrival $pin core_clk] early late
      figure divider_clk_late $late ps
      continue
    }
    lassign [clock_root $iterm] kind name
    if {$kind eq "gate"} {
      set group gate$name
    } elseif {$kind eq "port" && $name eq "core_clk"} {
      set group ungated
    } else {
      incr other
      continue
    }
    lassign [clock_arrival $pin core_clk] early late
    dict lappend groups $group [list $early $late]
    if {$earliest eq "" || $late < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $late]
    }
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $late]
    }
  }
  info_line "$other registers on other clocks behind core_clk left out"

  if {![dict size $groups]} {
    error "no core_clk register of the top"
  }

  set all_early {}
  set all_late {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set early [lmap pair [dict get $groups $group] { lindex $pair 0 }]
    set late [lmap pair [dict get $groups $group] { lindex $pair 1 }]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    figure insertion_${group}_registers [llength $late] registers
    figure insertion_${group}_min [tcl::mathfunc::min {*}$late] ps
    figure insertion_${group}_mean $mean ps
    figure insertion_${group}_max [tcl::mathfunc::max {*}$late] ps
    lappend all_early {*}$early
    lappend all_late {*}$late
  }

  set highest [tcl::mathfunc::max {*}$all_late]
  set lowest [tcl::mathfunc::min {*}$all_late]
  figure top_registers [llength $all_late] registers
  figure top_insertion_min $lowest ps
  figure top_insertion_mean [expr {[tcl::mathop::+ {*}$all_late] / [llength $all_late]}] ps
  judge top_insertion $highest ps <= $insertion_limit
  judge top_skew [expr {$highest - $lowest}] ps <= $skew_limit
  info_line [format "earliest %s at %.1f ps, latest %s at %.1f ps" {*}$earliest {*}$latest]
  figure top_skew_early_late [expr {$highest - [tcl::mathfunc::min {*}$all_early]}] ps
}

# ============================================================================
# Flops behind a regional gate
# ============================================================================

# The lanes' own core_clk flops come from the lane database, one set for
# each lane pin that is driven from a gate.
run_section gated {
  set counts [dict create]
  foreach inst [all_registers -edge_triggered -cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      error "register [$db_inst getName] has no CLK pin"
    }
    lassign [clock_root $clock_pin] kind name
    dict incr counts "$kind $name"
  }

  set lane_flops [lane_figure $lane_figures lane_core_clk_flops]
  figure lane_core_clk_flops $lane_flops flops
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_lane$index/core_clk]
    if {$pin eq ""} {
      error "no pin u_lane$index/core_clk"
    }
    lassign [clock_root [sta::sta_to_db_pin $pin]] kind name
    dict incr counts "lane $kind $name" $lane_flops
  }

  set gated 0
  set ungated 0
  set cfg 0
  set other 0
  dict for {root count} $counts {
    lassign $root first second
    if {$first eq "gate" || ($first eq "lane" && $second eq "gate")} {
      incr gated $count
    } elseif {$root in {"port core_clk" "lane port core_clk"}} {
      incr ungated $count
    } elseif {$root eq "pin u_root_cluster/u_cfg_mux/u_mux/Y"} {
      incr cfg $count
    } elseif {$root in {"port adc_clk" "port chain_rx_clk" "port chain_tx_clk"}} {
      incr other $count
    } else {
      failure gated_root "$count flops clocked from $root"
    }
  }
  for {set index 0} {$index < 10} {incr index} {
    if {[dict exists $counts "gate $index"]} {
      figure top_flops_gate$index [dict get $counts "gate $index"] flops
    }
  }
  figure gated_core_clk_flops $gated flops
  figure ungated_core_clk_flops $ungated flops
  figure cfg_clk_flops $cfg flops
  figure other_clock_flops $other flops
  if {$gated + $ungated == 0} {
    error "no core_clk flop found"
  }
  figure gated_share_with_cfg_clk [expr {100.0 * $gated / ($gated + $ungated + $cfg)}] %
  judge gated_share [expr {100.0 * $gated / ($gated + $ungated)}] % >= $share_limit
}

report_close $corner $mode
