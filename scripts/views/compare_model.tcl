# ============================================================================
# compare_model.tcl  Liberty view against flat timing of the block
# ============================================================================

set report_kind views_compare
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] arcs.tcl]
source [file join [file dirname [info script]] judge_model.tcl]

set view [input_file VIEWS_LIBERTY]
set measured_path [setting VIEWS_ARCS]
if {$measured_path eq ""} {
  stop inputs "VIEWS_ARCS is not set"
}
info_line "view $view"

proc model_key {key} {
  lassign $key check pin clock edge rf
  return "$check $pin [clock_model_port $clock] $edge $rf"
}

# ============================================================================
# Inputs
# ============================================================================

launch_twins
set inputs {}
set resets {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  if {[string match rst_*_n $name]} {
    lappend resets $name
  } else {
    lappend inputs $port
  }
}
info_line "[llength $inputs] data inputs, resets $resets"

set measured [dict create]
set by_clock [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  set margins [clock_margins $clock_name $inputs]
  set by_clock [dict merge $by_clock $margins]
  dict for {key value} $margins {
    keep_max measured [model_key $key] $value
  }
  elapsed "inputs at $clock_name"
}
foreach name $resets {
  dict for {key value} [path_margins $name] {
    keep_max measured [model_key $key] $value
  }
}
elapsed "resets"

# The margins from the slack are checked against path queries on one input
# of each interface
set checked 0
foreach name {est_valid {axi_wdata[0]} {sample_valid[0]} {link_rx_ctl[0]} {scan_in[76]}} {
  set paths [path_margins $name]
  set slacks [dict filter $by_clock script {key value} { expr {[lindex $key 1] eq $name} }]
  foreach key [lsort -unique [concat [dict keys $paths] [dict keys $slacks]]] {
    incr checked
    if {![dict exists $paths $key] || ![dict exists $slacks $key]} {
      failure method_check "$key found by one method only"
    } elseif {abs([dict get $paths $key] - [dict get $slacks $key]) > 0.05} {
      failure method_check [format "%s, %.3f ps from the slack, %.3f ps from paths" $key \
        [dict get $slacks $key] [dict get $paths $key]]
    }
  }
}
info_line "$checked margins of five inputs checked against path queries"
elapsed "method checked"

# ============================================================================
# Outputs and clock trees
# ============================================================================

update_arrivals
set gap 0.0
set gap_key ""
foreach port [all_outputs] {
  lassign [output_arrivals [get_full_name $port]] late early
  dict for {key value} $late {
    lassign $key pin clock edge rf
    keep_max measured "clock_to_output $pin [clock_model_port $clock] $edge $rf" $value
    if {[dict exists $early $key] && $value - [dict get $early $key] > $gap} {
      set gap [expr {$value - [dict get $early $key]}]
      set gap_key $key
    }
  }
}
foreach clock [all_clocks] {
  set port [clock_model_port [get_name $clock]]
  if {$port ne "" && $port eq [get_name $clock]} {
    set measured [dict merge $measured [clock_tree_delays [get_name $clock]]]
  }
}
elapsed "outputs and clock trees"

# An input that reaches an output without a register would need a
# combinational arc, which the views do not carry
set_input_delay 0 -clock views_core_clk $inputs
update_arrivals
foreach port [all_outputs] {
  lassign [output_arrivals [get_full_name $port]] late
  dict for {key value} $late {
    if {[string match views_* [lindex $key 1]]} {
      failure combinational "an input reaches [lindex $key 0] without a register"
      break
    }
  }
}
unset_input_delay -clock views_core_clk $inputs

# Mean clock arrivals at the top's registers, from which the port budgets
# count, for the constraints that the chip sees
set arrivals_path [setting VIEWS_ARRIVALS]
if {$arrivals_path ne ""} {
  set channel [open $arrivals_path w]
  puts $channel "ARRIVALS ucn_top $corner"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    lassign [clock_mean_arrival $name] mean count
    puts $channel [format "ARRIVAL %s %.3f %d" $name $mean $count]
    line FIGURE views_mean_arrival_${name}_[string tolower $corner] [format "%.1f ps over %d registers" $mean $count]
  }
  puts $channel "END"
  close $channel
}

# ============================================================================
# Verdict
# ============================================================================

set channel [open $measured_path w]
puts $channel "ARCS ucn_top $corner [format %.3f $port_load]"
foreach key [lsort [dict keys $measured]] {
  puts $channel "ARC $key [format %.3f [dict get $measured $key]]"
}
puts $channel "END [dict size $measured]"
close $channel
info_line "[dict size $measured] measured arcs written to $measured_path"

set suffix [string tolower $corner]
line FIGURE views_output_hold_gap_$suffix [format "%.3f ps at %s" $gap $gap_key]
incr failures [judge_view $view $measured_path]
elapsed "compared"
puts "REPORT  $report_kind [expr {$failures ? "FAIL ($failures failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
