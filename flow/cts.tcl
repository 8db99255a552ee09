# Clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/open.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/timing.tcl

# IHP's Liberty limits fanout to 8 on clock nets too, so leaf clusters hold
# at most 8 sinks and long runs get a buffer every 100 um
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# The tree builder puts the SRAM clock pins on a macro tree of their own,
# about 1.7 ns earlier than the registers at the slow corner, which hold
# repair then pays for with long delay chains into every SRAM input. Each
# SRAM clock pin gets a buffer beside the nearest register-tree leaf of its
# clock instead, fed from that leaf's input, so the SRAM is clocked with its
# station flops. The partition stays on the macro tree, since its own tree
# adds about that much inside it.
if {$level eq "havre_gbb"} {
  set block [ord::get_db_block]
  set macro_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)_regs$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {![regexp {^clknet_(?:leaf_\d+|\d+_\d+_\d+|\d+_\d+)_(.*)$} [$net getName] -> root] || ![dict exists $leaves $root]} {
        error "cts: [$inst getName]/$pin is on [$net getName], not on a macro tree"
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set best 1e18
      foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      set buffer [odb::dbInst_create $block $macro_buffer "macro_clkbuf_$moved"]
      set buffer_net [odb::dbNet_create $block "macro_clknet_$moved"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
      [$buffer findITerm X] connect $buffer_net
      $iterm disconnect
      $iterm connect $buffer_net
      $buffer setLocation {*}[$nearest getLocation]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  # Macro-tree buffers left with no load go
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
      }
    }
  }
  puts "cts: $moved SRAM clock pins moved to the register trees"

  # Scan clock into the IF and ring trees: in test mode scan_clk drives every tree
  # through its root mux, and the IF and ring trees are about 1.2 ns shallower
  # than the core tree at the slow corner. Run r16 read the ring tree's port
  # registers at 2.33 ns against clk_scan's mean arrival of 3.651 ns over all
  # clock pins in shift mode (signoff's port skew item, 1.3248 ns against 1.2).
  # Two delay cells ahead of each of those muxes' A1 pins, which carry scan_clk
  # only, delay those trees in test mode alone; in functional mode the muxes pass
  # A0. On r16's clock-tree database with placement estimates at the slow corner
  # (shift constraints) each sg13g2_dlygate4sd3_1 gave about 0.55 ns, and two took
  # the ring's port registers from a mean of 2.407 to 3.512 ns and the IF's from
  # 2.474 to 3.571, against a mean over a sample of all registers of 3.653 ns.
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set delay_cells 2
  foreach mux {u_core.u_if_clkmux.u_cell u_core.u_ring_clkmux.u_cell} tree {if ring} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
      error "cts: no clock mux $mux"
    }
    set a1 [$inst findITerm A1]
    set net [$a1 getNet]
    if {$net eq "NULL"} {
      error "cts: $mux/A1 has no net"
    }
    $a1 disconnect
    for {set k 0} {$k < $delay_cells} {incr k} {
      set cell [odb::dbInst_create $block $delay_master "scan_clk_delay_${tree}_$k"]
      set out [odb::dbNet_create $block "scan_clk_delay_${tree}_net_$k"]
      $out setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      # A dont_touch cell is left out by global_connect, so its supply pins are
      # joined here (run r18: signoff's grid check found these 8 pins on no net)
      foreach {pin supply} {VDD VDD VSS VSS} {
        set supply_net [$block findNet $supply]
        if {$supply_net eq "NULL"} {
          error "cts: no supply net $supply"
        }
        [$cell findITerm $pin] connect $supply_net
      }
      $cell setDoNotTouch 1
      set net $out
    }
    $a1 connect $net
  }
  puts "cts: $delay_cells delay cells ahead of the scan clock input of the IF and ring clock muxes"
}

# Lockup latches: the tree builder takes no latch enable for a sink, so a
# lockup's GATE_N stays on the net that it had at placement, a trunk of its
# tree (run r8: 413 ps of clock slew there). Each goes onto the leaf net of
# the flop that launches into it, or, where that leaf already has 8 sinks,
# onto the nearest leaf of the same tree that has room.
proc cts_clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  error "cts: clock path from [$net getName] does not end"
}
proc cts_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set block [ord::get_db_block]
set lockups_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1" || ![string match stitch_lockup_* [$inst getName]]} {
    continue
  }
  # Repair may have buffered the chain net ahead of the latch
  set launcher ""
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 16 && $launcher eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set launcher $driver
    } elseif {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launcher eq ""} {
    error "cts: no launching flop for [$inst getName]"
  }
  set gate [$inst findITerm GATE_N]
  set target [[$launcher findITerm CLK] getNet]
  if {[cts_sinks $target] >= 8} {
    set root [cts_clock_root $target]
    lassign [$inst getLocation] lx ly
    set target ""
    set best 1e18
    foreach other [$block getInsts] {
      set clk [$other findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL" || ![string match sg13g2_sdf* [[$other getMaster] getName]]} {
        continue
      }
      lassign [$other getLocation] x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < $best && [cts_sinks [$clk getNet]] < 8 && [cts_clock_root [$clk getNet]] eq $root} {
        set best $distance
        set target [$clk getNet]
      }
    }
    if {$target eq ""} {
      error "cts: no leaf with room for [$inst getName]"
    }
  }
  if {[$gate getNet] ne $target} {
    $gate disconnect
    $gate connect $target
    incr lockups_moved
  }
}
puts "cts: $lockups_moved lockup latch enables moved to leaf nets"

# Stray sinks: the tree builder can leave a register on a trunk net, which
# then runs to it from a far buffer (run r10: u_core.u_ring.framing_count[7]_reg
# 880 um from its driver, 217 ps of clock slew at the typical corner against
# 150). A register or latch more than 150 um from the driver of a trunk net
# (one that also feeds clock buffers) goes onto the nearest leaf that has room
# and hangs from the same gate or root through buffers alone.
proc cts_tree_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  error "cts: clock path from [$net getName] does not end"
}
proc cts_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master] || [string match sg13g2_dl* $master]}]
}
set stray_moved 0
set max_stray [expr {150 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  set feeds_buffers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_buf* $master]} {
      set feeds_buffers 1
    }
  }
  if {$driver eq "" || !$feeds_buffers} {
    continue
  }
  lassign [$driver getLocation] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![cts_is_register $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    if {abs($sx - $dx) + abs($sy - $dy) <= $max_stray} {
      continue
    }
    set root [cts_tree_root $net]
    set target ""
    set best 1e18
    foreach other [$block getInsts] {
      set clk [$other findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [$clk getNet] eq $net || ![cts_is_register $other]} {
        continue
      }
      lassign [$other getLocation] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < $best && [cts_sinks [$clk getNet]] < 8 && [cts_tree_root [$clk getNet]] eq $root} {
        set best $distance
        set target [$clk getNet]
      }
    }
    if {$target eq ""} {
      error "cts: no leaf with room for [$inst getName]"
    }
    puts "cts: [$inst getName] moved from [$net getName] to [$target getName]"
    $iterm disconnect
    $iterm connect $target
    incr stray_moved
  }
}
puts "cts: $stray_moved registers moved from trunk nets to leaf nets"

# Port budgets follow the built tree, so the SDC is read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_slack_figures cts_before_repair

# Setup first, then hold with a small margin at the fast corner
repair_setup
repair_timing -hold -hold_margin 0.05
# Hold buffers can add a ninth load to a net
repair_design
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

estimate_parasitics -placement
report_slack_figures cts
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
