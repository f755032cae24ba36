# ------------------------------------------------------------------
# global_route.tcl
# SRAM clock aim and the overflow handed to routing
# ------------------------------------------------------------------

# The stage sources this file inside a procedure, after its last repair.
source [file join [file dirname [info script]] sram_aim.tcl]

# ================================================================
# Overflow handed to the detailed router
# ================================================================

# Congestion markers stay in the database from every earlier route, and
# a route that overflows nowhere leaves the old ones standing. They are
# dropped here, and one more incremental pass over the unchanged routes
# stores those of the routes that the detailed router will receive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -start_incremental
global_route -end_incremental

set report [open [file join $::env(REPORTS_DIR) overflow.rpt] w]
set category [$block findMarkerCategory "Global route"]
set markers {}
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    lappend markers $marker
  }
}
puts $report "# global-route overflow handed to detailed routing, one gcell edge a line"
puts $report "# x0_um y0_um x1_um y1_um capacity usage"
foreach marker $markers {
  set box [$marker getBBox]
  if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
    error "global_route: marker without capacity and usage: [$marker getComment]"
  }
  puts $report [format "%.3f %.3f %.3f %.3f %d %d" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    $capacity $usage]
}
puts $report "markers [llength $markers]"
close $report
utl::info FLW 975 "global route hands [llength $markers] overflowing gcell edges to detailed routing"
