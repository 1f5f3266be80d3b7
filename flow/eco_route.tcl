source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

set eco_dir $pnr_dir
read_db [file join $eco_dir 7_1_patch.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_room.tcl]

# the frozen layout's routing settings
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# nets whose pins changed lose their wires and are routed again
set touched {}
set channel [open [file join $eco_dir 7_1_patch.changes]]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend touched [lindex $line 1]
  }
}
close $channel

global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file [file join $eco_dir 7_2_route.congestion.rpt]
set overflow 0
if {[file exists [file join $eco_dir 7_2_route.congestion.rpt]]} {
  set report [open [file join $eco_dir 7_2_route.congestion.rpt]]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
    incr overflow $tracks
  }
  close $report
}
puts [format "eco_route: %d touched nets, %d of them routed before, global route overflow %d, after %d s" \
  [llength $touched] $destroyed $overflow [expr {[clock seconds] - $stage_start}]]
estimate_parasitics -global_routing
report_corners 7_2_route.global
if {$overflow > 0} {
  write_db [file join $eco_dir 7_2_route.failed.odb]
  error "eco_route: global route overflow $overflow; not routed in detail"
}

# the trial: global routes of the touched nets only, to judge before the detailed route
if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
  write_db [file join $eco_dir 7_2_route.global.odb]
  puts "eco_route: stopped after the global route"
  exit
}

# detailed route of the touched nets; the router also moves the neighbours that it must
detailed_route -output_drc [file join $eco_dir 7_2_route.drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
puts [format "eco_route: detailed route done after %d s" [expr {[clock seconds] - $stage_start}]]

# rerouted nets can break the antenna rules again
# the diodes go beside the pins that need them, in room made by fill cells, with every other cell locked, and
# the nets are routed again
set antennas [check_antennas -report_file [file join $eco_dir 7_2_route.antenna.rpt]]
set diode_master sg13g2_antennanp
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  set before [lsort [lmap inst [$block getInsts] {$inst getName}]]
  repair_antennas $diode_master -ratio_margin 30
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_master && [lsearch -exact -sorted $before [$inst getName]] < 0} {
      lappend diodes $inst
    }
  }
  set cleared [clear_fill $diodes]
  legalize $diodes
  set removed [restore_fill $cleared $diodes]
  foreach inst $diodes {
    puts "eco_route: diode [$inst getName] added at [$inst getLocation], round $round"
  }
  foreach entry $removed {
    puts "eco_route: fill [lindex $entry 0] ([lindex $entry 1]) removed under a diode"
  }
  filler_placement -prefix ECO1_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc [file join $eco_dir 7_2_route.drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file [file join $eco_dir 7_2_route.antenna.rpt]]
  puts "eco_route: antenna repair round $round added [llength $diodes] diodes, $antennas nets left over the rules"
}
lassign [count_violations [file join $eco_dir 7_2_route.drc.rpt]] violations supply_violations
puts [format "eco_route: %d violations left by the router, %d of them between supply wires alone; %d nets over the antenna rules" \
  $violations $supply_violations $antennas]

# save
# the finish stage of the frozen flow reads 5_1_eco.odb, so the routed ECO is written under that name too
foreach suffix {odb def} {
  file delete [file join $eco_dir 7_2_route.$suffix] [file join $eco_dir 5_1_eco.$suffix]
}
write_db [file join $eco_dir 7_2_route.odb]
write_def [file join $eco_dir 7_2_route.def]
file copy [file join $eco_dir 7_2_route.odb] [file join $eco_dir 5_1_eco.odb]
puts [format "eco_route: done after %d s" [expr {[clock seconds] - $stage_start}]]
