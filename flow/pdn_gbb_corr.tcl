# Partition grid: Metal1 rails joined to TopMetal1 straps, which are the
# block's supply pins. Horizontal Metal5 straps are left out because pdngen
# cannot join them to the parallel Metal1 rails (PDN-0179).
source [file dirname [info script]]/open.tcl

read_db $build_dir/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 37.8 -extend_to_boundary
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
