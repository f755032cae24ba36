# ------------------------------------------------------------------
# global_place.tcl
# West band region and ROM padding before placement
# ------------------------------------------------------------------

# The stage sources this file inside a procedure.
source [file join [file dirname [info script]] rom_padding.tcl]

# ================================================================
# West band
# ================================================================

# The crossing, the reset synchronizers and the test clock mux serve the
# west-edge pins. With the list macros in the west band, the band between
# the two hypothesis macros is what is left of it. Left free, the placer
# put the crossing east of the hypothesis pin face, so the APB nets ran
# over a hypothesis macro on M6, where its own nets leave the pin face.
set band_units {u_cdc u_core_reset u_apb_reset u_apb_clock}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set south_top   [$core yMin]
set north_floor [$core yMax]
set face        [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set face [expr {max($face, [$box xMax])}]
  if {[$box yMin] == [$core yMin]} {
    set south_top [$box yMax]
  } else {
    set north_floor [$box yMin]
  }
}
if {$north_floor <= $south_top} {
  error "global_place: no band between the hypothesis macros"
}

set region [odb::dbRegion_create $block west_band]
if {$region eq "NULL"} {
  error "global_place: the west band region exists already"
}
odb::dbBox_create $region [$core xMin] $south_top $face $north_floor
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_band]

set members 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $band_units} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "global_place: no instance of $band_units"
}
utl::info FLW 942 "west band: $members instances of $band_units kept between y [expr {$south_top / 1000.0}] and [expr {$north_floor / 1000.0}] um"

# ================================================================
# Bank band
# ================================================================

# The first gate behind each correspondence macro's read data joins the
# read data of two banks and feeds the read pipeline in the band between
# the bank rows. Left free, the placer put these gates west of the south
# row's first bank, and the north banks' read data then crossed that bank
# on M6 near the south edge, where global routing overflowed two gcell
# edges in a 1 GHz trial. They are kept in the band, where every bank's
# pin channel opens.
set bank_x0 [$core xMax]
set bank_south_top [$core yMin]
set bank_north_floor [$core yMax]
set bank_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_corr_store.* [$inst getName]]} continue
  lappend bank_macros $inst
  set box [$inst getBBox]
  set bank_x0 [expr {min($bank_x0, [$box xMin])}]
  if {[$box yMin] == [$core yMin]} {
    set bank_south_top [expr {max($bank_south_top, [$box yMax])}]
  } else {
    set bank_north_floor [expr {min($bank_north_floor, [$box yMin])}]
  }
}
if {[llength $bank_macros] != 16 || $bank_north_floor <= $bank_south_top} {
  error "global_place: found [llength $bank_macros] correspondence macros and no band between their rows"
}

set readers {}
foreach macro $bank_macros {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
        lappend readers $inst
      }
    }
  }
}
set readers [lsort -unique $readers]
if {$readers eq {}} {
  error "global_place: no gate reads the correspondence macros"
}

set band [odb::dbRegion_create $block bank_band]
odb::dbBox_create $band $bank_x0 $bank_south_top [$core xMax] $bank_north_floor
$band setRegionType INCLUSIVE
set band_group [odb::dbGroup_create $band bank_band]
foreach inst $readers {
  $band_group addInst $inst
}
utl::info FLW 944 [format "bank band: %d read-data gates kept between x %.2f and %.2f um, y %.2f and %.2f um" \
  [llength $readers] [expr {$bank_x0 / 1000.0}] [expr {[$core xMax] / 1000.0}] \
  [expr {$bank_south_top / 1000.0}] [expr {$bank_north_floor / 1000.0}]]
