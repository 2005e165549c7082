# ============================================================================
# route.tcl  Detailed routing and fill of the repaired top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

if {![file exists $::env(ECO_INPUT)]} {
  error "database $::env(ECO_INPUT) does not exist"
}

log_cmd read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$::env(ECO_INPUT) has no global routes"
}

# A pin that an earlier attempt found without access point (DRT-1231) lies on
# a net that kept its old wire. The second attempt routes those nets again
# from their guides, and the third every signal net.
if {$::env(ECO_ATTEMPT) == 2} {
  set file [open $::env(ECO_RETRY_PINS)]
  foreach pin [lsort -unique [split [string trim [read $file]] "\n"]] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ECO wires of [$net getName] destroyed for $pin"
    }
  }
  close $file
} elseif {$::env(ECO_ATTEMPT) == 3} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO wires of every signal net destroyed"
}

# A round that changed no cell and left no net unrouted needs no routing
set edits [dict create]
set file [open $::env(ECO_EDITS)]
foreach line [split [string trim [read $file]] "\n"] {
  if {![regexp {^EDITS (\w+) (\d+)$} $line -> name count]} {
    error "unparsed line in $::env(ECO_EDITS): $line"
  }
  dict set edits $name $count
}
close $file
set changes 0
foreach name {inserted resized removed rerouted} {
  if {![dict exists $edits $name]} {
    error "no $name count in $::env(ECO_EDITS)"
  }
  incr changes [dict get $edits $name]
}

# ============================================================================
# Detailed routing
# ============================================================================

set route_args [list -output_drc $::env(ECO_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {$changes} {
  log_cmd detailed_route {*}$route_args
} else {
  puts "ECO $::env(ECO_MODE): no cell changed and no net unrouted, detailed routing skipped"
  close [open $::env(ECO_DRC) w]
}

# Antenna repair as in the flow's routing step
if {$changes && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr iteration
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_$::env(ECO_MODE)_antennas.log]

if {![design_is_routed]} {
  error "design has unrouted nets"
}

set violations 0
set report [open $::env(ECO_DRC)]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
set figures [open $::env(ECO_ROUTE_FIGURES) w]
foreach {name count} [list violations $violations antennas $antennas] {
  puts $figures "ROUTE $name $count"
  puts "ECO $::env(ECO_MODE) routing $name $count"
}
close $figures

# ============================================================================
# Fill and supplies
# ============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $::env(ECO_OUTPUT)
