# Havre-GBB top, flow constraints for both modes

# Core clock
create_clock -name clk_core -period 8.333 [get_ports core_clk]

# IF sample clock, forwarded by the front-end
create_clock -name clk_if -period 25.0 [get_ports if_clk]

# Configuration ring clock
create_clock -name clk_ring -period 100.0 [get_ports ring_clk]

# Scan clock
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# Forwarded output clock
# Created on the port, behind the toggle flop and its pad, because a generated clock on the
# divider's own output stops the clock tree builder.
create_generated_clock -name clk_out -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test clock muxes
# test_mode is left free so that the flow sees both clocks on every tree. A mux passes
# scan_clk or the functional clock, never both, so the two sides are exclusive.
set_clock_groups -logically_exclusive -group {clk_scan} -group {clk_core clk_if clk_ring clk_out}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets are pin timing against the clock at its pad, so no reference pin is needed here.

# IF samples
set_input_delay -clock clk_if -max 10.0 [get_ports if_data*]
set_input_delay -clock clk_if -min 2.0 [get_ports if_data*]

# PPS, valid 15 ns after the if_clk edge
set_output_delay -clock clk_if -max 10.0 [get_ports pps]
set_output_delay -clock clk_if -min 0.0 [get_ports pps]

# Configuration ring
set_input_delay -clock clk_ring -max 45.0 [get_ports {ring_in ring_latch}]
set_input_delay -clock clk_ring -min 2.0 [get_ports {ring_in ring_latch}]
set_output_delay -clock clk_ring -max 88.0 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.0 [get_ports ring_out]

# Scan ports
# Shift paths are timed alongside the functional ones, so the flow repairs their hold too.
set_input_delay -clock clk_scan -max 10.0 -add_delay [get_ports if_data*]
set_input_delay -clock clk_scan -min 2.0 -add_delay [get_ports if_data*]
set_input_delay -clock clk_scan -max 10.0 [get_ports scan_en]
set_input_delay -clock clk_scan -min 2.0 [get_ports scan_en]
set_output_delay -clock clk_scan -max 7.0 -add_delay [get_ports out_data*]
set_output_delay -clock clk_scan -min -1.0 -add_delay [get_ports out_data*]
# The ring's inputs shift on scan_clk too, with the scan port budget (as in the shift
# mode's constraints). In test mode the ring tree runs two delay cells behind scan_clk
# (flow/cts.tcl), so its input registers' clock arrives about 3.9 ns after scan_clk's
# pin at the slow corner, and without these budgets no stage repaired the 2 ns minimum
# input delay against it (run r17's final database: -0.871 ns at
# u_core.status_request_reg from ring_latch in shift mode at the slow corner).
set_input_delay -clock clk_scan -max 10.0 -add_delay [get_ports {ring_in ring_latch}]
set_input_delay -clock clk_scan -min 2.0 -add_delay [get_ports {ring_in ring_latch}]

# Scan paths between functional clocks
# In functional mode scan_en = 0 blocks every scan input and test_mode = 0 deselects the scan
# outputs, and in shift mode scan_clk drives every tree. A path from one functional clock into a
# scan input on another clock, or out through the scan output bus, therefore never runs.
set scan_inputs [concat [get_pins -hierarchical */SCD] [get_pins u_core.u_corr/scan_in*]]
set_false_path -from [get_clocks clk_if] -to [get_clocks {clk_core clk_ring}] -through $scan_inputs
set_false_path -from [get_clocks clk_core] -to [get_clocks {clk_if clk_ring}] -through $scan_inputs
set_false_path -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_if}] -through $scan_inputs
set_false_path -from [get_clocks {clk_core clk_if clk_ring}] -to [get_clocks clk_out] -through [get_pins u_core.g_scan_out*/X]

# Output port
set_output_delay -clock clk_out -max 7.0 [get_ports {out_data* out_valid}]
set_output_delay -clock clk_out -min -1.0 [get_ports {out_data* out_valid}]

# The output flops change only at the core edge at which out_clk falls, which an assertion
# in gbb_out and the testbench check in every run. The setup check therefore stays at one core
# period, from that edge to the next rise of out_clk.
set_multicycle_path -setup -start 1 -from [get_clocks clk_core] -to [get_ports {out_data* out_valid}]
# A byte then stays until the next fall of out_clk, one core period after the host's capture,
# so the hold check moves from the coincident core edge to the next one.
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_ports {out_data* out_valid}]

# Asynchronous inputs
# rst_n reaches only the reset synchronizers and tmark only its two-flop synchronizer, so
# each gets a bounded delay and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n tmark}]
set_false_path -hold -from [get_ports {rst_n tmark}]

# IF to core
# Half toggle, time-mark toggle and if_ready enter synchronizers, and the block start time and
# time-mark stamp are held until their toggle has crossed, so only a bound is needed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_if] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_if] -to [get_clocks clk_core]

# Core to IF
# capture_run enters the IF reset synchronizer, and the PPS and time settings are held data
# qualified by their synchronized toggles.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_if]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_if]

# Ring to core
# The latch toggle is synchronized in the core, and the shadow register is held while it crosses.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring
# The status snapshot is held under a request and acknowledge toggle pair, both synchronized.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
