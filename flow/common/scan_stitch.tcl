# ============================================================================
# scan_stitch.tcl  Stitch scan chains in placement order
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Free scan ports
# ============================================================================

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# True when the net is undriven or driven from a tie cell through buffers
proc scan_constant_net {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set input [$driver getFirstInput]
    if {$input eq "NULL"} {
      return [string match TIE* [[$driver getMaster] getName]]
    }
    if {![string match BUFx* [[$driver getMaster] getName]] || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# A pair is free when scan_in[k] drives nothing and scan_out[k] carries a
# constant, so ports that already reach a hardened block are left alone
set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$out_bterm eq "NULL"} {
    continue
  }
  set in_net [$bterm getNet]
  set out_net [$out_bterm getNet]
  if {[llength [$in_net getITerms]] == 0 && [scan_constant_net $out_net]} {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]

# One clock for each chain, in the order of the free ports
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
if {[llength $chain_clocks] > [llength $free_ports]} {
  utl::error FLW 801 "Scan stitch: [llength $chain_clocks] chains set but [llength $free_ports] free scan port pairs"
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================

# A domain is the sorted list of clocks at the flop's clock pin
set domains [dict create]
set scan_flop_count 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
  set domain [expr {[llength $clocks] ? [join $clocks +] : "none"}]
  dict lappend domains $domain $inst
  incr scan_flop_count
}

dict for {domain flops} $domains {
  if {$domain ni $chain_clocks} {
    utl::error FLW 802 "Scan stitch: [llength $flops] scan flops on $domain, which has no chain"
  }
}
foreach domain [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $domain]]
  if {![dict exists $domains $domain] || [llength [dict get $domains $domain]] < $count} {
    utl::error FLW 803 "Scan stitch: too few scan flops on $domain for $count chains"
  }
}

# ============================================================================
# Chain order
# ============================================================================

proc scan_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc scan_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Flops of one half strip in bands, each band swept in the other direction
# from the one before. The band height sqrt(3A/n) balances the sweeps
# across the strip against the zigzag inside a band.
proc scan_bands {flops downward row_height} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap flop $flops { scan_x $flop }]
  set ys [lmap flop $flops { scan_y $flop }]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max($top - $bottom, $row_height)}]
  set band_height [expr {max($row_height, sqrt(3.0 * $width * $height / [llength $flops]))}]

  set banded {}
  foreach flop $flops x $xs y $ys {
    set band [expr {int(($downward ? $top - $y : $y - $bottom) / $band_height)}]
    lappend banded [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] { lindex $entry 2 }]
}

# Each chain takes a vertical strip of its domain's flops and runs along
# the west half and back along the east half, so that both ends lie at the
# edge of the scan pins (SCAN_PIN_EDGE, north or south).
set pin_edge [expr {[info exists ::env(SCAN_PIN_EDGE)] ? $::env(SCAN_PIN_EDGE) : "north"}]
if {$pin_edge ni {north south}} {
  utl::error FLW 804 "Scan stitch: SCAN_PIN_EDGE is $pin_edge, not north or south"
}
set from_north [expr {$pin_edge eq "north"}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
foreach domain [lsort -unique $chain_clocks] {
  set positions [lsearch -all $chain_clocks $domain]
  set by_x [lmap entry [lsort -integer -index 0 [lmap flop [dict get $domains $domain] { list [scan_x $flop] $flop }]] {
    lindex $entry 1
  }]
  set total [llength $by_x]
  set strips [llength $positions]

  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
    set middle [expr {[llength $members] / 2}]
    set order [concat [scan_bands [lrange $members 0 [expr {$middle - 1}]] $from_north $row_height] \
                      [scan_bands [lrange $members $middle end] [expr {!$from_north}] $row_height]]
    lappend chains [list [lindex $free_ports [lindex $positions $strip]] $domain $order]
  }
}

# ============================================================================
# Stitch
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Tie and buffers behind a scan_out net, removed back to the first net
# that still has other loads
proc scan_remove_constant {net} {
  set port_net $net
  while {[set driver [scan_driver $net]] ne "NULL"} {
    set input [$driver getFirstInput]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]]} {
      return
    }
    set net $upstream
  }
}

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set listing [open $chain_file w]
puts $listing "# Scan chains of $::env(DESIGN_NAME), shifted on the rising edge with scan_en high"
puts $listing "# chain <index> <scan_in> <scan_out> <clock> <flops> <inversions scan_in to scan_out, mod 2>"
puts $listing "# flop <position from scan_in> <inversions scan_in to the flop's state, mod 2> <instance>"

foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain order
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

  set previous $in_net
  set parity 0
  set position 0
  set hops 0
  set body {}
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set se [$flop findITerm SE]
    if {[$se getNet] ne $scan_enable} {
      $se disconnect
      $se connect $scan_enable
    }
    lappend body [format "flop %4d %d %s" $position $parity [string map {\\ {}} [$flop getName]]]

    # An unloaded QN gets a net of its own for the next link
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_link_${index}_$position"]
    }
    if {$position} {
      set hops [expr {$hops + abs([scan_x $flop] - $last_x) + abs([scan_y $flop] - $last_y)}]
    }
    set last_x [scan_x $flop]
    set last_y [scan_y $flop]
    set previous [$qn getNet]
    set parity [expr {1 - $parity}]
    incr position
  }

  # The port keeps its own net, driven from the last QN through a buffer
  scan_remove_constant $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED

  puts $listing [format "chain %d scan_in\[%d\] scan_out\[%d\] %s %d %d" $index $index $index $domain $position $parity]
  puts $listing [join $body "\n"]
  puts [format "Scan chain %2d  %-10s %4d flops  %7.1f um of hops" $index $domain $position [ord::dbu_to_microns $hops]]
}
close $listing

# New buffers take the supply rules stored with the grid
global_connect

puts "Scan stitch: $scan_flop_count scan flops on [llength $chains] chains, listed in $chain_file"
