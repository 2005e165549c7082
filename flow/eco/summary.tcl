# ============================================================================
# summary.tcl  Figures before and after the ECO, and its edits
# ============================================================================

# Arguments: ECO work folder, modes, corners
lassign $argv work modes corners

# Every line of a figures file must parse
proc read_figures {path pattern} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set file [open $path]
  set figures [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp "^$pattern (\\S+) (-?\[0-9.\]+)\$" $line -> name value]} {
      error "$path: unparsed line '$line'"
    }
    dict set figures $name $value
  }
  close $file
  return $figures
}

proc figure {figures name path} {
  if {![dict exists $figures $name]} {
    error "$path has no figure $name"
  }
  return [dict get $figures $name]
}

# ============================================================================
# Timing and electrical figures
# ============================================================================

set columns {setup_ps setup_failing hold_ps hold_failing slew_pins cap_pins unannotated}
puts "Timing and electrical figures, before and after the ECO, from extracted parasitics"
puts ""
puts [format "%-6s %-6s %19s %15s %19s %15s %13s %13s %13s" \
        Mode Corner "Setup WNS (ps)" "Setup fails" "Hold WNS (ps)" "Hold fails" "Slew pins" "Cap pins" "Unannotated"]
foreach mode $modes {
  foreach corner $corners {
    foreach stage {before after} {
      set path $work/reports/${stage}_${mode}_${corner}.txt
      dict set table $stage [read_figures $path FIGURE]
      dict set paths $stage $path
    }
    set line [format "%-6s %-6s" $mode $corner]
    foreach column $columns {
      set before [figure [dict get $table before] $column [dict get $paths before]]
      set after  [figure [dict get $table after] $column [dict get $paths after]]
      set width [expr {[string match *_ps $column] ? 19 : ([string match *_failing $column] ? 15 : 13)}]
      append line [format " %${width}s" "$before -> $after"]
    }
    puts $line
  }
}

# ============================================================================
# Edits
# ============================================================================

puts ""
puts "Edits of each round"
puts ""
puts [format "%-6s %9s %8s %10s %8s %14s %11s %9s" Round Inserted Resized "Vt swaps" Removed "Nets rerouted" \
        Violations Antennas]
foreach mode $modes {
  set path $work/rounds/${mode}_edits.txt
  set edits [read_figures $path EDITS]
  set route_path $work/rounds/${mode}_route.txt
  set route [read_figures $route_path ROUTE]
  puts [format "%-6s %9s %8s %10s %8s %14s %11s %9s" $mode \
          [figure $edits inserted $path] [figure $edits resized $path] [figure $edits swapped $path] \
          [figure $edits removed $path] [figure $edits rerouted $path] \
          [figure $route violations $route_path] [figure $route antennas $route_path]]
}
