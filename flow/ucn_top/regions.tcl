# ============================================================================
# regions.tcl  Spine and strip utilization after placement
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [$die xMax]
set die_top [$die yMax]

proc overlap {box region} {
  lassign $region x_min y_min x_max y_max
  set width [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
  set height [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Spine between the lane rows, from the west edge to the strip
set spine_bottom 0
set spine_top $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ucn_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $die_top / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0 && [$box xMax] == $die_right} {
    set keepout [list [$box xMin] 0 [$box xMax] [$box yMax]]
  }
}
if {![info exists keepout]} {
  utl::error FLW 6 "No keep-out blockage at the south-east corner."
}
lassign $keepout strip_left - - keepout_top

set regions [dict create \
  spine    [list 0 $spine_bottom $strip_left $spine_top] \
  strip    [list $strip_left $keepout_top $die_right $die_top] \
  keep-out $keepout]

# Cell area and row area in each region
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts "Region utilization"
puts [format "  %-10s %10s %10s %8s %8s" region cells_um2 rows_um2 util cells]
dict for {name region} $regions {
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [overlap [$inst getBBox] $region]
    if {$area > 0} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $region]}]
  }
  set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts [format "  %-10s %10.1f %10.1f %7.1f%% %8d" $name \
    [expr {$cell_area / $dbu2}] [expr {$row_area / $dbu2}] $utilization $cell_count]
}

# ============================================================================
# core_clk setup at the slow corner
# ============================================================================

set failing [find_timing_paths -path_delay max -scenes slow -path_group core_clk \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set worst 0.0
set total 0.0
foreach path $failing {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
}
puts [format "core_clk setup at slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $worst $total [llength $failing]]
report_checks -path_delay max -scenes slow -path_group core_clk -fields {fanout capacitance slew} -digits 1
