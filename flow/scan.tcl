# Scan replacement, ahead of the grid because scan_replace fails on IHP once
# the power grid exists. Chains are stitched after placement.
source [file dirname [info script]]/open.tcl

read_db $build_dir/floorplan.odb
source [file dirname [info script]]/timing.tcl

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# Scan flop count
set scan_flops 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  }
}
puts "scan: $scan_flops scan flops, $flops plain flops left"
report_dft_config

write_db $build_dir/scan.odb
