# ============================================================================
# clock_trim.tcl  Tap groups trimmed to the lanes at both corners
# ============================================================================

# The balance step pads the taps on placement estimates at SS, and routing
# moved single taps by -61 to -20 ps against them (run clean_2: trunk_gram_0
# 431.9 ps estimated, 370.6 ps routed), which set the top's skew. A tap
# matched at SS alone still spreads at FF, because its wire delay keeps its
# size from SS to FF while cell delay falls to about 0.57 of it: in run
# clean_2t trunk_chain_6, with 89 ps of wire to its registers, was 20 ps
# late at SS and 50 ps late at FF, and trunk_chain_1, padded by a chain of
# delay buffers, 7 and 21 ps early (top skew 45.9 ps at SS, 87.4 ps at FF).
#
# Each tap's mean register arrival is therefore read with extracted
# parasitics at each corner of the session, one scene at a time, and its
# cost is the larger of its two distances to the lanes' register arrival
# at that corner. Moves are taken toward the corner that sets the cost,
# each kept only if the cost falls:
#   - later: an LVT buffer of the group swapped to RVT, root side first;
#   - earlier: a padding buffer of the group (delay or trim) removed,
#     largest delay first, then an RVT buffer swapped to LVT.
# A swap keeps the footprint and the pins, so no wire changes; a removed
# buffer's two nets become one, which the round then routes again. The
# lane branches are matched the same way at the lane pins.

set trim_scenes $::env(CORNERS)

# Latest arrival of the core_clk rising edge at a pin, one value a scene
proc trim_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "clock trim: no pin $name"
  }
  set result {}
  foreach scene $::trim_scenes {
    sta::redirect_string_begin
    set status [catch {report_arrival -scene $scene $pin} message]
    set text [sta::redirect_string_end]
    if {$status} {
      error "clock trim: $message"
    }
    set late {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
              rise_min rise_max fall_min fall_max]} {
        error "clock trim: unparsed arrival line at $name: $line"
      }
      if {$clock ne "core_clk" || $edge ne "^"} {
        continue
      }
      foreach value [list $rise_max $fall_max] {
        if {$value ne "---"} {
          lappend late $value
        }
      }
    }
    if {![llength $late]} {
      error "clock trim: no core_clk arrival at $name in scene $scene"
    }
    lappend result [tcl::mathfunc::max {*}$late]
  }
  return $result
}

# Mean arrival over pins, one value a scene
proc trim_mean {iterms} {
  set sums [lrepeat [llength $::trim_scenes] 0.0]
  foreach iterm $iterms {
    set index 0
    foreach value [trim_pin $iterm] {
      lset sums $index [expr {[lindex $sums $index] + $value}]
      incr index
    }
  }
  set means {}
  foreach sum $sums {
    lappend means [expr {$sum / [llength $iterms]}]
  }
  return $means
}

# Signed distance to the target at the corner where it is largest
proc trim_error {means targets} {
  set worst 0.0
  foreach mean $means target $targets {
    set error [expr {$mean - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

proc trim_format {values} {
  set text {}
  foreach value $values {
    lappend text [format %.1f $value]
  }
  return [join $text /]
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
      lappend ordered [list [lindex [trim_pin [$inst findITerm A]] 0] $inst]
    }
  }
  set result {}
  foreach pair [lsort -real -index 0 $ordered] {
    lappend result [lindex $pair 1]
  }
  return $result
}

# Padding buffers of a group, with the delay each adds (input to the next
# stage's input, one value a scene), largest first. Only a buffer that
# drives a single buffer input and nothing else qualifies.
proc trim_padding {insts} {
  set found {}
  foreach inst $insts {
    if {![regexp {_(delay|trim)_\d+_\d+$} [$inst getName]] ||
        ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getIoType] ne "INPUT"} {
      continue
    }
    set delay {}
    foreach before [trim_pin [$inst findITerm A]] after [trim_pin [lindex $loads 0]] {
      lappend delay [expr {$after - $before}]
    }
    lappend found [list [lindex $delay 0] [$inst getName] $delay]
  }
  return [lsort -real -decreasing -index 0 $found]
}

# A padding buffer taken out: its single load moves to its input net
proc trim_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "clock trim: [$inst getName] drives [llength $loads] pins, 1 expected"
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Moves toward the target until the group's error is within the tolerance
proc trim_group {name leaves insts targets tolerance} {
  set before [trim_mean $leaves]
  set means $before
  set moves {}
  set error [trim_error $means $targets]
  if {abs($error) > $tolerance} {
    if {$error > 0} {
      # Earlier: padding out, largest first, while its removal is predicted
      # to lower the error
      foreach entry [trim_padding $insts] {
        lassign $entry - inst_name delay
        set predicted {}
        foreach mean $means step $delay {
          lappend predicted [expr {$mean - $step}]
        }
        if {abs([trim_error $predicted $targets]) >= abs($error)} {
          continue
        }
        set inst [[ord::get_db_block] findInst $inst_name]
        set insts [lsearch -all -inline -not -exact $insts $inst]
        trim_remove $inst
        set means [trim_mean $leaves]
        set error [trim_error $means $targets]
        lappend moves "removed $inst_name"
        if {abs($error) <= $tolerance || $error < 0} {
          break
        }
      }
    }
    if {abs($error) > $tolerance} {
      set to [expr {$error < 0 ? "R" : "L"}]
      foreach inst [trim_candidates $insts $to] {
        set old [$inst getMaster]
        $inst swapMaster [trim_twin $inst $to]
        set trial [trim_mean $leaves]
        set trial_error [trim_error $trial $targets]
        if {abs($trial_error) >= abs($error)} {
          $inst swapMaster $old
          break
        }
        set means $trial
        set error $trial_error
        lappend moves "[$inst getName] to $to"
        if {abs($error) <= $tolerance} {
          break
        }
      }
    }
  }
  set swaps [llength [lsearch -all -glob $moves "* to ?"]]
  set removed [llength [lsearch -all -glob $moves "removed *"]]
  puts [format "ECO clock trim: %-18s %4d pins %s ps to %s ps (error %+.1f ps), %d swaps, %d removed" \
    $name [llength $leaves] [trim_format $before] [trim_format $means] $error $swaps $removed]
  foreach move $moves {
    puts "ECO clock trim:   $move"
  }
}

# Latest less earliest arrival over pins, one value a scene
proc trim_spread {iterms} {
  set low {}
  set high {}
  foreach iterm $iterms {
    set index 0
    foreach value [trim_pin $iterm] {
      if {[llength $low] <= $index} {
        lappend low $value
        lappend high $value
      } else {
        lset low $index [expr {min([lindex $low $index], $value)}]
        lset high $index [expr {max([lindex $high $index], $value)}]
      }
      incr index
    }
  }
  set spread {}
  foreach a $low b $high {
    lappend spread [expr {$b - $a}]
  }
  return $spread
}

# Lane view latency, the mean of its minimum and maximum tree path
proc trim_lane_latency {scene} {
  set key [string toupper $scene]_LIB_FILES
  if {![info exists ::env($key)]} {
    error "clock trim: no $key for scene $scene"
  }
  set lane_lib ""
  foreach file $::env($key) {
    if {[string match *ucn_lane_*.lib $file]} {
      set lane_lib $file
    }
  }
  if {$lane_lib eq ""} {
    error "clock trim: no lane view in $key"
  }
  set channel [open $lane_lib]
  set text [read $channel]
  close $channel
  set start [string first {pin(core_clk)} $text]
  if {$start < 0} {
    set start [string first {pin("core_clk")} $text]
  }
  if {$start < 0} {
    error "clock trim: no core_clk pin in $lane_lib"
  }
  set section [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type] $section -> value]} {
      error "clock trim: no $type on core_clk in $lane_lib"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

set trim_block [ord::get_db_block]
set trim_tolerance $::env(ECO_CLOCK_TOLERANCE)
puts "ECO clock trim: scenes [join $trim_scenes /], tolerance $trim_tolerance ps"

# Lane branches, matched at the lane pins to the earliest pin of each scene
set lane_pins [dict create]
foreach inst [$trim_block getInsts] {
  if {[[$inst getMaster] getName] eq "ucn_lane" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set lane_pins $index [$inst findITerm core_clk]
  }
}
if {[dict size $lane_pins] != 8} {
  error "clock trim: [dict size $lane_pins] lane clock pins found, 8 expected"
}
set earliest [lrepeat [llength $trim_scenes] 1e9]
dict for {index pin} $lane_pins {
  set position 0
  foreach value [trim_pin $pin] {
    lset earliest $position [expr {min([lindex $earliest $position], $value)}]
    incr position
  }
}
set lane_targets {}
foreach value $earliest {
  lappend lane_targets [expr {$value + $trim_tolerance / 2.0}]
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
  trim_group lane$index [list $pin] $branch $lane_targets [expr {$trim_tolerance / 2.0}]
}

# Target of each scene: the lane registers, the lane's own tree latency
# past the mean pin
set pin_means [trim_mean [dict values $lane_pins]]
set targets {}
foreach scene $trim_scenes mean $pin_means {
  lappend targets [expr {$mean + [trim_lane_latency $scene]}]
}
puts "ECO clock trim: target [trim_format $targets] ps"

# Core_clk taps; the cfg_clk taps follow the divider and are left out
set all_insts [$trim_block getInsts]
set groups {}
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
    lappend groups [list ${trunk}_$index $leaves $insts]
  }
}
set all_leaves {}
foreach group $groups {
  lappend all_leaves {*}[lindex $group 1]
}
set spread_before [trim_spread $all_leaves]
foreach group $groups {
  lassign $group name leaves insts
  trim_group $name $leaves $insts $targets $trim_tolerance
}
puts "ECO clock trim: spread of the taps' registers [trim_format $spread_before] ps before,\
      [trim_format [trim_spread $all_leaves]] ps after"
