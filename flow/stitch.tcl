# Scan stitching by location, after global placement. Sourced by place.tcl.
#
# Chains are cut from one serpentine order over the die, per clock tree, so
# neighbours in a chain are neighbours on silicon. A chain that passes from one
# tree to another gets a lockup latch on the launching tree's clock. A
# synchronizer's first stage is always followed by its own second stage, so
# its output net never feeds a third flop and no chain ends on it.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band_height 40.0
set scan_flop_pattern sg13g2_sdf*
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster [lindex $tiehi_cell 0]]
set buffer_master [$db findMaster sg13g2_buf_2]

source [file dirname [info script]]/scan_ends.tcl

proc stitch_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "stitch: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Tree of a clock pin: walk drivers back through buffers, inverters and
# clock gates to the net that no such cell drives
proc clock_root {net} {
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
      set net [pin_net $driver CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [pin_net $driver A]
    } else {
      return [$net getName]
    }
  }
  error "stitch: clock path from [$net getName] does not end"
}

# Flops with location, tree and synchronizer role
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set origin [$inst getLocation]
  set x [stitch_um [lindex $origin 0]]
  set y [stitch_um [lindex $origin 1]]
  set root [clock_root [pin_net $inst CLK]]
  lappend flops [list $inst $x $y $root]
}

# Pair each first stage with the flop it feeds. The pair moves as one
# entry in the order, first stage ahead.
set first_stage {}
foreach entry $flops {
  set inst [lindex $entry 0]
  set q_net [pin_net $inst Q]
  if {$q_net ne "NULL" && [string match *sync_q1 [$q_net getName]]} {
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "stitch: first stage [$inst getName] drives [llength $loads] pins"
    }
    dict set first_stage [[lindex $loads 0] getName] $inst
  }
}
set entries {}
foreach entry $flops {
  lassign $entry inst x y root
  set name [$inst getName]
  set q_net [pin_net $inst Q]
  if {$q_net ne "NULL" && [string match *sync_q1 [$q_net getName]]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $first_stage $name]} {
    set members [list [dict get $first_stage $name] $inst]
  }
  lappend entries [list $members $x $y $root]
}

# Serpentine order: bands of rows, west to east in even bands and east to
# west in odd ones. Trees follow one another by size, the largest first.
proc serpentine_key {entry band_height} {
  lassign $entry members x y root
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  return [list $band $along]
}
set trees {}
foreach entry $entries {
  dict lappend trees [lindex $entry 3] $entry
}
set tree_order [lsort -command {apply {{a b} {
  upvar 1 trees trees
  expr {[llength [dict get $trees $b]] - [llength [dict get $trees $a]]}
}}} [dict keys $trees]]
set order {}
foreach root $tree_order {
  set keyed {}
  foreach entry [dict get $trees $root] {
    lappend keyed [list [serpentine_key $entry $band_height] $entry]
  }
  foreach item [lsort -index 0 -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
  }}} $keyed] {
    foreach inst [lindex [lindex $item 1] 0] {
      lappend order [list $inst [lindex [lindex $item 1] 3]]
    }
  }
}

# Chain ends. At the partition these are its own scan ports. At the top,
# chain k starts on if_data[k] and ends on the out_data buffer of chain k,
# and chains 0 to 2 first run through the partition.
set scan_en_net ""
set starts {}
set ends {}
if {$level eq "gbb_corr"} {
  set scan_en_net [[$block findBTerm scan_en] getNet]
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend starts [[$block findBTerm "scan_in\[$k\]"] getNet]
    lappend ends [list port "scan_out\[$k\]"]
  }
} else {
  set corr [$block findInst u_core.u_corr]
  set scan_en_net [pin_net $corr scan_en]
  for {set k 0} {$k < $chain_count} {incr k} {
    if {$k < 3} {
      lappend starts [pin_net $corr "scan_out\[$k\]"]
    } else {
      lappend starts [$block findNet "u_core.scan_in_bus\\\[$k\\\]"]
    }
    lappend ends [list pin [scan_end_pin $k]]
  }
  # The partition's chains already hold its flops, so the top's flops are
  # shared out to even the total length
  set corr_chain_lengths {}
  set channel [open $::env(CORR_DIR)/scan_chains.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain \d+ flops (\d+)} $line -> count]} {
      lappend corr_chain_lengths $count
    }
  }
  close $channel
}
foreach net [concat [list $scan_en_net] $starts] {
  if {$net eq "NULL" || $net eq ""} {
    error "stitch: a scan port or scan net is missing"
  }
}

# Lengths: equal totals per chain, counting the partition's flops at the top
set total [llength $order]
set lead {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {$level eq "havre_gbb" && $k < 3} {
    lappend lead [lindex $corr_chain_lengths $k]
  } else {
    lappend lead 0
  }
}
set grand [expr {$total + [tcl::mathop::+ {*}$lead]}]
set lengths {}
set assigned 0
for {set k 0} {$k < $chain_count} {incr k} {
  set target [expr {int(round(double($grand) * ($k + 1) / $chain_count)) - int(round(double($grand) * $k / $chain_count))}]
  set length [expr {max(0, $target - [lindex $lead $k])}]
  if {$k == $chain_count - 1} {
    set length [expr {$total - $assigned}]
  }
  lappend lengths $length
  incr assigned $length
}
# A cut must not separate a first stage from its second stage
set cuts {}
set position 0
foreach length [lrange $lengths 0 end-1] {
  incr position $length
  set inst [lindex [lindex $order [expr {$position - 1}] ] 0]
  set q_net [pin_net $inst Q]
  if {$q_net ne "NULL" && [string match *sync_q1 [$q_net getName]]} {
    incr position
  }
  lappend cuts $position
}

# Connections
set tiehi [odb::dbInst_create $block $tiehi_master stitch_lockup_tiehi]
set tiehi_net [odb::dbNet_create $block stitch_lockup_reset_n]
connect_pin $tiehi [lindex $tiehi_cell 1] $tiehi_net
set lockups 0
set report [open $build_dir/scan_chains.txt w]
set begin 0
for {set k 0} {$k < $chain_count} {incr k} {
  set finish [expr {$k < $chain_count - 1 ? [lindex $cuts $k] : $total}]
  set previous_net [lindex $starts $k]
  if {$level eq "gbb_corr"} {
    set buffer [odb::dbInst_create $block $buffer_master "stitch_scan_in_$k"]
    set buffered_net [odb::dbNet_create $block "stitch_scan_in_${k}_buffered"]
    connect_pin $buffer A $previous_net
    connect_pin $buffer X $buffered_net
    $buffer setLocation {*}[[lindex [lindex $order $begin] 0] getLocation]
    $buffer setPlacementStatus PLACED
    set previous_net $buffered_net
  }
  set previous_root ""
  set previous_clock ""
  set chain_lockups 0
  for {set index $begin} {$index < $finish} {incr index} {
    lassign [lindex $order $index] inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "stitch_lockup_${k}_$chain_lockups"]
      set latch_net [odb::dbNet_create $block "stitch_lockup_${k}_${chain_lockups}_q"]
      connect_pin $latch D $previous_net
      connect_pin $latch GATE_N $previous_clock
      connect_pin $latch RESET_B $tiehi_net
      connect_pin $latch Q $latch_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr chain_lockups
      incr lockups
    }
    connect_pin $inst SCD $previous_net
    connect_pin $inst SCE $scan_en_net
    set previous_net [pin_net $inst Q]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "stitch_q_[$inst getName]"]
      connect_pin $inst Q $previous_net
    }
    set previous_root $root
    set previous_clock [pin_net $inst CLK]
  }
  lassign [lindex $ends $k] kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    # The tie that held the unstitched output low goes with it
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "stitch_scan_out_$k"]
    set port_net [odb::dbNet_create $block "stitch_scan_out_${k}_port"]
    connect_pin $buffer A $previous_net
    connect_pin $buffer X $port_net
    $bterm connect $port_net
    $buffer setLocation {*}[[lindex [lindex $order [expr {$finish - 1}]] 0] getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    $name disconnect
    $name connect $previous_net
  }
  set count [expr {$finish - $begin + [lindex $lead $k]}]
  puts $report "chain $k flops $count top_flops [expr {$finish - $begin}] lockups $chain_lockups"
  puts "stitch: chain $k: $count flops ([expr {$finish - $begin}] at this level), $chain_lockups lockup latches"
  set begin $finish
}
puts $report "order"
foreach item $order {
  puts $report [[lindex $item 0] getName]
}
close $report
if {$lockups == 0} {
  odb::dbInst_destroy $tiehi
  odb::dbNet_destroy $tiehi_net
} else {
  $tiehi setLocation {*}[[lindex [lindex $order 0] 0] getLocation]
  $tiehi setPlacementStatus PLACED
}
puts "stitch: $total flops at this level on $chain_count chains, $lockups lockup latches"
