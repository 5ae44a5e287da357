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

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# window bus, result bus and compute scan chains, with the budgets of the functional mode
set_input_delay {*}$compute -max 4.95 [get_ports {wb_in_* rb_in_* scan_in*}]
set_input_delay {*}$compute -min 0.2 [get_ports {wb_in_* rb_in_* scan_in*}]
set_output_delay {*}$compute -max 1.5 [get_ports {wb_out_* rb_out_* scan_out*}]
set_output_delay {*}$compute -min -0.15 [get_ports {wb_out_* rb_out_* scan_out*}]

# configuration ring and its scan chain
set_input_delay {*}$ring -max 24.0 [get_ports {ring_in* scan_ring_in}]
set_input_delay {*}$ring -min 0.2 [get_ports {ring_in* scan_ring_in}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out* scan_ring_out}]
set_output_delay {*}$ring -min -0.15 [get_ports {ring_out* scan_ring_out}]

# resets
# With test_mode high, rst_n and ring_rst_n reach every register of their domain directly. They are still
# asynchronous: bound them to one shift period and drop the removal check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# The two shift clocks stay asynchronous. Bound the handshake's paths to one shift period and drop their
# hold check, as in the functional mode.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# latch words
# The gates are open in every shift cycle, so the latches are timed here too. Their borrow does not depend
# on the period, and each group keeps the bound of the functional mode.
# pixel store and pass headers
set_max_time_borrow 1.5 [get_cells {u_pixel_path.g_pixel_word*.u_latch.* u_pass.g_header*.u_latch.*}]
# edge table words
set_max_time_borrow 1.5 [get_cells u_pixel_path.g_table_kind*.u_latch.*]
# L, r and the pivot thresholds
set_max_time_borrow 1.4 [get_cells {u_solver.u_stage_a.g_l_word*.u_latch.* u_solver.u_stage_a.g_r_word*.u_latch.* u_solver.u_stage_a.g_threshold_word*.u_latch.*}]
# z, the variances and V
set_max_time_borrow 1.8 [get_cells {u_solver.u_stage_b.g_z_word*.u_latch.* u_solver.u_stage_b.g_var_word*.u_latch.* u_solver.u_stage_b.g_v_word*.u_latch.*}]
# solver parameter words
set_max_time_borrow 1.5 [get_cells u_solver.u_stage_b.g_slot*.u_latch.*]
# ring setting words
set_max_time_borrow 2.2 [get_cells u_settings.g_shadow_word*.u_latch.*]
# held setting words
set_max_time_borrow 2.6 [get_cells u_settings.g_hold_word*.u_latch.*]
# applied words, behind the crossing's max_delay
set_max_time_borrow 0.0 [get_cells u_settings.g_applied_word*.u_latch.*]
