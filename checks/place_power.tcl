set work_dir $::env(PLACE_POWER_WORK_DIR)
set least_annotated $::env(PLACE_POWER_LEAST_ANNOTATED)

# views
# the power engine carries no activity across a macro's clock to output arc, so the macros are read from copies
# without their edge-triggered arcs, which makes their outputs roots that take the run's activity
proc without_clock_arcs {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set arcs 0
  set start 0
  while {[regexp -indices -start $start {\mtiming\s*\(\s*\)\s*\{} $text group]} {
    set first [lindex $group 0]
    set depth 1
    for {set last [lindex $group 1]} {$depth > 0} {} {
      incr last
      switch -- [string index $text $last] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
        "" { error "place_power: unbalanced timing group in $lib" }
      }
    }
    if {[regexp {timing_type\s*:\s*(rising|falling)_edge\M} [string range $text $first $last]]} {
      set text [string replace $text $first $last]
      set start $first
      incr arcs
    } else {
      set start [expr {$last + 1}]
    }
  }
  if {$arcs == 0} {
    error "place_power: no clock to output arc in the macro model $lib"
  }
  set copy [file join $::work_dir [file tail $lib]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

foreach lib $::env(PLACE_POWER_LIBS) {
  if {[string match RM_IHPSG13_* [file tail $lib]]} {
    set lib [without_clock_arcs $lib]
  }
  read_liberty $lib
}
foreach lef $::env(PLACE_POWER_LEFS) {
  read_lef $lef
}
read_def $::env(PLACE_POWER_DEF)

# constraints
# the clocks are propagated once a tree stands, and ideal before it
set ::clock_tree_built $::env(PLACE_POWER_TREE)
read_sdc $::env(PLACE_POWER_SDC)

# placement parasitics with the flow's wire values
source $::env(PLACE_POWER_RC)
estimate_parasitics -placement

# activity of the run
read_saif -scope $::env(PLACE_POWER_SCOPE) $::env(PLACE_POWER_SAIF)

set origins [dict create]
foreach pin [get_pins *] {
  if {[get_property $pin direction] in {input output}} {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
set pins 0
set annotated 0
dict for {origin count} $origins {
  incr pins $count
  if {$origin in {saif clock}} {
    incr annotated $count
  }
}
set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts "place_power: pins by the origin of their activity: $origins"
puts [format "place_power: %d of %d pins take their activity from the run or a clock (%.1f%%)" $annotated $pins \
  [expr {100.0 * $share}]]
if {$share < $least_annotated} {
  error [format "place_power: under %.0f%% of the pins have activity from the run" [expr {100.0 * $least_annotated}]]
}

# power by group
with_output_to_variable power_report {
  report_power -digits 4
}
set stream [open [file join $work_dir power.rpt] w]
puts $stream $power_report
close $stream
set reported [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> watts]} {
    error "place_power: no $group line in the power report"
  }
  dict set reported [string tolower $group] $watts
}

# power of each instance, in the groups of the power report
# an instance whose outputs all lie in a clock network belongs to the clock, as in the report, and so does a
# cell without outputs, such as an antenna diode
set groups {clock sequential combinational macro pad}
set totals [dict create]
foreach group $groups {
  dict set totals $group {0.0 0.0 0.0 0.0}
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_cells [dict create]
set table [open [file join $work_dir instances.tsv] w]
puts $table [join {instance master group internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
  set cell $inst
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] == 0} {
    continue
  }
  set master [get_property $cell ref_name]
  set db_master [[sta::sta_to_db_inst $inst] getMaster]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clock_outputs 0
  foreach pin $outputs {
    incr clock_outputs [sta::is_clock $pin]
  }
  if {[$db_master isBlock]} {
    set group macro
  } elseif {[$db_master isPad]} {
    set group pad
  } elseif {$clock_outputs == [llength $outputs]} {
    set group clock
    dict incr clock_cells $master
  } elseif {[dict exists $registers [get_full_name $cell]]} {
    set group sequential
  } else {
    set group combinational
  }
  set parts [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
  dict set totals $group [lmap sum [dict get $totals $group] part $parts {expr {$sum + $part}}]
  puts $table [join [concat [list [get_full_name $cell] $master $group] $parts] \t]
}
close $table

# summary
# the instance table must add up to the report's groups, or the grouping above is not the report's
set summary [open [file join $work_dir summary.txt] w]
puts $summary "group internal_mw switching_mw leakage_mw total_mw reported_mw"
set core 0.0
set all 0.0
set misses {}
foreach group $groups {
  lassign [dict get $totals $group] internal switching leakage total
  set reported_watts [dict get $reported $group]
  puts $summary [format "%s %.3f %.3f %.3f %.3f %.3f" $group [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $total}] [expr {1e3 * $reported_watts}]]
  if {abs($total - $reported_watts) > 0.002 * [dict get $reported total] + 1e-6} {
    lappend misses [format "%s adds up to %.3f mW in the table and %.3f mW in the report" $group \
      [expr {1e3 * $total}] [expr {1e3 * $reported_watts}]]
  }
  set all [expr {$all + $total}]
  if {$group ne "pad"} {
    set core [expr {$core + $total}]
  }
}
puts $summary [format "core - - - %.3f -" [expr {1e3 * $core}]]
puts $summary [format "all - - - %.3f %.3f" [expr {1e3 * $all}] [expr {1e3 * [dict get $reported total]}]]
close $summary
set cell_counts {}
dict for {master count} $clock_cells {
  lappend cell_counts "$count $master"
}
puts "place_power: clock cells [join [lsort -integer -decreasing -index 0 $cell_counts] {, }]"
foreach group $groups {
  puts [format "place_power: %-13s %8.3f mW" $group [expr {1e3 * [lindex [dict get $totals $group] 3]}]]
}
puts [format "place_power: core %.3f mW, pads %.3f mW, all %.3f mW" [expr {1e3 * $core}] \
  [expr {1e3 * [lindex [dict get $totals pad] 3]}] [expr {1e3 * $all}]]
foreach miss $misses {
  puts "place_power: FAIL $miss"
}
if {[llength $misses] > 0} {
  error "place_power: the instance table does not match the power report"
}
