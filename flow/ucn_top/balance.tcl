# ============================================================================
# balance.tcl  Top registers balanced to the lanes' internal arrival
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# The tree step pads the groups (delay); the global-route step measures them
# again in a session of its own and adds what is still missing (trim)
set balance_stage [expr {[info exists ::balance_trim] && $::balance_trim ? "trim" : "delay"}]
set delay_master [$db findMaster $::env(TRUNK_DELAY_BUFFER)]

# ============================================================================
# Lane internal latency
# ============================================================================

# The lane view carries the insertion delay of the lane's own tree as
# min_clock_tree_path and max_clock_tree_path on its core_clk pin. The mean
# of the rising values is the lane registers' arrival past the pin.
proc lane_tree_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    set start [string first {pin(core_clk)} $text]
  }
  if {$start < 0} {
    utl::error FLW 30 "Balance: no core_clk pin in $lib_file."
  }
  set end [string first {pin(} $text [expr {$start + 5}]]
  set section [string range $text $start $end]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $section -> value]} {
      utl::error FLW 31 "Balance: no $type rise value on core_clk in $lib_file."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ============================================================================
# Arrivals
# ============================================================================

# Clock pins of the registers and macros behind a net, through buffers and
# inverters
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc pin_arrival {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 36 "Balance: no arrival at $name."
  }
  return $arrival
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# ============================================================================
# Groups
# ============================================================================

# Delay buffers go between a trunk's source and its first buffer, so the
# leaf tree below is unchanged. The eight lanes form one group whose arrival
# is taken at their registers, past the pin. They set the target and are
# never padded.
proc insert_delay {first name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
  set input [$first findITerm A]
  set source [$input getNet]
  lassign [$first getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    set net [odb::dbNet_create $block "${name}_${index}_net"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
}

set lane_latency [lane_tree_latency $::env(LANE_VIEW)/ucn_lane_slow.lib]
set groups [dict create]
set lane_heads {}
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ucn_lane" && [regexp {(\d+)$} [$inst getName] -> index]} {
    lappend lane_pins [$inst findITerm core_clk]
  }
}
set lane_heads [$block findInst trunk_lane_root]
if {$lane_heads eq "NULL"} {
  utl::error FLW 32 "Balance: shared lane root buffer not found."
}
dict set groups lanes [list $lane_heads $lane_pins $lane_latency]
# Each tap of a regional trunk is a group of its own, headed by the first
# buffer of its route
foreach trunk {trunk_gram trunk_chain trunk_cfg trunk_ungated} {
  set found 0
  for {set index 0} {$index < 40} {incr index} {
    set head [$block findInst ${trunk}_${index}_1]
    if {$head eq "NULL"} {
      continue
    }
    dict set groups ${trunk}_$index [list [list $head] [clock_leaves [[$head findITerm Y] getNet]] 0.0]
    incr found
  }
  if {!$found} {
    utl::error FLW 32 "Balance: trunk $trunk not found."
  }
}

proc group_arrival {group} {
  lassign $group heads pins offset
  set mean [mean_arrival $pins]
  if {$mean eq ""} {
    utl::error FLW 33 "Balance: no timed clock pin in a group."
  }
  return [expr {$mean + $offset}]
}

# ============================================================================
# Padding to the lanes
# ============================================================================

estimate_parasitics -placement
set before [dict create]
dict for {name group} $groups {
  dict set before $name [group_arrival $group]
}
set target [dict get $before lanes]
puts [format "Balance: lane tree %.1f ps past the pin, target %.1f ps" $lane_latency $target]

# Each round inserts what the shortfall calls for at the last measured
# delay a buffer, rounded down, and one buffer where less than one is
# missing but more than half. A group so ends within half a buffer's delay
# of the target on either side. Rounded down alone, as in run top_route_3,
# groups stayed up to a whole buffer (30 ps) early; rounded to the nearest
# from the first round, the first round's guessed step overshot by up to
# 40 ps. A group that arrives after the lanes is reported and left as it is.
dict for {name group} $groups {
  set arrival [dict get $before $name]
  if {$name eq "lanes"} {
    continue
  }
  if {$arrival > $target} {
    puts [format "Balance: %-14s %4d clock pins, %6.1f ps, %.1f ps after the lanes" $name \
      [llength [lindex $group 1]] $arrival [expr {$arrival - $target}]]
    continue
  }
  set step $::env(TRUNK_DELAY_STEP)
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set count [expr {int(floor(($target - $arrival) / $step))}]
    if {$count == 0} {
      set count [expr {int(round(($target - $arrival) / $step))}]
    }
    if {$count <= 0} {
      break
    }
    foreach head [lindex $group 0] {
      insert_delay $head "[$head getName]_${balance_stage}_$round" $count
    }
    incr added $count
    estimate_parasitics -placement
    set previous $arrival
    set arrival [group_arrival $group]
    set step [expr {max(5.0, ($arrival - $previous) / $count)}]
  }
  puts [format "Balance: %-14s %4d clock pins, %6.1f ps to %6.1f ps with %d delay buffers a branch" $name \
    [llength [lindex $group 1]] [dict get $before $name] $arrival $added]
}

if {$balance_stage eq "trim"} {
  return
}

# ============================================================================
# Divider phase
# ============================================================================

# The divider sits at the root, ahead of the gates, and cfg_phase samples it
# on the balanced tree, so that data path must be as late as the skew
# between the two. It gets a delay line beside the divider. Hold repair
# would otherwise have to build several hundred picoseconds of it alone.
set phase_buffer [$block findInst divide_data_buffer]
set phase_flop   ""
set divider_flop ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_root_cluster/cfg_phase* $name]} {
    set phase_flop $name
  } elseif {[string match u_root_cluster/divide* $name] && [[$inst getMaster] isSequential]} {
    set divider_flop $name
  }
}
if {$phase_buffer eq "NULL" || $phase_flop eq "" || $divider_flop eq ""} {
  utl::error FLW 34 "Balance: divider data buffer, divider or cfg_phase flop not found."
}
# The line grows until the hold check at cfg_phase passes at every corner,
# in rounds sized by the last round's gain a buffer
set step $::env(TRUNK_DELAY_STEP)
set added 0
estimate_parasitics -placement
set before [get_property [get_pins $phase_flop/D] slack_min]
set slack $before
for {set round 0} {$round < 6 && $slack < $::env(HOLD_SLACK_MARGIN)} {incr round} {
  set count [expr {max(1, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / $step)))}]
  insert_delay $phase_buffer divide_data_delay_$round $count
  incr added $count
  estimate_parasitics -placement
  set previous $slack
  set slack [get_property [get_pins $phase_flop/D] slack_min]
  if {$slack - $previous < 1.0} {
    utl::error FLW 35 "Balance: the divider phase line gained [format %.1f [expr {$slack - $previous}]] ps in a round."
  }
  set step [expr {max(5.0, ($slack - $previous) / $count)}]
}
puts [format "Balance: divider phase      hold %6.1f ps to %6.1f ps with %d delay buffers" $before $slack $added]

# ============================================================================
# Divider bypass
# ============================================================================

# In func cfg_clk leaves the mux from the divider flop (B1), in shift from
# the bypass leg (A1), which is core_clk at the root. The bypass leg was the
# earlier by the divider's clock-to-output, so the cfg_clk registers
# launched earlier in shift than in func, and their paths into core_clk
# registers missed hold in shift alone. Repairing those in shift put hold
# buffers on paths that are critical for setup in func (run clean_1: three
# buffers, 93 ps, setup -48.4 ps at SS). The bypass leg gets a delay line
# that brings its rising edge to the divider's, so that both modes clock
# the cfg_clk registers alike. Buffers of the delay cell are added while
# more than half of one is missing, and the last one then takes the size
# that leaves the smallest difference.
set cfg_mux_inst ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_root_cluster/u_cfg_mux/u_mux"} {
    set cfg_mux_inst $inst
  }
}
if {$cfg_mux_inst eq ""} {
  utl::error FLW 38 "Balance: cfg_clk mux not found."
}
set bypass_pin  [$cfg_mux_inst findITerm A1]
set divider_pin [$cfg_mux_inst findITerm B1]
estimate_parasitics -placement
set bypass_before [expr {[pin_arrival $divider_pin] - [pin_arrival $bypass_pin]}]
set difference $bypass_before
set bypass_buffers {}
set step $::env(TRUNK_DELAY_STEP)
while {$difference > $step / 2.0 && [llength $bypass_buffers] < 8} {
  set source [$bypass_pin getNet]
  set index [llength $bypass_buffers]
  set buffer [odb::dbInst_create $block $delay_master "cfg_bypass_delay_$index"]
  set net [odb::dbNet_create $block "cfg_bypass_delay_${index}_net"]
  $net setSigType CLOCK
  $bypass_pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $bypass_pin connect $net
  $buffer setLocation {*}[$cfg_mux_inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend bypass_buffers $buffer
  estimate_parasitics -placement
  set previous $difference
  set difference [expr {[pin_arrival $divider_pin] - [pin_arrival $bypass_pin]}]
  set step [expr {max(5.0, $previous - $difference)}]
}
if {[llength $bypass_buffers]} {
  set last [lindex $bypass_buffers end]
  set best_master [$last getMaster]
  set best $difference
  foreach name $::env(TRUNK_BYPASS_BUFFERS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 37 "Balance: no cell $name for the bypass line."
    }
    $last swapMaster $master
    estimate_parasitics -placement
    set trial [expr {[pin_arrival $divider_pin] - [pin_arrival $bypass_pin]}]
    if {abs($trial) < abs($best)} {
      set best $trial
      set best_master $master
    }
  }
  $last swapMaster $best_master
  estimate_parasitics -placement
  set difference [expr {[pin_arrival $divider_pin] - [pin_arrival $bypass_pin]}]
}
puts [format "Balance: divider bypass     %6.1f ps to %6.1f ps behind the divider with %d buffers, last %s" \
  $bypass_before $difference [llength $bypass_buffers] \
  [expr {[llength $bypass_buffers] ? [[[lindex $bypass_buffers end] getMaster] getName] : "none"}]]
