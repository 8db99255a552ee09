# ECO on the routed database: electrical, setup and hold repair, then only
# the touched nets are routed again
source [file dirname [info script]]/open.tcl

# A round reads the routed database or the previous round's, ECO_FROM, and
# writes ECO_TO
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
read_db $build_dir/$eco_from.odb
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/forwarded_clock.tcl

# Repair reads the parasitics extracted from the routed wires in a session
# of its own, since extraction drops the router's patches from the wires that
# stay, one SPEF per corner with signoff's capacitance factors. Nets that the
# edits change fall back to the placement estimate.
source [file dirname [info script]]/parasitics.tcl
remove_fillers
estimate_parasitics -placement
read_corner_spefs $build_dir/$eco_from
report_slack_figures eco_before

# Margins that each round repairs to, over signoff's own limits read with its
# corner factors: setup and hold in ns; loads and clock pins judged with a guard
# fraction on top of the extracted capacitance and of the clock slew limit, since a
# round routes nets again and can lengthen a neighbour's (place28639's net read
# under 0.26 pF before the third round of r13e and 0.32 pF after it).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.08}]
set load_guard [expr {[info exists ::env(ECO_LOAD_GUARD)] ? $::env(ECO_LOAD_GUARD) : 0.05}]
set clock_slew_limit 0.150
puts "eco: margins setup $setup_margin ns, hold $hold_margin ns, load guard $load_guard, clock pins [expr {$clock_slew_limit * (1 - $load_guard)}] ns at typ"

# What signoff would read: every slew, capacitance and fanout violator at each
# corner, in full, and the clock pins over the limit at the typical corner
puts "eco: violators before the round, signoff's limits and factors"
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
set clock_violators [clock_pins_over [expr {$clock_slew_limit * (1 - $load_guard)}] typ]
foreach item $clock_violators {
  puts "eco: clock pin [lindex $item 0] [format %.1f [expr {[lindex $item 1] * 1e3}]] ps at typ"
}

# Loads judged with the guard: the slow corner's SPEF is read once more with its
# capacitance raised by the guard, the violators are taken, and the plain one is
# read back
scale_spef $build_dir/$eco_from.slow.spef $build_dir/$eco_from.guard.spef [expr {1 + $load_guard}]
read_spef -corner slow $build_dir/$eco_from.guard.spef
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
read_spef -corner slow $build_dir/$eco_from.slow.spef
file delete $build_dir/$eco_from.guard.spef
# Pad pins carry the board's load, which signoff holds to the pads' tables
set load_lines 0
foreach line [split $violators "\n"] {
  if {[string match "*(VIOLATED)*" $line] && ![string match "u_pad_*" [string trim $line]]} {
    incr load_lines
  }
}
puts "eco: $load_lines slew or capacitance pins with the guard, pad pins aside"

set worst_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set worst_hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e9}]
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $load_lines == 0 && [llength $clock_violators] == 0} {
  puts "eco: nothing to repair (setup $worst_setup ns, hold $worst_hold ns), $eco_to is $eco_from"
  file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb
  exit 0
}

# Where every instance stands before the edits, and the net on each of its
# pins, since a pin swap changes no location or master
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [pin_nets $inst]]
}

# Clock pins over the limit at the typical corner (where signoff judges them) get a
# clock buffer of their own beside them, one for each net. The partition's clock pin
# is reported but not buffered: its views were balanced for the tree as it stands.
set clock_far [dict create]
foreach item $clock_violators {
  set pin [get_pins [lindex $item 0]]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    puts "eco: clock pin [lindex $item 0] of the partition left as it is"
    continue
  }
  dict lappend clock_far [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_index 0
dict for {net_name pins} $clock_far {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  puts "eco: clock net $net_name, $count pins over the limit: [lmap pin $pins {get_full_name $pin}]"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
    -buffer_name eco_clock_buffer_$clock_index -net_name eco_clock_net_$clock_index
  incr clock_index
}
puts "eco: $clock_index clock buffers at clock pins over the limit"

# Strong buffer beside the driver of each net whose extracted load breaks a slew or
# capacitance limit with the guard. repair_design judges a net by its placement
# estimate, which read 32 fF on an SRAM output that extraction gave 220 fF (run r7),
# so it leaves these alone.
set overloaded [dict create]
foreach line [split $violators "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  regexp {^\s*(\S+)} $line -> name
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || [string match "u_pad_*" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [string match "u_pad_*" [get_full_name $driver]]} {
    continue
  }
  dict set overloaded [get_full_name $net] [get_full_name $driver]
}
set buffer_index 0
dict for {net_name driver_name} $overloaded {
  set iterm [$block findITerm $driver_name]
  if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  puts "eco: load buffer on $net_name at its driver $driver_name"
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name eco_load_buffer_$buffer_index -net_name eco_load_net_$buffer_index
  incr buffer_index
}
puts "eco: $buffer_index load buffers at drivers over a slew or capacitance limit"

repair_design
# Nets that the edits change read the placement estimate, which came out 0.3 ns
# short of the extraction on the die's first round (run r7); the next round reads
# them extracted
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
remove_buffer_chains
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin $hold_margin
# Hold buffers can add a ninth load to a net. Hold repair leaves the resizer with
# routes built from the routed wires, which can miss pins (RSZ-0074 on a
# nand2_2's six loads in the die's second round of run r27), so this repair
# reads the placement estimate.
if {$level eq "havre_gbb"} {
  estimate_parasitics -placement
}
repair_design
source [file dirname [info script]]/edge_diodes.tcl
place_edge_diodes $eco_to
global_connect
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
# round in run r7): diodes where a routed wire breaks it, and those nets routed
# once more (flow/antenna_repair.tcl)
source [file dirname [info script]]/antenna_repair.tcl
repair_routed_antennas eco $route_args $build_dir/eco_antennas.rpt
global_connect
write_db $build_dir/$eco_to.odb
