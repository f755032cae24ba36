# ------------------------------------------------------------------
# layout_session.tcl
# Final layout, parasitics and constraints at one corner
# ------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
foreach name {CHECK_DEF CHECK_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) can't be read"
    exit 2
  }
}

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set corner_tags [dict create slow SS fast FF]
if {![dict exists $corner_tags $corner]} {
  puts "FAIL corner $corner is neither slow nor fast"
  exit 2
}
set tag [dict get $corner_tags $corner]

# ================================================================
# Views
# ================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ================================================================
# Layout and constraints
# ================================================================

read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]

proc sram_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc late_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    puts "FAIL no clock arrival at $pin_name"
    exit 1
  }
  return $arrival
}

# A broken copy of the design for the self-test: one SRAM or register
# clock pin moves onto the port net, ahead of the whole tree.
proc break_clock_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect [[$::block findBTerm clk] getNet]
  puts "selftest: $inst_name/$pin_name moved onto the port net"
}
