# Straps from the core supply pads to the core ring
#
# pdngen's -connect_to_pads draws nothing to these pads, whose core-side supply pins stand
# back from the cell edge, so the straps are drawn here. Only TopMetal1 and TopMetal2 are
# used, which carry no signal, so the step can follow routing. Per pad and side:
#   VDD, west and east: TopMetal2 from the pad's vdd pin over the VDD ring (TopMetal1), vias on the ring
#   VDD, south and north: TopMetal2 from the pad's vdd pin onto the VDD ring (TopMetal2)
#   VSS, west and east: TopMetal2 from over the pad's vss rail (TopMetal1) to the VSS ring (TopMetal1),
#     vias at both ends, crossing the VDD ring on the other layer
#   VSS, south and north: TopMetal1 from the pad's vss rail under the VDD ring to the VSS ring
#     (TopMetal2), vias on the ring
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strap_via [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$strap_via eq "NULL"} {
  error "pad_straps: via6_7_10000_10000_5_5_1960_1960 not in the database"
}
set layer_tm1 [$tech findLayer TopMetal1]
set layer_tm2 [$tech findLayer TopMetal2]
proc pad_um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Ring segments and other shapes by net and layer, and the grid's own TopVia2 arrays
set core [$block getCoreArea]
set top_vias {}
foreach net_name {VDD VSS} {
  foreach layer_name {TopMetal1 TopMetal2} {
    set shapes($net_name,$layer_name) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"} {
          lappend top_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni {TopMetal1 TopMetal2}} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes($net_name,$layer_name) $rect
      if {[$box getWireShapeType] eq "RING"} {
        lappend rings($net_name) [list $layer_name $rect]
      }
    }
  }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# The widest free band across a strap: span runs along the strap, band across it
proc free_band {blocked vertical span band spacing max_width} {
  set intervals {}
  foreach rect $blocked {
    if {$vertical} {
      set test [list [lindex $band 0] [lindex $span 0] [lindex $band 1] [lindex $span 1]]
      if {[overlaps $rect $test]} {
        lappend intervals [list [expr {[lindex $rect 0] - $spacing}] [expr {[lindex $rect 2] + $spacing}]]
      }
    } else {
      set test [list [lindex $span 0] [lindex $band 0] [lindex $span 1] [lindex $band 1]]
      if {[overlaps $rect $test]} {
        lappend intervals [list [expr {[lindex $rect 1] - $spacing}] [expr {[lindex $rect 3] + $spacing}]]
      }
    }
  }
  set best {}
  set start [lindex $band 0]
  foreach interval [concat [lsort -integer -index 0 $intervals] [list [list [lindex $band 1] [lindex $band 1]]]] {
    if {[lindex $interval 0] > $start} {
      set low $start
      set high [lindex $interval 0]
      if {$best eq "" || $high - $low > [lindex $best 1] - [lindex $best 0]} {
        set best [list $low $high]
      }
    }
    set start [expr {max($start, [lindex $interval 1])}]
  }
  if {$best eq ""} {
    return {}
  }
  # A wide strap is centred in the band and held to max_width
  set width [expr {[lindex $best 1] - [lindex $best 0]}]
  if {$width > $max_width} {
    set middle [expr {([lindex $best 0] + [lindex $best 1]) / 2}]
    set best [list [expr {$middle - $max_width / 2}] [expr {$middle + $max_width / 2}]]
  }
  return $best
}

# Vias on a 12 um grid inside the overlap of the strap and a shape of the other layer,
# clear of the arrays that the grid already has there
proc place_vias {swire via area} {
  global top_vias
  set step [pad_um 12.0]
  set half [pad_um 5.0]
  set count 0
  set x_first [expr {[lindex $area 0] + $half}]
  set x_last [expr {[lindex $area 2] - $half}]
  set y_first [expr {[lindex $area 1] + $half}]
  set y_last [expr {[lindex $area 3] - $half}]
  if {$x_last < $x_first || $y_last < $y_first} {
    return 0
  }
  set nx [expr {($x_last - $x_first) / $step + 1}]
  set ny [expr {($y_last - $y_first) / $step + 1}]
  set x0 [expr {($x_first + $x_last - ($nx - 1) * $step) / 2}]
  set y0 [expr {($y_first + $y_last - ($ny - 1) * $step) / 2}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$x0 + $i * $step}]
      set y [expr {$y0 + $j * $step}]
      set clear [pad_um 2.0]
      set footprint [list [expr {$x - $half - $clear}] [expr {$y - $half - $clear}] [expr {$x + $half + $clear}] [expr {$y + $half + $clear}]]
      set taken 0
      foreach existing $top_vias {
        if {[overlaps $existing $footprint]} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      lappend top_vias [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      incr count
    }
  }
  return $count
}

proc intersect {a b} {
  return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

set spacing [pad_um 3.0]
set max_width [pad_um 30.0]
set straps 0
set grid_joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net_name VDD
    set other VSS
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net_name VSS
    set other VDD
  } else {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  # Since the pad ring's rails carry the supply names (run r9), pdngen's
  # -connect_to_pads joins some pads itself, and those need no strap
  set reach [pad_um 1.0]
  set pad_area [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  set joined 0
  foreach layer_name {TopMetal1 TopMetal2} {
    foreach rect $shapes($net_name,$layer_name) {
      if {[overlaps $rect $pad_area]} {
        set joined 1
      }
    }
  }
  if {$joined} {
    puts "pad_straps: [$inst getName] $net_name already joined by the grid"
    incr grid_joined
    continue
  }
  # Side from the pad's place against the core; pin depths count from the pad's outer edge
  if {$x2 <= [$core xMin]} {
    set side west
  } elseif {$x1 >= [$core xMax]} {
    set side east
  } elseif {$y2 <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set vertical [expr {$side in {south north}}]
  # Pin depth into the pad from its outer edge: vdd on TopMetal2 141.5 to 156.5, vss rail on TopMetal1 160 to 178
  if {$net_name eq "VDD"} {
    set depth [list [pad_um 141.5] [pad_um 156.5]]
  } else {
    set depth [list [pad_um 160.0] [pad_um 178.0]]
  }
  switch $side {
    west {set pin_span [list [expr {$x1 + [lindex $depth 0]}] [expr {$x1 + [lindex $depth 1]}]]}
    east {set pin_span [list [expr {$x2 - [lindex $depth 1]}] [expr {$x2 - [lindex $depth 0]}]]}
    south {set pin_span [list [expr {$y1 + [lindex $depth 0]}] [expr {$y1 + [lindex $depth 1]}]]}
    north {set pin_span [list [expr {$y2 - [lindex $depth 1]}] [expr {$y2 - [lindex $depth 0]}]]}
  }
  # The ring segment of this net on this side
  set ring {}
  foreach entry $rings($net_name) {
    set rect [lindex $entry 1]
    set is_vertical [expr {[lindex $rect 3] - [lindex $rect 1] > [lindex $rect 2] - [lindex $rect 0]}]
    if {$vertical == $is_vertical} {
      continue
    }
    switch $side {
      west {if {[lindex $rect 0] < [$core xMin] && ($ring eq "" || [lindex $rect 0] < [lindex $ring 1 0])} {set ring $entry}}
      east {if {[lindex $rect 2] > [$core xMax] && ($ring eq "" || [lindex $rect 2] > [lindex $ring 1 2])} {set ring $entry}}
      south {if {[lindex $rect 1] < [$core yMin] && ($ring eq "" || [lindex $rect 1] < [lindex $ring 1 1])} {set ring $entry}}
      north {if {[lindex $rect 3] > [$core yMax] && ($ring eq "" || [lindex $rect 3] > [lindex $ring 1 3])} {set ring $entry}}
    }
  }
  if {$ring eq ""} {
    error "pad_straps: no $net_name ring segment on the $side side for [$inst getName]"
  }
  set ring_layer [lindex $ring 0]
  set ring_rect [lindex $ring 1]
  # Strap span from the pin to the ring's far edge, and its layer
  switch $side {
    west {set span [list [lindex $pin_span 0] [lindex $ring_rect 2]]}
    east {set span [list [lindex $ring_rect 0] [lindex $pin_span 1]]}
    south {set span [list [lindex $pin_span 0] [lindex $ring_rect 3]]}
    north {set span [list [lindex $ring_rect 1] [lindex $pin_span 1]]}
  }
  set strap_layer TopMetal2
  if {$net_name eq "VSS" && $vertical} {
    set strap_layer TopMetal1
  }
  set band [expr {$vertical ? [list [expr {$x1 + [pad_um 7.5]}] [expr {$x2 - [pad_um 7.5]}]] : [list [expr {$y1 + [pad_um 7.5]}] [expr {$y2 - [pad_um 7.5]}]]}]
  set chosen [free_band $shapes($other,$strap_layer) $vertical $span $band $spacing $max_width]
  if {$chosen eq "" || [lindex $chosen 1] - [lindex $chosen 0] < [pad_um 10.0]} {
    error "pad_straps: no room for a strap at [$inst getName]"
  }
  # A shape of the same net beside the strap, nearer than the spacing, would leave a gap
  # narrower than the layer's spacing rule (run r11: TM1.b, 0.05 um from a grid stripe):
  # the strap is widened to meet it
  set near_gap [pad_um 3.0]
  foreach rect $shapes($net_name,$strap_layer) {
    if {$vertical} {
      set low [lindex $rect 0]
      set high [lindex $rect 2]
      if {!([lindex $rect 1] < [lindex $span 1] && [lindex $span 0] < [lindex $rect 3])} {
        continue
      }
    } else {
      set low [lindex $rect 1]
      set high [lindex $rect 3]
      if {!([lindex $rect 0] < [lindex $span 1] && [lindex $span 0] < [lindex $rect 2])} {
        continue
      }
    }
    if {$high <= [lindex $chosen 0] && [lindex $chosen 0] - $high < $near_gap} {
      puts "pad_straps: [$inst getName] strap widened by [expr {double([lindex $chosen 0] - $high) / $dbu}] um to meet a $net_name shape"
      lset chosen 0 $high
    } elseif {$low >= [lindex $chosen 1] && $low - [lindex $chosen 1] < $near_gap} {
      puts "pad_straps: [$inst getName] strap widened by [expr {double($low - [lindex $chosen 1]) / $dbu}] um to meet a $net_name shape"
      lset chosen 1 $low
    }
  }
  if {$vertical} {
    set strap [list [lindex $chosen 0] [lindex $span 0] [lindex $chosen 1] [lindex $span 1]]
  } else {
    set strap [list [lindex $span 0] [lindex $chosen 0] [lindex $span 1] [lindex $chosen 1]]
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
  set vias 0
  if {$ring_layer ne $strap_layer} {
    incr vias [place_vias $swire $strap_via [intersect $strap $ring_rect]]
  }
  if {$net_name eq "VSS" && !$vertical} {
    # Down to the pad's vss rail on TopMetal1
    set rail [list [lindex $pin_span 0] [lindex $chosen 0] [lindex $pin_span 1] [lindex $chosen 1]]
    incr vias [place_vias $swire $strap_via $rail]
  }
  # Where a grid strap of the same net meets the ring under the pad, its vias
  # take every place on the overlap, and the strap joins the ring through them
  if {$ring_layer ne $strap_layer && $vias == 0} {
    set overlap [intersect $strap $ring_rect]
    set shared 0
    foreach existing $top_vias {
      if {[lindex $existing 0] >= [lindex $overlap 0] && [lindex $existing 2] <= [lindex $overlap 2] &&
          [lindex $existing 1] >= [lindex $overlap 1] && [lindex $existing 3] <= [lindex $overlap 3]} {
        incr shared
      }
    }
    if {$shared == 0} {
      error "pad_straps: no via fits at [$inst getName]"
    }
    puts "pad_straps: [$inst getName] strap meets the ring through $shared vias of the grid"
  }
  incr straps
  puts [format "pad_straps: %s %s %s strap on %s, %.1f um wide, %d vias" [$inst getName] $net_name $side $strap_layer \
    [expr {double([lindex $chosen 1] - [lindex $chosen 0]) / $dbu}] $vias]
}
if {$straps + $grid_joined == 0} {
  error "pad_straps: no core supply pad found"
}
puts "pad_straps: $straps pads joined to the core ring by straps, $grid_joined by the grid"
