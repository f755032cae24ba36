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
