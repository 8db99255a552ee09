# Extraction, final timing and the hand-off files of a routed level
source [file dirname [info script]]/open.tcl

set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]
read_db $build_dir/$final_from.odb
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The die's core supply pads join the core ring
if {$level eq "havre_gbb"} {
  source [file dirname [info script]]/pad_straps.tcl
  check_power_grid -net VDD -dont_require_terminals
  check_power_grid -net VSS -dont_require_terminals

  # Die ports move from TopMetal2 to Metal5, the top signal layer, where each pad's
  # pin has the same shape
  set port_layer [[ord::get_db_tech] findLayer Metal5]
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
      }
      if {[llength $boxes] == 0 || [lsearch -exact -index 4 $boxes TopMetal2] < 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin $port_layer {*}[lrange $box 0 3]
      }
      $bpin setPlacementStatus $status
      incr moved
    }
  }
  puts "final: $moved die ports moved to Metal5"

  source [file dirname [info script]]/edge_diodes.tcl
  set missing [edge_diodes_missing]
  puts "final: [llength [edge_diode_pins]] macro pins and partition loads, [llength $missing] without a diode within $::edge_diode_reach um"
  foreach name $missing {
    puts "final: no diode beside $name"
  }
}

# Hand-off files first, since extraction drops the router's patches from
# the database
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc

# Output checks against the forwarded clock, out of this session's reports
# With three corners loaded, clk_out takes its latency from the wrong corner, and run
# r21's final report read -4.601 ns on out_data, a figure that signoff does not read.
# make mode-timing and signoff time out_data and out_valid against clk_out with one
# mode and corner a session. The exception comes after write_sdc, so that final.sdc
# keeps those checks.
source [file dirname [info script]]/forwarded_clock.tcl

# Parasitics from the routed wires, one SPEF per corner with signoff's
# capacitance factors
source [file dirname [info script]]/parasitics.tcl
write_corner_spefs $build_dir/final
read_corner_spefs $build_dir/final

report_slack_figures final
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
report_electrical_figures final
report_design_area
