# ============================================================================
# flat_timing.tcl  Flat timing of the top with every lane
# ============================================================================

# ============================================================================
# Limits and report lines
# ============================================================================

set insertion_limit      595.0
set partition_skew_limit 80.0
set block_skew_limit     100.0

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

proc figure {name value unit} {
  if {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  line FIGURE $name [format "%10s %s" $value $unit]
}

proc failure {name reason} {
  incr ::failures
  line FAIL $name $reason
}

# Inputs and set-up faults end the run at once, because every later figure
# would rest on them
proc stop {name reason} {
  line FAIL $name $reason
  puts "REPORT  flat FAIL"
  exit 1
}

proc judge {name value relation limit} {
  set passed [expr "$value $relation $limit"]
  if {!$passed} {
    incr ::failures
  }
  line [expr {$passed ? "PASS" : "FAIL"}] $name [format "%10s ps limit %s %s" [format %.1f $value] $relation $limit]
}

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

# ============================================================================
# Annotation
# ============================================================================

# Every driver with a load must have parasitics. Drivers without loads, such
# as the tree's dummy loads, carry no wire.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    error "no pin $name"
  }
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        return 1
      }
    }
  }
  return 0
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}

set part ""
set unannotated {}
set partial {}
set floating 0
set number 0
foreach text [split [string trimright $annotation \n] \n] {
  incr number
  if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> count]} {
    set part unannotated
    set reported_unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> count]} {
    set part partial
    set reported_partial $count
  } elseif {$part eq "unannotated" && [regexp {^ (\S+)$} $text -> name]} {
    if {[has_load $name]} {
      lappend unannotated $name
    } else {
      incr floating
    }
  } elseif {$part eq "partial" && [regexp {^ (\S+)$} $text -> name]} {
    lappend partial $name
  } elseif {$part eq "partial" && [regexp {^  \S+$} $text]} {
    continue
  } else {
    stop annotation "unparsed line $number of the annotation report: $text"
  }
}
if {![info exists reported_unannotated] || ![info exists reported_partial]} {
  stop annotation "annotation report incomplete"
}

info_line "$floating drivers without a load have no parasitics"
figure flat_unannotated_drivers_$suffix [llength $unannotated] drivers
figure flat_partial_drivers_$suffix [llength $partial] drivers
foreach name [lrange [concat $unannotated $partial] 0 9] {
  info_line "not annotated: $name"
}
if {[llength $unannotated] || [llength $partial]} {
  stop annotation "[llength $unannotated] drivers without and [llength $partial] with partial parasitics"
}
line PASS annotation "every loaded driver annotated"
elapsed "annotation checked"

# ============================================================================
# Slack by path class
# ============================================================================

# Worst path to each endpoint of a query, as {endpoint {slack start}}
proc worst_by_endpoint {side args} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max 1e30 {*}$args]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}

proc report_class {check class worst} {
  set name flat_${check}_${class}_$::suffix
  if {![dict size $worst]} {
    failure flat_${check}_slack_${class}_$::suffix "no timed path"
    return ""
  }
  set lowest ""
  set total 0.0
  set failing 0
  dict for {end entry} $worst {
    lassign $entry slack start
    if {$lowest eq "" || $slack < $lowest} {
      set lowest $slack
      set lowest_start $start
      set lowest_end $end
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  figure flat_${check}_tns_${class}_$::suffix $total ps
  figure flat_${check}_failing_${class}_$::suffix $failing endpoints
  line PATH $name "$lowest_start -> $lowest_end"
  judge flat_${check}_slack_${class}_$::suffix $lowest >= 0.0
  return $lowest
}

set lane_boundary {}
foreach lane $lanes {
  lappend lane_boundary {*}[get_pins $lane/*]
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]

foreach {check side} {setup max hold min} {
  set classes {}

  # Inside one lane
  if {[llength $lanes]} {
    set worst [dict create]
    foreach lane $lanes {
      set cells [get_cells $lane/*]
      set worst [dict merge $worst [worst_by_endpoint $side -from $cells -to $cells]]
    }
    lappend classes [report_class $check lane $worst]

    # Across a lane boundary
    lappend classes [report_class $check boundary [worst_by_endpoint $side -through $lane_boundary]]
  }

  # Top alone
  lappend classes [report_class $check top [worst_by_endpoint $side -from $top_starts -to $top_ends]]

  # Every path falls in one class, so the worst of the classes is the
  # worst of the block
  set block [worst_by_endpoint $side]
  if {![dict size $block]} {
    failure flat_${check}_$suffix "no timed path"
    continue
  }
  set lowest [tcl::mathfunc::min {*}[lmap entry [dict values $block] { lindex $entry 0 }]]
  figure flat_${check}_slack_$suffix $lowest ps
  figure flat_${check}_endpoints_$suffix [dict size $block] endpoints
  set classes [lsearch -all -inline -not -exact $classes ""]
  if {![llength $classes] || abs([tcl::mathfunc::min {*}$classes] - $lowest) > 0.05} {
    failure flat_${check}_classes_$suffix "worst path of the block lies in no class"
  }
  elapsed "$check classes"
}

# ============================================================================
# Insertion and skew
# ============================================================================

# Late arrival of the rising edge at every core_clk register, lanes
# included. Registers behind the cfg_clk mux also see core_clk and are left
# out, as are the memories. The divider flop is clocked at the trunk root by
# design and makes cfg_clk, so it is kept out as in the clock report.
set arrivals [dict create]
set cfg_registers 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  if {[string match u_root_cluster/divide* $name]} {
    figure flat_divider_clk_late_$suffix [get_property $pin arrival_max_rise] ps
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"cfg_clk" in $clocks} {
    incr cfg_registers
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    failure flat_core_clock_$suffix "no core_clk arrival at $name"
    continue
  }
  set partition top
  foreach lane $lanes {
    if {[string first $lane/ $name] == 0} {
      set partition $lane
      break
    }
  }
  dict lappend arrivals $partition $arrival
}
info_line "$cfg_registers cfg_clk registers left out"

set all_arrivals {}
foreach partition [concat $lanes top] {
  set name flat_core_skew_${partition}_$suffix
  if {![dict exists $arrivals $partition]} {
    failure $name "no core_clk register"
    continue
  }
  set values [dict get $arrivals $partition]
  lappend all_arrivals {*}$values
  figure flat_core_registers_${partition}_$suffix [llength $values] registers
  judge $name [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] <= $partition_skew_limit
}

if {[llength $all_arrivals]} {
  set highest [tcl::mathfunc::max {*}$all_arrivals]
  set lowest [tcl::mathfunc::min {*}$all_arrivals]
  figure flat_core_insertion_min_$suffix $lowest ps
  figure flat_core_insertion_mean_$suffix [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}] ps
  judge flat_core_insertion_max_$suffix $highest <= $insertion_limit
  judge flat_core_skew_block_$suffix [expr {$highest - $lowest}] <= $block_skew_limit
}

elapsed "clock arrivals"

# ============================================================================
# Core reset release order
# ============================================================================

# The register unit needs the first cfg_clk edge no later than the core_clk
# edge that releases core_rst, so the divider flop must see the release of
# rst_core_n less than a core period after the core_clk synchronizer. Each
# arrival counts from its own flop's clock, the divider's early clock and
# the synchronizer's late one. The reset ports are cut for hold, so no early
# data arrival exists and the synchronizer's is taken as zero. The 900 ps
# limit leaves 100 ps of the period for the divider's recovery time.
if {$mode eq "func" && $top_design eq "ucn_top"} {
  set divider_lead {}
  set sync_lead {}
  foreach {group pattern} {divider u_root_cluster/divide* sync u_core_rst_sync/*} {
    foreach cell [get_cells -quiet $pattern] {
      set clock_pin {}
      set reset_pins {}
      foreach pin [get_pins -of_objects $cell] {
        switch -- [get_property $pin lib_pin_name] {
          CLK {
            set clock_pin $pin
          }
          SETN - RESETN {
            lappend reset_pins $pin
          }
        }
      }
      if {$clock_pin eq ""} {
        continue
      }
      foreach pin $reset_pins {
        # A tied pin has no arrival
        set rise [get_property $pin arrival_max_rise]
        if {![string is double -strict $rise] || abs($rise) > 1e6} {
          continue
        }
        if {$group eq "divider"} {
          set data [tcl::mathfunc::max $rise [get_property $pin arrival_max_fall]]
          lappend divider_lead [expr {$data - [get_property $clock_pin arrival_min_rise]}]
        } else {
          lappend sync_lead [expr {-[get_property $clock_pin arrival_max_rise]}]
        }
      }
    }
  }
  if {![llength $divider_lead] || ![llength $sync_lead]} {
    failure flat_reset_order_$suffix "no timed reset pin on the divider flop or the core_clk synchronizer"
  } else {
    figure flat_reset_divider_$suffix [tcl::mathfunc::max {*}$divider_lead] ps
    figure flat_reset_sync_$suffix [tcl::mathfunc::min {*}$sync_lead] ps
    judge flat_reset_order_$suffix \
      [expr {[tcl::mathfunc::max {*}$divider_lead] - [tcl::mathfunc::min {*}$sync_lead]}] <= 900.0
  }
  elapsed "reset order"
}

puts "REPORT  flat [expr {$failures ? "FAIL ($failures failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
