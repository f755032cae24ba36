# ------------------------------------------------------------------
# image.tcl
# Layout picture from DEF
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# The placement picture drops the layers of the supply straps. The routed
# one keeps every layer and drops the supply nets instead.
set hidden {}
if {[info exists ::env(IMAGE_SUPPLIES)] && $::env(IMAGE_SUPPLIES) eq "hide"} {
  foreach group {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $group false]
  }
} else {
  foreach layer {M1 M2 M5 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
# a close view of placed cells hides the routing layers
if {[info exists ::env(IMAGE_CELLS)]} {
  foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
# a window in um, x0 y0 x1 y1, for a close view
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
# instances to highlight, by name pattern, for a picture of a change
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  foreach pattern $::env(IMAGE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
# and nets, in a second colour
if {[info exists ::env(IMAGE_NETS)]} {
  foreach pattern $::env(IMAGE_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}
save_image -width 3000 {*}$area {*}$hidden $::env(IMAGE_PNG)

# Highlights need the GUI's session, which stays open without this.
if {[info exists ::env(IMAGE_HIGHLIGHT)] || [info exists ::env(IMAGE_NETS)]} {
  exit
}
