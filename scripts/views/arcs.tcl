# ============================================================================
# arcs.tcl  Port arcs of the flat block, measured from its paths
# ============================================================================

# Every figure is in ps. An arc is keyed "kind pin related edge rf", as in
# the Liberty view: kind setup, hold, clock_to_output, clock_tree_min or
# clock_tree_max, related the model's clock port, edge the clock edge and
# rf the transition at the data pin.

# ============================================================================
# Clocks
# ============================================================================

# cfg_clk is made inside the block from core_clk, and its rising edges are
# core_clk rising edges, so the model times it from the core_clk pin
set clock_masters {cfg_clk core_clk}

proc clock_model_port {name} {
  set clock [sta::find_clock $name]
  if {[$clock is_virtual]} {
    return ""
  }
  set sources [$clock sources]
  if {[llength $sources] == 1 && [[lindex $sources 0] is_top_level_port]} {
    return [get_full_name [lindex $sources 0]]
  }
  if {[dict exists $::clock_masters $name]} {
    return [dict get $::clock_masters $name]
  }
  error "clock $name is defined inside the block with no model port"
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Keep the larger value of an arc in the dict held by variable name
proc keep_max {name key value} {
  upvar 1 $name arcs
  if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
    dict set arcs $key $value
  }
}

proc keep_min {name key value} {
  upvar 1 $name arcs
  if {![dict exists $arcs $key] || $value < [dict get $arcs $key]} {
    dict set arcs $key $value
  }
}

# ============================================================================
# Inputs
# ============================================================================

# Every clock gets a virtual twin with its waveform, which launches the
# inputs. No exception names the twins, as none applies to the unclocked
# launch of write_timing_model. Setup is the worst path delay less the
# capture clock's latency, plus the register's setup time. Hold is the
# latency less the shortest path, plus the hold time.
proc launch_twins {} {
  # A generated clock has no waveform until it is updated
  sta::update_generated_clks
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    set waveform [lmap time [$clock waveform] { format %.3f [ps $time] }]
    create_clock -name views_$name -period [get_property $clock period] -waveform $waveform
  }
  set_clock_uncertainty 0 [all_clocks]
}

# Setup and hold margins of many inputs at one capture clock, read from
# the slack at each input after one update. The twin launches at 0 and the
# clock captures at its period, or at 0 for hold, so the margin is that
# relation less the slack. Keys use the capturing clock's own name.
proc clock_margins {clock_name inputs} {
  set clock [get_clocks $clock_name]
  if {[llength [all_registers -fall_clock $clock_name]]} {
    error "$clock_name captures on its falling edge, which the margins leave out"
  }
  set twin [get_clocks views_$clock_name]
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock_name} {
      set_false_path -from $twin -to $other
    }
  }
  set_input_delay 0 -clock $twin $inputs
  set period [get_property $clock period]

  set margins [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set setup_slack [get_property $port slack_max_$rf]
      set hold_slack [get_property $port slack_min_$rf]
      # OpenSTA gives exactly 0 at an input with no required time, such as
      # an unread or a constant one
      if {$setup_slack == 0.0 && $hold_slack == 0.0} {
        continue
      }
      if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
        dict set margins "setup $name $clock_name rise $rf" [expr {$period - $setup_slack}]
      }
      if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
        dict set margins "hold $name $clock_name rise $rf" [expr {-$hold_slack}]
      }
    }
  }

  unset_input_delay -clock $twin $inputs
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock_name} {
      unset_path_exceptions -from $twin -to $other
    }
  }
  return $margins
}

# The same margins of one input from its paths, one capture clock at a
# time. Reset releases need this form, because their bound from the port
# is a path delay, which the slack does not turn into a margin.
proc path_margins {port_name} {
  set port [get_ports $port_name]
  set margins [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    set_input_delay 0 -clock [get_clocks views_$clock_name] $port
    foreach {check side} {setup max hold min} {
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay $side -group_path_count 100000000 \
                    -endpoint_path_count 1]
        foreach end $ends {
          if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock_name} {
            continue
          }
          set path [$end path]
          set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$check eq "setup"} {
            set margin [expr {$delay - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $delay + [$end margin]}]
          }
          set edge [edge_name [[$end target_clk_edge] transition]]
          keep_max margins "$check $port_name $clock_name $edge $rf" [ps $margin]
        }
      }
    }
    unset_input_delay -clock [get_clocks views_$clock_name] $port
  }
  return $margins
}

# ============================================================================
# Outputs
# ============================================================================

# The vertex queries below read arrivals as they stand, so the caller runs
# this after any change of loads, parasitics or constraints
proc update_arrivals {} {
  sta::find_timing
}

# Arrivals at an output port by launching clock edge, counted from that
# edge, as {max dict min dict}. Paths from an input reach an output as
# arrivals of the virtual launch clock and are kept under that name.
proc output_arrivals {port_name} {
  set pin [[sta::top_instance] find_pin $port_name]
  set vertex [lindex [$pin vertices] 0]
  set late [dict create]
  set early [dict create]
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ ([\^v])(?:min|max) (\S+) ([\^v]) clk_src } [$path tag] -> mark clock clock_mark]} {
          continue
        }
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "NULL"} {
          continue
        }
        set edge [edge_name $clock_mark]
        set value [ps [expr {[$path arrival] - [$clock_object time $edge]}]]
        set key "$port_name $clock $edge [edge_name $mark]"
        if {$side eq "max"} {
          keep_max late $key $value
        } else {
          keep_min early $key $value
        }
      }
      $paths finish
    }
  }
  return [list $late $early]
}

# ============================================================================
# Clock trees
# ============================================================================

# Earliest and latest arrival of a clock's edges at the clock pins of the
# registers and memories it reaches, from the clock port
proc clock_tree_delays {clock_name} {
  set tree [dict create]
  set clock_object [sta::find_clock $clock_name]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ ([\^v])(?:min|max) (\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] \
                  -> mark clock clock_mark]} {
            continue
          }
          if {$clock ne $clock_name || $mark ne $clock_mark} {
            continue
          }
          set edge [edge_name $clock_mark]
          set value [ps [expr {[$path arrival] - [$clock_object time $edge]}]]
          if {$side eq "max"} {
            keep_max tree "clock_tree_max $clock_name - - $edge" $value
          } else {
            keep_min tree "clock_tree_min $clock_name - - $edge" $value
          }
        }
        $paths finish
      }
    }
  }
  return $tree
}

# Mean arrival of a clock's rising edge at the top's own registers, the
# lanes and memories left out, as the port budgets count it
proc clock_mean_arrival {clock_name} {
  set clock_object [sta::find_clock $clock_name]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    if {[string match {u_lane[0-7]/*} $name] || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \^max (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock] && $clock eq $clock_name} {
        set total [expr {$total + [ps [expr {[$path arrival] - [$clock_object time rise]}]]}]
        incr count
        break
      }
    }
    $paths finish
  }
  if {!$count} {
    error "no register of the top is clocked by $clock_name"
  }
  return [list [expr {$total / $count}] $count]
}
