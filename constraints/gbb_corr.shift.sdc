# gbb_corr, scan shift

# Scan clock
# In test mode the top's clock mux puts scan_clk on the partition's clk port.
create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test controls
# Shift holds scan_en high, so only the chains move.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# The functional split is kept, so the hold margins at the edge are the same in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Inputs: block control, sample buffers, context and scan
set data_inputs [get_ports {scan_en scan_in* blk_* ch_enable* sb1_data* sb5_data* ctx_rvalid ctx_rdata*}]
set_input_delay {*}$outside -max 5.5 $data_inputs
set_input_delay {*}$outside -min 0.3 $data_inputs

# Reset
# rst_n reaches every flop through a tree of its own, so it gets a larger share inside.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# Outputs: all leave from flops at the edge
set_output_delay {*}$outside -max 5.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
