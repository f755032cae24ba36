# ------------------------------------------------------------------
# worst_paths.tcl
# Five worst setup or hold endpoints of a mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

if {![info exists ::env(CHECK_DELAY)] || $::env(CHECK_DELAY) ni {max min}} {
  puts "FAIL CHECK_DELAY must be max or min"
  exit 2
}
set delay $::env(CHECK_DELAY)
set kind [expr {$delay eq "max" ? "setup" : "hold"}]

set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "FAIL no $kind path at $tag"
  exit 1
}
set ranked [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]
puts "Five worst $kind endpoints at $tag, [file tail $::env(CHECK_SDC)], slack in ps"
foreach path [lrange $ranked 0 4] {
  puts [format "%8.1f  %s -> %s" [get_property $path slack] \
    [string map {\\ {}} [get_full_name [get_property $path startpoint]]] \
    [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
}
