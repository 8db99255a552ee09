# Flat timing across the hierarchy in sta: the top's routed netlist with the
# partition's routed netlist inside, each with its own extracted SPEF, one
# mode and one corner a session (MODE = func or shift, CORNER = slow or fast)
source [file dirname [info script]]/kit.tcl

set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)

read_liberty $stdcell_timing_lib($corner)
read_liberty $io_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_lib($master,$corner)
}
read_verilog $build/gbb_corr/final.v
read_verilog $build/havre_gbb/final.v
link_design havre_gbb

# Each level's SPEF of this corner, with signoff's capacitance factor
read_spef $build/havre_gbb/final.$corner.spef
read_spef -path u_core.u_corr $build/gbb_corr/final.$corner.spef
read_sdc constraints/havre_gbb.$mode.sdc
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics, or the figures mean nothing. Drivers of
# unloaded nets (clock-tree dummy loads, unused SRAM outputs, spare ties) and of the
# port nets, where a pad abuts its pin, have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    if {[llength [get_ports -quiet $name]] == 0} {
      puts "flat_timing: FAIL, unannotated driver $name not found"
      exit 1
    }
    continue
  }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    continue
  }
  puts "flat_timing: no parasitics on $name"
  incr missing
}
puts "flat_timing: [llength [split $annotation \n]] report lines, $missing loaded nets without parasitics"
if {$missing > 0} {
  puts "flat_timing: FAIL"
  exit 1
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "flat_timing: %s %s setup worst slack %.3f ns tns %.3f ns hold worst slack %.3f ns" $mode $corner $setup $tns $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: $mode $corner FAIL, negative slack"
  exit 1
}
