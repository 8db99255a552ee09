# Capture-mode timing of the die (test_mode = 1, scan_en = 0, every tree on
# clk_scan): setup and hold on every path, crossings included. Run with
# CAPTURE_DB set to a database of the die; SPEF is read when CAPTURE_SPEF
# names the base of one per corner, otherwise parasitics are estimated from placement.
source [file dirname [info script]]/kit.tcl

set_thread_count 4
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_timing_lib($corner)
  read_liberty -corner $corner $io_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_lib($master,$corner)
  }
  read_liberty -corner $corner $::env(CORR_VIEWS)/gbb_corr_$corner.lib
}
read_db $::env(CAPTURE_DB)
read_sdc constraints/havre_gbb.capture.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CAPTURE_SPEF)]} {
  # CAPTURE_SPEF is the base of the per-corner SPEFs (BASE.slow.spef, BASE.fast.spef)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CAPTURE_SPEF).$corner.spef
  }
  set parasitics "extracted, signoff's corner factors"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set misses 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  puts [format "capture_timing: %s setup worst slack %.3f ns, hold worst slack %.3f ns (%s)" $corner $setup $hold $parasitics]
  if {$setup < 0 || $hold < 0} {
    incr misses
  }
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
puts "capture_timing: [expr {$misses == 0 ? "PASS" : "FAIL"}]"
exit [expr {$misses == 0 ? 0 : 1}]
