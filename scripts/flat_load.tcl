# ============================================================================
# flat_load.tcl  Libraries, netlists, parasitics and constraints of a flat
#                session of the top with every lane
# ============================================================================
#
# Sourced by flat_timing.tcl (the flat timing check) and by the
# threshold-swap stage's flat session (flow/swap/flat_swap.tcl). The caller
# defines the procs stop, info_line and elapsed. Settings come from the
# environment: CORNER, MODE, TOP_NETLIST, TOP_SPEF, LANE_NETLIST, LANE_SPEF,
# FLOW_HOME and optionally TOP_DESIGN, LANES, SDC and EXTRA_SDC.

# ============================================================================
# Inputs
# ============================================================================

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

set corner [setting CORNER]
if {$corner ni {SS FF}} {
  stop inputs "CORNER must be SS or FF, not '$corner'"
}
set mode [setting MODE]
if {$mode ni {func shift}} {
  stop inputs "MODE must be func or shift, not '$mode'"
}

set suffix [string tolower ${mode}_$corner]
set top_design [setting TOP_DESIGN ucn_top]
set lanes [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}]
if {$lanes eq "none"} {
  set lanes {}
}
set root [file normalize [file join [file dirname [info script]] ..]]

set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
if {[llength $lanes]} {
  set lane_netlist [input_file LANE_NETLIST]
  set lane_spef [input_file LANE_SPEF]
}
set flow_home [input_file FLOW_HOME]

if {[setting SDC] eq ""} {
  set ::env(SDC) $root/constraints/ucn_top/$mode.sdc
}
set sdc [input_file SDC]

info_line "$top_design at $corner in $mode, lanes: [expr {[llength $lanes] ? $lanes : "none"}]"
info_line "top netlist $top_netlist"
info_line "top parasitics $top_spef"
if {[llength $lanes]} {
  info_line "lane netlist $lane_netlist"
  info_line "lane parasitics $lane_spef"
}
info_line "constraints $sdc"

# A SPEF names its design in the header, which catches a file of another
# level before any net is looked up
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

set design [spef_design $top_spef]
if {$design ne $top_design} {
  stop spef_design "top parasitics are for '$design', not $top_design"
}
if {[llength $lanes]} {
  set design [spef_design $lane_spef]
  if {$design ne "ucn_lane"} {
    stop spef_design "lane parasitics are for '$design', not ucn_lane"
  }
}

# ============================================================================
# Libraries
# ============================================================================

# The platform's file sets of each flavour, with the kit macros' typical
# views. The SDC derates the macros by 10%.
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

if {[llength $lanes]} {
  read_verilog $lane_netlist
}
read_verilog $top_netlist

# A module that no netlist defines must stop the link, or a lane would be
# timed as an empty box
if {![link_design -no_black_boxes $top_design]} {
  stop link "$top_design did not link"
}

foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq ""} {
    stop link "no instance $lane in $top_design"
  }
  if {[get_property $cell ref_name] ne "ucn_lane" || ![get_property $cell is_hierarchical]} {
    stop link "$lane is [get_property $cell ref_name], not the ucn_lane netlist"
  }
}

set top_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {$name in $lanes} {
    continue
  }
  if {[get_property $cell is_hierarchical]} {
    stop link "unexpected hierarchical instance $name"
  }
  lappend top_cells $cell
}
info_line "[llength $top_cells] top cells, [llength [get_cells -hierarchical *]] instances in all"
elapsed linked

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The top is read first. A lane file read by path joins each port net to the
# top's part of that net, while a top file read later replaces the whole net.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
  }
}

read_parasitics
elapsed "parasitics read"

# Port budgets count from the mean register arrival, which the SDC finds
# once the tree is taken as built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sample FIFO crossings of every lane, bounded as in the lane's own
# constraints. The top's constraints do not reach inside a lane.
foreach lane $lanes {
  set fifo $lane/u_fifo

  # Gray write pointer into core_clk
  set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells $fifo/u_write_pointer/gray*] \
    -to [get_cells $fifo/u_write_pointer_sync/meta*]
  # The synchronizer resolves the hold side
  set_false_path -hold \
    -from [get_cells $fifo/u_write_pointer/gray*] \
    -to [get_cells $fifo/u_write_pointer_sync/meta*]

  # Gray read pointer into adc_clk
  set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells $fifo/u_read_pointer/gray*] \
    -to [get_cells $fifo/u_read_pointer_sync/meta*]
  # The synchronizer resolves the hold side
  set_false_path -hold \
    -from [get_cells $fifo/u_read_pointer/gray*] \
    -to [get_cells $fifo/u_read_pointer_sync/meta*]

  # Entries are written two core cycles before their pointer is seen
  set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells $fifo/entry*] \
    -to [get_clocks core_clk]
  # Held stable while the pointer crosses
  set_false_path -hold \
    -from [get_cells $fifo/entry*] \
    -to [get_clocks core_clk]
}

set extra_sdc [setting EXTRA_SDC]
if {$extra_sdc ne ""} {
  source [input_file EXTRA_SDC]
  info_line "extra constraints $extra_sdc"
}
elapsed "constraints read"

# The SDC sets port loads, which count only once the parasitics are read
# again
read_parasitics
elapsed "parasitics read again"
