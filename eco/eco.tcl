# ------------------------------------------------------------------
# eco.tcl
# Refine-stopped interrupt on spare cells, metal only
# ------------------------------------------------------------------

# Runs as the fill stage's hook on a copy of the 2.0 final database. No
# cell is added, removed, moved or resized: the change takes named spare
# cells, connects them to nets found from register pins, and routes again
# only the nets whose pins changed. The stage sources this file inside a
# proc, so what the procs below share is global.

global block report taken touched cut start_cells registers endpoints_timed start_arrivals
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) eco_spares.rpt] w]

proc log {text} {
  puts $::report $text
  utl::info FLW 981 $text
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# registers by their RTL name, ahead of the type that synthesis appends,
# without the escapes of bus bits
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set end [string first "\$" $name]
  if {$end > 0} {
    dict lappend registers [string map {\\ {}} [string range $name 0 [expr {$end - 1}]]] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc register_net {name pin} {
  set net [[[find_register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# From a net, step back through the drivers: each step names the driving
# cell's master (a prefix) and the input pin to follow.
proc trace_back {net steps} {
  foreach {master pin} $steps {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![string match $master* $name]} {
      error "eco: [$net getName] is driven by $name, not $master"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return $net
}

# The net on one pin of the cell that reads a register output on another.
proc partner_net {register_name output master pin partner} {
  set source [register_net $register_name $output]
  set found {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [string match $master* [[$inst getMaster] getName]]} {
      lappend found [[$inst findITerm $partner] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "eco: $register_name/$output reaches [llength $found] $master/$pin pins"
  }
  return [lindex $found 0]
}

# ================================================================
# Start
# ================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
log "start: [dict size $start_cells] cells"

set_propagated_clock [all_clocks]

# Latest arrival at every output at SS on the start layout's parasitics,
# to find any output that the change slows.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set paths [find_timing_paths -to $port -path_delay max -corner slow]
    if {$paths ne {}} {
      dict set arrivals [get_full_name $port] [get_property [lindex $paths 0] arrival]
    }
  }
  return $arrivals
}

extract_routed eco_start
set start_arrivals [output_arrivals]
log "outputs timed at the start: [dict size $start_arrivals]"

global_route -start_incremental

# ================================================================
# Existing nets
# ================================================================

# Each signal the new logic reads, found from register and port pins.
# The write strobes and read selects are those of bit 1 of IRQ_STATUS and
# IRQ_ENABLE, whose logic bit 2 repeats.
set nets [dict create]
dict set nets sent_next     [register_net u_pose_out.sent D]
dict set nets stop_beat     [[$block findBTerm {pose_data[52]}] getNet]
dict set nets wdata2_n      [register_net {u_cdc.req_wdata[2]} QN]
dict set nets valid_n       [register_net u_cdc.req_valid QN]
dict set nets irq_d         [register_net u_csr.irq D]
dict set nets rdata2_d      [register_net {u_csr.resp_rdata[2]} D]
dict set nets rdata8_d      [register_net {u_csr.resp_rdata[8]} D]
dict set nets rdata9_d      [register_net {u_csr.resp_rdata[9]} D]

# synchronous reset of IRQ_STATUS[1], and the write of IRQ_STATUS with
# strobe 0 behind its inverter
set fail_status_d [register_net u_csr.irq_fail_status D]
dict set nets reset         [trace_back $fail_status_d {AND2 A INV A}]
dict set nets status_write  [trace_back $fail_status_d {AND2 B INV A AO32 A2}]

# write of IRQ_ENABLE with strobe 0, true and inverted, from the mux of
# IRQ_ENABLE[1]
set fail_enable_d [register_net u_csr.irq_fail_enable D]
dict set nets enable_write   [trace_back $fail_enable_d {AND2 A OAI22 A1}]
dict set nets enable_write_n [trace_back $fail_enable_d {AND2 A OAI22 B1}]

# read selects of IRQ_STATUS and IRQ_ENABLE, inverted, beside bit 1
dict set nets status_select_n [partner_net u_csr.irq_fail_status QN OA332 C2 C1]
dict set nets enable_select_n [partner_net u_csr.irq_fail_enable QN OA332 C2 C1]

# a register read with no list data returning, inverted but for the
# request valid; VERSION's select, inverted
dict set nets read_n          [trace_back [register_net {u_csr.resp_rdata[1]} D] {INV A OA331 B3}]
dict set nets version_select_n [trace_back [register_net {u_csr.resp_rdata[8]} D] {INV A OA332 A2 AO32 A3}]

dict for {role net} $nets {
  log [format "net %-18s %s" $role [$net getName]]
}

# ================================================================
# Spare cells
# ================================================================

# INSTANCE  INPUT NET ...  OUTPUT NET. Names that start with eco21_ are
# new nets; others are the existing nets above or outputs made earlier.
# The status bit of the sent beat is read from the net of pose_data[52],
# after its output buffer. Read from the QN of its flop over 67 um it
# delayed that output by 99 ps at SS, and through a spare buffer beside
# the flop by 35 ps; from the output's net by 3 ps.
# The three spare flops keep their clock, scan enable, scan input and
# chain net; their QN nets gain the new loads.
set mapping {
  spare_g22_inv_0    {A stop_beat}                                                  {Y eco21_stop_beat_n}
  spare_g08_inv_0    {A sent_next}                                                   {Y eco21_sent_next_n}
  spare_g08_nor2_0   {A eco21_sent_next_n B eco21_stop_beat_n}                      {Y eco21_stop_event_d}
  spare_g08_sdfh_0   {D eco21_stop_event_d}                                         {QN stop_event_n}
  spare_g03_inv_0    {A status_write}                                                {Y eco21_status_write_n}
  spare_g03_nor2_0   {A eco21_status_write_n B wdata2_n}                            {Y eco21_stop_clear}
  spare_g03_ao22_0   {A1 stop_event_n A2 stop_status_n B1 stop_event_n B2 eco21_stop_clear} {Y eco21_stop_status_next_n}
  spare_g03_nor2_1   {A reset B eco21_stop_status_next_n}                           {Y eco21_stop_status_d}
  spare_g03_sdfh_0   {D eco21_stop_status_d}                                        {QN stop_status_n}
  spare_g03_oai22_0  {A1 enable_write A2 stop_enable_n B1 enable_write_n B2 wdata2_n} {Y eco21_stop_enable_next}
  spare_g03_inv_1    {A eco21_stop_enable_next}                                     {Y eco21_stop_enable_next_n}
  spare_g02_nor2_0   {A reset B eco21_stop_enable_next_n}                           {Y eco21_stop_enable_d}
  spare_g03_sdfh_1   {D eco21_stop_enable_d}                                        {QN stop_enable_n}
  spare_g07_ao22_0   {A1 eco21_stop_status_d A2 eco21_stop_enable_d B1 irq_d B2 irq_d} {Y eco21_irq_d}
  spare_g02_nor2_1   {A read_n B valid_n}                                           {Y eco21_read}
  spare_g02_oai22_0  {A1 status_select_n A2 stop_status_n B1 enable_select_n B2 stop_enable_n} {Y eco21_stop_read}
  spare_g02_ao22_0   {A1 eco21_read A2 eco21_stop_read B1 rdata2_d B2 rdata2_d}    {Y eco21_rdata2_d}
  spare_g02_inv_0    {A eco21_read}                                                 {Y eco21_read_n}
  spare_g07_nor2_0   {A eco21_read_n B version_select_n}                            {Y eco21_version_read}
  spare_g07_nor2_1   {A eco21_version_read B rdata9_d}                              {Y eco21_rdata9_d_n}
  spare_g07_inv_0    {A eco21_rdata9_d_n}                                           {Y eco21_rdata9_d}
  spare_g07_inv_1    {A rdata8_d}                                                   {Y eco21_rdata8_d_n}
  spare_g04_nor2_0   {A eco21_rdata8_d_n B eco21_version_read}                      {Y eco21_rdata8_d}
}

# register inputs that move from their old next-state nets to new ones
set endpoints {
  u_csr.irq          eco21_irq_d
  u_csr.resp_rdata[2] eco21_rdata2_d
  u_csr.resp_rdata[8] eco21_rdata8_d
  u_csr.resp_rdata[9] eco21_rdata9_d
}

# outputs first, so that every input finds its net
set touched {}
set cut {}
set taken {}
foreach {name inputs output} $mapping {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name"
  }
  if {[dict exists $start_cells $name] == 0 || ![string match spare_* $name]} {
    error "eco: $name is not a spare cell of the start layout"
  }
  $inst setDoNotTouch 0
  lassign $output pin role
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {[string match eco21_* $role]} {
    if {$net ne "NULL"} {
      error "eco: output $name/$pin is already connected to [$net getName]"
    }
    set net [odb::dbNet_create $block $role]
    $iterm connect $net
  } elseif {$net eq "NULL"} {
    error "eco: spare flop output $name/$pin has no chain net"
  }
  dict set nets $role $net
  lappend touched $net
  lappend taken $inst
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    lappend ::cut $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend ::touched $net
}

foreach {name inputs output} $mapping {
  set inst [$block findInst $name]
  foreach {pin role} $inputs {
    if {![dict exists $nets $role]} {
      error "eco: $name/$pin reads $role, which nothing drives"
    }
    connect_pin [$inst findITerm $pin] [dict get $nets $role]
  }
}

foreach {register role} $endpoints {
  connect_pin [[find_register $register] findITerm D] [dict get $nets $role]
}

# every input of a taken spare reads the change's logic, none its tie
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_tie [$net getName]]} {
      error "eco: input [pin_name $iterm] left tied or open"
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
log [format "%-6s %-20s %-22s %9s %9s" spare name master x_um y_um]
foreach inst $taken {
  lassign [$inst getLocation] x y
  log [format "taken  %-20s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
log "spares taken: [llength $taken]"

# ================================================================
# Connection lengths
# ================================================================

# Half the perimeter of each new or changed net's pins, before routing.
# A net longer than about 100 um needs a spare BUFx2 ahead of its loads.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set touched [lsort -unique $touched]
log [format "%-28s %6s %8s  %s" net pins span_um driver]
foreach net $touched {
  set driver [driver_of $net]
  log [format "%-28s %6d %8.1f  %s (%s)" [$net getName] [llength [$net getITerms]] [net_span $net] \
    [pin_name $driver] [[[$driver getInst] getMaster] getName]]
}

# ================================================================
# Routing
# ================================================================

# Every net whose pins changed is routed again, and no other. A net that
# lost a pin loses its wires; one that only gained pins keeps them and
# gets a branch: 1,348 wire and via shapes changed in a trial, against
# 1,663 when every such net was routed anew.
# The router needs M2 to M7 here: with M6 as the top layer it moved the
# M7 wires of 4,677 other nets.
set cut [lsort -unique $cut]
set destroyed 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [lsearch -exact $cut $net] >= 0} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
log "[llength $touched] nets routed again, [llength $cut] of them cut, $destroyed stripped of their wires"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) eco_spares_drc.rpt] -verbose 1

# ================================================================
# New paths
# ================================================================

# Setup at SS and hold at FF into each register the change reads or
# writes, in mode func and with the scan inputs free as in mode shift.
extract_routed eco_spares

# outputs whose latest arrival moved by more than 1 ps
set moved_outputs 0
dict for {port arrival} [output_arrivals] {
  if {![dict exists $start_arrivals $port]} {
    continue
  }
  set delta [expr {$arrival - [dict get $start_arrivals $port]}]
  if {abs($delta) > 1.0} {
    log [format "output %-20s arrival at SS %7.1f ps, %+6.1f ps against the start" $port $arrival $delta]
    incr moved_outputs
  }
}
log "outputs moved by more than 1 ps: $moved_outputs"

set endpoints_timed {}
foreach name {spare_g08_sdfh_0 spare_g03_sdfh_0 spare_g03_sdfh_1} {
  lappend endpoints_timed $name/D $name/SI
}
foreach {register role} $endpoints {
  lappend endpoints_timed "[[find_register $register] getName]/D"
}

proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
  if {$paths eq {}} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc slack_table {tag} {
  foreach pin $::endpoints_timed {
    log [format "%-6s %-40s setup SS %8s   hold FF %8s" $tag [string map {\\ {}} $pin] \
      [pin_slack $pin max slow] [pin_slack $pin min fast]]
  }
}

slack_table func
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports test_mode]
slack_table shift
unset_case_analysis [get_ports test_mode]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ================================================================
# Base layers
# ================================================================

# The same cells in the same places with the same masters: a cell that
# differs stops the stage.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    log "added $name"
    incr changed
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    log "changed $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  log "cells: [llength [$block getInsts]] against [dict size $start_cells] at the start"
  incr changed
}
if {$changed > 0} {
  error "eco: $changed cells added, removed, moved or resized"
}
log "base layers: [dict size $start_cells] cells as at the start"

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
