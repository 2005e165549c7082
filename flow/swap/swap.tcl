# ============================================================================
# swap.tcl  Setup repair of the routed top by threshold swaps alone
# ============================================================================
#
# The ECO's setup repair is judged on estimated parasitics for the nets it
# changes, and its incremental routing can take a few ps back. This session
# reads the routed ECO database with its extraction at the slow corner in
# the functional mode, and swaps RVT combinational cells on paths under
# SWAP_SETUP_MARGIN ps of setup slack to their LVT twins. A twin has the same
# footprint and pins, so no cell moves and no wire changes. Each pass takes,
# on each such path, the RVT cell with the largest delay that is not on a
# hold-critical path at the fast corner (guard.tcl and flat_swap.tcl, both
# modes). Sequential cells, clock gates and buffers of the clock network are
# never swapped. Before its own passes the session makes the swaps that the
# flat session chose (flat_swap.tcl, SWAP_FLAT_EDITS), so that the paths
# across a lane boundary also meet the flat timing check. The session fails
# when the margin is not reached and setup is still negative.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {SWAP_DB SWAP_SPEF SWAP_SDC SWAP_GUARDS SWAP_FLAT_EDITS} {
  foreach file $::env($name) {
    if {![file exists $file]} {
      error "$name $file does not exist"
    }
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner per session, not $::env(CORNERS)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SWAP_DB)
log_cmd read_spef $::env(SWAP_SPEF)

set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

set ::clock_tree_built 1
log_cmd read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(SWAP_SETUP_MARGIN)

set guarded [dict create]
foreach file $::env(SWAP_GUARDS) {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set guarded [string map {\\ {}} $name] 1
    }
  }
  close $channel
}
puts "SWAP [dict size $guarded] instances guarded"

# The LVT twin of a combinational RVT cell, or ""
proc swap_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)R$} $name -> stem]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|TIE|DECAP|FILLER|TAP)} $name]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}L]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc swap_report {when} {
  puts [format "SWAP %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints) at %s" \
          $when [worst_slack -max] [sta::endpoint_violation_count max] \
          [worst_slack -min] [sta::endpoint_violation_count min] $::env(CORNERS)]
}

swap_report before
set swaps {}

# The flat session's swaps, by name with escapes removed
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set channel [open $::env(SWAP_FLAT_EDITS)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "unparsed line in $::env(SWAP_FLAT_EDITS): $line"
  }
  lassign $line name old new
  if {![dict exists $instances $name]} {
    error "flat swap: no instance $name in the database"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] ne $old || [swap_twin $inst] eq ""
      || [[swap_twin $inst] getName] ne $new || [$inst isDoNotTouch]} {
    error "flat swap: $name is [[$inst getMaster] getName], not a free $old with twin $new"
  }
  $inst swapMaster [swap_twin $inst]
  lappend swaps "[$inst getName] $old $new"
}
close $channel
swap_report "[llength $swaps] swaps of the flat session"
for {set pass 1} {$pass <= 20 && [worst_slack -max] < $margin} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set chosen [dict create]
  foreach path $paths {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst "NULL"
      if {$previous ne "" && [get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
        set inst [sta::sta_to_db_inst [$pin instance]]
      }
      if {$inst ne "NULL" && ![dict exists $guarded [string map {\\ {}} [$inst getName]]]
          && ![dict exists $chosen [$inst getName]]} {
        if {![$inst isDoNotTouch] && [swap_twin $inst] ne ""} {
          set delay [expr {$arrival - $previous}]
          if {$delay > $best_delay} {
            set best $inst
            set best_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set chosen [$best getName] $best
    }
  }
  if {![dict size $chosen]} {
    puts "SWAP pass $pass: no cell left to swap on [llength $paths] paths"
    break
  }
  dict for {name inst} $chosen {
    set old [[$inst getMaster] getName]
    $inst swapMaster [swap_twin $inst]
    lappend swaps "$name $old [[$inst getMaster] getName]"
  }
  swap_report "pass $pass, [dict size $chosen] swaps on [llength $paths] paths"
}
swap_report after

set channel [open $::env(SWAP_EDITS).partial w]
puts $channel [join $swaps \n]
close $channel
file rename -force $::env(SWAP_EDITS).partial $::env(SWAP_EDITS)
puts "SWAP swapped [llength $swaps]"

if {[worst_slack -max] < 0} {
  error [format "setup %.1f ps after the swaps" [worst_slack -max]]
}
log_cmd write_db $::env(SWAP_OUTPUT)
