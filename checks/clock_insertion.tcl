set corner $::env(CLOCK_CORNER)
set work_dir $::env(CLOCK_WORK_DIR)
set insertion_limit $::env(CLOCK_INSERTION_NS)
set skew_limit $::env(CLOCK_SKEW_NS)
set clock_name clk_in
set misses {}

# views and layout
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

# parasitics
# without the sign-off run's file for this layout, the wires are extracted here and the corner's
# capacitance scale is written into the file's unit, as sign-off does
set spef $::env(CLOCK_SPEF)
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
  set nominal [file join $work_dir $corner.nominal.spef]
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
    error "clock_tree: no capacitance unit in $nominal"
  }
  set spef [file join $work_dir $corner.spef]
  set channel [open $spef w]
  puts -nonewline $channel [string map [list $line "*C_UNIT [expr {$value * $::env(CLOCK_CAP_SCALE)}] $unit"] $text]
  close $channel
  unset text
  file delete $nominal
}
read_spef $spef
puts "clock_tree: $corner parasitics from $spef"

# functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_cmd_units -time ns
set clock [get_clocks $clock_name]
if {![get_property $clock is_propagated]} {
  error "clock_tree: the constraints leave $clock_name ideal"
}
set fall_edge [expr {[lindex [$clock waveform] 1] * 1e9}]

# every wire of the tree carries extracted parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_tree: the parasitic annotation report was not read"
}
puts "clock_tree: $corner $unannotated drivers without parasitics, ports and pads' outer pins among them"
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0 && $clock_name in [lmap driven [get_property $pin clocks] {get_name $driven}]} {
    lappend misses "$name drives a clock net without parasitics"
  }
}

# clock pins of the registers and memories
set rising [all_registers -rise_clock $clock_name -clock_pins -edge_triggered]
set falling [all_registers -fall_clock $clock_name -clock_pins -edge_triggered]
set memory_pins {}
foreach pin_name {A_CLK A_BIST_CLK} {
  foreach pin [get_pins -quiet -hierarchical */$pin_name] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memory_pins $pin
    }
  }
}
if {[llength $memory_pins] == 0} {
  lappend misses "no memory clock pin found"
}
set sinks {}
foreach pin $rising {
  dict set sinks [get_full_name $pin] [list $pin ^ 0.0]
}
foreach pin $falling {
  dict set sinks [get_full_name $pin] [list $pin v $fall_edge]
}
# the macros take their clocks on the rising edge
foreach pin $memory_pins {
  if {![dict exists $sinks [get_full_name $pin]]} {
    dict set sinks [get_full_name $pin] [list $pin ^ 0.0]
  }
}

# arrival of the active edge at each pin, early and late
set late {}
set early {}
set other_clocks {}
set registers 0
set memories 0
dict for {name entry} $sinks {
  lassign $entry pin edge edge_time
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found 0
  set sources {}
  foreach {match source source_edge rise_times fall_times} [regexp -all -inline -line \
      {^\((\S+) ([\^v])\) r (\S+) f (\S+)$} $text] {
    lappend sources $source
    if {$source ne $clock_name || $source_edge ne $edge} {
      continue
    }
    foreach times [list $rise_times $fall_times] {
      if {[regexp {^(-?[0-9][0-9.e+-]*):(-?[0-9][0-9.e+-]*)$} $times -> min max]} {
        set found 1
        set min [expr {$min - $edge_time}]
        set max [expr {$max - $edge_time}]
        if {![dict exists $early $name] || $min < [dict get $early $name]} {
          dict set early $name $min
        }
        if {![dict exists $late $name] || $max > [dict get $late $name]} {
          dict set late $name $max
        }
      }
    }
  }
  if {$found} {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr memories
    } else {
      incr registers
    }
  } elseif {[llength $sources] > 0} {
    dict lappend other_clocks [lsort -unique $sources] $name
  } else {
    lappend misses "$name has no clock arrival"
  }
}
foreach pin $memory_pins {
  if {![dict exists $late [get_full_name $pin]]} {
    lappend misses "[get_full_name $pin] takes no $clock_name edge"
  }
}
if {[dict size $late] == 0} {
  error "clock_tree: no clock pin takes $clock_name"
}
dict for {sources names} $other_clocks {
  puts "clock_tree: $corner [llength $names] register clock pins take only $sources in this mode, left out"
}

# figures
proc extreme {values pick} {
  set best {}
  dict for {name value} $values {
    if {$best eq "" || ($pick eq "max" ? $value > [lindex $best 1] : $value < [lindex $best 1])} {
      set best [list $name $value]
    }
  }
  return $best
}
lassign [extreme $late max] latest_pin latest
lassign [extreme $early min] earliest_pin earliest
lassign [extreme $late min] -> late_min
lassign [extreme $early max] -> early_max
set skew [expr {$latest - $earliest}]
puts [format "clock_tree: %s %s reaches %d register and %d memory clock pins" $corner $clock_name $registers $memories]
puts [format "clock_tree: %s insertion delay %.3f to %.3f ns late, %.3f to %.3f ns early, with the constraints' derates" \
  $corner $late_min $latest $earliest $early_max]
puts [format "clock_tree: %s latest %.3f ns at %s" $corner $latest $latest_pin]
puts [format "clock_tree: %s earliest %.3f ns at %s" $corner $earliest $earliest_pin]
puts [format "clock_tree: %s skew %.3f ns (latest late less earliest early), %.3f ns late alone, %.3f ns early alone" \
  $corner $skew [expr {$latest - $late_min}] [expr {$early_max - $earliest}]]

set result [open [file join $work_dir $corner.arrivals.tsv] w]
puts $result "pin\tearly_ns\tlate_ns"
dict for {name value} $late {
  puts $result [format "%s\t%.4f\t%.4f" $name [dict get $early $name] $value]
}
close $result

# limits
if {$latest > $insertion_limit} {
  lappend misses [format "insertion delay %.3f ns over %.3f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
}
foreach miss $misses {
  puts "clock_tree: $corner FAIL $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts [format "clock_tree: %s PASS insertion delay %.3f ns of %.3f, skew %.3f ns of %.3f" $corner $latest $insertion_limit \
  $skew $skew_limit]
