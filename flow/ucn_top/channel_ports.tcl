# ============================================================================
# channel_ports.tcl  Port buffers at the spine end of each channel
# ============================================================================

# The south pins stand at the foot of the channels, which take no cells.
# Each south port gets a fixed buffer where its channel opens into the
# spine, and its net is left untouched, so that neither the placer nor a
# repair puts cells into the channel or over a lane. Inputs get their
# buffer before global placement. Outputs keep the flow's port buffer, which
# is moved there after global placement, because the resizer cannot buffer
# a net whose only load is fixed (RSZ-3006). The caller sets
# channel_port_direction to INPUT or OUTPUT.

set block [ord::get_db_block]
set db [ord::get_db]
set data_master  [$db findMaster BUFx4_ASAP7_75t_R]
set clock_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# ============================================================================
# Channels
# ============================================================================

set south_row {}
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ucn_lane" && [regexp {(\d+)$} [$inst getName] -> index] && $index < 4} {
    set box [$inst getBBox]
    lappend south_row [list [um [$box xMin]] [um [$box xMax]]]
    set spine_bottom [expr {max($spine_bottom, [um [$box yMax]])}]
  }
}
if {[llength $south_row] != 4} {
  utl::error FLW 40 "Channel ports: [llength $south_row] lanes in the south row, 4 expected."
}
set south_row [lsort -real -index 0 $south_row]
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [list [lindex $south_row $column 1] [lindex $south_row [expr {$column + 1}] 0]]
}

# Ports by channel, as pins.tcl places them
set channel_ports [dict create 0 {} 1 {} 2 {}]
foreach name {adc_clk rst_core_n rst_adc_n rst_chain_rx_n rst_chain_tx_n test_mode scan_en cfg_phase} {
  dict lappend channel_ports 1 $name
}
for {set bit 64} {$bit < 80} {incr bit} {
  dict lappend channel_ports 1 "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach {channel lanes} {0 {0 1 4 5} 2 {2 3 6 7}} {
  foreach lane $lanes {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      dict lappend channel_ports $channel "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
}

# ============================================================================
# Free sites at each channel's mouth
# ============================================================================

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set window 30.0

proc obstacles {left right bottom top} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top} {
      lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $found
}

proc overlap_end {boxes x y width height} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6 && $y < $y1 - 1e-6 && $y + $height > $y0 + 1e-6} {
      return $x1
    }
  }
  return ""
}

# ============================================================================
# Buffers
# ============================================================================

set placed 0
dict for {channel names} $channel_ports {
  lassign [lindex $channels $channel] channel_left channel_right
  set left  [expr {$site_width * round((($channel_left + $channel_right) / 2 - $window / 2) / $site_width)}]
  set right [expr {$left + $window}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $spine_bottom - 1e-6 && [um [$box xMin]] <= $left && [um [$box xMax]] >= $right} {
      lappend rows [list [um [$box yMin]] [um [$box dy]] [$row getOrient]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set taken [obstacles $left $right $spine_bottom [expr {$spine_bottom + 10.0}]]
  set row_index 0
  set x $left

  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 41 "Channel ports: no port $name."
    }
    if {[$bterm getIoType] ne $::channel_port_direction} {
      continue
    }
    set port_net [$bterm getNet]
    if {$::channel_port_direction eq "INPUT"} {
      set master [expr {$name eq "adc_clk" ? $clock_master : $data_master}]
    } else {
      set drivers {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      set buffer [lindex $drivers 0]
      if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 43 "Channel ports: $name is not driven by one port buffer."
      }
      set master [$buffer getMaster]
    }
    set width [um [$master getWidth]]

    while {1} {
      if {$row_index >= [llength $rows]} {
        utl::error FLW 42 "Channel ports: no room above channel $channel."
      }
      lassign [lindex $rows $row_index] y height orientation
      if {$x + $width > $right + 1e-6} {
        incr row_index
        set x $left
        continue
      }
      set skip [overlap_end $taken $x $y $width $height]
      if {$skip eq ""} {
        break
      }
      set x [expr {$site_width * ceil($skip / $site_width - 1e-6)}]
    }

    set safe [string map {[ _ ] _} $name]
    if {$::channel_port_direction eq "INPUT"} {
      # The loads move to a new net inside the spine
      set buffer [odb::dbInst_create $block $master port_$safe]
      set inner [odb::dbNet_create $block port_${safe}_net]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner
      if {$name eq "adc_clk"} {
        $inner setSigType CLOCK
      }
      $buffer setDoNotTouch 1
    }
    $buffer setOrient $orientation
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus FIRM
    $port_net setDoNotTouch 1
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set x [expr {$x + $width}]
    incr placed
  }
}
# The buffers join the supply nets, which the flow connected before they
# existed. global_connect skips dont_touch instances (ODB-0383), which left
# the supply pins of the south port buffers on no net in run clean_1, so
# their flag is lifted for the connection alone.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach inst $untouched {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 43 "Channel ports: supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net."
    }
  }
}
puts "Channel ports: [string tolower $::channel_port_direction] buffers of $placed ports at the spine end of the channels"
