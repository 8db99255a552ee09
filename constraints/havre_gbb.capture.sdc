# Havre-GBB top, scan capture

# Scan clock
# In test mode the clock mux at each tree root selects scan_clk.
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test controls
# The capture cycle holds test_mode high and scan_en low, so every flop takes its functional
# input on scan_clk. Paths between the core, IF and ring domains are then single-clock paths.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan inputs on if_data
set_input_delay -clock clk_scan -max 10.0 [get_ports if_data*]
set_input_delay -clock clk_scan -min 2.0 [get_ports if_data*]

# Scan outputs on out_data
set_output_delay -clock clk_scan -max 7.0 [get_ports out_data*]
set_output_delay -clock clk_scan -min -1.0 [get_ports out_data*]

# Other ports
# Flops behind these ports shift on scan_clk as well, so they get the scan port budget.
set_input_delay -clock clk_scan -max 10.0 [get_ports {ring_in ring_latch}]
set_input_delay -clock clk_scan -min 2.0 [get_ports {ring_in ring_latch}]
set_output_delay -clock clk_scan -max 7.0 [get_ports {out_valid out_clk ring_out pps}]
set_output_delay -clock clk_scan -min -1.0 [get_ports {out_valid out_clk ring_out pps}]

# Asynchronous inputs
# In test mode rst_n bypasses the synchronizers and drives every reset pin, and tmark still
# enters its synchronizer, so both get a bounded delay and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n tmark}]
set_false_path -hold -from [get_ports {rst_n tmark}]
