# Flat timing across the hierarchy in sta: the top's routed netlist with the
# partition's routed netlist inside, each with its own extracted SPEF, one
# mode and one corner a session (MODE = func or shift, CORNER = slow or fast)
source [file dirname [info script]]/kit.tcl

set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)

read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_lib($master,$corner)
}
read_verilog $build/gbb_corr/final.v
read_verilog $build/havre_gbb/final.v
link_design havre_gbb

read_spef $build/havre_gbb/final.spef
read_spef -path u_core.u_corr $build/gbb_corr/final.spef
read_sdc constraints/havre_gbb.$mode.sdc
set_propagated_clock [all_clocks]

# Every net must carry parasitics, or the figures mean nothing
report_parasitic_annotation
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "flat_timing: %s %s setup worst slack %.3f ns tns %.3f ns hold worst slack %.3f ns" $mode $corner $setup $tns $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
