# Clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/open.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/timing.tcl

# IHP's Liberty limits fanout to 8 on clock nets too, so leaf clusters hold
# at most 8 sinks and long runs get a buffer every 100 um
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# Port budgets follow the built tree, so the SDC is read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_slack_figures cts_before_repair

# Setup first, then hold with a small margin at the fast corner
repair_setup
repair_timing -hold -hold_margin 0.05
# Hold buffers can add a ninth load to a net
repair_design
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

estimate_parasitics -placement
report_slack_figures cts
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
