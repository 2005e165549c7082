# ============================================================================
# bad_view.tcl  Bad Liberty views for the comparison's self-test
# ============================================================================

# Run as "tclsh bad_view.tcl VIEW BAD CASE PIN". CASE is drop_arc, which
# removes the first timing group of PIN, or shift_arc, which adds 3 ps to
# each of its values, or garbage, which adds a line that is not Liberty.

source [file join [file dirname [info script]] liberty.tcl]

lassign $argv view bad case target
set nodes [liberty_read $view]

proc edit_timing {timing} {
  if {$::case eq "drop_arc"} {
    return {}
  }
  set tables {}
  foreach node [lindex $timing 3] {
    if {[lindex $node 0] eq "group"} {
      set items {}
      foreach item [lindex $node 3] {
        if {[lindex $item 0] eq "complex" && [lindex $item 1] eq "values"} {
          set item [list complex values "\"[join [lmap value [numbers [lindex $item 2]] { expr {$value + 20.0} }] {, }]\""]
        }
        lappend items $item
      }
      set node [lreplace $node 3 3 $items]
    }
    lappend tables $node
  }
  return [list [lreplace $timing 3 3 $tables]]
}

proc edit_pin {group} {
  set children {}
  set done 0
  foreach node [lindex $group 3] {
    if {!$done && [lindex $node 0] eq "group" && [lindex $node 1] eq "timing"} {
      set done 1
      lappend children {*}[edit_timing $node]
    } else {
      lappend children $node
    }
  }
  return [lreplace $group 3 3 $children]
}

proc edit {nodes} {
  set result {}
  foreach node $nodes {
    if {[lindex $node 0] eq "group"} {
      if {[lindex $node 1] eq "pin" && [unquote [lindex $node 2]] eq $::target} {
        set node [edit_pin $node]
      } else {
        set node [lreplace $node 3 3 [edit [lindex $node 3]]]
      }
    }
    lappend result $node
  }
  return $result
}

if {$case eq "garbage"} {
  set text [liberty_text $nodes]
  set channel [open $bad w]
  puts -nonewline $channel [regsub "\n" $text "\n  this line is not Liberty\n"]
  close $channel
} else {
  liberty_write [edit $nodes] $bad
}
