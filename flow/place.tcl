# Global and detailed placement with repair at both corners
source [file dirname [info script]]/open.tcl

read_db $build_dir/pdn.odb
source [file dirname [info script]]/timing.tcl
# Before the tree the core clock is ideal while clk_out carries its latency through
# the toggle flop and the pad, and both corners are loaded. out_data then reads about
# -4.1 ns against clk_out, a figure that no later stage or signoff sees, and repair
# spent its passes there (run r20). The checks are left out here as in the later stages.
source [file dirname [info script]]/forwarded_clock.tcl

set_routing_layers -signal Metal2-$::env(TOP_SIGNAL_LAYER)
# The same adjustments as global routing, which the placer reads for its
# routability estimate
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(TOP_SIGNAL_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
} else {
  set_global_routing_layer_adjustment Metal3 0.15
}
set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15

# The partition's ports each get a buffer, so that nothing outside drives
# or loads its logic directly, and the placer spreads them with the rest.
# The scan ports get theirs at stitching. The die's ports are pads.
if {$level eq "gbb_corr"} {
  buffer_ports -inputs -outputs
}

set placement_options {}
if {$::env(TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $build_dir/global_place.odb

# Chains by location, then the scan enable and the new nets are buffered
# with the rest
source [file dirname [info script]]/stitch.tcl

# Reset, test-mode and scan-enable trees at the die
if {$level eq "havre_gbb"} {
  source [file dirname [info script]]/reset_tree.tcl
}

# Each SRAM data output gets a buffer at its pin. The placement estimate
# reads a few fF on these pins, but extraction of the routed die gave up to
# 220 fF (run r7) and 78 fF against the limit of 64 fF after two ECO rounds
# (run r8), since the pins sit off the routing grid inside the macro.
if {$level eq "havre_gbb"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram_buffers 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set net_name [[$iterm getNet] getName]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location [list $x $y] \
        -buffer_name sram_out_buffer_$sram_buffers -net_name sram_out_net_$sram_buffers
      incr sram_buffers
    }
  }
  puts "place: $sram_buffers SRAM outputs buffered at their pins"
}
estimate_parasitics -placement

# Electrical repair, then setup at the worse corner
repair_design
repair_setup
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# Repair buffers get their supplies
global_connect

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Figures at placement
estimate_parasitics -placement
report_slack_figures place
if {$level eq "havre_gbb"} {
  report_reset_trees place
}
report_checks -path_delay max -format slack_only -scenes slow
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area
