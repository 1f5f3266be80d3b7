# macros by master and wrapper name
proc find_macro {name} {
  set master [dict get $::macro_masters $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])u_${name}\[./\]u_macro\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match u_${name}, one expected"
  }
  return [lindex $found 0]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set known 0
    foreach name [dict keys $macro_masters] {
      if {[find_macro $name] eq $inst} {
        set known 1
      }
    }
    if {!$known} {
      error "macros: [$inst getName] has no place in the macro table"
    }
  }
}

# sizes and orientations
# every view has its signal pins on its lower long edge, so the edge that they face sets the orientation
set orientation_of {south R0 north MX east R90 west R270}
foreach name [dict keys $macro_masters] {
  set macro_inst($name) [find_macro $name]
  set master [$macro_inst($name) getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] != 0 || [$master getWidth] < [$master getHeight]} {
          error "macros: [$master getName] has pin [$mterm getName] off its lower long edge"
        }
      }
    }
  }
  set macro_orient($name) [dict get $orientation_of [dict get $macro_faces $name]]
  if {$macro_orient($name) in {R0 MX}} {
    set size_x($name) [microns [$master getWidth]]
    set size_y($name) [microns [$master getHeight]]
  } else {
    set size_x($name) [microns [$master getHeight]]
    set size_y($name) [microns [$master getWidth]]
  }
}

proc down_x {value} {
  return [expr {floor($value / $::site_width + 1e-6) * $::site_width}]
}

proc down_y {value} {
  return [expr {floor($value / $::row_height + 1e-6) * $::row_height}]
}

proc up_y {value} {
  return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}]
}

# positions in the core
# each macro is set on the site and row grid, except the second of a back-to-back pair, which keeps the pair
# gap from the first, and the macros beside the notch, which end flush with its west edge
set pos_x(firh) 0.0
set pos_y(firh) 0.0

set pos_x(sh2) 0.0
set pos_y(sh2) [down_y [expr {$height - $size_y(sh2)}]]
set pos_x(fft0) [expr {$notch_x - $size_x(fft0)}]
set pos_y(fft0) [down_y [expr {$height - $size_y(fft0)}]]
set pos_x(fft1) $pos_x(fft0)
set pos_y(fft1) [down_y [expr {$pos_y(fft0) - $butterfly_channel - $size_y(fft1)}]]
set pos_x(sh3) [expr {$pos_x(fft1) + $size_x(fft1) - $size_x(sh3)}]
set pos_y(sh3) [expr {$pos_y(fft1) - $macro_pair_gap - $size_y(sh3)}]

# the phase macros lie end to end under the notch, the plane block below the lane channel
# PH0 ends at least a channel west of the notch, so that the channel between PH0 and PH1 opens into the
# core above it; where the notch starts west of PH1, the channel widens under the notch
set pos_x(ph1) [down_x [expr {$width - $size_x(ph1)}]]
set pos_y(ph1) [down_y [expr {$notch_y - $notch_clearance - $size_y(ph1)}]]
set pos_x(ph0) [down_x [expr {min($pos_x(ph1), $notch_x) - $macro_channel - $size_x(ph0)}]]
set pos_y(ph0) $pos_y(ph1)
set pos_x(pl1) $pos_x(ph0)
set pos_y(pl1) [down_y [expr {$pos_y(ph0) - $lane_channel - $size_y(pl1)}]]
set pos_x(pl3) $pos_x(ph1)
set pos_y(pl3) $pos_y(pl1)
set pos_x(pl0) $pos_x(ph0)
set pos_y(pl0) [expr {$pos_y(pl1) - $macro_pair_gap - $size_y(pl0)}]
set pos_x(pl2) $pos_x(ph1)
set pos_y(pl2) $pos_y(pl0)

# the gap between the upright sample history macros is centred on the PDM pads
set pdm_sum 0.0
set pdm_count 0
foreach name $pads_west {
  if {[string match pdm_* $name]} {
    set box [[find_pad $name] getBBox]
    set pdm_sum [expr {$pdm_sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y}]
    incr pdm_count
  }
}
set gap_centre [expr {$pdm_sum / $pdm_count}]
set pos_x(sh0) 0.0
set pos_y(sh0) [down_y [expr {$gap_centre - $sample_history_gap / 2.0 - $size_y(sh0)}]]
set pos_x(sh1) 0.0
set pos_y(sh1) [up_y [expr {$gap_centre + $sample_history_gap / 2.0}]]

foreach name [dict keys $macro_masters] {
  place_macro -macro_name [$macro_inst($name) getName] -orientation $macro_orient($name) -exact -allow_overlap \
    -location [list [expr {$core_x + $pos_x($name)}] [expr {$core_y + $pos_y($name)}]]
  $macro_inst($name) setPlacementStatus FIRM
  set box [$macro_inst($name) getBBox]
  puts [format "macros: %-5s %-32s (%8.2f, %8.2f) %-4s faces %s" $name [[$macro_inst($name) getMaster] getName] \
    [expr {[microns [$box xMin]] - $core_x}] [expr {[microns [$box yMin]] - $core_y}] $macro_orient($name) [dict get $macro_faces $name]]
}

# macro check
# the run stops on any overlap, a channel under the least one, a macro outside the L or in the notch,
# a pin edge against the core's edge, or a narrow channel other than the pair gap between two macros
# that face away from each other
set core [$block getCoreArea]
set notch_box [list [dbu $notch_lx] [dbu $notch_ly] [$core xMax] [$core yMax]]
set grid [[$db getTech] getManufacturingGrid]
set faults {}
foreach name [dict keys $macro_masters] {
  set box [$macro_inst($name) getBBox]
  set faces [dict get $macro_faces $name]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMax] > [lindex $notch_box 0] && [$box yMax] > [lindex $notch_box 1]} {
    lappend faults "$name reaches into the notch"
  }
  if {($faces eq "south" && [$box yMin] == [$core yMin]) || ($faces eq "north" && [$box yMax] == [$core yMax]) ||
      ($faces eq "west" && [$box xMin] == [$core xMin]) || ($faces eq "east" && [$box xMax] == [$core xMax])} {
    lappend faults "$name faces the core's edge"
  }
}
set names [dict keys $macro_masters]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [lindex $names $i]
    set b [lindex $names $j]
    set box_a [$macro_inst($a) getBBox]
    set box_b [$macro_inst($b) getBBox]
    set gap_x [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]
    set gap_y [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]
    set channel [expr {max($gap_x, $gap_y)}]
    if {$channel < 0} {
      lappend faults "$a overlaps $b"
    } elseif {$channel < [dbu $macro_channel]} {
      set faces_a [dict get $macro_faces $a]
      set faces_b [dict get $macro_faces $b]
      if {$gap_y >= 0 && [$box_a yMax] <= [$box_b yMin]} {
        set apart [expr {$faces_a eq "south" && $faces_b eq "north"}]
      } elseif {$gap_y >= 0} {
        set apart [expr {$faces_a eq "north" && $faces_b eq "south"}]
      } elseif {[$box_a xMax] <= [$box_b xMin]} {
        set apart [expr {$faces_a eq "west" && $faces_b eq "east"}]
      } else {
        set apart [expr {$faces_a eq "east" && $faces_b eq "west"}]
      }
      if {!$apart} {
        lappend faults [format "%s and %s leave a channel of %.2f um" $a $b [microns $channel]]
      } elseif {abs($channel - [dbu $macro_pair_gap]) > $grid} {
        lappend faults [format "%s and %s stand back to back %.2f um apart, not %.2f um" $a $b [microns $channel] $macro_pair_gap]
      }
    }
  }
}
foreach fault $faults {
  puts "macros: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "macros: [llength $faults] faults in the macro placement"
}
puts "macros: [llength $names] macros inside the L, outside the notch, on the grid, channels of [format %.0f $macro_channel] um or back to back [format %.0f $macro_pair_gap] um apart"

# halos
# rows are cut around each macro, so that no cell is placed against its edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
