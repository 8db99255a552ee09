# Session setup shared by the OpenROAD stages
source [file dirname [info script]]/kit.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Liberty, one corner each for setup and hold. A timing view is written
# with its own corner alone, since a second corner leaks into its arcs. The
# rounds on routed wires load the typical corner too (FLOW_CORNERS), where
# signoff judges the clock pins' slew.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $stdcell_timing_lib($corner)
  if {$level eq "havre_gbb"} {
    read_liberty -corner $corner $io_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_lib($master,$corner)
    }
    read_liberty -corner $corner $::env(CORR_VIEWS)/gbb_corr_$corner.lib
  }
}
