set work_dir $::env(SEARCH_WORK_DIR)
set least_annotated $::env(SEARCH_LEAST_ANNOTATED)

# views and layout
# the power engine carries no activity across a macro's clock to output arc, so the read data and the registers
# they feed would get none; the macros are read from copies without that arc, which makes the read data roots that
# take the window's activity (their loads then see no slew from the macros, under 0.01 mW)
set dropped_arcs 0
foreach lib $::env(SEARCH_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {[regexp {\mmemory\s*\(\s*\)} $text]} {
    set arcs 0
    set start 0
    while {[regexp -indices -start $start {\mtiming\s*\(\s*\)\s*\{} $text group]} {
      set first [lindex $group 0]
      set last [lindex $group 1]
      for {set depth 1} {$depth > 0} {} {
        incr last
        switch -- [string index $text $last] {
          "\{" { incr depth }
          "\}" { incr depth -1 }
          "" { error "search_power: unbalanced timing group in $lib" }
        }
      }
      if {[regexp {timing_type\s*:\s*(rising|falling)_edge\M} [string range $text $first $last]]} {
        set text [string replace $text $first $last]
        set start $first
        incr arcs
      } else {
        set start $last
      }
    }
    if {$arcs == 0} {
      error "search_power: no clock to output arc found in the macro model $lib"
    }
    incr dropped_arcs $arcs
    set lib [file join $work_dir [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $lib
}
puts "search_power: $dropped_arcs clock to output arcs dropped from the macro models"
foreach lef $::env(SEARCH_LEFS) {
  read_lef $lef
}
read_def $::env(SEARCH_DEF)

# parasitics of the routed wires, nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SEARCH_RC_RULES)
set spef [file join $work_dir search.spef]
write_spef $spef
read_spef $spef

# functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SEARCH_SDC)

# activity of the window
read_saif -scope $::env(SEARCH_SCOPE) $::env(SEARCH_SAIF)

# every signal pin must take its activity from the window, and clock pins take the clock's own
set origins [dict create]
set others {}
foreach pin [get_pins *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {saif clock} && [llength $others] < 10} {
    lappend others [get_full_name $pin]
  }
}
puts "search_power: pins by the origin of their activity: $origins"
set pins 0
set annotated 0
dict for {origin count} $origins {
  incr pins $count
  if {$origin in {saif clock}} {
    incr annotated $count
  }
}
set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "search_power: %d of %d pins take their activity from the window (%.1f%%)" $annotated $pins [expr {100 * $share}]]
if {$others ne ""} {
  puts "search_power: some pins without activity from the window: $others"
}
if {$share < $least_annotated} {
  error [format "search_power: under %.0f%% of the pins have activity from the window" [expr {100 * $least_annotated}]]
}
if {$annotated < $pins} {
  error "search_power: [expr {$pins - $annotated}] pins have no activity from the window"
}

# power of the window
report_power -digits 4 > [file join $work_dir power.rpt]

# power of each instance, for the grid
# the pads' Liberty lumps their I/O supply with the core's, so they are listed apart and draw nothing from the grid
set table [open [file join $work_dir instances.tsv] w]
puts $table "instance\tmaster\tclass\ttotal_w"
set totals [dict create core 0.0 pad 0.0]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set class [[$db_inst getMaster] getType]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set part [expr {[string match PAD* $class] ? "pad" : "core"}]
  dict set totals $part [expr {[dict get $totals $part] + $watts}]
  puts $table [join [list $name [[$db_inst getMaster] getName] $class $watts] \t]
}
close $table
puts [format "search_power: window power %.3f mW, core %.3f mW, pads %.3f mW" \
  [expr {1e3 * ([dict get $totals core] + [dict get $totals pad])}] [expr {1e3 * [dict get $totals core]}] \
  [expr {1e3 * [dict get $totals pad]}]]
