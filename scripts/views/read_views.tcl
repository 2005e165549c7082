# ============================================================================
# read_views.tcl  Read each Liberty view once in OpenSTA
# ============================================================================

foreach view $::env(VIEWS_LIBERTIES) {
  if {[catch {read_liberty $view} message]} {
    puts [format "%-7s %-40s %s" FAIL liberty_read "[file tail $view]: $message"]
    puts "REPORT  views_read FAIL"
    exit 1
  }
  puts [format "%-7s %-40s %s" PASS liberty_read [file tail $view]]
}
puts "REPORT  views_read PASS"
