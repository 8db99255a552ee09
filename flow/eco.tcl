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
# stay. Nets that the edits change fall back to the placement estimate.
remove_fillers
estimate_parasitics -placement
read_spef $build_dir/$eco_from.spef
report_slack_figures eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

# signoff reads the slow corner with 1.12 times the extracted capacitance (the rules
# file is nominal only), which put 7 pins over the capacitance limit and 2 over the
# slew limit in top-r13, so a round can judge its nets to that margin
if {[info exists ::env(ECO_CAP_LIMIT)]} {
  set_max_capacitance $::env(ECO_CAP_LIMIT) [current_design]
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  puts "eco: limits $::env(ECO_CAP_LIMIT) pF and $::env(ECO_SLEW_LIMIT) ns for this round"
}

# Clock pins whose slew breaks the clock slew limit (150 ps at the typical corner in
# signoff's clocks check; top-r13 read 173 ps at a lockup latch on a leaf net) get a
# clock buffer of their own beside them, one for each net
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set clock_far [dict create]
  foreach pin [all_registers -clock_pins] {
    # Registers and latches only: the partition's clock pin is timed by its views, and
    # a buffer there would move its latency, for which the tree was balanced
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      set net [get_nets -of_objects $pin]
      dict lappend clock_far [get_full_name $net] $pin
    }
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
    puts "eco: clock net $net_name, [llength $pins] pins over $::env(ECO_CLOCK_SLEW) ns: [lmap pin $pins {get_full_name $pin}]"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name eco_clock_buffer_$clock_index -net_name eco_clock_net_$clock_index
    incr clock_index
  }
  puts "eco: $clock_index clock buffers at clock pins over $::env(ECO_CLOCK_SLEW) ns"
}

# Strong buffer beside the driver of each net whose extracted load breaks a slew or
# capacitance limit. repair_design judges a net by its placement estimate, which read
# 32 fF on an SRAM output that extraction gave 220 fF (run r7), so it leaves these alone.
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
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
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name eco_load_buffer_$buffer_index -net_name eco_load_net_$buffer_index
  incr buffer_index
}
puts "eco: $buffer_index load buffers at drivers over a slew or capacitance limit"

repair_design
# Nets that the edits change read the placement estimate, which came out 0.3 ns
# short of the extraction on the die's first round (run r7), so a later round
# repairs to a margin
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
remove_buffer_chains
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin 0.05
# Hold buffers can add a ninth load to a net
repair_design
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
