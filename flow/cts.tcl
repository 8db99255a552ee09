# Clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/open.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/timing.tcl

# Gated sinks on the register tree
# The tree builder hangs a clock gate from its shallow macro tree and builds the
# gated subtree below it, so the gate's sinks ended as deep again (run r20: the
# fit's gate at 2.40 ns, its registers at 4.36, which every enable path paid).
# Each gate's sinks go onto the gate's own clock net for the build instead, and
# get gates of their own at their leaves once the tree stands.
set block [ord::get_db_block]
set gated_sinks [dict create]
if {$level eq "havre_gbb"} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
      error "cts: clock gate [$inst getName] has an open clock pin"
    }
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    foreach iterm $loads {
      dict lappend gated_sinks [$inst getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $clock_net
    }
    [$inst findITerm CLK] disconnect
  }
  dict for {gate sinks} $gated_sinks {
    puts "cts: [llength $sinks] sinks of $gate on its clock net for the build"
  }
}

# Tree build
# IHP's Liberty limits fanout to 8 on clock nets too, so leaf clusters hold at
# most 8 sinks. On the die, long runs get a buffer every 300 um: an
# sg13g2_buf_16 drives 300 um of wire (about 50 fF with the next input) in
# 0.13 ns, much as it does 100 um, so a 100 um spacing only added levels (run
# r20: 17 buffers from the clock mux to a leaf, 8 of them repeaters). The
# partition keeps the 100 um that its hand-off views were built with.
set buffer_spacing [expr {$level eq "havre_gbb" ? 300 : 100}]
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $buffer_spacing -repair_clock_nets

# The tree builder puts the SRAM clock pins on a macro tree of their own,
# about 1.7 ns earlier than the registers at the slow corner, which hold
# repair then pays for with long delay chains into every SRAM input. Each
# SRAM clock pin gets a buffer beside the nearest register-tree leaf of its
# clock instead, fed from that leaf's input, so the SRAM is clocked with its
# station flops.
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
  # Partition clock from the macro tree's root
  # The partition's own tree adds 1.53 ns at the slow corner (its hand-off
  # view), so its pin takes the clock at the macro tree's root buffer, beside
  # the clock mux, rather than three buffers down where the builder put it
  # (run t1 with the hand-off views: pin at 2.37 ns, the partition's flops
  # about 0.75 ns after the top's ungated leaves at 3.15 ns).
  set corr_pin [[$block findInst u_core.u_corr] findITerm clk]
  set net [$corr_pin getNet]
  set root_buffer ""
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    set root_buffer $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$root_buffer eq ""} {
    error "cts: the partition's clock pin has no buffer above it"
  }
  $corr_pin disconnect
  $corr_pin connect [[$root_buffer findITerm X] getNet]
  puts "cts: partition clock pin on [$root_buffer getName]"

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

# Clock gates at the leaves
# Each leaf net that carries a gate's sinks gets a copy of that gate, fed by the
# same enable and test enable, so an enable path is timed against a clock that
# arrives with its own registers. A leaf whose every sink is gated gets its gate
# ahead of the leaf buffer. Otherwise one gate drives at most 4 of the leaf's
# sinks, because sg13g2_slgcp_1 reaches the 150 ps clock-pin slew at about 35 fF.
set gate_copies 0
proc cts_gate_copy {block original location} {
  upvar gate_copies count used used
  if {![dict exists $used $original]} {
    dict set used $original 1
    set gate [$block findInst $original]
  } else {
    set gate [odb::dbInst_create $block [[$block findInst $original] getMaster] "${original}_clone_$count"]
    incr count
    foreach pin {GATE SCE} {
      [$gate findITerm $pin] connect [[[$block findInst $original] findITerm $pin] getNet]
    }
  }
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$gate getName]_gclk"]
    [$gate findITerm GCLK] connect $net
  }
  $net setSigType CLOCK
  return $gate
}
set used [dict create]
set leaf_gates 0
set max_group_span [expr {60 * [$block getDbUnitsPerMicron]}]
dict for {original sinks} $gated_sinks {
  set by_net [dict create]
  foreach sink $sinks {
    lassign $sink name pin
    set iterm [[$block findInst $name] findITerm $pin]
    dict lappend by_net [$iterm getNet] $iterm
  }
  dict for {net iterms} $by_net {
    set inputs 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && $inputs == [llength $iterms] && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set gate [cts_gate_copy $block $original [$driver getLocation]]
      set input [$driver findITerm A]
      [$gate findITerm CLK] connect [$input getNet]
      $input disconnect
      $input connect [[$gate findITerm GCLK] getNet]
      incr leaf_gates
      continue
    }
    # A sink that the stray and lockup moves put far from the rest of its
    # leaf gets a gate beside it (run t1: 922 um from the gate, 1.57 ns of slew)
    set ordered [lsort -command {apply {{a b} {
      lassign [[$a getInst] getLocation] ax ay
      lassign [[$b getInst] getLocation] bx by
      expr {$ax == $bx ? $ay - $by : $ax - $bx}
    }}} $iterms]
    set groups {}
    set group {}
    foreach iterm $ordered {
      lassign [[$iterm getInst] getLocation] x y
      if {[llength $group] > 0} {
        lassign [[[lindex $group 0] getInst] getLocation] first_x first_y
        if {[llength $group] == 4 || abs($x - $first_x) + abs($y - $first_y) > $max_group_span} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $iterm
    }
    lappend groups $group
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set gate [cts_gate_copy $block $original [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
      [$gate findITerm CLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect [[$gate findITerm GCLK] getNet]
      }
      incr leaf_gates
    }
  }
}
puts "cts: $leaf_gates clock gates at the leaves, $gate_copies of them copies"

# Enable trees
# The copies of a gate share its enable and test enable nets. Each such net gets
# a buffer tree, its loads halved by location until a buffer drives at most 8,
# up to a single buffer beside the enable's own gate. repair_design had strung
# sg13g2_buf_1 and buf_2 cells on the net (run t2: 2.9 ns from the enable logic
# to a copy's GATE pin), and a tree that stopped at 8 top buffers left them on
# the enable's own gate (run t3: -3.15 ns before repair). The levels above the
# last drive up to 0.6 pF of wire across the fit unit and take sg13g2_buf_16
# (run t4: 0.61 ns in an sg13g2_buf_8 there).
proc cts_split {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [cts_split [lrange $sorted 0 [expr {$half - 1}]]] [cts_split [lrange $sorted $half end]]]
}
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set enable_buffers 0
dict for {original sinks} $gated_sinks {
  foreach pin {GATE SCE} {
    set net [[[$block findInst $original] findITerm $pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    for {set depth 0} {[llength $loads] > 1} {incr depth} {
      set inputs {}
      set k 0
      foreach group [cts_split $loads] {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set name "${original}_[string tolower $pin]_${depth}_$k"
        set buffer [odb::dbInst_create $block [expr {$depth == 0 ? $leaf_buffer : $trunk_buffer}] $name]
        set out [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $out
        }
        set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        if {[llength $loads] <= 8 && $depth > 0} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set location [[$iterm getInst] getLocation]
            }
          }
        }
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr k
        incr enable_buffers
      }
      set loads $inputs
    }
  }
}
puts "cts: $enable_buffers buffers in the gates' enable and test enable trees"

# Port budgets follow the built tree, so the SDC is read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/forwarded_clock.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_slack_figures cts_before_repair

# Setup first, then hold with a small margin at the fast corner. The die's setup
# repair works to a margin, since the global-route parasitics read its worst paths
# about 0.7 ns slower than these placement estimates (run h1's third trial +0.04 ns
# here and -0.630 ns after global routing, the first merged trial +0.017 and
# -0.724 ns), and the global-route stage repairs no setup.
if {$level eq "havre_gbb"} {
  repair_timing -setup -skip_last_gasp -setup_margin 0.7
  remove_buffer_chains
  repair_timing -setup -skip_last_gasp -setup_margin 0.7 -sequence "unbuffer,sizeup,swap,clone"
} else {
  repair_setup
}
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
