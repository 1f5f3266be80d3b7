source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# the slack of every endpoint in functional mode, setup at the slow corner and hold at the fast one, from the
# stage's own extracted wires
set stage_name $::env(TIMING_STAGE)
read_db [file join $pnr_dir $stage_name.odb]
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
foreach corner {slow fast} {
  foreach mode $modes {
    read_spef -corner ${mode}_$corner [file join $pnr_dir $stage_name.$corner.spef]
  }
}

# an ECO's layout names the nets that it touched, and each path is marked when it crosses one of them, or when
# its launching or capturing register hangs on one, such as a clock leaf that took new sinks
set touched {}
if {[info exists ::env(TIMING_CHANGES)]} {
  set channel [open $::env(TIMING_CHANGES)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] in {net added}} {
      dict set touched [string map {\\ {}} [lindex $line 1]] 1
    }
  }
  close $channel
}
proc crosses {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set names [list [get_full_name [get_cells -of_objects $pin]]]
    foreach net [get_nets -quiet -of_objects $pin] {
      lappend names [get_full_name $net]
    }
    foreach name $names {
      if {[dict exists $::touched [string map {\\ {}} $name]]} {
        return 1
      }
    }
  }
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    foreach net [get_nets -quiet -of_objects $clock] {
      if {[dict exists $::touched [string map {\\ {}} [get_full_name $net]]]} {
        return 1
      }
    }
  }
  return 0
}

set channel [open $::env(TIMING_OUT) w]
puts $channel "check\tendpoint\tslack_ns\tcrosses_eco"
foreach {check corner side} {setup slow max hold fast min} {
  set paths [find_timing_paths -path_delay $side -scenes func_$corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6]
  foreach path $paths {
    set mark [expr {[dict size $touched] > 0 ? [crosses $path] : "-"}]
    puts $channel [format "%s\t%s\t%.4f\t%s" $check [get_full_name [get_property $path endpoint]] [get_property $path slack] $mark]
  }
  puts "eco_timing: $check at $corner, [llength $paths] endpoints"
}
close $channel
