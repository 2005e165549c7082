# ============================================================================
# trunk.tcl  Planned core_clk trunk ahead of the tree builder
# ============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share is global
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set ::trunk_step   $::env(TRUNK_SPACING)
set ::trunk_count  0
set row_height   [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc trunk_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Placement repair buffers some clock nets as if they were data. Those
# buffers are removed again, so that the trunk and the tree builder start
# from the original sinks.
proc trunk_flatten {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        utl::error FLW 26 "Trunk: inverter [$inst getName] on clock net [$net getName]."
      }
      if {![string match BUF* $master] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach sink [$output getITerms] {
        if {[$sink getInst] ne $inst} {
          $sink disconnect
          $sink connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

proc trunk_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# One buffer on a new net, placed at x y. The buffer takes its input from
# the net given and drives the new net, which is returned.
proc trunk_buffer {name input_net x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $output_net
}

# Buffers along an L-shaped path, first along x and then along y, one at
# the start beside the source, the others at most one step apart and the
# last one at the end. The sinks move to the last net.
proc trunk_route {name net sinks path} {
  set points {}
  set length 0.0
  foreach {x0 y0} [lrange $path 0 1] {}
  foreach {x y} [lrange $path 2 end] {
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    lappend points [list $x0 $y0 $x $y]
    set x0 $x
    set y0 $y
  }
  set stages [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set driven $net
  for {set stage 1} {$stage <= $stages + 1} {incr stage} {
    set distance [expr {$length * ($stage - 1) / $stages}]
    foreach segment $points {
      lassign $segment xa ya xb yb
      set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$distance <= $span + 1e-6} {
        set fraction [expr {$span > 0 ? $distance / $span : 1.0}]
        set x [expr {$xa + $fraction * ($xb - $xa)}]
        set y [expr {$ya + $fraction * ($yb - $ya)}]
        break
      }
      set distance [expr {$distance - $span}]
    }
    lassign [trunk_clear_point $points $x $y] x y
    set driven [trunk_buffer "${name}_$stage" $driven $x $y]
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $driven
  }
  puts [format "  %-14s %2d buffers over %6.1f um to %d sinks" $name [expr {$stages + 1}] $length [llength $sinks]]
  return $driven
}

# A stage point that falls on a memory or its halo moves back along the
# path until it is clear, since no row lies under a memory
proc trunk_clear_point {segments x y} {
  set blocked [trunk_memory_at $x $y]
  if {$blocked eq ""} {
    return [list $x $y]
  }
  set path {}
  foreach segment $segments {
    lassign $segment xa ya xb yb
    set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
    for {set step 0} {$step <= int($span)} {incr step} {
      set fraction [expr {$span > 0 ? double($step) / $span : 0.0}]
      lappend path [list [expr {$xa + $fraction * ($xb - $xa)}] [expr {$ya + $fraction * ($yb - $ya)}]]
    }
  }
  set nearest ""
  set best 1e9
  foreach point $path {
    lassign $point px py
    if {[trunk_memory_at $px $py] ne ""} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 28 "Trunk: no clear point near $x $y."
  }
  return $nearest
}

proc trunk_memory_at {x y} {
  foreach box $::trunk_memories {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

set ::trunk_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ucn_lane"} {
    set box [$inst getBBox]
    set halo 2.5
    lappend ::trunk_memories [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}

# Sinks split into taps by k-means on their clock pins, as few as keep
# every tap within its radius and size, each tap grown into its own tree
proc trunk_taps {sinks radius size} {
  set points [lmap sink $sinks { trunk_xy $sink }]
  set count [llength $points]
  for {set taps [expr {max(1, int(ceil(double($count) / $size)))}]} {$taps <= 16} {incr taps} {
    # Seeds spread along x, where the groups are long
    set order [lsort -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $taps} {incr k} {
      lappend centres [lindex $order [expr {int(($k + 0.5) * $count / $taps)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
      set members [lrepeat $taps {}]
      set index 0
      foreach point $points {
        lassign $point x y
        set best 0
        set best_distance 1e18
        set k 0
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $k
          }
          incr k
        }
        lset members $best [concat [lindex $members $best] $index]
        incr index
      }
      set centres [lmap group $members centre $centres {
        if {![llength $group]} { set centre } else {
          set sx 0.0
          set sy 0.0
          foreach index $group {
            lassign [lindex $points $index] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
          }
          list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        }
      }]
    }
    # Every tap's 90th percentile distance within the radius
    set fits 1
    foreach group $members centre $centres {
      lassign $centre cx cy
      set distances [lsort -real [lmap index $group {
        lassign [lindex $points $index] x y
        expr {abs($x - $cx) + abs($y - $cy)}
      }]]
      if {[llength $distances] && [lindex $distances [expr {int(0.9 * ([llength $distances] - 1))}]] > $radius} {
        set fits 0
      }
    }
    if {$fits || $taps == 16} {
      break
    }
  }
  set result {}
  foreach group $members {
    if {[llength $group]} {
      lappend result [lmap index $group { lindex $sinks $index }]
    }
  }
  return $result
}

proc trunk_centroid {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [trunk_xy $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $sinks]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

puts "Clock trunk"

# ============================================================================
# Root cluster
# ============================================================================

set root_cells [trunk_inst u_root_cluster/*]
if {![llength $root_cells]} {
  utl::error FLW 20 "Trunk: no root cluster cells."
}
set xs {}
set ys {}
foreach inst $root_cells {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set root_x [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
set root_y [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

set gates [dict create]
foreach inst [trunk_inst u_root_cluster/g_gate*u_icg] {
  if {![regexp {g_gate\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    utl::error FLW 21 "Trunk: cannot read the gate index of [$inst getName]."
  }
  dict set gates $index $inst
}
if {[dict size $gates] != 10} {
  utl::error FLW 22 "Trunk: [dict size $gates] regional gates found, 10 expected."
}
set divider {}
foreach inst [trunk_inst u_root_cluster/divide*] {
  if {[[$inst getMaster] isSequential]} {
    lappend divider $inst
  }
}
set cfg_mux [trunk_inst u_root_cluster/u_cfg_mux/u_mux]
if {[llength $divider] != 1 || [llength $cfg_mux] != 1} {
  utl::error FLW 23 "Trunk: divider or cfg_clk mux not found."
}

# The divider's output also feeds the cfg_phase logic. That load is moved
# behind a buffer of its own, so that hold repair can pad the data path
# without touching the clock net.
set divide_net [[$cfg_mux findITerm B1] getNet]
set data_loads {}
foreach iterm [$divide_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $cfg_mux} {
    lappend data_loads $iterm
  }
}
if {[llength $data_loads]} {
  set data_net [odb::dbNet_create $block divide_data]
  set data_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] divide_data_buffer]
  [$data_buffer findITerm A] connect $divide_net
  [$data_buffer findITerm Y] connect $data_net
  foreach iterm $data_loads {
    $iterm disconnect
    $iterm connect $data_net
  }
  $data_buffer setLocation {*}[[[lindex $data_loads 0] getInst] getLocation]
  $data_buffer setPlacementStatus PLACED
}

# ============================================================================
# Feed from the core_clk pin up the centre channel
# ============================================================================

set flattened 0
foreach port {core_clk adc_clk chain_rx_clk chain_tx_clk} {
  incr flattened [trunk_flatten [[$block findBTerm $port] getNet]]
}
dict for {index gate} $gates {
  incr flattened [trunk_flatten [[$gate findITerm GCLK] getNet]]
}
incr flattened [trunk_flatten [[$cfg_mux findITerm Y] getNet]]
puts "  $flattened repair buffers removed from clock nets"

set port_net [[$block findBTerm core_clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set port_y [um [$pin_box yMax]]

# The root net feeds only the gates, the divider and the mux. Every other
# core_clk flop sits on the ungated branch, which is balanced to the lanes,
# so the enable registers launch at full insertion delay.
set root_sinks {}
set ungated_sinks {}
set root_pins [list [$divider findITerm CLK] [$cfg_mux findITerm A1]]
dict for {index gate} $gates {
  lappend root_pins [$gate findITerm CLK]
}
foreach sink [trunk_sinks $port_net] {
  if {$sink in $root_pins} {
    lappend root_sinks $sink
  } else {
    lappend ungated_sinks $sink
  }
}
if {[llength $root_sinks] != 12} {
  utl::error FLW 24 "Trunk: [llength $root_sinks] of the 12 root pins are on the core_clk net."
}
# The feed runs up the centre channel as bare wire, since the channels hold
# no cells, and is buffered once at the root
set root_net [trunk_buffer trunk_feed_1 $port_net $root_x $root_y]
foreach sink $root_sinks {
  $sink disconnect
  $sink connect $root_net
}
puts [format "  %-14s  1 buffer after %6.1f um of channel to %d sinks" trunk_feed \
  [expr {abs($root_y - $port_y) + abs($root_x - $port_x)}] [llength $root_sinks]]

# The eight lane gates share one buffer of their own at the root. The delay
# that balances the lanes to the other groups goes there, ahead of the
# gates, so that the part of each branch that is not shared stays short and
# its derate small.
set lane_root [trunk_buffer trunk_lane_root $root_net $root_x $root_y]
dict for {index gate} $gates {
  if {$index < 8} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $lane_root
  }
}

# ============================================================================
# Lane branches
# ============================================================================

# Every branch has the same two buffers: one beside its gate and one at the
# node of its half of the H, which drives the lane's pin. The nodes lie
# midway between the two columns of each half, so that the eight routes have
# the same length.
set lane_pins [dict create]
dict for {index gate} $gates {
  if {$index > 7} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set sinks [trunk_sinks $net]
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getInst] getMaster] ne [$db findMaster ucn_lane]} {
    utl::error FLW 25 "Trunk: gate $index does not drive exactly one lane clock pin."
  }
  dict set lane_pins $index [lindex $sinks 0]
}

# The lane branches use the regular-Vt buffer, which brings the lane
# registers to the plan's arrival, and the long regional trunks the low-Vt
# one, so that they reach the strip about as early
set lane_master [$db findMaster $::env(TRUNK_LANE_BUFFER)]

set column_x [dict create]
dict for {index pin} $lane_pins {
  lassign [trunk_xy $pin] x y
  dict lappend column_x [expr {$index % 4}] $x
}
set west_node [expr {([tcl::mathfunc::max {*}[dict get $column_x 0]] + [tcl::mathfunc::max {*}[dict get $column_x 1]]) / 2}]
set east_node [expr {([tcl::mathfunc::max {*}[dict get $column_x 2]] + [tcl::mathfunc::max {*}[dict get $column_x 3]]) / 2}]

dict for {index pin} $lane_pins {
  set gate [dict get $gates $index]
  lassign [trunk_xy $pin] pin_x pin_y
  set node_x [expr {$index % 4 < 2 ? $west_node : $east_node}]
  set offset [expr {($index < 4 ? -1 : 1) * $row_height}]
  lassign [trunk_xy [$gate findITerm GCLK]] gate_x gate_y

  set net [[$gate findITerm GCLK] getNet]
  set near [trunk_buffer trunk_lane${index}_1 $net $gate_x [expr {$gate_y + $offset}] $lane_master]
  set last [trunk_buffer trunk_lane${index}_2 $near $node_x [expr {$root_y + $offset}] $lane_master]
  $pin disconnect
  $pin connect $last
  puts [format "  %-14s  2 buffers over %6.1f um to u_lane%d" trunk_lane$index \
    [expr {abs($node_x - $gate_x) + abs($pin_x - $node_x) + abs($pin_y - $root_y)}] $index]
}

# ============================================================================
# Regional trunks
# ============================================================================

# The Gram, chain and register clocks and the ungated branch run east along
# the spine and then north or south to their logic. Each group is split into
# taps, with a trunk of its own from the root to each tap, so that the
# chain gate's lane-sum flops in the spine and chain path flops in the strip
# get trees of their own. The tree builder grows each leaf tree from the
# tap's last buffer.
# The Gram and chain gates each drive a trunk to every tap of their region,
# and take a stronger gate cell than the lane gates
foreach index {8 9} {
  [dict get $gates $index] swapMaster [$db findMaster $::env(TRUNK_REGION_GATE)]
}

set leaf_nets {}
set regional [list \
  trunk_gram    [[[dict get $gates 8] findITerm GCLK] getNet] \
  trunk_chain   [[[dict get $gates 9] findITerm GCLK] getNet] \
  trunk_cfg     [[$cfg_mux findITerm Y] getNet] \
  trunk_ungated $root_net]
foreach {name net} $regional {
  if {$name eq "trunk_ungated"} {
    set sinks $ungated_sinks
  } else {
    set sinks [trunk_sinks $net]
  }

  # Memories are kept off the leaf trees, where the tree builder would give
  # them a tree of their own, clocked well before the registers. Each gets
  # a trunk that ends beside its clock pin.
  set registers {}
  set memories {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend memories $sink
    } else {
      lappend registers $sink
    }
  }

  set index 0
  foreach tap [trunk_taps $registers $::env(TRUNK_TAP_RADIUS) $::env(TRUNK_TAP_SIZE)] {
    lassign [trunk_centroid $tap] end_x end_y
    lappend leaf_nets [[trunk_route ${name}_$index $net $tap [list $root_x $root_y $end_x $root_y $end_x $end_y]] getName]
    incr index
  }
  foreach memory $memories {
    lassign [trunk_xy $memory] end_x end_y
    trunk_route ${name}_$index $net [list $memory] [list $root_x $root_y $end_x $root_y $end_x $end_y]
    incr index
  }
}

# ============================================================================
# Tree builder
# ============================================================================

# Only the leaf nets and the other clocks' pin nets get a tree. The trunk
# nets above are left as built.
foreach port {chain_rx_clk chain_tx_clk} {
  lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
}

# adc_clk starts from its port buffer at the spine end of the centre channel
set adc_buffer [$block findInst port_adc_clk]
if {$adc_buffer eq "NULL"} {
  utl::error FLW 27 "Trunk: no port buffer on adc_clk."
}
lappend leaf_nets [[[$adc_buffer findITerm Y] getNet] getName]
# Leaf clusters of at most 16 flops within 20 um load a leaf buffer with
# about 10 fF of clock pins and 15 fF of wire. The tree builder's defaults
# are 20 sinks within 50 um. Each lane's adc_clk pin gets a buffer of its
# own, since clusters of lane pins spanned up to 188 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 -macro_clustering_size 1 -macro_clustering_max_diameter 5 \
  -buf_list $::env(TRUNK_TREE_BUFFERS) -root_buf $::env(TRUNK_BUFFER) \
  -repair_clock_nets -clk_nets $leaf_nets]
puts "  $::trunk_count trunk buffers, trees on: $leaf_nets"
set_wire_rc -clock -layer M5

# The tree builder merges the lane rows and their channel blockages into
# one obstruction, and can move a tree buffer to its far edge, 94 um from
# the spine where its flops stand and beyond the legalizer's default reach
# of 100 rows (27 um). The legalizer in this step therefore reaches 108 um
# up and down, and 27 um sideways as by default.
if {[info commands ucn_detailed_placement] eq ""} {
  rename detailed_placement ucn_detailed_placement
  proc detailed_placement {args} {
    ucn_detailed_placement -max_displacement {27 108} {*}$args
  }
}
