# ============================================================================
# liberty.tcl  Read, edit and write the block's Liberty views
# ============================================================================

# A view is held as a list of nodes, each one of
#   group NAME ARGS CHILDREN
#   attr NAME VALUE
#   complex NAME ARGS
# which covers every line that write_timing_model and the writer produce.
# Any other line is an error.

# ============================================================================
# Reading and writing
# ============================================================================

proc liberty_read {path} {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel

  # Each open group is {name args children}
  set stack [list [list "" "" {}]]
  set number 0
  foreach text $lines {
    incr number
    set text [string trim $text]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{$} $text -> name args]} {
      lappend stack [list $name $args {}]
    } elseif {$text eq "\}"} {
      if {[llength $stack] < 2} {
        error "unparsed line $number: a closing brace with no open group"
      }
      lassign [lindex $stack end] name args children
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      lset stack end 2 [concat [lindex $parent 2] [list [list group $name $args $children]]]
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*\S)\s*;$} $text -> name value]} {
      liberty_append stack [list attr $name $value]
    } elseif {[regexp {^area\s*:\s*([0-9.]+)$} $text -> value]} {
      # write_timing_model leaves out the semicolon after the area
      liberty_append stack [list attr area $value]
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*;$} $text -> name args]} {
      liberty_append stack [list complex $name $args]
    } else {
      error "unparsed line $number: [string range $text 0 80]"
    }
  }
  if {[llength $stack] != 1} {
    error "[expr {[llength $stack] - 1}] groups are not closed at the end"
  }
  return [lindex $stack 0 2]
}

proc liberty_append {stack_name node} {
  upvar 1 $stack_name stack
  if {[llength $stack] < 2} {
    error "an attribute outside every group"
  }
  set children [lindex $stack end 2]
  lappend children $node
  lset stack end 2 $children
}

proc liberty_text {nodes {depth 0}} {
  set indent [string repeat "  " $depth]
  set text ""
  foreach node $nodes {
    switch [lindex $node 0] {
      group {
        lassign $node kind name args children
        append text "$indent$name ($args) \{\n"
        append text [liberty_text $children [expr {$depth + 1}]]
        append text "$indent\}\n"
      }
      attr {
        append text "$indent[lindex $node 1] : [lindex $node 2];\n"
      }
      complex {
        append text "$indent[lindex $node 1]([lindex $node 2]);\n"
      }
    }
  }
  return $text
}

proc liberty_write {nodes path} {
  set channel [open $path w]
  puts -nonewline $channel [liberty_text $nodes]
  close $channel
}

# ============================================================================
# Access
# ============================================================================

proc unquote {text} {
  return [string trim $text "\" "]
}

proc attribute {children name} {
  foreach node $children {
    if {[lindex $node 0] eq "attr" && [lindex $node 1] eq $name} {
      return [unquote [lindex $node 2]]
    }
  }
  return ""
}

proc numbers {text} {
  set values {}
  foreach item [split [unquote $text] ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      error "'$item' is not a number"
    }
    lappend values $item
  }
  return $values
}

# Table of one group: {index values}, index empty for a scalar
proc table {group} {
  set index {}
  set values {}
  foreach node [lindex $group 3] {
    if {[lindex $node 0] ne "complex"} {
      continue
    }
    switch [lindex $node 1] {
      index_1 { set index [numbers [lindex $node 2]] }
      values { set values [numbers [lindex $node 2]] }
      default { error "table [lindex $group 1] has [lindex $node 1]" }
    }
  }
  if {![llength $values] || ([llength $index] && [llength $index] != [llength $values])} {
    error "table [lindex $group 1] has [llength $index] points and [llength $values] values"
  }
  return [list $index $values]
}

# Linear in load between the points, and along the end segments beyond them
proc table_value {index values load} {
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The cell group and its pins as {name group}, bus members included
proc liberty_cell {nodes} {
  if {[llength $nodes] != 1 || [lindex $nodes 0 1] ne "library"} {
    error "the file is not one library group"
  }
  set cells {}
  foreach node [lindex $nodes 0 3] {
    if {[lindex $node 0] eq "group" && [lindex $node 1] eq "cell"} {
      lappend cells $node
    }
  }
  if {[llength $cells] != 1} {
    error "the library holds [llength $cells] cells, not one"
  }
  return [lindex $cells 0]
}

proc liberty_pins {cell} {
  set pins {}
  foreach node [lindex $cell 3] {
    if {[lindex $node 0] ne "group"} {
      continue
    }
    if {[lindex $node 1] eq "pin"} {
      lappend pins [list [unquote [lindex $node 2]] $node]
    } elseif {[lindex $node 1] eq "bus"} {
      foreach member [lindex $node 3] {
        if {[lindex $member 0] eq "group" && [lindex $member 1] eq "pin"} {
          lappend pins [list [unquote [lindex $member 2]] $member]
        }
      }
    }
  }
  return $pins
}

# ============================================================================
# Arcs
# ============================================================================

# Arcs of the view at an output load, keyed as the measured arcs are
proc liberty_arcs {nodes load} {
  set arcs [dict create]
  foreach entry [liberty_pins [liberty_cell $nodes]] {
    lassign $entry pin group
    foreach timing [lindex $group 3] {
      if {[lindex $timing 0] ne "group" || [lindex $timing 1] ne "timing"} {
        continue
      }
      set children [lindex $timing 3]
      set related [attribute $children related_pin]
      set type [attribute $children timing_type]
      switch $type {
        setup_rising { set kind setup; set edge rise }
        setup_falling { set kind setup; set edge fall }
        hold_rising { set kind hold; set edge rise }
        hold_falling { set kind hold; set edge fall }
        rising_edge { set kind clock_to_output; set edge rise }
        falling_edge { set kind clock_to_output; set edge fall }
        min_clock_tree_path { set kind clock_tree_min; set edge "" }
        max_clock_tree_path { set kind clock_tree_max; set edge "" }
        default { error "pin $pin has a timing type '$type' that the views do not use" }
      }
      foreach node $children {
        if {[lindex $node 0] ne "group"} {
          continue
        }
        switch [lindex $node 1] {
          rise_constraint - cell_rise { set rf rise }
          fall_constraint - cell_fall { set rf fall }
          rise_transition - fall_transition { continue }
          default { error "pin $pin has a table [lindex $node 1]" }
        }
        lassign [table $node] index values
        if {$edge eq ""} {
          set key "$kind $pin - - $rf"
        } else {
          set key "$kind $pin $related $edge $rf"
        }
        if {[dict exists $arcs $key]} {
          error "arc $key is given twice"
        }
        dict set arcs $key [table_value $index $values $load]
      }
    }
  }
  return $arcs
}
