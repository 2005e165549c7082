# ============================================================================
# judge_model.tcl  Liberty view against the measured arcs of the block
# ============================================================================

# Run as "tclsh judge_model.tcl VIEW ARCS", or sourced by compare_model.tcl.
# An arc agrees when the view is within 1% or 2 ps of the measured value,
# whichever is larger.

source [file join [file dirname [info script]] liberty.tcl]

set judge_limit_ps  2.0
set judge_limit_pct 1.0

proc judge_line {kind name text} {
  puts [format "%-7s %-40s %s" $kind $name $text]
}

# Measured arcs as {corner load arcs}. Every line must parse.
proc read_measured {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^ARCS ucn_top (SS|FF|TT) ([0-9.]+)$} [lindex $lines 0] -> corner load]} {
    error "line 1 is not an ARCS header: [string range [lindex $lines 0] 0 80]"
  }
  set arcs [dict create]
  set ended 0
  set number 1
  foreach text [lrange $lines 1 end] {
    incr number
    if {$ended} {
      error "line $number follows the END line"
    }
    if {[regexp {^ARC (setup|hold|clock_to_output|clock_tree_min|clock_tree_max) (\S+) (\S+) (rise|fall|-) (rise|fall) (-?[0-9]+\.[0-9]+)$} \
           $text -> kind pin related edge rf value]} {
      set key "$kind $pin $related $edge $rf"
      if {[dict exists $arcs $key]} {
        error "line $number repeats arc $key"
      }
      dict set arcs $key $value
    } elseif {[regexp {^END ([0-9]+)$} $text -> count]} {
      if {$count != [dict size $arcs]} {
        error "END counts $count arcs, the file holds [dict size $arcs]"
      }
      set ended 1
    } else {
      error "unparsed line $number: [string range $text 0 80]"
    }
  }
  if {!$ended} {
    error "no END line, the file is cut short"
  }
  return [list $corner $load $arcs]
}

# Compare one view with the measured arcs and return the failure count
proc judge_view {view_path measured_path} {
  set failures 0
  if {[catch {lassign [read_measured $measured_path] corner load measured} message]} {
    judge_line FAIL measured_arcs $message
    return 1
  }
  if {[catch {set nodes [liberty_read $view_path]} message]} {
    judge_line FAIL liberty "[file tail $view_path]: $message"
    return 1
  }
  if {[catch {set viewed [liberty_arcs $nodes $load]} message]} {
    judge_line FAIL liberty "[file tail $view_path]: $message"
    return 1
  }
  set suffix [string tolower $corner]

  set library [unquote [lindex $nodes 0 2]]
  set expected [dict get {SS ucn_top_slow FF ucn_top_fast TT ucn_top_typical} $corner]
  if {$library ne $expected} {
    incr failures
    judge_line FAIL library_$suffix "$library is not the $corner view $expected"
  }

  set worst 0.0
  set worst_key ""
  set shown 0
  dict for {key value} $measured {
    if {![dict exists $viewed $key]} {
      incr failures
      if {[incr shown] <= 20} {
        judge_line FAIL missing_arc "$key, measured [format %.3f $value] ps"
      }
      continue
    }
    set difference [expr {[dict get $viewed $key] - $value}]
    set allowed [expr {max($::judge_limit_ps, $::judge_limit_pct / 100.0 * abs($value))}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    if {abs($difference) > $allowed} {
      incr failures
      if {[incr shown] <= 20} {
        judge_line FAIL arc "$key, view [format %.3f [dict get $viewed $key]] ps, measured [format %.3f $value] ps"
      }
    }
  }
  dict for {key value} $viewed {
    if {![dict exists $measured $key]} {
      incr failures
      if {[incr shown] <= 20} {
        judge_line FAIL extra_arc "$key, view [format %.3f $value] ps, not in the block's paths"
      }
    }
  }
  if {$shown > 20} {
    judge_line INFO failures "[expr {$shown - 20}] more not shown"
  }

  judge_line FIGURE views_arcs_$suffix "[dict size $measured] measured, [dict size $viewed] in the view"
  judge_line FIGURE views_worst_difference_$suffix "[format %.3f $worst] ps at $worst_key"
  judge_line INFO "load" "output arcs compared at $load fF"
  return $failures
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 2} {
    puts "usage: tclsh judge_model.tcl VIEW ARCS"
    exit 2
  }
  lassign $argv view_path measured_path
  set failures 0
  foreach {name path} [list view $view_path arcs $measured_path] {
    if {![file readable $path]} {
      judge_line FAIL inputs "no $name file $path"
      incr failures
    }
  }
  if {!$failures} {
    set failures [judge_view $view_path $measured_path]
  }
  puts "REPORT  views_compare [expr {$failures ? "FAIL ($failures failures)" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}
