# Antenna repair on routed wires, shared by detailed routing and the ECO rounds.
# Diodes go only where a routed wire still breaks the ratio; the fillers make room
# for them first and come back afterwards, and the touched nets are routed again.
# Routing the touched nets can break the rule on a neighbour or on the same net
# again (run r23: the first ECO round left clknet_leaf_5_u_core.clk_ring at a
# Metal2 ratio of 908.56 after one repair, and signoff failed antenna), so the repair
# runs up to four times, and a stage that still has a violation stops with an error.
#
# A diode that the router joins to its net only through a higher metal leaves the
# gate's lower wire unprotected: in r28's first ECO round of the die, each of three
# repairs added a diode to net30389 and the Metal2 ratio at one clock gate's SCE stayed
# at 214.74. From the second repair on, the nets still over the ratio therefore lose
# their wires and are routed whole again, diodes included, from their guides.
proc antenna_report_nets {report} {
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $channel
  return $nets
}

proc repair_routed_antennas {stage route_args report} {
  set attempts 4
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set violations [check_antennas -report_file $report]
    puts "$stage: antenna violations after routing: $violations"
    if {$violations == 0 || $attempt > $attempts} {
      break
    }
    set violating_nets [antenna_report_nets $report]
    if {[llength $violating_nets] == 0} {
      error "$stage: $violations antenna violations, but no net in $report"
    }
    remove_fillers
    # The chain-end nets are dont_touch, which bars a diode on them too
    set chain_end_nets [get_nets -quiet -hierarchical u_core.scan_out_bus*]
    if {[llength $chain_end_nets] > 0} {
      unset_dont_touch $chain_end_nets
    }
    repair_antennas sg13g2_antennanp -iterations 1
    if {[llength $chain_end_nets] > 0} {
      set_dont_touch $chain_end_nets
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    if {$attempt > 1} {
      set stripped {}
      foreach name $violating_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend stripped $name
        }
      }
      puts "$stage: repair $attempt routes [llength $stripped] nets whole again: $stripped"
    }
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report
  if {$violations > 0} {
    error "$stage: $violations antenna violations left after $attempts repairs, see $report"
  }
}
