# ------------------------------------------------------------------
# crossing_paths.tcl
# Worst crossing and reset paths against their bounds
# ------------------------------------------------------------------

if {![info exists ::env(CHECK_SDC)] || ![file readable $::env(CHECK_SDC)]} {
  puts "FAIL CHECK_SDC is not set or can't be read"
  exit 2
}

source [file join [file dirname [info script]] layout_session.tcl]

set shown 4
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc picoseconds {time} {
  return [expr {$time * 1e12}]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc path_name {path} {
  return "[plain_name [get_property $path startpoint]] -> [plain_name [get_property $path endpoint]]"
}

# One group for each max-delay exception, the reset bound split by pin
set clear_pins [all_registers -async_pins]
set groups [list \
  crossing "clk to pclk" [list -from [get_clocks clk]  -to [get_clocks pclk]] \
  crossing "pclk to clk" [list -from [get_clocks pclk] -to [get_clocks clk]] \
  reset    "rst_n"       [list -from [get_ports rst_n]   -to $clear_pins] \
  reset    "presetn"     [list -from [get_ports presetn] -to $clear_pins]]

set heading ""
foreach {kind group options} $groups {
  if {$kind ne $heading} {
    set heading $kind
    puts ""
    puts "Worst $kind paths at $tag, [file tail $::env(CHECK_SDC)], in ps"
    puts [format "%-12s %9s %7s %7s %7s  %s" group endpoints delay bound slack "path"]
  }

  set paths [find_timing_paths {*}$options -path_delay max \
               -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "$group: no path under a max-delay exception"
    continue
  }

  # Every path must end under the bound, not under a plain setup or
  # recovery check that a lost exception would leave behind.
  set bounded {}
  set unbounded {}
  foreach path $paths {
    if {[$path is_path_delay]} {
      lappend bounded $path
    } else {
      lappend unbounded $path
    }
  }
  if {[llength $unbounded] > 0} {
    fail "$group: [llength $unbounded] endpoints have no max-delay bound, among them\
      [path_name [lindex $unbounded 0]]"
  }
  if {[llength $bounded] == 0} {
    fail "$group: no path under a max-delay exception"
    continue
  }

  set ranked [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $bounded]
  set count [llength $ranked]
  set misses 0
  foreach path $ranked {
    if {[get_property $path slack] < 0} {
      incr misses
    }
  }

  # the worst into a synchronizer as well
  set rows [lrange $ranked 0 [expr {$shown - 1}]]
  foreach path $ranked {
    if {[string match {*_sync.first_stage*/D} [plain_name [get_property $path endpoint]]]} {
      if {[lsearch -exact $rows $path] < 0} {
        lappend rows $path
      }
      break
    }
  }
  set row 0
  foreach path $rows {
    set slack   [get_property $path slack]
    set arrival [picoseconds [$path data_arrival_time]]
    set bound   [picoseconds [expr {[$path data_required_time] + [$path margin]}]]
    set label   [expr {$row == 0 ? $group : ""}]
    set number  [expr {$row == 0 ? $count : ""}]
    puts [format "%-12s %9s %7.1f %7.1f %7.1f  %s" $label $number $arrival $bound $slack [path_name $path]]
    incr row
  }
  if {$misses > 0} {
    fail [format "%s: %d of %d endpoints miss the bound, the worst by %.1f ps" \
      $group $misses $count [expr {-[get_property [lindex $ranked 0] slack]}]]
  }
}

puts ""
if {$failures > 0} {
  puts "FAIL $failures crossing or reset findings at $tag"
  exit 1
}
puts "Every crossing and reset path at $tag meets its bound"
