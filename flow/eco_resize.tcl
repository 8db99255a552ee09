# Scripted ECO on a routed database: weak drivers on the paths still under the
# setup margin are given a stronger master in place, the other cells stay locked
# while the changed ones are legalized, and only the nets on changed or moved cells
# are routed again. No repair runs in this session (a fourth round of flow/eco.tcl
# crashed in run r16, signal 11 in the global router's incremental update under
# sizing). The rule reads the previous round's extraction, one SPEF per corner
# with signoff's factors: on every path under ECO_SETUP_MARGIN (default 0.1 ns) at
# the slow corner, a buffer or inverter of drive 1 or 2 whose own delay is at least
# ECO_WEAK_DELAY (default 0.25 ns) becomes the drive-8 cell of its kind. Run r16's
# third round left fanout30243, a buf_1 with 1.11 ns through it on a long net, at
# -0.792 ns; as a buf_8 the worst setup slack read +0.059 ns. ECO_LIST may name
# further cells, one "instance master" pair a line; an instance that is not in the
# database stops the stage.
source [file dirname [info script]]/open.tcl

set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/forwarded_clock.tcl
source [file dirname [info script]]/parasitics.tcl
read_corner_spefs $build_dir/$eco_from
report_slack_figures eco_resize_before

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set weak_delay [expr {[info exists ::env(ECO_WEAK_DELAY)] ? $::env(ECO_WEAK_DELAY) : 0.25}]
set resize [dict create]
with_output_to_variable ::eco_paths [list report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $setup_margin -format full -digits 3 -no_line_splits]
set paths 0
foreach line [split $::eco_paths "\n"] {
  if {[string match "*slack (*" $line]} {
    incr paths
  }
  if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)/(\S+)\s+\((sg13g2_(buf|inv)_[12])\)} $line -> delay time name pin master kind]} {
    continue
  }
  if {$pin ni {X Y} || $delay < $weak_delay || [dict exists $resize $name]} {
    continue
  }
  puts "eco_resize: $name $master, $delay ns through it on a path under $setup_margin ns"
  dict set resize $name sg13g2_${kind}_8
}
puts "eco_resize: $paths paths under $setup_margin ns at the slow corner, [dict size $resize] weak drivers"
if {[info exists ::env(ECO_LIST)]} {
  set channel [open $::env(ECO_LIST)]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name master_name
    dict set resize $name $master_name
  }
  close $channel
}
if {[dict size $resize] == 0} {
  puts "eco_resize: nothing to resize, $eco_from.odb written as $eco_to.odb"
  write_db $build_dir/$eco_to.odb
  exit
}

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

set resized 0
dict for {name master_name} $resize {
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
puts "eco_resize: $resized cells resized"
# The same extracted wires with the new masters, before legalizing and routing
report_slack_figures eco_resize_after

remove_fillers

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
