# Antenna diodes at the partition's edge, at the top before global routing
#
# The partition's abstract carries no antenna values, so the router and check_antennas
# at the top cannot see the gates inside it that a top-level wire charges, nor does a
# gate at the top that a partition output drives count the partition's own driver
# correctly. One sg13g2_antennanp goes beside each partition input pin and beside each
# top-level gate that a partition output drives; the detailed placer then legalizes them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set corr_inst [$block findInst u_core.u_corr]
if {$corr_inst eq "NULL" || $diode_master eq "NULL"} {
  error "block_antennas: partition instance or diode cell not found"
}

proc add_edge_diode {block master net x y index} {
  set inst [odb::dbInst_create $block $master "corr_edge_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count_in 0
set count_out 0
set index 0
set corr_box [$corr_inst getBBox]
foreach iterm [$corr_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isInputSignal]} {
    # Just outside the block, level with the pin
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap 3000
    if {abs($x - [$corr_box xMin]) < 2000} {
      set x [expr {[$corr_box xMin] - $gap}]
    } elseif {abs($x - [$corr_box xMax]) < 2000} {
      set x [expr {[$corr_box xMax] + $gap}]
    } elseif {abs($y - [$corr_box yMin]) < 2000} {
      set y [expr {[$corr_box yMin] - $gap}]
    } else {
      set y [expr {[$corr_box yMax] + $gap}]
    }
    add_edge_diode $block $diode_master $net $x $y [incr index]
    incr count_in
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $corr_inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      set location [$load_inst getLocation]
      add_edge_diode $block $diode_master $net [lindex $location 0] [lindex $location 1] [incr index]
      incr count_out
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "block_antennas: $count_in diodes at partition inputs, $count_out at gates that its outputs drive"
