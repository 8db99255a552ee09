# Hand-off views of a routed level from its final database: the abstract and
# both netlists, or with VIEW_CORNER the Liberty view of that corner alone
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
set level $::env(LEVEL)

# Abstract and netlists
if {![info exists ::env(VIEW_CORNER)]} {
  set_thread_count $::env(THREADS)
  read_db $::env(HANDOFF_DB)
  set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  write_abstract_lef $out_dir/$level.lef
  write_verilog -remove_cells $fill_cells $out_dir/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/$level.pwr.v
  puts "handoff: $level abstract and netlists from $::env(HANDOFF_DB)"
  exit
}

# Timing view of one corner. open.tcl loads that corner's Liberty alone, because with
# several corners in the session the fast view takes the slow clock-to-output.
source [file dirname [info script]]/open.tcl
read_db $::env(HANDOFF_DB)
set corner $::env(VIEW_CORNER)

# write_timing_model adds a clock port's driving cell to every arc of the view, so the
# board driver stays on the data inputs only
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "handoff: $level $corner timing view from $::env(HANDOFF_DB) and $::env(HANDOFF_SPEF)"

# Latency of the register clock pins, which a top that reuses the level balances against
report_clock_latency -digits 3
