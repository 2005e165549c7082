# ============================================================================
# clock_tables.tcl  Hand-off clock tables from the four clock reports
# ============================================================================

# Run as "tclsh clock_tables.tcl FOLDER TABLES". FOLDER holds the reports
# clock_CORNER_MODE.rpt of the routed top. A figure over its limit is shown
# as it is. A report that is missing, does not parse, or failed for any
# other reason than a limit makes the tables fail.

if {[llength $argv] != 2} {
  puts "usage: tclsh clock_tables.tcl FOLDER TABLES"
  exit 2
}
lassign $argv folder tables_path
set runs {{SS func} {SS shift} {FF func} {FF shift}}
set failures 0

proc failure {text} {
  incr ::failures
  puts [format "%-7s %-40s %s" FAIL clock_tables $text]
}

# Figures of one report as {name value}, with the verdict of judged ones
proc read_report {path} {
  set figures [dict create]
  set channel [open $path r]
  set number 0
  while {[gets $channel text] >= 0} {
    incr number
    if {[regexp {^(SECTION|INFO) } $text]} {
      continue
    }
    if {[regexp {^FIGURE +(\S+) +(-?[0-9.]+) \S+$} $text -> name value]} {
      dict set figures $name [list $value ""]
    } elseif {[regexp {^(PASS|FAIL) +(\S+) +(-?[0-9.]+) \S+ limit ([<>]=) ([0-9.]+)$} $text -> verdict name value relation limit]} {
      dict set figures $name [list $value $verdict]
    } elseif {[regexp {^PASS +\S+ } $text]} {
      continue
    } elseif {[regexp {^FAIL +(\S+) } $text -> name]} {
      error "line $number fails for another reason than a limit: $text"
    } elseif {[regexp {^REPORT } $text]} {
      dict set figures report $text
    } else {
      error "unparsed line $number: [string range $text 0 80]"
    }
  }
  close $channel
  if {![dict exists $figures report]} {
    error "no REPORT line, the report is cut short"
  }
  return $figures
}

set reports [dict create]
foreach run $runs {
  lassign $run corner mode
  set path [file join $folder clock_${corner}_$mode.rpt]
  if {![file readable $path]} {
    failure "no report $path"
    continue
  }
  if {[catch {dict set reports $run [read_report $path]} message]} {
    failure "[file tail $path]: $message"
  }
}
if {$failures} {
  puts "REPORT  clock_tables FAIL ($failures failures)"
  exit 1
}

proc value {run name} {
  set figures [dict get $::reports $run]
  if {![dict exists $figures $name]} {
    error "[lindex $run 0] [lindex $run 1] has no figure $name"
  }
  return [lindex [dict get $figures $name] 0]
}

proc verdict {run name} {
  return [lindex [dict get $::reports $run $name] 1]
}

# ============================================================================
# Tables
# ============================================================================

proc heading {} {
  set text [format "%-22s" ""]
  foreach run $::runs {
    append text [format "  %-15s" "[lindex $run 0] [lindex $run 1]"]
  }
  return "[string trimright $text]\n"
}

proc row {label cells} {
  set text [format "%-22s" $label]
  foreach cell $cells {
    append text [format "  %-15s" $cell]
  }
  return "[string trimright $text]\n"
}

if {[catch {
  set text "Trunk arrivals of the core_clk rising edge at the lane clock pins, early / late (ps)\n\n"
  append text [heading]
  for {set lane 0} {$lane < 8} {incr lane} {
    append text [row u_lane$lane/core_clk [lmap run $runs {
      format "%.1f / %.1f" [value $run lane${lane}_pin_early] [value $run lane${lane}_pin_late]
    }]]
  }
  append text [row "spread" [lmap run $runs {
    set mark [expr {[verdict $run trunk_spread] eq "FAIL" ? " over" : ""}]
    format "%.1f%s" [value $run trunk_spread] $mark
  }]]
  append text [row "spread, shared counted" [lmap run $runs { format "%.1f" [value $run trunk_spread_with_common] }]]
  append text [row "late mismatch" [lmap run $runs { format "%.1f" [value $run trunk_late_mismatch] }]]

  append text "\nArrivals at the CLK pins of the regional gates, early / late (ps)\n\n"
  append text [heading]
  set names {0 u_lane0 1 u_lane1 2 u_lane2 3 u_lane3 4 u_lane4 5 u_lane5 6 u_lane6 7 u_lane7 8 Gram 9 chain}
  foreach {gate region} $names {
    append text [row "gate$gate ($region)" [lmap run $runs {
      format "%.1f / %.1f" [value $run gate${gate}_clk_early] [value $run gate${gate}_clk_late]
    }]]
  }
  foreach {label first last} {"spread, ten gates" 0 9 "spread, lane gates" 0 7} {
    append text [row $label [lmap run $runs {
      set early {}
      set late {}
      for {set gate $first} {$gate <= $last} {incr gate} {
        lappend early [value $run gate${gate}_clk_early]
        lappend late [value $run gate${gate}_clk_late]
      }
      format "%.1f" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    }]]
  }

  append text "\nSetup slack of each gate enable against the gate's own clock (ps)\n\n"
  append text [heading]
  foreach {gate region} $names {
    append text [row "gate$gate ($region)" [lmap run $runs {
      set mark [expr {[verdict $run gate${gate}_enable_slack] eq "FAIL" ? " fails" : ""}]
      format "%.1f%s" [value $run gate${gate}_enable_slack] $mark
    }]]
  }
  append text [row "worst" [lmap run $runs {
    format "%.1f" [tcl::mathfunc::min {*}[lmap gate {0 1 2 3 4 5 6 7 8 9} { value $run gate${gate}_enable_slack }]]
  }]]
  append text "\nThe spread is the latest late less the earliest early arrival with the 5%\n"
  append text "derate, less the derate of the path that all eight lanes share, and is\n"
  append text "judged against 30 ps. Enable slacks are judged in func only, since\n"
  append text "test_mode holds every gate open in shift.\n"
} message]} {
  failure $message
  puts "REPORT  clock_tables FAIL ($failures failures)"
  exit 1
}

set channel [open $tables_path w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
puts "REPORT  clock_tables PASS"
