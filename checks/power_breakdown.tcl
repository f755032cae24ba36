# ------------------------------------------------------------------
# power_breakdown.tcl
# Per-instance power runs for the power breakdown
# ------------------------------------------------------------------

# Inputs: POWER_SIGNOFF_DIR (sign-off output folder), POWER_WORK (folder
# for the tables this script writes).
proc fail {text} {
  puts "POWER BREAKDOWN FAIL: $text"
  exit 1
}

foreach name {POWER_SIGNOFF_DIR POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set signoff_dir [file normalize $::env(POWER_SIGNOFF_DIR)]
set work_dir [file normalize $::env(POWER_WORK)]
file mkdir $work_dir
file delete [file join $work_dir done.txt]

# Settings of the sign-off power script
set power_script [file join $signoff_dir power power.tcl]
if {![file isfile $power_script]} { fail "missing $power_script" }
set channel [open $power_script]
set script_text [read $channel]
close $channel

# The setting lines are run in a safe interpreter, so that nothing else
# of the sign-off script is executed.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach key {here libs odb spef annotate} {
  if {![regexp -line "^set ::so::$key .+\$" $script_text line]} {
    fail "$power_script has no ::so::$key line"
  }
  if {[catch {$reader eval $line} message]} {
    fail "$power_script: ::so::$key line not parsed ($message)"
  }
  set settings($key) [$reader eval [list set ::so::$key]]
}
interp delete $reader
if {[llength $settings(libs)] == 0} { fail "$power_script lists no Liberty file" }

# The script names files by the folder it was written in. Those paths
# are moved to the folder given here, so that a copy of the folder reads
# its own files.
set origin [file dirname $settings(here)]
proc relocate {path} {
  if {[string first "$::origin/" $path] == 0} {
    return "$::signoff_dir[string range $path [string length $::origin] end]"
  }
  return $path
}

set libs {}
foreach lib $settings(libs) { lappend libs [relocate $lib] }
set odb [relocate $settings(odb)]
set spef [relocate $settings(spef)]
set annotate [relocate $settings(annotate)]
set ports_sdc [file join $signoff_dir power ports.sdc]

foreach path [concat $libs [list $odb $spef $annotate $ports_sdc]] {
  if {![file isfile $path]} { fail "missing input $path" }
}

# Design as the sign-off power check loads it
namespace eval ::so {}
if {[catch {
  suppress_message STA 1212
  foreach lib $libs { read_liberty $lib }
  read_db $odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $ports_sdc
  source $annotate
} message]} {
  fail "loading the design: $message"
}

proc flat_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Netlist with pin roles
set netlist [open [file join $work_dir netlist.tsv] w]
fconfigure $netlist -buffersize 1000000
puts $netlist "kind\tinstance\tcell\tpin\tdirection\tnet\trole"
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]
  puts $netlist "port\t[$bterm getName]\t\t\t[string tolower [$bterm getIoType]]\t$net_name\t"
}

set leaves {}
set sequentials {}
foreach inst [sta::network_leaf_instances] {
  set lib_cell [$inst liberty_cell]
  set cell [get_property $inst ref_name]
  if {$lib_cell eq "NULL"} { continue }
  lappend leaves $inst
  set cell_role ""
  if {[get_property $lib_cell is_buffer]} { set cell_role buffer }
  if {[get_property $lib_cell is_inverter]} { set cell_role inverter }
  set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
  if {$macro} { set cell_role macro }
  set name [flat_name $inst]
  puts $netlist "cell\t$name\t$cell\t\t\t\t$cell_role"
  set register 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} { continue }
    set port [$pin liberty_port]
    set role ""
    if {$port ne "NULL"} {
      if {[get_property $port is_register_clock]} {
        set role register_clock
        set register 1
      } elseif {[get_property $port is_clock]} {
        set role clock
        if {$macro} { set register 1 }
      }
    }
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "" : [flat_name $net]}]
    puts $netlist "pin\t$name\t$cell\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t$net_name\t$role"
  }
  if {$register} { lappend sequentials $inst }
}
close $netlist
puts "leaf instances [llength $leaves], registers and macros [llength $sequentials]"

# Power of the given instances into a table
proc power_table {file instances} {
  set table [open $file w]
  fconfigure $table -buffersize 1000000
  puts $table "instance\tinternal_w\tswitching_w\tleakage_w"
  foreach inst $instances {
    puts $table [join [list [flat_name $inst] {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
  }
  close $table
}

# Base run, as signed off
power_table [file join $work_dir base.tsv] $leaves
puts "base run done"

# Register and SRAM pins by role, with the activity they were signed off
# with. Density goes to zero with the duty kept, because the clock pin's
# internal power tables are conditional on the data and output states.
set clock_pins {}
set output_pins {}
foreach inst $sequentials {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} { continue }
    set port [$pin liberty_port]
    if {$port eq "NULL"} { continue }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} { fail "pin $key has no activity in $annotate" }
    if {[get_property $port is_register_clock] || [get_property $port is_clock]} {
      lappend clock_pins [list $pin {*}$::so::activity($key)]
    } elseif {[get_property $pin direction] eq "output"} {
      lappend output_pins [list $pin {*}$::so::activity($key)]
    }
  }
}
puts "register clock pins [llength $clock_pins], register outputs [llength $output_pins]"

proc set_density {pins mode} {
  foreach entry $pins {
    lassign $entry pin density duty
    if {$mode eq "zero"} { set density 0.0 }
    sta::set_power_pin_activity $pin $density $duty
  }
}

# OpenSTA weighs an output pin's internal power by the density of its
# related clock pin, so a silent clock pin also silences the output arcs.
# A second run with silent outputs separates the two.
set_density $clock_pins zero
power_table [file join $work_dir clock_silent.tsv] $sequentials
set_density $clock_pins restore
puts "silent clock run done"

set_density $output_pins zero
power_table [file join $work_dir output_silent.tsv] $sequentials
set_density $output_pins restore
puts "silent output run done"

set marker [open [file join $work_dir done.txt] w]
puts $marker $signoff_dir
close $marker
puts "POWER RUNS DONE"
