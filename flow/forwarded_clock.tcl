# Output checks against the forwarded clock in the flow's own sessions, timed from the
# toggle flop's clock pin in place of the generated clock
#
# These sessions load the slow and fast corners together, and there the generated
# clock clk_out takes its insertion delay, through the core tree, the toggle flop and
# the out_clk pad, from the other corner: in run r6's clock-tree database out_data[1]
# showed -4.50 ns setup with both corners loaded and +0.92 ns with the slow corner
# alone, and r23's final database -4.99 ns at out_valid. The checks against clk_out
# stay in the constraints that signoff reads, which time out_data and out_valid one
# corner at a time.
#
# Left out with nothing in their place (main after release 1.1), the output paths
# went untimed: in run r23 placement put out_data[0]'s mux 590 um from its pad, and
# signoff read -0.641 ns at u_core.record_data[0]_reg/Q to out_data[0] (func, slow
# corner). So here the ports are timed against clk_core at the toggle flop's clock
# pin, whose latency these sessions compute per corner as for any register, with the
# rest of the forwarded clock's path, the toggle flop's clock-to-output and the
# out_clk pad, taken out of the output delay: 7.0 - (0.613 + 4.321) = 2.066 ns, the
# early slow-corner delays of r23's per-mode timing (func, slow). The launch edge and
# the capture edge stay one core period apart, as the constraints' multicycle setup
# gives. On r23's final database this reads -0.591 ns at out_data[0] and -0.512 ns
# at out_data[7], where signoff read -0.641 and -0.512 ns; the fast and typical
# corners, which keep the slow figure, read looser than signoff does. The ports' hold
# against clk_out (+6.275 ns in top-r22) is left to signoff.
set forwarded_clock_path_slow 4.934
if {[llength [get_clocks -quiet clk_out]] > 0} {
  set forwarded_ports [get_ports {out_data* out_valid}]
  unset_output_delay -clock clk_out $forwarded_ports
  set_output_delay -clock clk_core -reference_pin [get_pins from_core_out_clk_reg/CLK] \
    -max [expr {7.0 - $forwarded_clock_path_slow}] -add_delay $forwarded_ports
  # A chain end reaches out_data only with test_mode = 1, when every tree runs on
  # scan_clk and the path is timed on clk_scan; with test_mode = 0 the output muxes
  # pass the record bytes, which the bench's workload run checks at the pins. This is
  # the constraints' own false path through the scan output buffers, now that the
  # ports are captured on clk_core here.
  set_false_path -from [get_clocks {clk_core clk_if clk_ring}] -through [get_pins u_core.g_scan_out*/X] -to $forwarded_ports
}
