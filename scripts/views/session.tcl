# ============================================================================
# session.tcl  Flat sta session of the routed block for its views
# ============================================================================

# ============================================================================
# Report lines
# ============================================================================

set failures 0
set start_time [clock seconds]

proc line {kind name text} {
  puts [format "%-7s %-40s %s" $kind $name $text]
}

proc info_line {text} {
  puts "INFO    $text"
}

proc elapsed {step} {
  info_line [format "%-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

proc failure {name reason} {
  incr ::failures
  line FAIL $name $reason
}

# A fault in the inputs ends the session at once, since every later figure
# would rest on it
proc stop {name reason} {
  line FAIL $name $reason
  puts "REPORT  $::report_kind FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {$path eq ""} {
    stop inputs "$name is not set"
  }
  if {![file readable $path]} {
    stop inputs "$name does not exist: $path"
  }
  return $path
}

# ============================================================================
# Inputs
# ============================================================================

set root [file normalize [file join [file dirname [info script]] .. ..]]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

set corner [setting VIEWS_CORNER]
if {$corner ni {SS FF TT}} {
  stop inputs "VIEWS_CORNER must be SS, FF or TT, not '$corner'"
}
set top_netlist [input_file VIEWS_TOP_NETLIST]
set top_spef [input_file VIEWS_TOP_SPEF]
set lane_netlist [input_file VIEWS_LANE_NETLIST]
set lane_spef [input_file VIEWS_LANE_SPEF]
set flow_home [input_file FLOW_HOME]
if {[setting VIEWS_SDC] eq ""} {
  set ::env(VIEWS_SDC) $root/constraints/ucn_top/func.sdc
}
set sdc [input_file VIEWS_SDC]

# Output load in fF while the arcs are measured
set port_load [setting VIEWS_LOAD 0]
if {![string is double -strict $port_load] || $port_load < 0} {
  stop inputs "VIEWS_LOAD must be a load in fF, not '$port_load'"
}

info_line "ucn_top at $corner, lanes $lanes"
info_line "top netlist $top_netlist"
info_line "top parasitics $top_spef"
info_line "lane netlist $lane_netlist"
info_line "lane parasitics $lane_spef"
info_line "constraints $sdc"

proc spef_design {path} {
  set channel [open $path r]
  set name ""
  for {set count 0} {$count < 50 && [gets $channel text] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> name]} {
      break
    }
  }
  close $channel
  return $name
}

foreach {path design} [list $top_spef ucn_top $lane_spef ucn_lane] {
  set found [spef_design $path]
  if {$found ne $design} {
    stop spef_design "[file tail $path] holds '$found', not $design"
  }
}

# ============================================================================
# Libraries
# ============================================================================

# Standard cells of the corner in all three flavours, and the kit macros'
# typical views, which stand in at every corner
suppress_msg 1212

set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      stop inputs "no single $group $flavour $corner Liberty in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
  stop units "time unit is not 1 ps"
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes ucn_top]} {
  stop link "ucn_top did not link"
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq "" || [get_property $cell ref_name] ne "ucn_lane"} {
    stop link "no ucn_lane instance $lane"
  }
}
elapsed linked

# ============================================================================
# Constraints
# ============================================================================

# The views leave the driver to the chip. The top's constraints set a BUFx4
# on every input, clock pins included, which write_timing_model would count
# into every arc, so set_driving_cell is a no-op while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# scan_en stays free, so that the views keep the scan arcs for shift
unset_case_analysis [get_ports scan_en]

# The arcs count no derate and no port delay, as write_timing_model does.
# Output loads are set before the parasitics are read, because OpenSTA
# drops a port net's wire when its load changes afterwards.
unset_timing_derate
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set_load $port_load [all_outputs]
info_line "no derate, no port delay, outputs loaded with $port_load fF"

# ============================================================================
# Parasitics
# ============================================================================

# The top is read first. A lane file read by path joins each port net to
# the top's part of that net.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
elapsed "parasitics read"
