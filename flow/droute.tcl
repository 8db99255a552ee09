# Detailed routing, then antenna repair on the routed wires
source [file dirname [info script]]/open.tcl

read_db $build_dir/grt.odb
if {![grt::have_routes]} {
  error "droute: the database holds no global routes"
}

set top_layer $::env(TOP_SIGNAL_LAYER)
set route_args [list -output_drc $build_dir/droute_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A diode only where a routed wire still breaks the ratio, then the
# touched nets are routed again
if {[repair_antennas sg13g2_antennanp -iterations 3]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/droute_antennas.rpt
global_connect
write_db $build_dir/route.odb
