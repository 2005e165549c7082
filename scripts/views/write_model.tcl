# ============================================================================
# write_model.tcl  Liberty view of the routed block at one corner
# ============================================================================

set report_kind views_model
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] arcs.tcl]
source [file join [file dirname [info script]] liberty.tcl]

set view [setting VIEWS_LIBERTY]
if {$view eq ""} {
  stop inputs "VIEWS_LIBERTY is not set"
}
set area [setting VIEWS_AREA]
if {![string is double -strict $area] || $area <= 0} {
  stop inputs "VIEWS_AREA must be the block's area in um2, not '$area'"
}
set library_name [dict get {SS ucn_top_slow FF ucn_top_fast TT ucn_top_typical} $corner]

# ============================================================================
# Model from write_timing_model
# ============================================================================

# It gives the setup and hold arcs of the inputs at the clock ports, the
# clock-to-output arcs and the clock tree paths of each clock port
set raw [file rootname $view].raw.lib
write_timing_model -library_name $library_name -cell_name ucn_top $raw
elapsed "timing model written"
if {[catch {set nodes [liberty_read $raw]} message]} {
  stop model "[file tail $raw]: $message"
}

# ============================================================================
# Inputs captured in cfg_clk
# ============================================================================

# write_timing_model leaves out every path of cfg_clk, which is made inside
# the block. Its rising edges are core_clk rising edges, so these inputs
# get setup and hold arcs at the core_clk pin, the larger margin of the two
# clocks where an input reaches both.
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

set captured [clock_margins cfg_clk $inputs]
foreach name $resets {
  dict for {key value} [path_margins $name] {
    if {[lindex $key 2] eq "cfg_clk"} {
      dict set captured $key $value
    }
  }
}
set model_arcs [liberty_arcs $nodes 0.0]
set input_arcs [dict create]
dict for {key value} $captured {
  lassign $key check pin clock edge rf
  if {$edge ne "rise"} {
    stop cfg_clk "$pin is captured on a falling cfg_clk edge, which the view cannot time from core_clk"
  }
  keep_max input_arcs "$check $pin core_clk rise $rf" $value
}
# The model's own core_clk arcs of these pins join them
dict for {key value} $model_arcs {
  lassign $key check pin related edge rf
  if {$check in {setup hold} && $related eq "core_clk" &&
      ([dict exists $input_arcs "$check $pin core_clk rise rise"] || [dict exists $input_arcs "$check $pin core_clk rise fall"])} {
    keep_max input_arcs $key $value
  }
}
info_line "[dict size $input_arcs] cfg_clk input arcs at the core_clk pin"
elapsed "cfg_clk inputs measured"

# ============================================================================
# Outputs at each load of the table
# ============================================================================

# write_timing_model takes the output tables from the driver's own table,
# which leaves out the port wire and puts the chip's load in place of the
# block's, up to 98 ps short at 10 fF. Every output is timed again at each
# load of the kit's template instead. OpenSTA drops a port net's wire when
# its load changes after a timing update, so the output nets' parasitics
# are read again after each load, from a copy of the top's file that holds
# only them. cfg_clk launches count from the core_clk pin, as for inputs.
set template_loads {}
foreach node [lindex $nodes 0 3] {
  if {[lindex $node 0] eq "group" && [lindex $node 1] eq "lu_table_template" && [lindex $node 2] eq "template_1"} {
    foreach item [lindex $node 3] {
      if {[lindex $item 0] eq "complex" && [lindex $item 1] eq "index_1"} {
        set template_loads [numbers [lindex $item 2]]
      }
    }
  }
}
if {[llength $template_loads] < 2} {
  stop model "no load template_1 in [file tail $raw]"
}

# The top's file with the given nets alone, keeping the names they use
proc nets_spef {source nets path} {
  set input [open $source r]
  set header {}
  set names [dict create]
  set ports {}
  set blocks {}
  set wanted [dict create]
  set net_set [dict create]
  foreach net $nets {
    dict set net_set $net 1
  }
  set part header
  while {[gets $input text] >= 0} {
    if {$part eq "net"} {
      append block $text \n
      if {$text eq "*END"} {
        lappend blocks $block
        set part skip
      }
      continue
    }
    if {[string match "\*D_NET *" $text]} {
      set index [lindex $text 1]
      if {[dict exists $wanted $index]} {
        set block "$text\n"
        set part net
      } else {
        set part skip
      }
      continue
    }
    switch $part {
      header {
        if {$text eq "*NAME_MAP"} {
          set part names
        } else {
          lappend header $text
        }
      }
      names {
        if {$text eq "*PORTS"} {
          set part ports
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $text -> index name]} {
          dict set names $index $name
          if {[dict exists $net_set $name]} {
            dict set wanted $index 1
          }
        }
      }
      ports {
        if {[dict exists $net_set [lindex $text 0]]} {
          lappend ports $text
        }
      }
    }
  }
  close $input
  if {[llength $blocks] != [llength $nets]} {
    error "[llength $blocks] of [llength $nets] output nets found in [file tail $source]"
  }

  set used [dict create]
  foreach block $blocks {
    foreach reference [regexp -all -inline {\*[0-9]+} $block] {
      dict set used $reference 1
    }
  }
  set output [open $path w]
  puts $output [join $header \n]
  puts $output "*NAME_MAP"
  foreach index [dict keys $used] {
    puts $output "$index [dict get $names $index]"
  }
  puts $output "\n*PORTS"
  puts $output [join $ports \n]
  puts $output ""
  puts -nonewline $output [join $blocks ""]
  close $output
}

# Each output net must be the top's alone, so that reading it again leaves
# every lane's part of a boundary net in place
set output_nets {}
foreach port [all_outputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    stop outputs "no net named as output [get_full_name $port]"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match {u_lane[0-7]/*} [get_full_name $driver]]} {
      stop outputs "[get_full_name $port] is driven from [get_full_name $driver] inside a lane"
    }
  }
  lappend output_nets [get_full_name $net]
}
set output_spef [file rootname $view].outputs.spef
if {[catch {nets_spef $top_spef $output_nets $output_spef} message]} {
  stop outputs $message
}
elapsed "output nets copied"

set outputs [lmap port [all_outputs] { get_full_name $port }]
set delays [dict create]
set slews [dict create]
foreach load $template_loads {
  set_load $load [all_outputs]
  read_spef $output_spef
  update_arrivals
  foreach name $outputs {
    lassign [output_arrivals $name] late
    dict for {key value} $late {
      lassign $key pin clock edge rf
      if {$clock eq "cfg_clk" && $edge ne "rise"} {
        stop cfg_clk "$pin is launched on a falling cfg_clk edge, which the view cannot time from core_clk"
      }
      set arc "[clock_model_port $clock] $edge $rf"
      if {![dict exists $delays $pin $arc $load] || $value > [dict get $delays $pin $arc $load]} {
        dict set delays $pin $arc $load $value
      }
    }
    set pin [[sta::top_instance] find_pin $name]
    foreach rf {rise fall} {
      dict set slews $name $rf $load [get_property $pin slew_max_$rf]
    }
  }
  info_line "outputs timed at $load fF"
}
elapsed "outputs measured"

# ============================================================================
# View
# ============================================================================

proc number_list {values} {
  return "\"[join [lmap value $values { format %.5f $value }] {, }]\""
}

proc table_group {name values} {
  set index [list complex index_1 [number_list $::template_loads]]
  return [list group $name template_1 [list $index [list complex values [number_list $values]]]]
}

proc scalar_group {name value} {
  return [list group $name scalar [list [list complex values [number_list [list $value]]]]]
}

# New timing groups of one pin, or an empty list where it keeps its own
proc new_timings {pin} {
  set timings {}
  foreach check {setup hold} {
    set tables {}
    foreach rf {rise fall} {
      set key "$check $pin core_clk rise $rf"
      if {[dict exists $::input_arcs $key]} {
        lappend tables [scalar_group ${rf}_constraint [dict get $::input_arcs $key]]
      }
    }
    if {[llength $tables]} {
      lappend timings [list group timing "" \
        [concat [list [list attr related_pin "\"core_clk\""] [list attr timing_type ${check}_rising]] $tables]]
    }
  }
  if {![dict exists $::delays $pin]} {
    return $timings
  }
  set arcs [dict get $::delays $pin]
  foreach arc [lsort [dict keys $arcs]] {
    lassign $arc port edge rf
    if {$rf ne "rise" && [dict exists $arcs "$port $edge rise"]} {
      continue
    }
    set tables {}
    foreach rf {rise fall} {
      if {![dict exists $arcs "$port $edge $rf"]} {
        continue
      }
      set values [lmap load $::template_loads { dict get $arcs "$port $edge $rf" $load }]
      set transitions [lmap load $::template_loads { dict get $::slews $pin $rf $load }]
      lappend tables [table_group cell_$rf $values] [table_group ${rf}_transition $transitions]
    }
    set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
    lappend timings [list group timing "" \
      [concat [list [list attr related_pin "\"$port\""] [list attr timing_type $type]] $tables]]
  }
  return $timings
}

# A pin keeps the timing groups that no new group replaces: the setup and
# hold groups of other clocks and the clock tree paths
proc replaced {pin timing} {
  set children [lindex $timing 3]
  set type [attribute $children timing_type]
  set related [attribute $children related_pin]
  if {$type in {rising_edge falling_edge}} {
    return 1
  }
  if {$type in {setup_rising hold_rising} && $related eq "core_clk"} {
    set check [lindex [split $type _] 0]
    return [expr {[dict exists $::input_arcs "$check $pin core_clk rise rise"] ||
                  [dict exists $::input_arcs "$check $pin core_clk rise fall"]}]
  }
  return 0
}

proc edit_pin {group} {
  set pin [unquote [lindex $group 2]]
  set kept {}
  foreach node [lindex $group 3] {
    if {[lindex $node 0] eq "group" && [lindex $node 1] eq "timing" && [replaced $pin $node]} {
      continue
    }
    lappend kept $node
  }
  return [list group pin [lindex $group 2] [concat $kept [new_timings $pin]]]
}

proc edit_cell {cell} {
  set children {}
  foreach node [lindex $cell 3] {
    if {[lindex $node 0] eq "attr" && [lindex $node 1] eq "area"} {
      set node [list attr area [format %.3f $::area]]
    } elseif {[lindex $node 0] eq "group" && [lindex $node 1] eq "pin"} {
      set node [edit_pin $node]
    } elseif {[lindex $node 0] eq "group" && [lindex $node 1] eq "bus"} {
      set members {}
      foreach member [lindex $node 3] {
        if {[lindex $member 0] eq "group" && [lindex $member 1] eq "pin"} {
          set member [edit_pin $member]
        }
        lappend members $member
      }
      set node [lreplace $node 3 3 $members]
    }
    lappend children $node
  }
  return [lreplace $cell 3 3 $children]
}

set comment "\"ucn_top at $corner. Written by scripts/views/write_model.tcl from the routed block.\""
set library {}
foreach node [lindex $nodes 0 3] {
  if {[lindex $node 0] eq "attr" && [lindex $node 1] eq "comment"} {
    set node [list attr comment $comment]
  } elseif {[lindex $node 0] eq "group" && [lindex $node 1] eq "cell"} {
    set node [edit_cell $node]
  }
  lappend library $node
}
liberty_write [list [lreplace [lindex $nodes 0] 3 3 $library]] $view
file delete $raw $output_spef

set arcs [liberty_arcs [liberty_read $view] 10.0]
info_line "[dict size $arcs] arcs in [file tail $view]"
elapsed "view written"
puts "REPORT  $report_kind PASS"
