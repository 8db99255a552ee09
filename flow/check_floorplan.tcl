# Floorplan and scan targets of a placed level

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set db_file $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
if {![info exists check_db_loaded]} {
  read_db $db_file
}

# Targets
set flat_utilization_target 52.0
set flat_utilization_tolerance 1.0
# Outline fixed at the RTL freeze (run r13): die, core and notch corner in um
set fixed_die(havre_gbb) {3302.0 2447.0}
set fixed_core(havre_gbb) {360.0 362.88 2941.92 2086.56}
set fixed_notch(havre_gbb) {2038.08 1481.76}
set fixed_die(gbb_corr) {716.16 858.06}
set placed_utilization_limit 62.0
set partition_density_limit 68.0
set top_signal_layer(gbb_corr) Metal4
set top_signal_layer(havre_gbb) Metal5
set scan_chains(gbb_corr) 3
set scan_chains(havre_gbb) 8
set notch_share 0.35
set halo 20.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc result {name ok text} {
  global misses
  if {$ok} {
    puts "check_floorplan: $name: $text: ok"
  } else {
    puts "check_floorplan: $name: $text: MISS"
    incr misses
  }
}
# Boxes that only touch don't overlap; the 1 nm margin absorbs rounding of sums in um
proc boxes_overlap {a b} {
  set margin 0.001
  return [expr {[lindex $a 0] < [lindex $b 2] - $margin && [lindex $b 0] < [lindex $a 2] - $margin &&
                [lindex $a 1] < [lindex $b 3] - $margin && [lindex $b 1] < [lindex $a 3] - $margin}]
}
proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cell classes
set cell_area 0.0
set block_area 0.0
set blocks {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    lappend blocks $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
      incr flops
    } elseif {[string match sg13g2_df* $name]} {
      incr flops
    }
  }
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Fixed outline
set die [$block getDieArea]
set die_size [list [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
set same_die [expr {abs([lindex $die_size 0] - [lindex $fixed_die($level) 0]) < 0.001 &&
                    abs([lindex $die_size 1] - [lindex $fixed_die($level) 1]) < 0.001}]
result outline $same_die [format "die %.2f x %.2f um (fixed at %.2f x %.2f)" {*}$die_size {*}$fixed_die($level)]
if {$level eq "havre_gbb"} {
  set same_core 1
  foreach have $core_box want $fixed_core($level) {
    if {abs($have - $want) >= 0.001} {
      set same_core 0
    }
  }
  result core_outline $same_core "core [join $core_box {, }] um (fixed at [join $fixed_core($level) {, }])"
}

# Utilization
if {$level eq "gbb_corr"} {
  set density [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  result density [expr {$density <= $partition_density_limit}] [format "%.1f%% of the partition core (limit %.0f%%)" $density $partition_density_limit]
} else {
  # Notch corner on the site and row grid, as the floorplan rounds it
  set notch_x [expr {0.48 * round((1.0 - $notch_share) * $core_width / 0.48)}]
  set notch_y [expr {3.78 * round((1.0 - $notch_share) * $core_height / 3.78)}]
  set notch_box [list [expr {$core_x0 + $notch_x}] [expr {$core_y0 + $notch_y}] $core_x1 $core_y1]
  result notch [expr {abs([lindex $notch_box 0] - [lindex $fixed_notch($level) 0]) < 0.001 &&
                      abs([lindex $notch_box 1] - [lindex $fixed_notch($level) 1]) < 0.001}] \
    [format "notch from (%.2f, %.2f) (fixed at (%.2f, %.2f))" {*}[lrange $notch_box 0 1] {*}$fixed_notch($level)]
  set l_area [expr {$core_width * $core_height - ([lindex $notch_box 2] - [lindex $notch_box 0]) * ([lindex $notch_box 3] - [lindex $notch_box 1])}]
  set corr_area_file [file dirname $build_dir]/gbb_corr/placed_cell_area.txt
  set sized_file $build_dir/sized_area.txt
  foreach file [list $corr_area_file $sized_file] {
    if {![file exists $file]} {
      result inputs 0 "$file is missing"
    }
  }
  set channel [open $corr_area_file]
  set corr_cell_area [string trim [read $channel]]
  close $channel
  set channel [open $sized_file]
  set sized_area [string trim [read $channel]]
  close $channel
  set corr_outline 0.0
  set sram_area 0.0
  foreach inst $blocks {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "gbb_corr"} {
      set corr_outline $area
    } else {
      set sram_area [expr {$sram_area + $area}]
    }
  }
  set sized [expr {100.0 * $sized_area / $l_area}]
  set flat [expr {100.0 * ($cell_area + $corr_cell_area + $sram_area) / $l_area}]
  set top [expr {100.0 * ($cell_area + $corr_outline + $sram_area) / $l_area}]
  result flat_utilization_synthesized [expr {abs($sized - $flat_utilization_target) <= $flat_utilization_tolerance}] \
    [format "%.1f%% of the L at the fixed outline, from the synthesized cells (target %.0f%%, within %.0f point)" $sized $flat_utilization_target $flat_utilization_tolerance]
  result flat_utilization_placed [expr {$flat <= $placed_utilization_limit}] \
    [format "%.1f%% of the L after placement (limit %.0f%%)" $flat $placed_utilization_limit]
  result top_utilization 1 [format "%.1f%% with the partition as a block" $top]

  # Notch keep-out
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [boxes_overlap [box_of $inst] $notch_box]} {
      set master [[$inst getMaster] getType]
      if {![string match PAD* $master] && $master ne "RING"} {
        lappend inside [$inst getName]
      }
    }
  }
  result notch_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside the notch [lrange $inside 0 4]"
  set rows_inside 0
  foreach row [$block getRows] {
    if {[boxes_overlap [box_of $row] $notch_box]} {
      incr rows_inside
    }
  }
  result notch_rows [expr {$rows_inside == 0}] "$rows_inside rows inside the notch"
  set hard 0
  foreach blockage [$block getBlockages] {
    set rect [$blockage getBBox]
    set box [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    if {![$blockage isSoft] && [lindex $box 0] <= [lindex $notch_box 0] + 0.01 && [lindex $box 1] <= [lindex $notch_box 1] + 0.01 &&
        [lindex $box 2] >= [lindex $notch_box 2] - 0.01 && [lindex $box 3] >= [lindex $notch_box 3] - 0.01} {
      set hard 1
    }
  }
  result notch_blockage $hard "hard placement blockage over the notch"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    # The obstructions start up to 0.5 um above the notch line, which leaves the upper
    # rail of the row under the notch (0.44 um on the line) to the grid
    if {[lindex $rect 0] <= [lindex $notch_box 0] + 0.01 && [lindex $rect 1] <= [lindex $notch_box 1] + 0.51 &&
        [lindex $rect 2] >= [lindex $notch_box 2] - 0.01 && [lindex $rect 3] >= [lindex $notch_box 3] - 0.01} {
      lappend covered $layer
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[lsearch -exact $covered $layer] < 0} {
      lappend missing $layer
    }
  }
  result notch_routing [expr {[llength $missing] == 0}] "routing obstructions over the notch from at most 0.5 um above its line missing on {$missing}"
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [boxes_overlap [box_of $wire] $notch_box]} {
      incr wires
    }
  }
  result notch_wires [expr {$wires == 0}] "$wires signal nets with wires crossing the notch"

  # Pad ring: east signal pads below the notch line, no supply pads abutting
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend pads $inst
    }
  }
  result pad_count [expr {[llength $pads] == 56}] "[llength $pads] pads (30 signal, 26 supply)"
  set high_pads {}
  foreach inst $pads {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 > $core_x1 && [[$inst getMaster] getName] in {sg13g2_IOPadIn sg13g2_IOPadOut16mA}} {
      if {$y1 > [lindex $notch_box 1] + 0.001} {
        lappend high_pads [$inst getName]
      }
    }
  }
  result east_pads [expr {[llength $high_pads] == 0}] "[llength $high_pads] east signal pads above the notch line"
  set abutting 0
  foreach a $pads {
    foreach b $pads {
      if {[$a getId] >= [$b getId]} {
        continue
      }
      set supplies [list [[$a getMaster] getName] [[$b getMaster] getName]]
      if {[lsearch -not -glob $supplies sg13g2_IOPad*V*] >= 0} {
        continue
      }
      lassign [box_of $a] ax0 ay0 ax1 ay1
      if {[boxes_overlap [list [expr {$ax0 - 0.001}] [expr {$ay0 - 0.001}] [expr {$ax1 + 0.001}] [expr {$ay1 + 0.001}]] [box_of $b]]} {
        incr abutting
      }
    }
  }
  result supply_pads [expr {$abutting == 0}] "$abutting pairs of abutting supply pads"
}

# Macros: orientation, grid, inside the core, channels between them
foreach inst $blocks {
  set name [$inst getName]
  set orient [$inst getOrient]
  result macro_orientation [expr {$orient in {R0 MX}}] "$name is $orient"
  lassign [$inst getOrigin] x y
  result macro_grid [expr {$x % 5 == 0 && $y % 5 == 0}] "$name at ([um $x], [um $y])"
  lassign [box_of $inst] x0 y0 x1 y1
  result macro_inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}] "$name inside the core"
}
foreach a $blocks {
  foreach b $blocks {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    lassign [box_of $a] ax0 ay0 ax1 ay1
    set grown [list [expr {$ax0 - 2 * $halo + 0.001}] [expr {$ay0 - 2 * $halo + 0.001}] [expr {$ax1 + 2 * $halo - 0.001}] [expr {$ay1 + 2 * $halo - 0.001}]]
    result macro_channel [expr {![boxes_overlap $grown [box_of $b]]}] "[$a getName] and [$b getName] at least [expr {2 * $halo}] um apart"
  }
}

# Partition pins by interface side
if {$level eq "gbb_corr"} {
  set die [$block getDieArea]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[string match sb1_* $name]} {
      set ok [expr {[$box yMax] == [$die yMax]}]
    } elseif {[string match sb5_* $name]} {
      set ok [expr {[$box yMin] == [$die yMin]}]
    } else {
      set ok [expr {[$box xMax] == [$die xMax]}]
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side [lrange $wrong 0 4]"
}

# Signal layers: pins and wires no higher than the level's top signal
# layer. At the top the die ports are the pads' own pins, and the
# partition's pins are held to its own limit.
set limit [[$tech findLayer $top_signal_layer($level)] getRoutingLevel]
set high {}
if {$level eq "gbb_corr"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
} else {
  set corr_limit [[$tech findLayer $top_signal_layer(gbb_corr)] getRoutingLevel]
  set corr_master [[ord::get_db] findMaster gbb_corr]
  foreach mterm [$corr_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $corr_limit} {
          lappend high gbb_corr/[$mterm getName]
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or nets above $top_signal_layer($level)"
if {[info exists ::env(TOP_SIGNAL_LAYER)]} {
  result flow_layer [expr {$::env(TOP_SIGNAL_LAYER) eq $top_signal_layer($level)}] "flow routes signals up to $::env(TOP_SIGNAL_LAYER)"
}

# Scan
result scan_flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"

source [file dirname [info script]]/scan_ends.tcl

# Chains are traced in the netlist from their scan inputs, through buffers
# and lockup latches, to their scan outputs
set chain_limit 1200
# Scan inputs, lockup latches, partition scan inputs and chain ends that a
# net reaches, through buffers and hold delay cells
proc chain_loads {net end_name} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end_name} {
      lappend loads [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$iterm eq $end_name} {
      lappend loads [list end $inst]
    } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      lappend loads [list lockup $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend loads {*}[chain_loads [[$inst findITerm X] getNet] $end_name]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $iterm]
    }
  }
  return $loads
}
proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}
set chain_starts {}
set chain_ends {}
set lead_lengths {}
if {$level eq "gbb_corr"} {
  for {set k 0} {$k < $scan_chains($level)} {incr k} {
    lappend chain_starts [[$block findBTerm "scan_in\[$k\]"] getNet]
    lappend chain_ends [list port "scan_out\[$k\]"]
    lappend lead_lengths 0
  }
} else {
  set corr [$block findInst u_core.u_corr]
  set partition_lengths {}
  set channel [open $::env(CORR_DIR)/scan_chains.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain \d+ flops (\d+)} $line -> count]} {
      lappend partition_lengths $count
    }
  }
  close $channel
  for {set k 0} {$k < $scan_chains($level)} {incr k} {
    if {$k < 3} {
      lappend chain_starts [[$corr findITerm "scan_out\[$k\]"] getNet]
      lappend lead_lengths [lindex $partition_lengths $k]
    } else {
      lappend chain_starts [$block findNet "u_core.scan_in_bus\\\[$k\\\]"]
      lappend lead_lengths 0
    }
    lappend chain_ends [list pin [scan_end_pin $k]]
  }
}
set on_chain 0
set chain_results {}
set stitched 0
for {set k 0} {$k < [llength $chain_starts]} {incr k} {
  set net [lindex $chain_starts $k]
  set length [lindex $lead_lengths $k]
  set last ""
  set fault ""
  set steps 0
  lassign [lindex $chain_ends $k] end_kind end_name
  set reached 0
  while {$fault eq ""} {
    set loads [chain_loads $net $end_name]
    if {[llength $loads] == 0} {
      set fault "stops on [$net getName]"
      break
    }
    if {[llength $loads] > 1} {
      set fault "forks on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "end"} {
      set reached 1
      break
    } elseif {$kind eq "flop"} {
      incr length
      incr on_chain
      set last $inst
      set net [output_net $inst Q]
    } elseif {$kind eq "lockup"} {
      set net [output_net $inst Q]
    } else {
      set fault "runs into the partition"
    }
    if {[incr steps] > 20000} {
      set fault "does not end"
    }
  }
  if {$fault eq "" && $last ne "" && [string match *sync_q1 [[output_net $last Q] getName]]} {
    set fault "ends on the synchronizer first stage [$last getName]"
  }
  if {$length > [lindex $lead_lengths $k]} {
    incr stitched
  }
  if {$fault eq ""} {
    lappend chain_results [list chain_$k [expr {$length <= $chain_limit}] "chain $k holds $length flops (at most $chain_limit)"]
  } else {
    lappend chain_results [list chain_$k 0 "chain $k $fault after $length flops"]
  }
}
# Before placement (the grid database) the chains are not stitched yet
if {$stitched == 0} {
  puts "check_floorplan: scan_chains: not stitched yet ($scan_chains($level) planned): open"
} else {
  foreach item $chain_results {
    result {*}$item
  }
  result scan_chains [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the $scan_chains($level) chains"
}

if {$level eq "gbb_corr"} {
  set channel [open $build_dir/placed_cell_area.txt w]
  puts $channel [format %.1f $cell_area]
  close $channel
}
puts [format "check_floorplan: %s: %.0f um2 of cells, %d misses" $level $cell_area $misses]
if {$misses > 0} {
  exit 1
}
