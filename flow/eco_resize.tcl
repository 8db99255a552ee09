# Scripted ECO on a routed database: the cells that the resize list names are given a
# new master in place, the other cells stay locked while the changed ones are
# legalized, and only the nets on changed or moved cells are routed again. No
# repair runs in this session. ECO_LIST names the list, one "instance master" pair a
# line after its reason; an instance that is not in the database stops the stage.
source [file dirname [info script]]/open.tcl

set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [pin_nets $inst]]
}

remove_fillers
set channel [open $::env(ECO_LIST)]
set resized 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_resize: $name is not in $eco_from.odb"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_resize: no master $master_name"
  }
  puts "eco_resize: $name from [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  incr resized
}
close $channel
puts "eco_resize: $resized cells resized"

# Only new and resized cells move: the rest are locked while they are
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

# Nets on new, resized or moved instances lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [pin_nets $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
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
# round in run r7), so diodes go where a routed wire breaks it and those nets
# are routed once more
set violations [check_antennas]
puts "eco: antenna violations after routing: $violations"
if {$violations > 0} {
  remove_fillers
  set chain_end_nets [get_nets -quiet -hierarchical u_core.scan_out_bus*]
  if {[llength $chain_end_nets] > 0} {
    unset_dont_touch $chain_end_nets
  }
  repair_antennas sg13g2_antennanp -iterations 1
  if {[llength $chain_end_nets] > 0} {
    set_dont_touch $chain_end_nets
  }
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/eco_antennas.rpt
global_connect
write_db $build_dir/$eco_to.odb
