# ============================================================================
# check_floorplan.tcl  Lane floorplan, constraint and scan rules
# ============================================================================

# An input that is missing or a rule that cannot be evaluated counts as a
# failure, so the script never passes on what it did not see.

set failures 0

proc verdict {passed rule detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-22s %s" $rule $detail]
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAIL ($failures rules)"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

foreach name {CHECK_ODB CHECK_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    verdict 0 inputs "$name is not set or does not exist"
    finish
  }
}

# ============================================================================
# Flow settings
# ============================================================================

set settings {MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_UTILIZATION PDN_TCL SLOW_LIB_FILES}
set printed [exec make --no-print-directory -C $::env(FLOW_HOME) DESIGN_CONFIG=$::env(CHECK_CONFIG) \
  {*}[lmap name $settings { string cat print- $name }]]
foreach line [split $printed "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    set flow($name) [string trim $value]
  }
}
foreach name $settings {
  if {![info exists flow($name)]} {
    set flow($name) ""
  }
}

set target_utilization 58.0
set tolerance 0.5
set top_layer M6
set chain_limit 500

verdict [expr {$flow(MIN_ROUTING_LAYER) eq "M2" && $flow(MAX_ROUTING_LAYER) eq $top_layer}] routing_layers \
  "$flow(MIN_ROUTING_LAYER) to $flow(MAX_ROUTING_LAYER) (M2 to $top_layer)"
verdict [expr {$flow(LANE_UTILIZATION) ne "" && $flow(LANE_UTILIZATION) == $target_utilization}] utilization_setting \
  "LANE_UTILIZATION = $flow(LANE_UTILIZATION) ($target_utilization)"

# ============================================================================
# Database
# ============================================================================

define_corners slow
foreach library $flow(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(CHECK_ODB)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Utilization at start, on the floorplan that the sizing script sized
proc logic_utilization {block} {
  set logic_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isBlock]} {
      set logic_area [expr {$logic_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list [expr {100.0 * $logic_area / $core_area}] [expr {100.0 * ($logic_area + $tap_area) / $core_area}] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
}

set floorplan_odb [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
if {![file exists $floorplan_odb]} {
  verdict 0 utilization "no floorplan database $floorplan_odb"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  lassign [logic_utilization [[$floorplan_db getChip] getBlock]] utilization with_taps core_x core_y
  verdict [expr {abs($utilization - $target_utilization) <= $tolerance}] utilization \
    [format "%.1f%% logic at the floorplan, %.1f%% with taps, core %.2f x %.2f um (%.0f +/- %.1f%%)" \
      $utilization $with_taps $core_x $core_y $target_utilization $tolerance]
}
lassign [logic_utilization $block] placed_utilization
puts [format "INFO  %-22s %.1f%% logic after global placement" placed_utilization $placed_utilization]

# Signal pins on the north edge
set signal_pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$box yMax] != [$die yMax] || $level > $top_level || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  if {!$boxes} {
    lappend misplaced [$bterm getName]
  }
}
set misplaced [lsort -unique $misplaced]
verdict [expr {$signal_pins > 0 && ![llength $misplaced]}] north_pins \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins on the north edge at or below $top_layer [lrange $misplaced 0 4]"

# Supply pins on M6 and the grid within the lane layers
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq $top_layer}] supply_pins_$supply "pin layers: [expr {[llength $layers] ? $layers : {none}}]"
}

set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
verdict [expr {$highest > 0 && $highest <= $top_level}] grid_layers "highest supply layer M$highest"

# Supply connections
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
verdict [expr {$open_supplies == 0}] supply_terminals "$open_supplies cell supply pins without a net"
foreach supply {VDD VSS} {
  set broken [catch {check_power_grid -net $supply -floorplanning} message]
  verdict [expr {!$broken}] grid_$supply [expr {$broken ? $message : "all shapes connected"}]
}

# Macros
set macros 0
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set grid [$tech getManufacturingGrid]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal [$inst getName]
  }
}
verdict [expr {![llength $illegal]}] macros "$macros macros, illegal: [expr {[llength $illegal] ? $illegal : {none}}]"

# ============================================================================
# Constraints
# ============================================================================

if {[info exists ::env(CHECK_SDC)]} {
  set mode [file rootname [file tail $::env(CHECK_SDC)]]

  # Unmatched names only warn in OpenSTA, so the warnings are collected
  utl::teeStringBegin
  set unreadable [catch {read_sdc $::env(CHECK_SDC)} message]
  set read_log [utl::teeStringEnd]
  set unmatched [regexp -all -line {STA-03(49|50|51|61|63|66)\].*not found} $read_log]
  verdict [expr {!$unreadable && !$unmatched}] sdc_$mode \
    [expr {$unreadable ? $message : "$unmatched names match nothing"}]

  utl::teeStringBegin
  check_setup -verbose
  set setup_log [string trim [utl::teeStringEnd]]
  verdict [expr {!$unreadable && $setup_log eq ""}] setup_$mode \
    [expr {$setup_log eq "" ? "no unconstrained endpoint, unclocked register or loop" : [lindex [split $setup_log "\n"] 0]}]

  # Placed timing at the slow corner, for the record
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $paths]} {
      puts [format "INFO  %-22s worst setup slack %.1f ps" "$mode $clock" [get_property [lindex $paths 0] slack]]
    }
  }
  puts [format "INFO  %-22s total negative slack %.1f ps" $mode [sta::total_negative_slack_cmd max]]
}

# ============================================================================
# Scan
# ============================================================================

# Flops by clock domain, from the constraints read above or the database's
proc flop_domain {inst} {
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
  if {$pin eq ""} {
    return none
  }
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  return [expr {[llength $clocks] ? [join [lsort $clocks] +] : "none"}]
}

if {![info exists ::env(CHECK_SDC)]} {
  read_sdc [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.sdc]
}

set scan_flops [dict create]
set plain_flops [dict create]
set flop_domains [dict create]
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set domain [flop_domain $inst]
  dict set flop_domains $inst $domain
  if {[$inst findITerm SI] ne "NULL"} {
    dict lappend scan_flops $domain $inst
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
      set stitched 1
    }
  } else {
    dict lappend plain_flops $domain $inst
  }
}

foreach domain [lsort -unique [concat [dict keys $scan_flops] [dict keys $plain_flops]]] {
  set scan [expr {[dict exists $scan_flops $domain] ? [llength [dict get $scan_flops $domain]] : 0}]
  set plain [expr {[dict exists $plain_flops $domain] ? [llength [dict get $plain_flops $domain]] : 0}]
  puts [format "INFO  %-22s %d scan flops, %d plain" "domain $domain" $scan $plain]
}

set package [file join [file dirname [file normalize [info script]]] .. rtl ucn_pkg.sv]
set planned 0
if {[file exists $package]} {
  set handle [open $package]
  regexp {LANE_CHAINS\s*=\s*(\d+)} [read $handle] -> planned
  close $handle
}

if {!$stitched} {
  # Planned chains: one for each domain, the rest to the domain whose
  # chains are longest
  set counts [dict map {domain flops} $scan_flops { llength $flops }]
  set chains [dict map {domain count} $counts { expr 1 }]
  for {set spare [expr {$planned - [dict size $counts]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {domain count} $counts {
      if {$longest eq "" || $count / [dict get $chains $domain] > [dict get $counts $longest] / [dict get $chains $longest]} {
        set longest $domain
      }
    }
    dict incr chains $longest
  }
  set worst 0
  set plan {}
  dict for {domain count} $counts {
    set length [expr {($count + [dict get $chains $domain] - 1) / [dict get $chains $domain]}]
    set worst [expr {max($worst, $length)}]
    lappend plan "$domain [dict get $chains $domain] x $length"
  }
  verdict [expr {$planned > 0 && $planned >= [dict size $counts] && $worst > 0 && $worst <= $chain_limit}] scan_plan \
    "$planned chains planned ([join $plan {, }]), longest $worst of $chain_limit"
} else {
  # Flop behind a D pin, through buffers and inverters
  proc source_flop {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return NULL
      }
      if {[[$driver getMaster] isSequential]} {
        return $driver
      }
      if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
        return NULL
      }
      set net [[$driver getFirstInput] getNet]
    }
    return NULL
  }

  # SI pins and scan_out ports that a net reaches through buffers and
  # inverters
  proc scan_successors {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$iterm getInst]
          } elseif {[regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]]} {
            lappend next [[[$iterm getInst] getFirstOutput] getNet]
          }
        }
      }
      set nets [lsearch -all -inline -not $next NULL]
    }
    return $found
  }

  # Port behind a pin, through buffers
  proc driving_port {net} {
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUFx* [[$driver getMaster] getName]]} {
        return ""
      }
      set net [[$driver getFirstInput] getNet]
    }
    return ""
  }

  # Synchronizer first stages: D from a flop that shares no clock
  set first_stages [dict create]
  dict for {inst domain} $flop_domains {
    set source [source_flop $inst]
    if {$source eq "NULL"} {
      continue
    }
    set shared 0
    foreach clock [split [flop_domain $source] +] {
      if {$clock in [split $domain +]} {
        set shared 1
      }
    }
    if {!$shared} {
      dict set first_stages [$inst getName] 1
    }
  }

  # Chains traced from each scan_in port
  set visits [dict create]
  set chain_count 0
  set bad_links 0
  set bad_ends {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set flops {}
    set domains {}
    set end ""
    set step [scan_successors [$bterm getNet]]
    while {[llength $step] == 1 && [llength $flops] <= 4 * $chain_limit} {
      set item [lindex $step 0]
      if {[string match *dbBTerm* $item]} {
        set end [$item getName]
        break
      }
      lappend flops $item
      lappend domains [flop_domain $item]
      dict incr visits [$item getName]
      set step [scan_successors [[$item findITerm QN] getNet]]
    }
    if {![llength $flops]} {
      continue
    }
    incr chain_count
    if {[llength $step] > 1} {
      incr bad_links
    }
    set last [lindex $flops end]
    if {[dict exists $first_stages [$last getName]]} {
      lappend bad_ends [$bterm getName]
    }
    set domains [lsort -unique $domains]
    set length [llength $flops]
    verdict [expr {$length <= $chain_limit && [llength $domains] == 1 && $end eq "scan_out\[$index\]"}] \
      "chain [$bterm getName]" \
      "$length flops of $chain_limit, domains $domains, ends at [expr {$end eq {} ? {no port} : $end}]"
  }
  verdict [expr {$chain_count == $planned}] scan_chains "$chain_count chains traced, $planned planned"

  # Every scan flop on exactly one chain, with its enable on scan_en
  set scan_total 0
  set unstitched 0
  set repeated 0
  set loose_enables 0
  dict for {domain flops} $scan_flops {
    foreach inst $flops {
      incr scan_total
      set count [expr {[dict exists $visits [$inst getName]] ? [dict get $visits [$inst getName]] : 0}]
      if {$count == 0} {
        incr unstitched
      } elseif {$count > 1} {
        incr repeated
      }
      if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr loose_enables
      }
    }
  }
  verdict [expr {$scan_total > 0 && !$unstitched && !$repeated && !$bad_links}] scan_coverage \
    "$scan_total scan flops, $unstitched on no chain, $repeated on more than one, $bad_links forked links"
  verdict [expr {!$loose_enables}] scan_enable "$loose_enables scan flops with SE not driven from scan_en"

  set staged_scan 0
  dict for {name flag} $first_stages {
    if {[dict exists $visits $name]} {
      incr staged_scan
    }
  }
  verdict [expr {![llength $bad_ends] && !$staged_scan}] scan_sync_stages \
    "[dict size $first_stages] first stages, $staged_scan on a chain, chains ending on one: [expr {[llength $bad_ends] ? $bad_ends : {none}}]"
}

finish
