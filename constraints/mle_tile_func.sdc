# clocks
create_clock -name clk -period 6.45 [get_ports clk]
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
# test_mode is low in this mode, also in the flow, since its reset bypass is no functional path.
# The flow reads this file with scan_en left free, so that the shift paths through the scan flops
# get hold repair; sign-off holds it low. Both are static within a test session and get no input
# delay here.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# window bus, result bus and compute scan chains
# A hop runs from the register behind one tile's west pins, across that tile and a 15 um channel, into the next
# tile's register. Of its 6.45 ns, 4.95 go to clock-to-output and the crossing and 1.5 to the channel and the
# next first stage. The crossing takes at least 0.2 ns, which the next tile counts on for hold.
set_input_delay {*}$compute -max 4.95 [get_ports {wb_in_* rb_in_* scan_in*}]
set_input_delay {*}$compute -min 0.2 [get_ports {wb_in_* rb_in_* scan_in*}]
set_output_delay {*}$compute -max 1.5 [get_ports {wb_out_* rb_out_* scan_out*}]
set_output_delay {*}$compute -min -0.15 [get_ports {wb_out_* rb_out_* scan_out*}]

# configuration ring and its scan chain
# The ring hop is split alike at 40 ns: 24 ns outside before the west pins and 16 ns after the east pins.
set_input_delay {*}$ring -max 24.0 [get_ports {ring_in* scan_ring_in}]
set_input_delay {*}$ring -min 0.2 [get_ports {ring_in* scan_ring_in}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out* scan_ring_out}]
set_output_delay {*}$ring -min -0.15 [get_ports {ring_out* scan_ring_out}]

# resets
# rst_n and ring_rst_n are asynchronous: bound each to its synchronizer within one compute period, and drop
# the removal check, which the synchronizer makes moot.
set_max_delay -ignore_clock_latency 6.45 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# The apply handshake passes settings, snapshots, request and acknowledge between the two asynchronous
# clocks, and the defaults flag crosses as a level, each through a two-stage synchronizer or qualified by one.
# Bound every such path to one compute period and drop its hold check.
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# latch words on the compute clock
# A word opens at the edge at which its write register takes the data, so it borrows the register's
# clock-to-output and the wire to it. A word that borrowed up to its bound would still leave its worst
# reader positive slack.
# pixel store and pass headers, from the window bus
set_max_time_borrow 1.5 [get_cells {u_pixel_path.g_pixel_word*.u_latch.* u_pass.g_header*.u_latch.*}]
# edge tables, from the edge-function unit's write registers
set_max_time_borrow 1.5 [get_cells u_pixel_path.g_table_kind*.u_latch.*]
# L, r and the pivot thresholds, read by stage B's multiplier in the next cycle
set_max_time_borrow 1.4 [get_cells {u_solver.u_stage_a.g_l_word*.u_latch.* u_solver.u_stage_a.g_r_word*.u_latch.* u_solver.u_stage_a.g_threshold_word*.u_latch.*}]
# z, the variances and V take the adder's write register through the select of the multiplier's, and
# borrow the most.
set_max_time_borrow 1.8 [get_cells {u_solver.u_stage_b.g_z_word*.u_latch.* u_solver.u_stage_b.g_var_word*.u_latch.* u_solver.u_stage_b.g_v_word*.u_latch.*}]
# parameters, from the clamp's write register
set_max_time_borrow 1.5 [get_cells u_solver.u_stage_b.g_slot*.u_latch.*]

# setting latches on the ring clock
# The setting words borrow the ring write register's clock-to-output and the 1.2 ns ring uncertainty.
# Their bound keeps the held words within theirs.
set_max_time_borrow 2.2 [get_cells u_settings.g_shadow_word*.u_latch.*]
# The timer opens the held words in the phase of a setting write, which a command write never meets, so
# they borrow behind the setting words. That borrow counts against the crossing's 6.45 ns, and the bound
# stays inside it.
set_max_time_borrow 2.6 [get_cells u_settings.g_hold_word*.u_latch.*]
# The applied words take the held words, which stand still from the load until the request has fallen,
# and the crossing's max_delay ends at them. They never borrow.
set_max_time_borrow 0.0 [get_cells u_settings.g_applied_word*.u_latch.*]
