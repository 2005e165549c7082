# ============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive, keeping its instance
# name. SE goes to scan_en. SI is tied to the flop's own D net, so the flop
# holds its function in both modes until the chains are stitched after
# global placement.
#
# Synchronizer stages stay plain flops, because a chain that ends on a
# first stage breaks the crossing rules. A first stage is a flop whose D is
# driven, through buffers and inverters only, by a flop of another clock.
# The flop that it feeds in the same way is its second stage. Flops with an
# asynchronous reset (DFFASRHQN) have no scan twin and are left alone.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clocks by register
set register_clocks [dict create]
set register_cells [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  dict set register_clocks [get_full_name [$pin instance]] [lsort $clocks]
  dict set register_cells [get_full_name [$pin instance]] [$pin instance]
}

# STA names carry no escapes, database names do
proc scan_swap_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Flop behind the D pin, through buffers and inverters
proc scan_swap_source_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
      return NULL
    }
    set net [[$driver getFirstInput] getNet]
  }
  return NULL
}

# Synchronizer stages
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set first_stages [dict create]
foreach inst $plain_flops {
  set source [scan_swap_source_flop $inst]
  if {$source eq "NULL"} {
    continue
  }
  set name [scan_swap_name $inst]
  set source_name [scan_swap_name $source]
  if {![dict exists $register_clocks $name] || ![dict exists $register_clocks $source_name]} {
    continue
  }
  set own [dict get $register_clocks $name]
  set foreign 1
  foreach clock [dict get $register_clocks $source_name] {
    if {$clock in $own} {
      set foreign 0
    }
  }
  if {$foreign} {
    dict set first_stages [$inst getName] 1
  }
}

set synchronizer_stages $first_stages
foreach inst $plain_flops {
  set source [scan_swap_source_flop $inst]
  if {$source ne "NULL" && [dict exists $first_stages [$source getName]]} {
    dict set synchronizer_stages [$inst getName] 1
  }
}

# Exceptions on a deleted flop are kept with an empty point list, which
# write_sdc cannot express. They are removed here and read again after the
# swap, when the same names find the scan flops.
set scan_cells {}
foreach inst $plain_flops {
  if {![dict exists $synchronizer_stages [$inst getName]]} {
    set name [scan_swap_name $inst]
    if {[dict exists $register_cells $name]} {
      lappend scan_cells [dict get $register_cells $name]
    }
  }
}
unset_path_exceptions -from $scan_cells
unset_path_exceptions -to $scan_cells

# Swap
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  if {[dict exists $synchronizer_stages $name]} {
    continue
  }
  regexp {DFFHQNx(\d)_ASAP7_75t_(\w+)} [[$inst getMaster] getName] -> drive flavour
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]

  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SI] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [dict size $synchronizer_stages] synchronizer stages kept plain"
foreach name [lsort [dict keys $synchronizer_stages]] {
  puts "  kept $name"
}

read_sdc $::env(RESULTS_DIR)/1_synth.sdc
