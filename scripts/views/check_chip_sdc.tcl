# ============================================================================
# check_chip_sdc.tcl  Chip constraints on the block's Liberty view
# ============================================================================

# The view stands alone in a wrapper whose ports carry the block's names,
# which is how the chip reads the constraints on the block's instance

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

foreach name {VIEWS_LIBERTY VIEWS_SDC VIEWS_WRAPPER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    failure inputs "$name is not set"
    finish
  }
}
foreach name {VIEWS_LIBERTY VIEWS_SDC} {
  if {![file readable $::env($name)]} {
    failure inputs "$name names no file: $::env($name)"
    finish
  }
}
source [file join [file dirname [info script]] liberty.tcl]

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
# The constraints take the mean clock arrivals of the view's own corner
set ucn_top_corner [expr {[info exists ::env(VIEWS_SDC_CORNER)] ? $::env(VIEWS_SDC_CORNER) : "SS"}]
line INFO corner "arrivals of $ucn_top_corner"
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
