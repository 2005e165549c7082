# ============================================================================
# leaves.tcl  Leaf clock buffers moved to the centre of their registers
# ============================================================================

# The tree builder puts a buffer where its branch of the H-tree ends, not
# at the registers that it drives. In run top_route_3, 92 of 266 leaf
# buffers stood more than 15 um from their registers' centre and the
# farthest 70 um; their nets gave clock pin slews up to 102 ps at TT. Where
# the tree builder makes no leaf cluster, a buffer of the last H-tree level
# (clkbuf_4_15_0_trunk_chain_6_3_net in run clean_1, 50 um from its 16
# registers) drives the clock pins directly, with the same effect. Every
# tree buffer that drives only register clock pins and dummy loads, and
# stands farther than TRUNK_LEAF_LIMIT from their centre, is moved there;
# its longer input wire is driven by a stronger buffer of the level above.
# The detailed placement at the end of the tree step legalizes it.

set block [ord::get_db_block]
set limit [expr {$::env(TRUNK_LEAF_LIMIT) * [$block getDbUnitsPerMicron]}]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves 0
set moved 0
set largest 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 40 "Leaves: [$inst getName] drives no net."
  }
  set sx 0
  set sy 0
  set count 0
  set registers 0
  set other 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential]} {
      incr registers
    } elseif {![string match clkload* [$load getName]]} {
      incr other
    }
    lassign [inst_centre $load] x y
    incr sx $x
    incr sy $y
    incr count
  }
  if {!$count} {
    utl::error FLW 41 "Leaves: [$inst getName] drives no load."
  }
  if {!$registers || $other} {
    continue
  }
  incr leaves
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  lassign [inst_centre $inst] x y
  set distance [expr {abs($cx - $x) + abs($cy - $y)}]
  if {$distance <= $limit} {
    continue
  }
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $cx - $x}] [expr {$ly + $cy - $y}]
  incr moved
  set largest [expr {max($largest, $distance / $micron)}]
}
if {!$leaves} {
  utl::error FLW 42 "Leaves: no leaf buffer found."
}
puts [format "Leaves: %d of %d buffers driving registers moved to their loads' centre, the farthest by %.1f um" \
  $moved $leaves $largest]
