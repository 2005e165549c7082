# ============================================================================
# flat_timing.tcl  Flat timing of the top with every lane
# ============================================================================

# ============================================================================
# Limits and report lines
# ============================================================================

set insertion_limit      595.0
set partition_skew_limit 80.0
set block_skew_limit     100.0

set failures 0
set start_time [clock seconds]

proc line {kind name text} {
  puts [format "%-7s %-40s %s" $kind $name $text]
}

proc info_line {text} {
  puts "INFO    $text"
}

proc elapsed {step} {
  info_line [format "%-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

proc figure {name value unit} {
  if {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  line FIGURE $name [format "%10s %s" $value $unit]
}

proc failure {name reason} {
  incr ::failures
  line FAIL $name $reason
}

# Inputs and set-up faults end the run at once, because every later figure
# would rest on them
proc stop {name reason} {
  line FAIL $name $reason
  puts "REPORT  flat FAIL"
  exit 1
}

proc judge {name value relation limit} {
  set passed [expr "$value $relation $limit"]
  if {!$passed} {
    incr ::failures
  }
  line [expr {$passed ? "PASS" : "FAIL"}] $name [format "%10s ps limit %s %s" [format %.1f $value] $relation $limit]
}

# ============================================================================
# Inputs, libraries, netlists, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ============================================================================
# Annotation
# ============================================================================

# Every driver with a load must have parasitics. Drivers without loads, such
# as the tree's dummy loads, carry no wire.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    error "no pin $name"
  }
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        return 1
      }
    }
  }
  return 0
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}

set part ""
set unannotated {}
set partial {}
set floating 0
set number 0
foreach text [split [string trimright $annotation \n] \n] {
  incr number
  if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> count]} {
    set part unannotated
    set reported_unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> count]} {
    set part partial
    set reported_partial $count
  } elseif {$part eq "unannotated" && [regexp {^ (\S+)$} $text -> name]} {
    if {[has_load $name]} {
      lappend unannotated $name
    } else {
      incr floating
    }
  } elseif {$part eq "partial" && [regexp {^ (\S+)$} $text -> name]} {
    lappend partial $name
  } elseif {$part eq "partial" && [regexp {^  \S+$} $text]} {
    continue
  } else {
    stop annotation "unparsed line $number of the annotation report: $text"
  }
}
if {![info exists reported_unannotated] || ![info exists reported_partial]} {
  stop annotation "annotation report incomplete"
}

info_line "$floating drivers without a load have no parasitics"
figure flat_unannotated_drivers_$suffix [llength $unannotated] drivers
figure flat_partial_drivers_$suffix [llength $partial] drivers
foreach name [lrange [concat $unannotated $partial] 0 9] {
  info_line "not annotated: $name"
}
if {[llength $unannotated] || [llength $partial]} {
  stop annotation "[llength $unannotated] drivers without and [llength $partial] with partial parasitics"
}
line PASS annotation "every loaded driver annotated"
elapsed "annotation checked"

# ============================================================================
# Slack by path class
# ============================================================================

# Worst path to each endpoint of a query, as {endpoint {slack start}}
proc worst_by_endpoint {side args} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max 1e30 {*}$args]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}

proc report_class {check class worst} {
  set name flat_${check}_${class}_$::suffix
  if {![dict size $worst]} {
    failure flat_${check}_slack_${class}_$::suffix "no timed path"
    return ""
  }
  set lowest ""
  set total 0.0
  set failing 0
  dict for {end entry} $worst {
    lassign $entry slack start
    if {$lowest eq "" || $slack < $lowest} {
      set lowest $slack
      set lowest_start $start
      set lowest_end $end
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  figure flat_${check}_tns_${class}_$::suffix $total ps
  figure flat_${check}_failing_${class}_$::suffix $failing endpoints
  line PATH $name "$lowest_start -> $lowest_end"
  judge flat_${check}_slack_${class}_$::suffix $lowest >= 0.0
  return $lowest
}

set lane_boundary {}
foreach lane $lanes {
  lappend lane_boundary {*}[get_pins $lane/*]
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]

foreach {check side} {setup max hold min} {
  set classes {}

  # Inside one lane
  if {[llength $lanes]} {
    set worst [dict create]
    foreach lane $lanes {
      set cells [get_cells $lane/*]
      set worst [dict merge $worst [worst_by_endpoint $side -from $cells -to $cells]]
    }
    lappend classes [report_class $check lane $worst]

    # Across a lane boundary
    lappend classes [report_class $check boundary [worst_by_endpoint $side -through $lane_boundary]]
  }

  # Top alone
  lappend classes [report_class $check top [worst_by_endpoint $side -from $top_starts -to $top_ends]]

  # Every path falls in one class, so the worst of the classes is the
  # worst of the block
  set block [worst_by_endpoint $side]
  if {![dict size $block]} {
    failure flat_${check}_$suffix "no timed path"
    continue
  }
  set lowest [tcl::mathfunc::min {*}[lmap entry [dict values $block] { lindex $entry 0 }]]
  figure flat_${check}_slack_$suffix $lowest ps
  figure flat_${check}_endpoints_$suffix [dict size $block] endpoints
  set classes [lsearch -all -inline -not -exact $classes ""]
  if {![llength $classes] || abs([tcl::mathfunc::min {*}$classes] - $lowest) > 0.05} {
    failure flat_${check}_classes_$suffix "worst path of the block lies in no class"
  }
  elapsed "$check classes"
}

# ============================================================================
# Insertion and skew
# ============================================================================

# Late arrival of the rising edge at every core_clk register, lanes
# included. Registers behind the cfg_clk mux also see core_clk and are left
# out, as are the memories. The divider flop is clocked at the trunk root by
# design and makes cfg_clk, so it is kept out as in the clock report.
set arrivals [dict create]
set cfg_registers 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  if {[string match u_root_cluster/divide* $name]} {
    figure flat_divider_clk_late_$suffix [get_property $pin arrival_max_rise] ps
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"cfg_clk" in $clocks} {
    incr cfg_registers
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    failure flat_core_clock_$suffix "no core_clk arrival at $name"
    continue
  }
  set partition top
  foreach lane $lanes {
    if {[string first $lane/ $name] == 0} {
      set partition $lane
      break
    }
  }
  dict lappend arrivals $partition $arrival
}
info_line "$cfg_registers cfg_clk registers left out"

set all_arrivals {}
foreach partition [concat $lanes top] {
  set name flat_core_skew_${partition}_$suffix
  if {![dict exists $arrivals $partition]} {
    failure $name "no core_clk register"
    continue
  }
  set values [dict get $arrivals $partition]
  lappend all_arrivals {*}$values
  figure flat_core_registers_${partition}_$suffix [llength $values] registers
  judge $name [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] <= $partition_skew_limit
}

if {[llength $all_arrivals]} {
  set highest [tcl::mathfunc::max {*}$all_arrivals]
  set lowest [tcl::mathfunc::min {*}$all_arrivals]
  figure flat_core_insertion_min_$suffix $lowest ps
  figure flat_core_insertion_mean_$suffix [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}] ps
  judge flat_core_insertion_max_$suffix $highest <= $insertion_limit
  judge flat_core_skew_block_$suffix [expr {$highest - $lowest}] <= $block_skew_limit
}

elapsed "clock arrivals"

# ============================================================================
# Core reset release order
# ============================================================================

# The register unit needs the first cfg_clk edge no later than the core_clk
# edge that releases core_rst, so the divider flop must see the release of
# rst_core_n less than a core period after the core_clk synchronizer. Each
# arrival counts from its own flop's clock, the divider's early clock and
# the synchronizer's late one. The reset ports are cut for hold, so no early
# data arrival exists and the synchronizer's is taken as zero. The 900 ps
# limit leaves 100 ps of the period for the divider's recovery time.
if {$mode eq "func" && $top_design eq "ucn_top"} {
  set divider_lead {}
  set sync_lead {}
  foreach {group pattern} {divider u_root_cluster/divide* sync u_core_rst_sync/*} {
    foreach cell [get_cells -quiet $pattern] {
      set clock_pin {}
      set reset_pins {}
      foreach pin [get_pins -of_objects $cell] {
        switch -- [get_property $pin lib_pin_name] {
          CLK {
            set clock_pin $pin
          }
          SETN - RESETN {
            lappend reset_pins $pin
          }
        }
      }
      if {$clock_pin eq ""} {
        continue
      }
      foreach pin $reset_pins {
        # A tied pin has no arrival
        set rise [get_property $pin arrival_max_rise]
        if {![string is double -strict $rise] || abs($rise) > 1e6} {
          continue
        }
        if {$group eq "divider"} {
          set data [tcl::mathfunc::max $rise [get_property $pin arrival_max_fall]]
          lappend divider_lead [expr {$data - [get_property $clock_pin arrival_min_rise]}]
        } else {
          lappend sync_lead [expr {-[get_property $clock_pin arrival_max_rise]}]
        }
      }
    }
  }
  if {![llength $divider_lead] || ![llength $sync_lead]} {
    failure flat_reset_order_$suffix "no timed reset pin on the divider flop or the core_clk synchronizer"
  } else {
    figure flat_reset_divider_$suffix [tcl::mathfunc::max {*}$divider_lead] ps
    figure flat_reset_sync_$suffix [tcl::mathfunc::min {*}$sync_lead] ps
    judge flat_reset_order_$suffix \
      [expr {[tcl::mathfunc::max {*}$divider_lead] - [tcl::mathfunc::min {*}$sync_lead]}] <= 900.0
  }
  elapsed "reset order"
}

puts "REPORT  flat [expr {$failures ? "FAIL ($failures failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
