source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# views and netlist
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist_file
link_design ssl_chip

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# pads by port name, whatever the hierarchy divider of the netlist
proc find_pad {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isPad] && [regexp "(^|\[./\])u_pad_${name}\[./\]u_cell\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] pad instances match u_pad_${name}, one expected"
  }
  return [lindex $found 0]
}

proc is_supply_pad {inst} {
  return [expr {[[$inst getMaster] getName] in $::supply_pad_cells}]
}

# length that a run of pads needs with its least gaps
proc pad_run_length {names} {
  set length 0.0
  set previous {}
  foreach name $names {
    set inst [find_pad $name]
    set length [expr {$length + $::pad_width}]
    if {$previous ne "" && ([is_supply_pad $inst] || [is_supply_pad $previous])} {
      set length [expr {$length + $::supply_pad_gap}]
    }
    set previous $inst
  }
  return $length
}

# area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# pads start past the seal ring, the bond pad and the corner cell; the core starts past the pads and the core ring
set pad_depth [microns [[$db findMaster $pad_corner_cell] getHeight]]
set bond_pad_depth [microns [[$db findMaster $bond_pad_cell] getHeight]]
set pad_row_offset [expr {$seal_ring_width + $bond_pad_depth}]
set pad_row_start [expr {$pad_row_offset + $pad_depth}]
set core_y [expr {ceil(($pad_row_start + $core_margin) / $row_height) * $row_height}]
set east_length [pad_run_length $pads_east_below_notch]
set l_factor [expr {1.0 - $notch_fraction * $notch_fraction}]
set grown_area [expr {$cell_area * $cell_area_growth + $macro_area}]
puts [format "outline: standard cells %.0f um2, %.0f um2 with %.2f for scan, clock tree and repair" $cell_area [expr {$cell_area * $cell_area_growth}] $cell_area_growth]
puts [format "outline: macros %.0f um2" $macro_area]
puts [format "outline: the %d east pads below the notch need %.0f um from %.0f um, so the core is at least %.0f um tall" \
  [llength $pads_east_below_notch] $east_length $pad_row_start [expr {($pad_row_start + $east_length - $core_y) / (1.0 - $notch_fraction)}]]
if {$core_width eq "" && $core_height eq ""} {
  set l_area [expr {$grown_area / $target_utilization}]
  set height [expr {max(($pad_row_start + $east_length - $core_y) / (1.0 - $notch_fraction), sqrt($l_area / $l_factor))}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  while {$core_y + [lindex [notch_corner 0.0 $height $site_width $row_height $notch_fraction] 1] < $pad_row_start + $east_length} {
    set height [expr {$height + $row_height}]
  }
  set width [expr {round($l_area / $l_factor / $height / $site_width) * $site_width}]
  puts [format "outline: %.0f um2 at %.0f%% over the L is %.0f um2, %.4f of a core rectangle of %.0f um2" \
    $grown_area [expr {100.0 * $target_utilization}] $l_area $l_factor [expr {$l_area / $l_factor}]]
  puts [format "outline: the core is %.2f um tall for the east pads and the row grid, and %.2f um wide on the site grid" \
    $height $width]
} else {
  set width [expr {round($core_width / $site_width) * $site_width}]
  set height [expr {round($core_height / $row_height) * $row_height}]
  puts [format "outline: the core is set at %.2f x %.2f um" $width $height]
}
lassign [notch_corner $width $height $site_width $row_height $notch_fraction] notch_x notch_y
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set die_size [expr {ceil($core_y + $height + $core_margin + $pad_row_start)}]
# the core is centred, or moved west as far as the south pads need to stand east of the FIR history macro
set firh_width [microns [[$db findMaster [dict get $macro_masters firh]] getWidth]]
set south_room [expr {$die_size - $pad_row_start - [pad_run_length $pads_south] - $firh_width}]
set core_x [expr {min(round(($die_size - $width) / 2.0 / $site_width), floor($south_room / $site_width)) * $site_width}]
puts [format "outline: die %.0f um square, core at (%.2f, %.2f), notch from (%.2f, %.2f) in the core" $die_size $core_x $core_y $notch_x $notch_y]
puts [format "outline: L %.0f um2, utilization %.1f%% as synthesized, %.1f%% grown" $l_area \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}] [expr {100.0 * $grown_area / $l_area}]]

if {$core_x < $pad_row_start + $core_margin} {
  error "floorplan: the core is [format %.2f $width] um wide and leaves no room for the core ring or the south pads"
}
if {$core_y + $notch_y < $pad_row_start + $east_length} {
  error [format "floorplan: the east pads below the notch end at %.2f um, above the notch's lower edge at %.2f um" \
    [expr {$pad_row_start + $east_length}] [expr {$core_y + $notch_y}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]

set core [$block getCoreArea]
if {[$core xMin] != [dbu $core_x] || [$core yMin] != [dbu $core_y] || [$core dx] != [dbu $width] || [$core dy] != [dbu $height]} {
  error "floorplan: the core was moved onto the grid; the outline no longer holds"
}

# tracks
# the platform's own tracks miss the cells' grid, so Metal1 to Metal5 run at the site width across the rows and
# at a ninth of the row height along them
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# notch
# a row whose top rail reaches into the notch is cut too, since the grid draws no rail inside the notch and
# cells under it would be left without a supply
set notch_lx [expr {$core_x + $notch_x}]
set notch_ly [expr {$core_y + $notch_y}]
set notch_ux [expr {$core_x + $width}]
set notch_uy [expr {$core_y + $height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + [dbu [expr {$rail_width / 2.0}]] > [dbu $notch_ly] && [$box xMax] > [dbu $notch_lx]} {
    lassign [$row getOrigin] row_x row_y
    set sites [expr {([dbu $notch_lx] - $row_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
  }
}
create_blockage -region [list $notch_lx $notch_ly $notch_ux $notch_uy]

# the routing keep-out runs on out to the pads beside the notch, so that the core ring cannot pass there either
set keepout_ux [expr {$die_size - $pad_row_start}]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $notch_lx] [dbu $notch_ly] [dbu $keepout_ux] [dbu $keepout_ux]
  }
}

# pad ring
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site -offset $pad_row_offset

# pads are spread over a run; a supply pad keeps its gap, and the rest is shared evenly
proc place_pad_run {row names start end} {
  set start [expr {ceil($start)}]
  set end [expr {floor($end)}]
  set spare [expr {$end - $start - [pad_run_length $names]}]
  if {$spare < 0} {
    error [format "floorplan: pads %s need %.0f um more than %s has from %.0f to %.0f um" [join $names] [expr {-$spare}] $row $start $end]
  }
  set share [expr {floor($spare / ([llength $names] + 1))}]
  set location [expr {$start + floor(($spare - $share * ([llength $names] - 1)) / 2.0)}]
  set previous {}
  foreach name $names {
    set inst [find_pad $name]
    if {$previous ne ""} {
      set location [expr {$location + $::pad_width + $share}]
      if {[is_supply_pad $inst] || [is_supply_pad $previous]} {
        set location [expr {$location + $::supply_pad_gap}]
      }
    }
    place_pad -row $row -location $location [$inst getName]
    set previous $inst
  }
  puts [format "pads: %-8s %2d pads from %.0f to %.0f um, %.0f um spare" $row [llength $names] $start $end $spare]
}

set pad_row_end [expr {$die_size - $pad_row_start}]
place_pad_run IO_WEST $pads_west $pad_row_start $pad_row_end
place_pad_run IO_SOUTH $pads_south [expr {$core_x + $firh_width}] $pad_row_end
place_pad_run IO_EAST $pads_east_below_notch $pad_row_start $notch_ly
place_pad_run IO_EAST $pads_east_beside_notch $notch_ly $pad_row_end
place_pad_run IO_NORTH $pads_north_outside_notch $pad_row_start $notch_lx
place_pad_run IO_NORTH $pads_north_beside_notch $notch_lx $pad_row_end
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "floorplan: [$inst getName] is in no pad list"
  }
}

# the pad ring's own rails join the core and pad supplies before the pads are joined by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners $pad_corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_filler_cells
}
connect_by_abutment

# bond pads
# the kit's pads have none; each sits outside its pad, over the pad pin, and carries the port
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $bond_pad_cell -offset [list 5.0 [expr {-$bond_pad_depth}]] {*}$pads

# signal ports sit on the bond pads' Metal5, which the bond pad stacks with every other metal, so that
# no signal net is above Metal5; supply ports stay on TopMetal2
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}
remove_io_rows

# macros
source [file join [file dirname [info script]] macros.tcl]

# save
file mkdir $pnr_dir
write_db [file join $pnr_dir 1_floorplan.odb]
write_def [file join $pnr_dir 1_floorplan.def]
