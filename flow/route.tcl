# Global routing, repair on routed parasitics, antennas and fillers
source [file dirname [info script]]/open.tcl

read_db $build_dir/cts.odb
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/forwarded_clock.tcl

if {$level eq "havre_gbb"} {
  source [file dirname [info script]]/edge_diodes.tcl
  place_edge_diodes grt
  global_connect
  detailed_placement
  check_placement -verbose
}

set top_layer $::env(TOP_SIGNAL_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
# Metal2 is kept light for pin access. Metal3 carries more where Metal5
# is not there to share the horizontal load, as in the partition.
set_global_routing_layer_adjustment Metal2 0.65
if {$top_layer eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
} else {
  set_global_routing_layer_adjustment Metal3 0.15
}
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose

# Repair on global-route parasitics, then one legalization and a fresh route of
# the nets that moved. The die repairs slew, capacitance and fanout here, with its
# layer RC and signoff's corner factors (timing.tcl): in r12 and r13 detailed
# routing left nets that detour around the wide SRAMs (no vertical routing layer
# crosses them) on small drivers, up to 4 ns of slew, and the first ECO round started
# from -3.1 ns. Its setup repair waits for the ECO round on extracted parasitics:
# repair_timing on global-route parasitics had not finished its first pass on the
# die after 30 minutes (one trial on r13's tree database), while repair_design took
# 22 s. Its margins are 30%, since on the 36 nets that r15's first ECO round still
# buffered the global-route estimate read 0.55 to 0.90 (mean 0.76) of the
# extracted load at the slow corner.
estimate_parasitics -global_routing
report_slack_figures grt_before_repair
with_output_to_variable ::grt_violators {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
puts "grt: [llength [lsearch -all [split $::grt_violators "\n"] "*(VIOLATED)*"]] slew, capacitance or fanout pins before repair"
if {$level eq "havre_gbb"} {
  repair_design -slew_margin 30 -cap_margin 30
  global_route -start_incremental
  place_edge_diodes grt_repair
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slack_figures grt_after_repair
} else {
  repair_design
  repair_setup
  repair_timing -hold -hold_margin 0.05
  # Hold buffers can add a ninth load to a net
  repair_design
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion_repair.rpt -verbose
}
with_output_to_variable ::grt_violators {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
puts "grt: [llength [lsearch -all [split $::grt_violators "\n"] "*(VIOLATED)*"]] slew, capacitance or fanout pins after repair"
puts $::grt_violators

# Antenna diodes where the global routes break the ratio
# The chain-end nets are dont_touch, which bars a diode on them too
set chain_end_nets [get_nets -quiet -hierarchical u_core.scan_out_bus*]
if {[llength $chain_end_nets] > 0} {
  unset_dont_touch $chain_end_nets
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
if {[llength $chain_end_nets] > 0} {
  set_dont_touch $chain_end_nets
}

# Fillers before detailed routing, without decap cells, which break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $build_dir/grt.odb

estimate_parasitics -global_routing
report_slack_figures grt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area
