# ============================================================================
# clock_trim.tcl  Tap groups trimmed to the lanes by threshold swaps
# ============================================================================

# The balance step pads the taps on placement estimates, and routing moved
# single taps by -61 to -20 ps against them (run clean_2: trunk_gram_0
# 431.9 ps estimated, 370.6 ps routed), which set the top's skew. On the
# routed database each tap's mean register arrival is read with extracted
# parasitics at SS and brought toward the lanes' register arrival by
# swapping the threshold flavour of its own trunk, delay and tree buffers,
# root side first. A swap keeps the footprint and the pins, so no wire
# changes. The lane branches are matched the same way at the lane pins.

proc trim_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "clock trim: no arrival at $name"
  }
  return $arrival
}

proc trim_leaves {net} {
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
      } elseif {[$master isSequential]} {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc trim_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [trim_pin $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The other flavour of a buffer, or "" where the kit has none
proc trim_twin {inst to} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF[A-Za-z0-9]+_ASAP7_75t_)([LR])$} $name -> stem flavour] || $flavour eq $to} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$to]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Buffers of a group that can take the flavour `to`, root side first
proc trim_candidates {insts to} {
  set ordered {}
  foreach inst $insts {
    if {[trim_twin $inst $to] ne ""} {
      lappend ordered [list [trim_pin [$inst findITerm A]] $inst]
    }
  }
  set result {}
  foreach pair [lsort -real -index 0 $ordered] {
    lappend result [lindex $pair 1]
  }
  return $result
}

# Swaps toward the target until the group is within the tolerance; a swap
# that overshoots further than it started is undone
proc trim_group {name leaves insts target tolerance} {
  set before [trim_mean $leaves]
  set arrival $before
  set swaps 0
  set to [expr {$arrival < $target ? "R" : "L"}]
  if {abs($arrival - $target) > $tolerance} {
    foreach inst [trim_candidates $insts $to] {
      set old [$inst getMaster]
      $inst swapMaster [trim_twin $inst $to]
      set trial [trim_mean $leaves]
      if {abs($trial - $target) >= abs($arrival - $target)} {
        $inst swapMaster $old
        break
      }
      set arrival $trial
      incr swaps
      if {abs($arrival - $target) <= $tolerance} {
        break
      }
    }
  }
  puts [format "ECO clock trim: %-18s %4d pins %6.1f ps to %6.1f ps, %d swaps to %s" \
    $name [llength $leaves] $before $arrival $swaps $to]
}

set trim_block [ord::get_db_block]
set trim_tolerance $::env(ECO_CLOCK_TOLERANCE)

# Lane branches, matched at the lane pins to the earliest pin
set lane_pins [dict create]
foreach inst [$trim_block getInsts] {
  if {[[$inst getMaster] getName] eq "ucn_lane" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set lane_pins $index [$inst findITerm core_clk]
  }
}
if {[dict size $lane_pins] != 8} {
  error "clock trim: [dict size $lane_pins] lane clock pins found, 8 expected"
}
set earliest 1e9
dict for {index pin} $lane_pins {
  set earliest [expr {min($earliest, [trim_pin $pin])}]
}
dict for {index pin} $lane_pins {
  set branch {}
  foreach stage {1 2} {
    set inst [$trim_block findInst trunk_lane${index}_$stage]
    if {$inst eq "NULL"} {
      error "clock trim: branch buffer trunk_lane${index}_$stage not found"
    }
    lappend branch $inst
  }
  trim_group lane$index [list $pin] $branch [expr {$earliest + $trim_tolerance / 2.0}] [expr {$trim_tolerance / 2.0}]
}

# Target: the lane registers, the lane's own tree latency past the mean pin
set lane_lib ""
foreach file $::env(ADDITIONAL_LIBS) {
  if {[string match *ucn_lane_slow.lib $file]} {
    set lane_lib $file
  }
}
if {$lane_lib eq ""} {
  error "clock trim: no slow lane view in ADDITIONAL_LIBS"
}
set channel [open $lane_lib]
set text [read $channel]
close $channel
set start [string first {pin(core_clk)} $text]
if {$start < 0} {
  set start [string first {pin("core_clk")} $text]
}
set section [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
set latency {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![regexp [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type] $section -> value]} {
    error "clock trim: no $type on core_clk in the lane view"
  }
  lappend latency $value
}
set target [expr {[trim_mean [dict values $lane_pins]] + ([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
puts [format "ECO clock trim: target %.1f ps, tolerance %.1f ps" $target $trim_tolerance]

# Core_clk taps; the cfg_clk taps follow the divider and are left out
set all_insts [$trim_block getInsts]
foreach trunk {trunk_gram trunk_chain trunk_ungated} {
  for {set index 0} {$index < 40} {incr index} {
    set head [$trim_block findInst ${trunk}_${index}_1]
    if {$head eq "NULL"} {
      continue
    }
    set leaves [trim_leaves [[$head findITerm Y] getNet]]
    set insts {}
    foreach inst $all_insts {
      set name [$inst getName]
      if {[string match ${trunk}_${index}_* $name] || [string match *_${trunk}_${index}_* $name]} {
        lappend insts $inst
      }
    }
    trim_group ${trunk}_$index $leaves $insts $target $trim_tolerance
  }
}
