# Detailed routing, then antenna repair on the routed wires
source [file dirname [info script]]/open.tcl

read_db $build_dir/grt.odb
if {![grt::have_routes]} {
  error "droute: the database holds no global routes"
}

set route_args [list -output_drc $build_dir/droute_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $build_dir/route_first.odb

# Diodes only where a routed wire still breaks the ratio. The fillers make
# room for them first and come back afterwards, then the touched nets are
# routed again.
set violations [check_antennas]
puts "droute: antenna violations after routing: $violations"
if {$violations > 0} {
  remove_fillers
  # The chain-end nets are dont_touch, which bars a diode on them too
  set chain_end_nets [get_nets -quiet -hierarchical u_core.scan_out_bus*]
  if {[llength $chain_end_nets] > 0} {
    unset_dont_touch $chain_end_nets
  }
  repair_antennas sg13g2_antennanp -iterations 1
  if {[llength $chain_end_nets] > 0} {
    set_dont_touch $chain_end_nets
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/droute_antennas.rpt
global_connect
write_db $build_dir/route.odb
