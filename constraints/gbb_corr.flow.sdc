# gbb_corr, flow constraints for both modes

# Core clock
# The shift clock is slower and has the same uncertainty, so clk_core covers shift paths too.
create_clock -name clk_core -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# clk has no driving cell here because write_timing_model would add its delay to every arc of the views.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# Port budgets
# scan_en keeps its budget and no case analysis, so the flow repairs the shift paths as well.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Inputs: block control, sample buffers, context and scan
set data_inputs [get_ports {scan_in* blk_* ch_enable* sb1_data* sb5_data* ctx_rvalid ctx_rdata*}]
set_input_delay {*}$outside -max 5.5 $data_inputs
set_input_delay {*}$outside -min 0.3 $data_inputs

# Scan enable
# It reaches every flop, and in silicon it only changes between shift and capture at the 40 ns
# scan clock. Here it is timed at the core period with a short outside share, so that its tree
# gets repaired without setting the core paths' pace.
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.3 [get_ports scan_en]

# Reset
# rst_n reaches every flop through a tree of its own, so it gets a larger share inside.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# Outputs: all leave from flops at the edge
set_output_delay {*}$outside -max 5.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
