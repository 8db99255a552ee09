# Detailed routing, then antenna repair on the routed wires
source [file dirname [info script]]/open.tcl

read_db $build_dir/grt.odb
if {![grt::have_routes]} {
  error "droute: the database holds no global routes"
}

set route_args [list -output_drc $build_dir/droute_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $build_dir/route_first.odb

# Diodes where a routed wire still breaks the ratio (flow/antenna_repair.tcl)
source [file dirname [info script]]/antenna_repair.tcl
repair_routed_antennas droute $route_args $build_dir/droute_antennas.rpt
global_connect
write_db $build_dir/route.odb
