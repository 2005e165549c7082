# ============================================================================
# clock_common.tcl  Report lines, inputs and clock tracing
# ============================================================================

# ============================================================================
# Report lines
# ============================================================================

# Every line has one of these forms, which the make fragment checks again
# on the written file:
#   SECTION name
#   FIGURE  name value unit
#   PASS    name value unit limit
#   FAIL    name value unit limit, or FAIL name reason
#   INFO    text
#   REPORT  kind corner mode PASS|FAIL (n failures)

set report_failures 0
set report_sections {}
set report_current ""
set report_counts [dict create]

proc report_line {text} {
  global report_channel
  puts $text
  if {[info exists report_channel]} {
    puts $report_channel $text
    flush $report_channel
  }
}

proc report_open {kind} {
  global report_channel report_kind
  set report_kind $kind
  if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    puts "FAIL  inputs REPORT is not set"
    exit 1
  }
  file mkdir [file dirname $::env(REPORT)]
  set report_channel [open $::env(REPORT) w]
}

proc section {name} {
  global report_sections report_current report_counts
  lappend report_sections $name
  set report_current $name
  dict set report_counts $name 0
  report_line "SECTION $name"
}

proc counted {} {
  global report_current report_counts
  if {$report_current ne ""} {
    dict incr report_counts $report_current
  }
}

proc figure {name value unit} {
  counted
  report_line [format "FIGURE  %-34s %10s %s" $name [number $value $unit] $unit]
}

proc info_line {text} {
  report_line "INFO    $text"
}

proc failure {name reason} {
  global report_failures
  incr report_failures
  counted
  report_line [format "FAIL    %-34s %s" $name $reason]
}

# Judge a figure: relation is <= or >=
proc judge {name value unit relation limit} {
  global report_failures
  counted
  set passed [expr "$value $relation $limit"]
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr report_failures
  }
  report_line [format "%-7s %-34s %10s %s limit %s %s" $verdict $name [number $value $unit] $unit $relation $limit]
}

# Judge a condition that has no number
proc verdict {name passed detail} {
  global report_failures
  counted
  if {!$passed} {
    incr report_failures
  }
  report_line [format "%-7s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Lengths keep the nanometres that decide a channel width
proc number {value unit} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format [expr {$unit eq "um" ? "%.3f" : "%.1f"}] $value]
  }
  return $value
}

# Close the report. A section that printed nothing counts as missing.
proc report_close {corner mode} {
  global report_failures report_sections report_counts report_kind report_channel
  foreach name $::required_sections {
    if {$name ni $report_sections} {
      incr report_failures
      report_line [format "FAIL    %-34s %s" section_$name "section missing"]
    } elseif {[dict get $report_counts $name] == 0} {
      incr report_failures
      report_line [format "FAIL    %-34s %s" section_$name "section printed no figure"]
    }
  }
  set verdict [expr {$report_failures ? "FAIL" : "PASS"}]
  report_line "REPORT  $report_kind $corner $mode $verdict ($report_failures failures)"
  close $report_channel
  exit [expr {$report_failures ? 1 : 0}]
}

# Run one section. A Tcl error inside it is a failure of that section,
# and the remaining sections still run.
proc run_section {name body} {
  section $name
  if {[catch {uplevel 1 $body} message] == 1} {
    failure section_$name "error: [lindex [split $message \n] 0]"
  }
}

# ============================================================================
# Inputs
# ============================================================================

proc require_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name does not exist: $::env($name)"
  }
  return $::env($name)
}

proc require_choice {name choices} {
  if {![info exists ::env($name)] || $::env($name) ni $choices} {
    error "$name must be one of $choices"
  }
  return $::env($name)
}

# Standard cells of one corner in every Vt flavour, with the kit macros
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib*]
    if {![llength $files]} {
      error "no $flavour $corner Liberty in $lib_dir"
    }
    foreach file $files {
      if {[string match *FAKE* $file] || [string match *250407* $file]} {
        continue
      }
      read_liberty $file
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Figures of the lane level, from the lane's own design report
proc read_lane_figures {path} {
  set figures [dict create]
  set channel [open $path r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^FIGURE\s+(\S+)\s+(\S+)\s+\S+$} $line -> name value]} {
      dict set figures $name $value
    } elseif {![regexp {^(SECTION|PASS|FAIL|INFO|REPORT)\s} $line]} {
      close $channel
      error "unparsed line $number of $path: $line"
    }
  }
  close $channel
  return $figures
}

proc lane_figure {figures name} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    error "lane figures have no $name"
  }
  return [dict get $figures $name]
}

# ============================================================================
# Clock tracing
# ============================================================================

# Cells that a clock passes unchanged in function, apart from inversion
proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

# Cells that are not logic: taps and end caps, or fillers
proc physical_kind {master} {
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    return filler
  }
  if {[$master getType] in {CORE_WELLTAP CORE_ANTENNATIE ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [string match TAPCELL* [$master getName]]} {
    return tap
  }
  return ""
}

# Walk back from a clock pin (dbITerm) through repeaters to the first cell
# that is not one, or to a port. The result is a list: kind name inversions.
#   port  core_clk      an input port
#   gate  3             the ICG of regional gate 3
#   pin   inst/term     any other driver
#   open  -             no driver found
proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list open - $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list open - $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      if {[regexp {g_gate\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        return [list gate $index $inversions]
      }
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $inversions]
    }
    if {![is_repeater $master_name]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $inversions]
    }
    if {[string match *INV* $master_name]} {
      incr inversions
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return [list open - $inversions]
}

# Clock arrivals of the rising edge of one clock at a pin, from
# report_arrival, as {earliest_early latest_late}. Every line of the
# report must parse.
proc clock_arrival {pin clock} {
  sta::redirect_string_begin
  set status [catch {report_arrival $pin} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  set early {}
  set late {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_min rise_max fall_min fall_max]} {
      error "unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
      continue
    }
    foreach {low high} [list $rise_min $rise_max $fall_min $fall_max] {
      if {$low ne "---"} {
        lappend early $low
      }
      if {$high ne "---"} {
        lappend late $high
      }
    }
  }
  if {![llength $early] || ![llength $late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
