# ============================================================================
# design_report.tcl  Vt share, utilization and channel figures
# ============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

report_open design

set slvt_limit    32.0
set channel_limit 12.0

# ============================================================================
# Inputs
# ============================================================================

set corner -
set mode -
if {[catch {
  set corner [require_choice CORNER {SS FF}]
  set mode [require_choice MODE {func shift}]
  set odb [require_file ODB]
  require_file FLOW_HOME
  read_corner_libraries $corner
  read_db $odb
} message]} {
  set ::required_sections {}
  failure inputs $message
  report_close $corner $mode
}

set block [ord::get_db_block]
set level [$block getName]
info_line "database $odb, level $level, $corner libraries"
info_line "figures are structural and the same in func and shift"

if {$level eq "ucn_lane"} {
  set ::required_sections {cells flops area}
} elseif {$level eq "ucn_top"} {
  set ::required_sections {cells area channels}
  if {[catch {set lane_figures [read_lane_figures [require_file LANE_FIGURES]]} message]} {
    failure lane_figures $message
    report_close $corner $mode
  }
} else {
  set ::required_sections {cells}
  failure level "unknown block $level"
  report_close $corner $mode
}

proc um2 {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# Overlap of a box with a region {x_min y_min x_max y_max}, in dbu2
proc overlap {box region} {
  lassign $region x_min y_min x_max y_max
  set width [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
  set height [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# The channel that holds a cell's centre, or nothing
proc channel_at {box channels} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name region} $channels {
    lassign $region x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return $name
    }
  }
  return ""
}

# Logic cells of this level, without blocks, memories, taps and fillers
set logic_cells {}
set tap_cells {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  switch [physical_kind $master] {
    tap     { lappend tap_cells $inst }
    filler  {}
    default { lappend logic_cells $inst }
  }
}

# ============================================================================
# Cells by threshold voltage
# ============================================================================

run_section cells {
  set flavours [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach inst $logic_cells {
    set name [[$inst getMaster] getName]
    if {[string match *_SL $name]} {
      dict incr flavours SLVT
    } elseif {[string match *_L $name]} {
      dict incr flavours LVT
    } elseif {[string match *_R $name]} {
      dict incr flavours RVT
    } else {
      dict incr flavours other
    }
  }
  set cells [llength $logic_cells]
  if {$cells == 0} {
    error "no logic cells"
  }
  set prefix [expr {$level eq "ucn_lane" ? "lane" : "top"}]
  figure ${prefix}_cells $cells cells
  dict for {flavour count} $flavours {
    figure ${prefix}_[string tolower $flavour]_cells $count cells
  }
  if {[dict get $flavours other]} {
    failure ${prefix}_other_cells "[dict get $flavours other] cells of no known Vt flavour"
  }
  set slvt [dict get $flavours SLVT]
  judge ${prefix}_slvt_share [expr {100.0 * $slvt / $cells}] % <= $slvt_limit

  # The block counts every lane copy with the top's own cells
  if {$level eq "ucn_top"} {
    set lane_count 0
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq "ucn_lane"} {
        incr lane_count
      }
    }
    figure lane_copies $lane_count copies
    if {$lane_count != 8} {
      failure lane_copies "$lane_count lane copies, 8 planned"
    }
    set block_cells [expr {$cells + $lane_count * [lane_figure $lane_figures lane_cells]}]
    set block_slvt [expr {$slvt + $lane_count * [lane_figure $lane_figures lane_slvt_cells]}]
    figure block_cells $block_cells cells
    figure block_slvt_cells $block_slvt cells
    judge block_slvt_share [expr {100.0 * $block_slvt / $block_cells}] % <= $slvt_limit
  }
}

# ============================================================================
# Lane flops by clock
# ============================================================================

# The top counts the lane's core_clk flops behind each lane gate, so they
# are taken here from the lane database.
if {$level eq "ucn_lane"} {
  run_section flops {
    set roots [dict create]
    foreach inst [all_registers -edge_triggered -cells] {
      set db_inst [sta::sta_to_db_inst $inst]
      set clock_pins {}
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend clock_pins $iterm
        }
      }
      if {[llength $clock_pins] != 1} {
        error "register [$db_inst getName] has no single CLK pin"
      }
      lassign [clock_root [lindex $clock_pins 0]] kind name
      dict incr roots "$kind $name"
    }
    set core_flops [expr {[dict exists $roots "port core_clk"] ? [dict get $roots "port core_clk"] : 0}]
    set adc_flops [expr {[dict exists $roots "port adc_clk"] ? [dict get $roots "port adc_clk"] : 0}]
    figure lane_core_clk_flops $core_flops flops
    figure lane_adc_clk_flops $adc_flops flops
    dict for {root count} $roots {
      if {$root ni {"port core_clk" "port adc_clk"}} {
        failure lane_flop_clock "$count flops clocked from $root"
      }
    }
    if {$core_flops == 0} {
      failure lane_core_clk_flops "no flop traced to core_clk"
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

set core [$block getCoreArea]

run_section area {
  set unplaced 0
  foreach inst $logic_cells {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced logic cells are not placed"
  }

  set logic_area 0.0
  foreach inst $logic_cells {
    set logic_area [expr {$logic_area + [box_area [$inst getBBox]]}]
  }
  set tap_area 0.0
  foreach inst $tap_cells {
    set tap_area [expr {$tap_area + [box_area [$inst getBBox]]}]
  }

  if {$level eq "ucn_lane"} {
    set core_area [box_area $core]
    figure lane_core_area [um2 $core_area] um2
    figure lane_utilization [expr {100.0 * $logic_area / $core_area}] %
    figure lane_utilization_with_taps [expr {100.0 * ($logic_area + $tap_area) / $core_area}] %
    return
  }

  # Keep-out at the south-east corner, from its placement blockage
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![info exists keepout]} {
    error "no keep-out blockage at the south-east corner"
  }
  lassign $keepout strip_left - - keepout_top

  # Lane rows and the spine between them
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set macro_area 0.0
  foreach inst $blocks {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [box_area $box]}]
    if {[[$inst getMaster] getName] ne "ucn_lane"} {
      continue
    }
    if {[$box yMin] < $middle} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }

  set core_free [expr {[box_area $core] - [overlap $core $keepout]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
  }
  figure core_area_outside_keepout [um2 $core_free] um2
  figure core_utilization [expr {100.0 * ($logic_area + $macro_area) / $core_free}] %
  figure top_row_utilization [expr {100.0 * $logic_area / $row_area}] %

  set regions [dict create \
    spine [list [$die xMin] $spine_bottom $strip_left $spine_top] \
    strip [list $strip_left $keepout_top [$die xMax] [$die yMax]]]
  dict for {name region} $regions {
    set cell_area 0.0
    foreach inst $logic_cells {
      set cell_area [expr {$cell_area + [overlap [$inst getBBox] $region]}]
    }
    set region_rows 0.0
    foreach row [$block getRows] {
      set region_rows [expr {$region_rows + [overlap [$row getBBox] $region]}]
    }
    if {$region_rows == 0} {
      error "no rows in the $name"
    }
    figure ${name}_utilization [expr {100.0 * $cell_area / $region_rows}] %
  }
  figure lane_utilization [lane_figure $lane_figures lane_utilization] %

  set inside_keepout 0
  foreach inst $logic_cells {
    if {[overlap [$inst getBBox] $keepout] > 0} {
      incr inside_keepout
    }
  }
  figure keepout_cells $inside_keepout cells
}

# ============================================================================
# Channels between lane columns
# ============================================================================

if {$level eq "ucn_top"} {
  run_section channels {
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows [dict create south {} north {}]
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq "ucn_lane"} {
        set box [$inst getBBox]
        set row [expr {[$box yMin] < $middle ? "south" : "north"}]
        dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    # The strip starts at the keep-out's west edge
    set strip_left ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]} {
        set strip_left [$box xMin]
      }
    }
    if {$strip_left eq ""} {
      error "no keep-out blockage at the south-east corner"
    }

    set channels [dict create]
    dict for {row lanes} $rows {
      if {[llength $lanes] != 4} {
        error "[llength $lanes] lanes in the $row row, 4 planned"
      }
      set lanes [lsort -integer -index 0 $lanes]
      for {set column 0} {$column < 3} {incr column} {
        lassign [lindex $lanes $column] - west_bottom west_right west_top
        lassign [lindex $lanes [expr {$column + 1}]] east_left east_bottom - east_top
        set width [um [expr {$east_left - $west_right}]]
        judge channel_${row}_$column $width um <= $channel_limit
        dict set channels ${row}_$column [list $west_right [expr {max($west_bottom, $east_bottom)}] \
                                               $east_left [expr {min($west_top, $east_top)}]]
      }
      lassign [lindex $lanes 3] - west_bottom west_right west_top
      judge channel_${row}_strip [um [expr {$strip_left - $west_right}]] um <= $channel_limit
      dict set channels ${row}_strip [list $west_right $west_bottom $strip_left $west_top]
    }

    set logic_count 0
    set logic_area 0.0
    set examples {}
    set per_channel [dict map {name region} $channels { set count 0 }]
    foreach inst $logic_cells {
      set name [channel_at [$inst getBBox] $channels]
      if {$name ne ""} {
        incr logic_count
        dict incr per_channel $name
        set logic_area [expr {$logic_area + [box_area [$inst getBBox]]}]
        if {[llength $examples] < 5} {
          lappend examples [$inst getName]
        }
      }
    }
    set tap_count 0
    foreach inst $tap_cells {
      if {[channel_at [$inst getBBox] $channels] ne ""} {
        incr tap_count
      }
    }
    dict for {name count} $per_channel {
      figure channel_${name}_cells $count cells
    }
    figure channel_cell_area [um2 $logic_area] um2
    figure channel_tap_cells $tap_count cells
    judge channel_cells $logic_count cells <= 0
    if {[llength $examples]} {
      info_line "channel cells include [join $examples {, }]"
    }
  }
}

report_close $corner $mode
