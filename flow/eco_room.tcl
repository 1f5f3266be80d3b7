# room for cells added to a filled, routed layout
# fill and decap cells nearest each new cell make room of twice its width; every other cell is locked while
# the placer legalizes the new ones; each fill cell that no new cell covers then goes back with its name,
# master and place
set fill_pattern {^(DECAP_|FILLER_|ECO1_FILL_)}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clear_fill {insts} {
  set cleared {}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    lassign [cell_center $inst] x y
    set fillers {}
    foreach filler [$::block getInsts] {
      if {[regexp $::fill_pattern [$filler getName]]} {
        lassign [cell_center $filler] fx fy
        lappend fillers [list [expr {abs($fx - $x) + 4 * abs($fy - $y)}] $filler]
      }
    }
    set room 0
    foreach entry [lsort -integer -index 0 $fillers] {
      if {$room >= 2 * $width} {
        break
      }
      set filler [lindex $entry 1]
      incr room [[$filler getMaster] getWidth]
      lappend cleared [list [$filler getName] [$filler getMaster] [$filler getLocation] [$filler getOrient] \
        [$filler getPlacementStatus]]
      odb::dbInst_destroy $filler
    }
  }
  return $cleared
}

proc legalize {insts} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the fill cells that stay out, as name and master
proc restore_fill {cleared insts} {
  set removed {}
  foreach entry $cleared {
    lassign $entry name master location orient status
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set covered 0
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$box yMin] == $y && [$box xMin] < $x_end && [$box xMax] > $x} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend removed [list $name [$master getName]]
      continue
    }
    set filler [odb::dbInst_create $::block $master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus $status
  }
  return $removed
}
