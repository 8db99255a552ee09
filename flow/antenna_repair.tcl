# Antenna repair on routed wires, shared by detailed routing and the ECO rounds.
# Diodes go only where a routed wire still breaks the ratio; the fillers make room
# for them first and come back afterwards, and the touched nets are routed again.
# Routing the touched nets can break the rule on a neighbour or on the same net
# again (run r23: the first ECO round left clknet_leaf_5_u_core.clk_ring at a
# Metal2 ratio of 908.56 after one repair, and signoff failed antenna), so the repair
# runs up to four times, and a stage that still has a violation stops with an error.
#
# repair_antennas takes the wires off each net that it gives a diode, and the global
# router routes it again. Where the cells stand dense, the diode lands far from the
# gate, and the router joins it through Metal3 while the gate keeps its long Metal2
# trunk. In r28's first ECO round of the die, three repairs added a diode to net30389,
# 26 to 38 um above u_core.u_obs.u_icg.u_cell_clone_621, whose 180 um Metal2 trunk held
# the SCE ratio at 214.74. From the second repair on, the repaired nets are therefore
# routed with Metal3 as their lowest layer, so that no gate keeps a long Metal2 wire.
proc repair_routed_antennas {stage route_args report} {
  set attempts 4
  set top_layer $::env(TOP_SIGNAL_LAYER)
  for {set attempt 1} {1} {incr attempt} {
    set violations [check_antennas]
    puts "$stage: antenna violations after routing: $violations"
    if {$violations == 0 || $attempt > $attempts} {
      break
    }
    remove_fillers
    # The chain-end nets are dont_touch, which bars a diode on them too
    set chain_end_nets [get_nets -quiet -hierarchical u_core.scan_out_bus*]
    if {[llength $chain_end_nets] > 0} {
      unset_dont_touch $chain_end_nets
    }
    if {$attempt > 1} {
      set_routing_layers -signal Metal3-$top_layer -clock Metal3-$top_layer
      puts "$stage: repair $attempt routes the repaired nets from Metal3 up"
    }
    repair_antennas sg13g2_antennanp -iterations 1
    if {$attempt > 1} {
      set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
    }
    if {[llength $chain_end_nets] > 0} {
      set_dont_touch $chain_end_nets
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report
  if {$violations > 0} {
    error "$stage: $violations antenna violations left after $attempts repairs, see $report"
  }
}
