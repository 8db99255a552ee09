# Output checks against the forwarded clock, left out of the flow's own repair and reports
#
# These sessions load the slow and fast corners together, and there the generated
# clock clk_out takes its insertion delay, through the core tree, the toggle flop and
# the out_clk pad, from the other corner: in run r6's clock-tree database out_data[1]
# showed -4.50 ns setup with both corners loaded and +0.92 ns with the slow corner
# alone. Repair would chase that error on paths it cannot shorten (flop, scan-out mux,
# buffer, pad). The checks stay in the constraints that signoff reads, which time
# out_data and out_valid against clk_out one corner at a time.
if {[llength [get_clocks -quiet clk_out]] > 0} {
  set_false_path -from [get_clocks clk_core] -to [get_clocks clk_out]
}
