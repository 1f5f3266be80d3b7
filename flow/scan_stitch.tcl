# pads by port name, whatever the hierarchy divider of the netlist
proc find_pad {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isPad] && [regexp "(^|\[./\])u_pad_${name}\[./\]u_cell\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "scan: [llength $found] pad instances match u_pad_${name}, one expected"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# position along a Hilbert curve over a grid of 2^order cells a side
proc hilbert_index {x y order} {
  set last [expr {(1 << $order) - 1}]
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# scan flops
set chain_count 6
set core [$block getCoreArea]
set side [expr {max([$core dx], [$core dy])}]
set hilbert_order 10
set cell_size [expr {double($side) / (1 << $hilbert_order)}]
set head_rise {}
set head_fall {}
set body {}
foreach inst [$block getInsts] {
  set clock_property [odb::dbStringProperty_find $inst scan_clock]
  if {$clock_property eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan: [$inst getName] is stitched already"
  }
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed"
  }
  lassign [centre $inst] x y
  set cell_x [expr {min(int(($x - [$core xMin]) / $cell_size), (1 << $hilbert_order) - 1)}]
  set cell_y [expr {min(int(($y - [$core yMin]) / $cell_size), (1 << $hilbert_order) - 1)}]
  set entry [list [hilbert_index [expr {max($cell_x, 0)}] [expr {max($cell_y, 0)}] $hilbert_order] $inst]
  set edge [[odb::dbStringProperty_find $inst scan_edge] getValue]
  if {[$clock_property getValue] ne $shift_clock} {
    lappend head_$edge $entry
  } elseif {$edge eq "fall"} {
    error "scan: [$inst getName] takes the shift clock on its falling edge and has no place at a chain's head"
  } else {
    lappend body $entry
  }
}
set flop_count [expr {[llength $head_fall] + [llength $head_rise] + [llength $body]}]
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# order
# flops follow a Hilbert curve over the core and the curve is cut into balanced pieces; the registers on
# the functional spi clock form one segment at the head of a chain, falling-edge flops first, so that a
# falling-edge flop never follows a rising-edge one in shift
set head {}
foreach entry [concat [lsort -integer -index 0 $head_fall] [lsort -integer -index 0 $head_rise]] {
  lappend head [lindex $entry 1]
}
set order {}
foreach entry [lsort -integer -index 0 $body] {
  lappend order [lindex $entry 1]
}

set scan_in_places {}
set scan_out_places {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_in_places [centre [find_pad scan_in_$chain]]
  lappend scan_out_places [centre [find_pad scan_out_$chain]]
}

# pieces are matched to the chains' pads, and each is turned to start near its scan input, by the least
# total distance over every way of matching them; the head goes before the piece in which it costs least
set chain_indices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_indices $chain
}
set matchings [permutations $chain_indices]
set head_pieces [expr {[llength $head] > 0 ? $chain_count : 1}]
set best_cost {}
for {set head_piece 0} {$head_piece < $head_pieces} {incr head_piece} {
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    set length [expr {$flop_count / $chain_count + ($piece < $flop_count % $chain_count)}]
    if {$piece == $head_piece} {
      set length [expr {$length - [llength $head]}]
    }
    if {$length <= 0} {
      error "scan: the head of [llength $head] flops fills a whole chain"
    }
    lappend pieces [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    set first [centre [lindex $pieces $piece 0]]
    set last [centre [lindex $pieces $piece end]]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set entry [lindex $scan_in_places $chain]
      set exit [lindex $scan_out_places $chain]
      if {$piece == $head_piece && [llength $head]} {
        set link [expr {[distance $entry [centre [lindex $head 0]]] + [distance [centre [lindex $head end]] $first]}]
        set reverse_link [expr {[distance $entry [centre [lindex $head 0]]] + [distance [centre [lindex $head end]] $last]}]
      } else {
        set link [distance $entry $first]
        set reverse_link [distance $entry $last]
      }
      set forward [expr {$link + [distance $last $exit]}]
      set backward [expr {$reverse_link + [distance $first $exit]}]
      set cost($piece,$chain) [expr {min($forward, $backward)}]
      set turned($piece,$chain) [expr {$backward < $forward}]
    }
  }
  foreach matching $matchings {
    set total 0
    for {set piece 0} {$piece < $chain_count} {incr piece} {
      incr total $cost($piece,[lindex $matching $piece])
    }
    if {$best_cost eq "" || $total < $best_cost} {
      set best_cost $total
      set chains [lrepeat $chain_count {}]
      for {set piece 0} {$piece < $chain_count} {incr piece} {
        set chain [lindex $matching $piece]
        set flops [lindex $pieces $piece]
        if {$turned($piece,$chain)} {
          set flops [lreverse $flops]
        }
        if {$piece == $head_piece} {
          set flops [concat $head $flops]
        }
        lset chains $chain $flops
      }
    }
  }
}

# chain ends
# a synchronizer's first stage can go metastable, so no chain ends on one; the last flop that is not such
# a stage moves to the end in its place
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $flops $position]
    if {![string match *.stage1_q* [string map {\\ {}} [$inst getName]]] && $inst ni $head} {
      break
    }
  }
  if {$position < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  lset chains $chain [concat [lreplace $flops $position $position] [list $inst]]
}

# stitch
# each flop's scan data takes the previous flop's Q, the first the scan input pad's core side, and the
# scan output pad takes the last flop's Q in place of the constant that it had
set replaced_nets {}

# a scan output follows its chain only in test mode, through an and gate with the test mode flop of
# the tap, so that the pads stay low in functional operation as the interface states
set test_mode_net NULL
foreach inst [$block getInsts] {
  if {[regexp {u_tap\.scan_mode_q} [$inst getName]]} {
    set test_mode_net [[$inst findITerm Q] getNet]
  }
}
if {$test_mode_net eq "NULL"} {
  error "scan: no test mode flop of the tap"
}
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_pin [[find_pad scan_in_$chain] findITerm p2c]
  set net [$scan_in_pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_core_$chain]
    $scan_in_pin connect $net
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $net
    set q_pin [$inst findITerm Q]
    set net [$q_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q_pin connect $net
    }
  }
  set scan_out_pin [[find_pad scan_out_$chain] findITerm c2p]
  if {[$scan_out_pin getNet] ne "NULL"} {
    lappend replaced_nets [$scan_out_pin getNet]
    $scan_out_pin disconnect
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block scan_out_core_$chain]
  [$gate findITerm X] connect $gated_net
  $scan_out_pin connect $gated_net
  lassign [[lindex $chains $chain end] getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
}

# constants that now drive nothing are removed with their tie cells
foreach net [lsort -unique $replaced_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

set length_list {}
set link_length 0
set longest_link 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  lappend length_list [llength $flops]
  set places [concat [list [lindex $scan_in_places $chain]] [lmap inst $flops {centre $inst}] [list [lindex $scan_out_places $chain]]]
  for {set i 1} {$i < [llength $places]} {incr i} {
    set link [distance [lindex $places [expr {$i - 1}]] [lindex $places $i]]
    incr link_length $link
    set longest_link [expr {max($longest_link, $link)}]
  }
}
puts "scan: $flop_count flops on $chain_count chains of [join $length_list {, }], [llength $head] spi flops at the head of one"
puts [format "scan: links of %.1f mm in all, the longest %.0f um" [expr {$link_length / 1000.0 / $dbu}] [expr {double($longest_link) / $dbu}]]
