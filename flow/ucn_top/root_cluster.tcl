# ============================================================================
# root_cluster.tcl  Root cluster fixed at the middle of the spine
# ============================================================================

# The divider, the regional gates and their enable registers are placed by
# hand above the centre channel that brings core_clk, so that every lane
# branch starts from one point. Each enable register stands beside its
# gate. This runs after the taps are in, whose sites are skipped. The cells
# are fixed through global placement and released after it (place_repair),
# so that legalization can make room for cells that repair enlarges.
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Spine and centre channel from the lane outlines
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ucn_lane" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index [$inst getBBox]
  }
}
if {[dict size $lanes] != 8} {
  utl::error FLW 10 "Root cluster: [dict size $lanes] lanes placed, 8 expected."
}
set centre_x     [expr {([um [[dict get $lanes 1] xMax]] + [um [[dict get $lanes 2] xMin]]) / 2}]
set spine_bottom [um [[dict get $lanes 0] yMax]]
set spine_top    [um [[dict get $lanes 4] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

set site_width  [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set root_width  $::env(TOP_ROOT_WIDTH)
set root_left   [expr {$site_width * round(($centre_x - $root_width / 2) / $site_width)}]
set root_right  [expr {$root_left + $root_width}]

# Gate k, then enable k, then the divider and the rest
set root_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_root_cluster/* $name]} {
    continue
  }
  if {[regexp {g_gate\[(\d+)\]} $name -> index]} {
    set key [format "%02d0" $index]
  } elseif {[regexp {gate_enable\[(\d+)\]} $name -> index]} {
    set key [format "%02d1" $index]
  } else {
    set key "99 $name"
  }
  lappend root_cells [list $key $inst]
}
if {![llength $root_cells]} {
  utl::error FLW 11 "Root cluster: no cells found."
}
set root_cells [lmap entry [lsort -index 0 $root_cells] { lindex $entry 1 }]

# Fixed cells already in the rows, the taps. ORFS sources this file inside
# a procedure, so the list is global.
set ::root_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $root_left && [um [$box xMin]] < $root_right} {
      lappend ::root_obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
proc blocked {x y width height} {
  foreach box $::root_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6 && $y < $y1 - 1e-6 && $y + $height > $y0 + 1e-6} {
      return $x1
    }
  }
  return ""
}

# Rows from the middle of the spine upward, filled from the west
set root_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $spine_middle - 1e-6 && [um [$box yMax]] <= $spine_top + 1e-6 \
      && [um [$box xMin]] <= $root_left && [um [$box xMax]] >= $root_right} {
    lappend root_rows [list [um [$box yMin]] [um [$box dy]] [$row getOrient]]
  }
}
set root_rows [lsort -real -index 0 $root_rows]

set row_index 0
set x $root_left
foreach inst $root_cells {
  set width [um [[$inst getMaster] getWidth]]
  while 1 {
    if {$row_index >= [llength $root_rows]} {
      utl::error FLW 12 "Root cluster: no room in $root_width um of rows above the spine middle."
    }
    lassign [lindex $root_rows $row_index] y height orientation
    if {$x + $width > $root_right + 1e-6} {
      incr row_index
      set x $root_left
      continue
    }
    set skip [blocked $x $y $width $height]
    if {$skip eq ""} {
      break
    }
    set x [expr {$site_width * ceil($skip / $site_width - 1e-6)}]
  }
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::root_obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set x [expr {$x + $width}]
}
puts [format "Root cluster: %d cells in %d rows of %.2f um from %.3f %.3f" [llength $root_cells] \
  [expr {$row_index + 1}] $root_width $root_left [lindex $root_rows 0 0]]
