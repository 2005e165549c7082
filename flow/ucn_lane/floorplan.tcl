# ============================================================================
# floorplan.tcl  Lane die size from the synthesized area
# ============================================================================

# The die is sized before initialize_floorplan runs, from the netlist as it
# stands. Every DFFHQN but a few synchronizer stages becomes an SDFH after
# this step, so all of them are counted at the scan size. The lane keeps
# the plan's height to width ratio (100 to 58), so eight lanes tile the top
# as planned at whatever area synthesis gives.
#
#   logic area    A = synthesized area without buffers
#                     + flops x (SDFH - DFFHQN)
#   core area     A / 0.58
#   core width    sqrt(core area / 1.724), to a multiple of 0.54 um
#   core height   1.724 x core width, to an even number of 0.27 um rows
#   die           core plus 0.54 um on every side

set block [ord::get_db_block]
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set aspect $::env(LANE_ASPECT)
set margin 0.54

# Synthesized area without the synthesis buffers, which the floorplan
# stage removes (REMOVE_ABC_BUFFERS)
set logic_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUFx* [$master getName]]} {
    continue
  }
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match DFFHQNx* [$master getName]]} {
    incr scan_flops
  }
}
set synth_area $logic_area

# Scan flop growth
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set plain_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set flop_growth [expr {[ord::dbu_to_microns [$scan_master getWidth]] - [ord::dbu_to_microns [$plain_master getWidth]]}]
set flop_growth [expr {$flop_growth * [ord::dbu_to_microns [$scan_master getHeight]]}]
set logic_area [expr {$logic_area + $scan_flops * $flop_growth}]

# Core and die
set core_area [expr {$logic_area / $utilization}]
set core_width [expr {0.54 * round(sqrt($core_area / $aspect) / 0.54)}]
set core_height [expr {0.54 * round($aspect * $core_width / 0.54)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts "Lane sizing"
puts [format "  synthesized area    %9.1f um2" $synth_area]
puts [format "  scan flops          %9d     (+%.4f um2 each)" $scan_flops $flop_growth]
puts [format "  logic area          %9.1f um2" $logic_area]
puts [format "  core                %9.2f x %.2f um, %.1f%% utilization" $core_width $core_height [expr {100.0 * $logic_area / ($core_width * $core_height)}]]
puts [format "  die                 %9.2f x %.2f um" $die_width $die_height]
