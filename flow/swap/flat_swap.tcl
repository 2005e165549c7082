# ============================================================================
# flat_swap.tcl  Threshold swaps judged on the flat top with every lane
# ============================================================================
#
# The swap session (swap.tcl) times the top against the lanes' Liberty
# views. The project's flat timing check times the same top with the lanes'
# own netlists and parasitics, and a path that crosses a lane boundary can
# read several ps less there: on run clean_10, the path from a lane's
# u_fifo/ready to u_schedule/round_count[14] read -1.8 ps flat at SS, while
# the top against the views read at least +5.0 ps. This session loads the
# ECO's routed top and the routed lane as the flat check does
# (scripts/flat_load.tcl), and works in one of two ways (SWAP_ACTION):
#
#   guard  At the fast corner in the mode given, list every top instance
#          that drives a net under SWAP_HOLD_GUARD ps of hold slack.
#   swap   At the slow corner in the functional mode, swap RVT
#          combinational top cells on paths under SWAP_SETUP_MARGIN ps of
#          flat setup slack to their LVT twins, as swap.tcl does, leaving
#          alone every instance of the guard files (SWAP_GUARDS). The swaps
#          are written to SWAP_EDITS as "instance old-cell new-cell" for
#          the swap session to make in the database. The session fails when
#          flat setup is still negative.
#
# Only top cells are swapped: the lane is a hard block. Names are written
# without escapes, as OpenSTA prints them; the database sessions compare
# names with their escapes removed.

set failures 0
set start_time [clock seconds]

proc info_line {text} {
  puts "INFO    $text"
}

proc elapsed {step} {
  info_line [format "%-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

proc stop {name reason} {
  puts "FAIL    $name $reason"
  puts "REPORT  flat swap FAIL"
  exit 1
}

foreach name {SWAP_ACTION SWAP_EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs "$name is not set"
  }
}
set action $::env(SWAP_ACTION)
if {$action ni {guard swap}} {
  stop inputs "SWAP_ACTION must be guard or swap, not '$action'"
}
if {$action eq "guard" && $::env(CORNER) ne "FF"} {
  stop inputs "the guard is taken at FF, not $::env(CORNER)"
}
if {$action eq "swap" && ($::env(CORNER) ne "SS" || $::env(MODE) ne "func")} {
  stop inputs "the swaps are judged at SS in func, not $::env(CORNER) in $::env(MODE)"
}

source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

set top_names [dict create]
foreach cell $top_cells {
  dict set top_names [get_full_name $cell] $cell
}

proc write_list {lines} {
  set channel [open $::env(SWAP_EDITS).partial w]
  if {[llength $lines]} {
    puts $channel [join $lines \n]
  }
  close $channel
  file rename -force $::env(SWAP_EDITS).partial $::env(SWAP_EDITS)
}

# ============================================================================
# Guard
# ============================================================================

if {$action eq "guard"} {
  set guard $::env(SWAP_HOLD_GUARD)
  set guarded {}
  set timed 0
  dict for {name cell} $top_names {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        continue
      }
      incr timed
      if {$slack < $guard} {
        lappend guarded [string map {\\ {}} $name]
        break
      }
    }
  }
  if {!$timed} {
    stop guard "no top driver has a hold slack"
  }
  write_list [lsort -unique $guarded]
  puts [format "SWAP flat guard: %d of %d timed top drivers under %.1f ps of hold slack in %s at %s" \
          [llength [lsort -unique $guarded]] $timed $guard $::env(MODE) $::env(CORNER)]
  puts "REPORT  flat swap PASS"
  exit 0
}

# ============================================================================
# Swaps
# ============================================================================

set margin $::env(SWAP_SETUP_MARGIN)
set guarded [dict create]
foreach file $::env(SWAP_GUARDS) {
  if {![file readable $file]} {
    stop inputs "guard file $file does not exist"
  }
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set guarded [string map {\\ {}} $name] 1
    }
  }
  close $channel
}
puts "SWAP flat: [dict size $guarded] instances guarded"

# The LVT twin of a combinational RVT cell, or ""
proc swap_twin {cell} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.+_ASAP7_75t_)R$} $name -> stem]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|TIE|DECAP|FILLER|TAP)} $name]} {
    return ""
  }
  set twins [get_lib_cells -quiet */${stem}L]
  return [expr {[llength $twins] == 1 ? $twins : ""}]
}

proc swap_report {when} {
  puts [format "SWAP flat %s: setup %.1f ps (%d endpoints) at SS" \
          $when [worst_slack -max] [sta::endpoint_violation_count max]]
}

swap_report before
set swaps {}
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
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set plain [string map {\\ {}} $name]
        if {[dict exists $top_names $name] && ![dict exists $guarded $plain] && ![dict exists $chosen $name]
            && [swap_twin $cell] ne ""} {
          set delay [expr {$arrival - $previous}]
          if {$delay > $best_delay} {
            set best $name
            set best_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set chosen $best 1
    }
  }
  if {![dict size $chosen]} {
    puts "SWAP flat pass $pass: no top cell left to swap on [llength $paths] paths"
    break
  }
  foreach name [dict keys $chosen] {
    set cell [dict get $top_names $name]
    set old [get_property $cell ref_name]
    set twin [swap_twin $cell]
    replace_cell $cell $twin
    lappend swaps "[string map {\\ {}} $name] $old [get_property $cell ref_name]"
  }
  swap_report "pass $pass, [dict size $chosen] swaps on [llength $paths] paths"
}
swap_report after

set worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
foreach path $worst {
  puts "SWAP flat worst path: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

write_list $swaps
puts "SWAP flat swapped [llength $swaps]"

if {[worst_slack -max] < 0} {
  stop setup [format "flat setup %.1f ps after the swaps" [worst_slack -max]]
}
puts "REPORT  flat swap PASS"
exit 0
