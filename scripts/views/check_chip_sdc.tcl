# ============================================================================
# check_chip_sdc.tcl  Chip constraints on the block's views
# ============================================================================

# On the Liberty view, the view stands alone in a wrapper whose ports carry
# the block's names, which is how the chip reads the constraints on the
# block's instance. With VIEWS_NETLISTS set, the block's netlists are linked
# alone instead, and every clock gate and register must keep a clock.

set report_kind views_sdc
set failures 0

proc line {kind name text} {
  puts [format "%-7s %-40s %s" $kind $name $text]
}

proc failure {name reason} {
  incr ::failures
  line FAIL $name $reason
}

proc finish {} {
  puts "REPORT  $::report_kind [expr {$::failures ? "FAIL ($::failures failures)" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set netlists [setting VIEWS_NETLISTS]
set inputs [expr {$netlists eq "" ? {VIEWS_LIBERTY VIEWS_SDC VIEWS_WRAPPER} : {VIEWS_SDC FLOW_HOME}}]
foreach name $inputs {
  if {[setting $name] eq ""} {
    failure inputs "$name is not set"
    finish
  }
}
foreach name [expr {$netlists eq "" ? {VIEWS_LIBERTY VIEWS_SDC} : {VIEWS_NETLISTS VIEWS_SDC}}] {
  foreach path [setting $name] {
    if {![file readable $path]} {
      failure inputs "$name names no file: $path"
      finish
    }
  }
}
source [file join [file dirname [info script]] liberty.tcl]

# The constraints take the mean clock arrivals of the view's own corner
set ucn_top_corner [expr {[setting VIEWS_SDC_CORNER] ne "" ? [setting VIEWS_SDC_CORNER] : "SS"}]
if {$ucn_top_corner ni {SS FF TT}} {
  failure inputs "VIEWS_SDC_CORNER must be SS, FF or TT, not '$ucn_top_corner'"
  finish
}
line INFO corner "arrivals of $ucn_top_corner"

# ============================================================================
# Netlist
# ============================================================================

# Standard cells of the corner and the kit's memories, as the views session
# reads them. Clock arrivals need no parasitics.
proc read_kit {corner} {
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
      if {[llength $files] != 1} {
        failure inputs "no single $group $flavour $corner Liberty in $lib_dir"
        finish
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# A clock pin must see a clock and both of its edges. A gate whose SE is
# held at 1 still passes the falling edge in OpenSTA, but no rising one,
# and a data arrival alone, from the divider flop, is no clock.
proc clocked {pin} {
  if {[llength [get_property $pin clocks]] == 0} {
    return 0
  }
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      return 0
    }
  }
  return 1
}

if {$netlists ne ""} {
  read_kit $ucn_top_corner
  foreach path $netlists {
    read_verilog $path
  }
  if {![link_design -no_black_boxes ucn_top]} {
    failure link "ucn_top did not link"
    finish
  }
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  # The arrival properties below crash this OpenSTA unless the search has
  # run first
  sta::find_timing

  # Every register behind a gate that passes no clock is untimed
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates] == 0} {
    failure gates "no clock gate in the netlist"
  }
  set open 0
  foreach gate $gates {
    if {[clocked [get_pins -of_objects $gate -filter "direction == output"]]} {
      incr open
    } else {
      failure gate_clock "[get_full_name $gate] passes no clock"
    }
  }

  set pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $pins {
    if {![clocked $pin]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    failure unclocked "[llength $unclocked] of [llength $pins] register clock pins, first [lrange $unclocked 0 2]"
  }
  line FIGURE views_sdc_clocked "$open of [llength $gates] gates, [expr {[llength $pins] - [llength $unclocked]}] of [llength $pins] register clock pins"
  finish
}

# ============================================================================
# Wrapper
# ============================================================================

if {[catch {set nodes [liberty_read $::env(VIEWS_LIBERTY)]} message]} {
  failure liberty $message
  finish
}
set widths [dict create]
foreach node [lindex $nodes 0 3] {
  if {[lindex $node 0] eq "group" && [lindex $node 1] eq "type"} {
    set children [lindex $node 3]
    dict set widths [unquote [lindex $node 2]] "\[[attribute $children bit_from]:[attribute $children bit_to]\]"
  }
}
set names {}
set declarations {}
foreach node [lindex [liberty_cell $nodes] 3] {
  if {[lindex $node 0] ne "group" || [lindex $node 1] ni {pin bus}} {
    continue
  }
  set name [unquote [lindex $node 2]]
  set direction [attribute [lindex $node 3] direction]
  set range [expr {[lindex $node 1] eq "bus" ? "[dict get $widths $name] " : ""}]
  lappend names $name
  lappend declarations "  $direction $range$name;"
}
set channel [open $::env(VIEWS_WRAPPER) w]
puts $channel "module ucn_chip ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  ucn_top u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

# ============================================================================
# Timing
# ============================================================================

read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_WRAPPER)
if {![link_design ucn_chip]} {
  failure link "the wrapper did not link"
  finish
}
read_sdc $::env(VIEWS_SDC)

# The views carry the block's insertion in their arcs. With ideal clocks
# OpenSTA would take the clock tree paths out of them again.
set_propagated_clock [all_clocks]

set arcs [liberty_arcs $nodes 10.0]
set constrained [dict create]
dict for {key value} $arcs {
  lassign $key kind pin
  if {$kind in {setup clock_to_output}} {
    dict set constrained $pin 1
  }
}
set groups [dict create]
foreach pin [dict keys $constrained] {
  set port [get_ports $pin]
  set slack [get_property $port slack_max]
  set hold [get_property $port slack_min]
  # A port held constant in this mode, scan_en and test_mode, has no
  # required time, and OpenSTA gives its slack as exactly 0
  if {$slack == 0.0 && $hold == 0.0} {
    continue
  }
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    failure unconstrained "$pin has arcs in the view and no budget"
    continue
  }
  regsub {\[[0-9]+\]$} $pin "" group
  regsub {^(axi|est|link_rx|link_tx|sample|rst|scan)_.*} $group {\1} group
  foreach {side value} [list setup $slack hold $hold] {
    if {[string is double -strict $value] && abs($value) < 1e6 &&
        (![dict exists $groups $group $side] || $value < [dict get $groups $group $side])} {
      dict set groups $group $side $value
    }
  }
}
foreach group [lsort [dict keys $groups]] {
  set text {}
  foreach side {setup hold} {
    if {[dict exists $groups $group $side]} {
      lappend text [format "%s %.1f ps" $side [dict get $groups $group $side]]
    }
  }
  line FIGURE views_port_slack_$group [join $text ", "]
}
line INFO ports "[dict size $constrained] ports with arcs, each with a budget"
finish
