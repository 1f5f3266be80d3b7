# timing modes and corners
# every mode is timed at the slow and the fast corner, so that each repair sees the setup and hold of all of
# them at once. Scan shift is among them for the hold of the scan inputs, which functional mode holds still.
set kit_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_dir [file join $kit_root ihp-sg13g2 libs.ref]
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner_libraries {}
dict for {corner views} $corner_views {
  lassign $views cell_view pad_view macro_corner
  set files [list [file join $kit_dir sg13g2_stdcell lib $cell_view.lib] [file join $kit_dir sg13g2_io lib $pad_view.lib]]
  foreach macro $macro_names {
    lappend files [file join $kit_dir sg13g2_sram lib ${macro}_$macro_corner.lib]
  }
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

# constraints
# the functional mode comes first and is the mode of later commands
set modes {func shift mbist}
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
proc read_constraints {} {
  foreach mode $::modes {
    read_sdc -mode $mode [file join $::constraints_dir ssl_chip_$mode.sdc]
  }
  set_mode [lindex $::modes 0]
}
read_constraints
foreach mode $modes {
  dict for {corner files} $corner_libraries {
    define_scene ${mode}_$corner -mode $mode -liberty $files
  }
}

source [file join $platform_dir setRC.tcl]
# the delay cells stay free for hold repair, unlike in placement
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# timing summary and worst paths of a stage
# setup counts at the slow corner and hold at both, in every mode, and each line of the log gives the worst
# and the total slack
proc report_corners {stage} {
  set report [file join $::pnr_dir $stage.timing.rpt]
  file delete $report
  foreach mode $::modes {
    foreach {corner side} {slow max fast min slow min} {
      set scene ${mode}_$corner
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "%s: %s %s at %s, worst slack %.3f ns, tns %.3f ns, %d endpoints failing" \
        $stage $mode $check $corner $worst $total [llength $paths]]
      report_checks -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
    }
  }
}

# clock arrival at every register and macro clock pin in functional mode, midway between early and late, from
# the clock edge that the pin takes as a rising one
proc report_clock_arrivals {stage} {
  set report [open [file join $::pnr_dir $stage.clocks.rpt] w]
  puts $report "clock corner sinks earliest latest mean skew"
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      continue
    }
    set name [get_name $clock]
    set half_period [expr {[get_property $clock period] / 2.0}]
    set pins [all_registers -clock $name -clock_pins]
    foreach corner [dict keys $::corner_views] {
      set arrivals {}
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene [lindex $::modes 0]_$corner -digits 6 $pin]
        foreach {match source edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9][0-9.e+-]*):(-?[0-9][0-9.e+-]*)} $text] {
          if {$source eq $name} {
            lappend arrivals [expr {($early + $late) / 2.0 - ($edge eq "v" ? $half_period : 0.0)}]
            break
          }
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set line [format "%s %s %d %.3f %.3f %.3f %.3f" $name $corner [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
      puts $report $line
      puts "$stage: clock $line"
    }
  }
  close $report
}

# violations in a report of the router's checker, and how many of them lie between supply wires alone
proc count_violations {report} {
  if {![file exists $report]} {
    return {0 0}
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations 0
  set supply 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr violations
    set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $entry] {set net}]
    if {[llength $nets] > 0 && [llength [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]] == 0} {
      incr supply
    }
  }
  return [list $violations $supply]
}

# slew, capacitance and fanout over their limits at the pins of the core
# the pads' outside pins are left out, since the board's loads lie beyond their Liberty limits by design
proc electrical_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  }
  set lines [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)$} $text]
  if {[llength $lines] / 2 != [regexp -all {\(VIOLATED\)} $text]} {
    error "electrical_violations: a line of the report was not read"
  }
  set found {}
  foreach {line pin} $lines {
    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}
