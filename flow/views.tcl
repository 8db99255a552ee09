# Partition views for the top from the placed database
source [file dirname [info script]]/open.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/timing.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name gbb_corr_$corner $build_dir/gbb_corr_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/gbb_corr.lef
}
