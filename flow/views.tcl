# Partition views for the top: abstract LEF and one Liberty view per corner,
# from the placed database (for the top's floorplan and placement) or from
# the routed one with its parasitics (the hand-off)
source [file dirname [info script]]/open.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $::env(VIEW_DB)
source [file dirname [info script]]/timing.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
write_timing_model -library_name gbb_corr_$corner $view_dir/gbb_corr_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/gbb_corr.lef
}
