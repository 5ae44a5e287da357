# clocks
# clk is the shift clock here
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode: every scan flop shifts, clock gates are open and the reset ports act directly
set_case_analysis 1 [get_ports {scan_en test_mode}]

# tiles
# Each tile drives the top bit of its select low, since the select shifts down a place per tile. Its timing
# view cannot show that, so hold the pin here, or the next tile's input reads as unconstrained.
set_case_analysis 0 [get_pins {u_tile_0/wb_out_sel[3] u_tile_1/wb_out_sel[3] u_tile_2/wb_out_sel[3]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_* ring_out*}]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# window link and result port, with the budgets of the functional mode
set_input_delay {*}$compute -max 2.9 [get_ports {win_valid win_first win_data*}]
set_input_delay {*}$compute -min 0.0 [get_ports {win_valid win_first win_data*}]
set_output_delay {*}$compute -max 2.9 [get_ports win_credit]
set_output_delay {*}$compute -min 0.0 [get_ports win_credit]
set_output_delay {*}$compute -max 3.2 [get_ports {res_valid res_first res_data*}]
set_output_delay {*}$compute -min 0.0 [get_ports {res_valid res_first res_data*}]

# compute scan chains
set_input_delay {*}$compute -max 2.9 [get_ports scan_in*]
set_input_delay {*}$compute -min 0.0 [get_ports scan_in*]
set_output_delay {*}$compute -max 3.2 [get_ports scan_out*]
set_output_delay {*}$compute -min 0.0 [get_ports scan_out*]

# configuration ring and its scan chain
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in* scan_ring_in}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in* scan_ring_in}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out* scan_ring_out}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out* scan_ring_out}]

# resets
# With test_mode high, rst_n and ring_rst_n reach every register of their domain directly. They are still
# asynchronous: bound them to one shift period and drop the removal check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# The two shift clocks stay asynchronous. Bound the paths of the synchronizers to one shift period and drop
# their hold check, as in the functional mode.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
