source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db [file join $pnr_dir 1_floorplan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# supply connections
# the SRAMs' array supply is tied to the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "pdn: [llength $open_pins] supply pins on no net, first [lindex $open_pins 0]"
}

# core grid
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set site [[lindex [$block getRows] 0] getSite]
lassign [notch_corner $width $height [microns [$site getWidth]] [microns [$site getHeight]] $notch_fraction] notch_x notch_y

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing -starts_with GROUND \
  -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# the ring's inner corner
# the routing keep-out over the notch cuts the ring and the straps there, so a wide pair on each side of
# the notch closes the ring along the L and carries the north and east pads' current round the corner;
# the straps are set off so that none falls on a pair, where pdngen would keep only one of the two, and
# the pair continues their alternation, since rows between macros may see no other strap of a net
set pair_width [expr {2.0 * $notch_strap_width + $ring_spacing}]
set step [expr {$strap_pitch / 2.0}]
if {$step < $pair_width + 2.0 * $ring_spacing + $strap_width} {
  error "pdn: straps $strap_pitch um apart leave no room for the notch pairs"
}
foreach {layer corner} [list TopMetal1 $notch_x TopMetal2 $notch_y] {
  set pair_start [expr {$corner - $ring_core_offset - $pair_width}]
  set left [expr {$pair_start - $ring_spacing - $strap_width / 2.0}]
  set offset [expr {fmod($left, $step) + $step}]
  set first [expr {round(($left - $offset) / $step) % 2 == 0 ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core_grid -layer $layer -width $strap_width -pitch $strap_pitch -offset $offset -extend_to_core_ring
  add_pdn_stripe -grid core_grid -layer $layer -width $notch_strap_width -spacing $ring_spacing \
    -pitch [expr {2.0 * $pair_width}] -number_of_straps 1 -starts_with $first -extend_to_core_ring \
    -offset [expr {$pair_start + $notch_strap_width / 2.0}]
}

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grids
# an SRAM's supply pins run across it on Metal4; Metal5 straps cross them where the macro lies flat, and
# TopMetal1 straps where it stands upright, with Metal5 then parallel to its pins
# the offset and the first net put a VDD strap across the peripheral and the array supply pins, and a VSS
# strap across the ground pins; pdngen sets the first strap's centre at the offset and the other net's half a pitch on
proc strap_offset {inst along_y pitch strap} {
  set box [$inst getBBox]
  if {$along_y} {
    set base [$box yMin]
    set length [microns [$box dy]]
  } else {
    set base [$box xMin]
    set length [microns [$box dx]]
  }
  set bands {}
  foreach pin {VDD! VDDARRAY! VSS!} {
    set count [dict create]
    foreach shape [[$inst findITerm $pin] getGeometries] {
      set rect [lindex $shape 1]
      if {$along_y} {
        set span [list [microns [expr {[$rect yMin] - $base}]] [microns [expr {[$rect yMax] - $base}]]]
      } else {
        set span [list [microns [expr {[$rect xMin] - $base}]] [microns [expr {[$rect xMax] - $base}]]]
      }
      dict incr count $span
    }
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    lappend bands [expr {$pin eq "VSS!" ? "GROUND" : "POWER"}] {*}$common
  }
  set best {}
  set best_margin 0.5
  foreach first {GROUND POWER} {
    for {set offset [expr {$strap / 2.0}]} {$offset < $pitch} {set offset [expr {$offset + 0.5}]} {
      set margin 1e9
      foreach {net low high} $bands {
        set centre [expr {$net eq $first ? $offset : $offset + $pitch / 2.0}]
        set hit -1e9
        for {} {$centre + $strap / 2.0 <= $length} {set centre [expr {$centre + $pitch}]} {
          set hit [expr {max($hit, min($centre - $strap / 2.0 - $low, $high - $centre - $strap / 2.0))}]
        }
        set margin [expr {min($margin, $hit)}]
      }
      if {$margin > $best_margin} {
        set best [list $offset $first]
        set best_margin $margin
      }
    }
  }
  if {$best eq ""} {
    error "pdn: no strap offset reaches every supply pin of [$inst getName]"
  }
  return $best
}

set macro_grids {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set key [list [[$inst getMaster] getName] [$inst getOrient]]
    if {$key ni $macro_grids} {
      lappend macro_grids $key
      set example($key) $inst
    }
  }
}
set index 0
foreach key $macro_grids {
  lassign $key master orient
  set name macro_grid_$index
  incr index
  define_pdn_grid -macro -name $name -cells $master -orient $orient -grid_over_boundary
  if {$orient in {R0 MX R180 MY}} {
    lassign [strap_offset $example($key) 1 $macro_strap_pitch $macro_strap_width] offset first
    add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $offset -starts_with $first
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  } else {
    lassign [strap_offset $example($key) 0 $macro_strap_pitch $macro_strap_width] offset first
    add_pdn_stripe -grid $name -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch -offset $offset -starts_with $first
    add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
  }
  puts [format "pdn: %s for %s %s, straps from %.1f um, %s first" $name $master $orient $offset $first]
}

# pdngen warns that the grid is cut off from the pads (PSM-9098) until the pad connections below are made
pdngen

# pad connections
# each core supply pad gets wires of the ring's width from its own pin to its ring, with every via outside
# the pad: a VDD pad from its TopMetal2 pin to the outer VDD ring, a VSS pad from its inner TopMetal1 rail to
# the inner VSS ring, stepping up to TopMetal2 past the pad's edge where the VDD ring runs on TopMetal1
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set wire [expr {round($ring_width * $dbu)}]

set ring_via {}
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" &&
      [[$via getBBox] dx] == $wire && [[$via getBBox] dy] == $wire} {
    set ring_via $via
  }
}
if {$ring_via eq ""} {
  error "pdn: no TopMetal1 to TopMetal2 via of the ring's width found"
}

# boxes are handled as {along_low along_high inward_low inward_high} on the pad's edge, inward pointing to the core
proc edge_box {side x1 y1 x2 y2} {
  switch $side {
    south {return [list $x1 $x2 $y1 $y2]}
    north {return [list $x1 $x2 [expr {-$y2}] [expr {-$y1}]]}
    west {return [list $y1 $y2 $x1 $x2]}
    east {return [list $y1 $y2 [expr {-$x2}] [expr {-$x1}]]}
  }
}

proc die_box {side box} {
  lassign $box a1 a2 u1 u2
  switch $side {
    south {return [list $a1 $u1 $a2 $u2]}
    north {return [list $a1 [expr {-$u2}] $a2 [expr {-$u1}]]}
    west {return [list $u1 $a1 $u2 $a2]}
    east {return [list [expr {-$u2}] $a1 [expr {-$u1}] $a2]}
  }
}

# the ring of a net on one side, on the layer that runs along that edge
proc ring_box {side net} {
  set layer [expr {$side in {south north} ? "TopMetal2" : "TopMetal1"}]
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      set box [edge_box $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[lindex $box 1] - [lindex $box 0] > [lindex $box 3] - [lindex $box 2] && ($found eq "" || [lindex $box 2] < [lindex $found 2])} {
        set found $box
      }
    }
  }
  if {$found eq ""} {
    error "pdn: no $layer ring of $net on the $side edge"
  }
  return $found
}

# every supply wire and via on a layer, with its net
proc supply_boxes {layer} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne $layer && [[$via getTopLayer] getName] ne $layer)} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getName] ne $layer} {
          continue
        }
        lappend boxes [list $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc clear_of {boxes net box clearance} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other other_net lx ly ux uy
    if {$other_net ne $net && $x1 < $ux + $clearance && $x2 > $lx - $clearance && $y1 < $uy + $clearance && $y2 > $ly - $clearance} {
      return 0
    }
  }
  return 1
}

# every TopMetal1 to TopMetal2 via of the grid, whatever its net
proc cut_boxes {} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend boxes [list $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

proc add_box {net layer side box} {
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $swire $layer {*}[die_box $side $box] STRIPE
}

proc add_via {net side along inward} {
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  lassign [die_box $side [list $along $along $inward $inward]] x y
  odb::dbSBox_create $swire $::ring_via $x $y STRIPE
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set outline [$inst getBBox]
  set side [expr {[$outline dx] > [$outline dy] ?
    ([$outline xMin] < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east") :
    ([$outline yMin] < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north")}]
  set pad [edge_box $side [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set vdd_ring [ring_box $side VDD]
  set vss_ring [ring_box $side VSS]
  if {[lindex $vdd_ring 2] > [lindex $vss_ring 2]} {
    error "pdn: the VDD ring is not the outer one on the $side edge"
  }
  if {$master eq "sg13g2_IOPadVdd"} {
    set net VDD
    set pin_name vdd
    set pin_layer TopMetal2
    set ring $vdd_ring
  } else {
    set net VSS
    set pin_name vss
    set pin_layer TopMetal1
    set ring $vss_ring
  }

  # the pin shape nearest the core
  set pin {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    set box [edge_box $side [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[$layer getName] eq $pin_layer && ($pin eq "" || [lindex $box 3] > [lindex $pin 3])} {
      set pin $box
    }
  }
  lassign $pin pin_a1 pin_a2 pin_u1
  lassign $ring ring_a1 ring_a2 ring_u1 ring_u2
  set pad_edge [lindex $pad 3]
  set ring_layer [expr {$side in {south north} ? "TopMetal2" : "TopMetal1"}]

  set boxes1 [supply_boxes TopMetal1]
  set boxes2 [supply_boxes TopMetal2]
  set clearance [expr {round($ring_spacing * $dbu)}]
  # a pad wire's via keeps clear of the straps' vias on the ring, which it would otherwise overlap
  set cut_clearance [expr {round(2.0 * $dbu)}]
  set placed 0
  set margin [expr {round(5.0 * $dbu)}]
  set cuts [cut_boxes]
  set step [expr {round($dbu)}]
  set ring_centre [expr {($ring_u1 + $ring_u2) / 2}]
  for {set along [expr {$pin_a1 + $margin}]} {$along + $wire <= $pin_a2 - $margin} {incr along $step} {
    set span [list $along [expr {$along + $wire}]]
    set centre [expr {$along + $wire / 2}]
    set via_centres [list $ring_centre]
    if {$net eq "VSS" && $ring_layer eq "TopMetal1"} {
      lappend via_centres [expr {$pad_edge + $wire / 2}]
    }
    set via_clear 1
    foreach inward $via_centres {
      set half [expr {$wire / 2}]
      set via_box [list [expr {$centre - $half}] [expr {$centre + $half}] [expr {$inward - $half}] [expr {$inward + $half}]]
      if {![clear_of $cuts {} [die_box $side $via_box] $cut_clearance]} {
        set via_clear 0
      }
    }
    if {!$via_clear} {
      continue
    }
    if {$net eq "VDD"} {
      set main [list {*}$span $pin_u1 $ring_u2]
      if {![clear_of $boxes2 $net [die_box $side $main] $clearance]} {
        continue
      }
      add_box $net $top2 $side $main
      if {$ring_layer eq "TopMetal1"} {
        add_via $net $side $centre [expr {($ring_u1 + $ring_u2) / 2}]
      }
    } elseif {$ring_layer eq "TopMetal2"} {
      set main [list {*}$span $pin_u1 $ring_u2]
      if {![clear_of $boxes1 $net [die_box $side $main] $clearance]} {
        continue
      }
      add_box $net $top1 $side $main
      add_via $net $side $centre [expr {($ring_u1 + $ring_u2) / 2}]
    } else {
      set stub [list {*}$span $pin_u1 [expr {$pad_edge + $wire}]]
      set main [list {*}$span $pad_edge $ring_u2]
      if {![clear_of $boxes1 $net [die_box $side $stub] $clearance] ||
          ![clear_of $boxes2 $net [die_box $side $main] $clearance]} {
        continue
      }
      add_box $net $top1 $side $stub
      add_box $net $top2 $side $main
      add_via $net $side $centre [expr {$pad_edge + $wire / 2}]
      add_via $net $side $centre [expr {($ring_u1 + $ring_u2) / 2}]
    }
    incr placed
    incr along [expr {$wire + $margin - $step}]
  }
  if {$placed < 2} {
    error "pdn: [$inst getName] has room for $placed wires to its ring, two at least are needed"
  }
  puts "pdn: [$inst getName] joins the $side $net ring with $placed wires of [format %.0f $ring_width] um"
}

# checks
# every supply pin of an SRAM must carry vias up from Metal4, which the connectivity check alone does not show
set pin_vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        dict lappend pin_vias $net [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    set nearby {}
    foreach box [dict get $pin_vias $net] {
      lassign $box x1 y1 x2 y2
      if {$x1 < [$outline xMax] && $x2 > [$outline xMin] && $y1 < [$outline yMax] && $y2 > [$outline yMin]} {
        lappend nearby $box
      }
    }
    set count 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      foreach box $nearby {
        lassign $box x1 y1 x2 y2
        if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
          incr count
        }
      }
    }
    if {$count == 0} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file join $pnr_dir pdn_$net.rpt]
}

# save
write_db [file join $pnr_dir 2_pdn.odb]
write_def [file join $pnr_dir 2_pdn.def]
