# ============================================================================
# placed_timing.tcl  Functional setup of the placed top at SS
# ============================================================================

foreach name {ODB SDC LANE_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  input $name missing"
    exit 1
  }
}

# Slow-corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_*.lib*] {
    if {[string match *FAKE* $file] || [string match *250407* $file]} {
      continue
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(LANE_LIB)

read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Whole design
set worst [worst_slack -max]
puts [format "INFO  all endpoints      WNS %.1f ps, TNS %.1f ps" $worst [total_negative_slack -max]]

# Lane pins against the top's own registers
# With ideal top clocks the lane view's own insertion delay counts against
# every path into a lane, so lane pins are reported apart.
set lane_worst 1e9
set top_worst 1e9
set top_failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[regexp {^u_lane[0-7]/[^/]+$} $name]} {
    set lane_worst [expr {min($lane_worst, $slack)}]
  } else {
    set top_worst [expr {min($top_worst, $slack)}]
    incr top_failing
  }
}
if {$lane_worst == 1e9} {
  puts "INFO  lane pins          no failing endpoint"
} else {
  puts [format "INFO  lane pins          WNS %.1f ps (ideal top clock against the lane's built tree)" $lane_worst]
}
if {$top_worst == 1e9} {
  puts "INFO  top registers      no failing endpoint"
} else {
  puts [format "INFO  top registers      WNS %.1f ps, %d failing endpoints" $top_worst $top_failing]
}
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
