#!/usr/bin/env tclsh
# ============================================================================
# check_scan_chains.tcl  Chain lengths and clocks from a chain listing
# ============================================================================

# Usage: check_scan_chains.tcl LISTING CLOCKS, where CLOCKS is the stitcher's
# list of chain clocks (SCAN_CHAIN_CLOCKS) in port order. A listing that is
# missing or holds a line that does not parse fails.

set chain_limit 500
set failures 0

proc verdict {passed rule detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-22s %s" $rule $detail]
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAIL ($failures rules)"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

lassign $argv listing planned_clocks
if {[llength $argv] != 2 || ![llength $planned_clocks]} {
  verdict 0 inputs "usage: check_scan_chains.tcl LISTING CLOCKS, with at least one clock"
  finish
}
if {![file isfile $listing]} {
  verdict 0 inputs "no chain listing $listing"
  finish
}

# ============================================================================
# Listing
# ============================================================================

set handle [open $listing]
set lines [split [read $handle] "\n"]
close $handle

set chains {}
set unparsed {}
set seen [dict create]
set repeated 0
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+) ([01])$} $line -> index in out clock count]} {
    if {$in != $index || $out != $index} {
      lappend unparsed "line $number: ports of chain $index"
    }
    lappend chains [list $index $clock $count]
    set listed($index) 0
    set current $index
  } elseif {[regexp {^flop +(\d+) ([01]) (\S+)$} $line -> position parity name] && [info exists current]} {
    if {$position != $listed($current)} {
      lappend unparsed "line $number: position $position, expected $listed($current)"
    }
    incr listed($current)
    if {[dict exists $seen $name]} {
      incr repeated
    }
    dict set seen $name 1
  } else {
    lappend unparsed "line $number: [string range $line 0 59]"
  }
}
set detail "[llength $chains] chains, [dict size $seen] flops in [file tail $listing]"
if {[llength $unparsed]} {
  append detail ", unparsed [join [lrange $unparsed 0 2] {; }]"
}
verdict [expr {![llength $unparsed] && [llength $chains]}] listing $detail
verdict [expr {!$repeated}] flops_once "$repeated flops listed more than once"

# ============================================================================
# Chains
# ============================================================================

set longest 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock count
  set longest [expr {max($longest, $listed($index))}]
  verdict [expr {$listed($index) == $count && $count > 0 && $count <= $chain_limit}] "chain $index" \
    "$clock, $listed($index) flops listed, $count on its chain line (at most $chain_limit)"
}

set clocks [lmap chain [lsort -integer -index 0 $chains] { lindex $chain 1 }]
set detail "[llength $clocks] chains on [join [lsort -unique $clocks] {, }], longest $longest flops"
for {set position 0} {$position < max([llength $clocks], [llength $planned_clocks])} {incr position} {
  if {[lindex $clocks $position] ne [lindex $planned_clocks $position]} {
    set found [expr {$position < [llength $clocks] ? [lindex $clocks $position] : "none"}]
    set planned [expr {$position < [llength $planned_clocks] ? [lindex $planned_clocks $position] : "none"}]
    append detail ", chain [expr {$position + 1}] is on $found, planned on $planned ([llength $planned_clocks] planned)"
    break
  }
}
verdict [expr {$clocks eq $planned_clocks}] chain_clocks $detail

finish
