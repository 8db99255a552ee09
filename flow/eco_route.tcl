# The routing half of a scripted ECO on a routed database, shared by
# flow/eco_resize.tcl and flow/eco_skew.tcl: new and changed cells are legalized
# while every other cell stays locked, and only the nets on new, changed or moved
# cells (and any further nets that the edit names) lose their wires and are routed
# again, with the antenna repair of flow/antenna_repair.tcl after. No repair
# command runs in these sessions: a round of flow/eco.tcl whose first edit was a
# cell or pin swap crashed (signal 11 in grt::GlobalRouter::addDirtyNet; run r16's
# fourth round, run r17's third).

source [file dirname [info script]]/edge_diodes.tcl
source [file dirname [info script]]/antenna_repair.tcl

proc eco_pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

# Location, master and pin nets of every instance, taken before the edits
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [eco_pin_nets $inst]]
  }
  return $before
}

# Legalize, route and write ECO_TO: before is eco_snapshot's dictionary,
# extra_nets further dbNets whose wires go (a net that lost a load keeps its
# wire to it otherwise)
proc eco_route {before extra_nets eco_to} {
  set block [ord::get_db_block]
  set build_dir $::build_dir
  remove_fillers
  place_edge_diodes $eco_to
  global_connect

  # Only new and changed cells move: the rest are locked while they are
  # legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on new, changed or moved instances lose their wires. An instance that
  # stayed in place with its master and only had pins moved to other nets loses
  # the wires of those nets alone: the new nets and the ones that it left.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [eco_pin_nets $inst]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    set nets {}
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $now 0 1]} {
      foreach old [lindex [dict get $before $name] 2] new [lindex $now 2] {
        if {$old ne $new} {
          lappend nets [$block findNet $old] [$block findNet $new]
        }
      }
    } else {
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    foreach net $nets {
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  # Fresh guides for every net; the detailed router keeps the wires that are
  # still there and routes the nets that lost theirs
  set top_layer $::env(TOP_SIGNAL_LAYER)
  set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  if {$top_layer eq "Metal5"} {
    set_global_routing_layer_adjustment Metal3 0.5
  } else {
    set_global_routing_layer_adjustment Metal3 0.15
  }
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
  global_route -congestion_iterations 50 -allow_congestion

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  set route_args [list -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rule again (24 nets after the die's second
  # round in run r7): diodes where a routed wire breaks it, and those nets routed
  # once more (flow/antenna_repair.tcl)
  repair_routed_antennas eco $route_args $build_dir/eco_antennas.rpt
  global_connect
  write_db $build_dir/$eco_to.odb
}
