# ------------------------------------------------------------------
# port_paths.tcl
# Worst port-to-register paths by interface
# ------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

set groups {
  corr_data  {from {corr_last corr_data[*]}}
  corr_valid {from {corr_valid}}
  corr_ready {to   {corr_ready}}
  pose_data  {to   {pose_last pose_data[*]}}
  pose_valid {to   {pose_valid}}
  pose_ready {from {pose_ready}}
}

puts "Port paths of clk at $tag, worst setup and hold slack in ps"
puts [format "%-11s %5s %8s %8s  %s" group ports setup hold "worst setup path"]
foreach {group spec} $groups {
  lassign $spec side patterns
  set ports [get_ports $patterns]
  set results {}
  foreach delay {max min} {
    set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
    if {$paths eq {}} {
      puts "FAIL $group: no $delay path"
      exit 1
    }
    set path [lindex $paths 0]
    lappend results [get_property $path slack] \
      "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  puts [format "%-11s %5d %8.1f %8.1f  %s" $group [llength $ports] [lindex $results 0] [lindex $results 2] \
    [lindex $results 1]]
}
