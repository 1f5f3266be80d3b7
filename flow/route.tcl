source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

read_db [file join $pnr_dir 4_cts.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

# layers
# clock nets that reach no register, the trunk from the pad among them, stay on Metal4 and Metal5
set clock_layers Metal4-Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# the die has room to spare, and with capacity held back on Metal2 and Metal3 alone the global routes end without
# overflow at the mouths of the macro channels, which deeper cuts left over capacity there
set_global_routing_layer_adjustment Metal2-Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# the router lists each gcell edge over its capacity in the congestion report, so the overflow is the sum of
# that file, which is written anew on each call
set congestion_report [file join $pnr_dir 5_route.congestion.rpt]
proc route_globally {args} {
  file delete $::congestion_report
  global_route -allow_congestion -congestion_report_file $::congestion_report {*}$args
  set overflow 0
  if {[file exists $::congestion_report]} {
    set channel [open $::congestion_report]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr overflow $tracks
    }
    close $channel
  }
  return $overflow
}

set overflow [route_globally]
puts [format "route: global route done after %d s, overflow %d" [expr {[clock seconds] - $stage_start}] $overflow]
estimate_parasitics -global_routing
report_corners 5_route.global

# repair on global routes
# the detailed route adds load over the global one, so limits keep a margin
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
# the detailed route took up to 0.09 ns of hold at the fast corner off the figures of the global route, so
# hold keeps more margin here than after the tree
repair_timing -hold -hold_margin 0.15
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental]
estimate_parasitics -global_routing
puts [format "route: repair done after %d s, overflow %d" [expr {[clock seconds] - $stage_start}] $overflow]

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental]
global_connect
estimate_parasitics -global_routing
set antennas [check_antennas -report_file [file join $pnr_dir 5_route.global.antenna.rpt]]
puts [format "route: antenna repair done after %d s, %d nets left, overflow %d" [expr {[clock seconds] - $stage_start}] $antennas $overflow]
report_corners 5_route.repaired

# detailed routing starts only from a global route without overflow and with setup nearly met
set setup_floor -0.1
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {$overflow > 0 || $worst < $setup_floor} {
  foreach suffix {odb def} {
    file delete [file join $pnr_dir 5_route.$suffix]
  }
  write_db [file join $pnr_dir 5_route.failed.odb]
  error [format "route: global route ends with overflow %d and setup slack %.3f ns; not routed in detail" $overflow $worst]
}

# decoupling cells
# the gaps in the rows take decap cells ahead of the detailed route, which then routes clear of their Metal1.
# Placed after it they break the kit's Metal1 spacing. They also bring Activ and GatPoly towards their density,
# and fill cells close the gaps too narrow for them.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
detailed_route -output_drc [file join $pnr_dir 5_route.drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
puts [format "route: detailed route done after %d s" [expr {[clock seconds] - $stage_start}]]
lassign [count_violations [file join $pnr_dir 5_route.drc.rpt]] violations supply_violations
set antennas [check_antennas -report_file [file join $pnr_dir 5_route.antenna.rpt]]
puts [format "route: %d violations left by the router, %d of them between supply wires alone; %d nets over the antenna rules" \
  $violations $supply_violations $antennas]

# save
# the database is written before extraction, which drops the router's patches
foreach suffix {odb def failed.odb} {
  file delete [file join $pnr_dir 5_route.$suffix]
}
write_db [file join $pnr_dir 5_route.odb]
write_def [file join $pnr_dir 5_route.def]

# timing on extracted wires
set stage_name 5_route
source [file join [file dirname [info script]] extract.tcl]
report_corners 5_route
report_clock_arrivals 5_route
puts [format "route: done after %d s" [expr {[clock seconds] - $stage_start}]]
