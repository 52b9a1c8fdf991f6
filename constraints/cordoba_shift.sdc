# Scan shift and capture mode

# Test mode pin held high
# The clock muxes then put the lane and launch flops on core_clk, the clock gates are open and
# the resets come straight from rst_n. scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# core_clk, the only clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester ports, a quarter of the period on each side, against core_clk at the pin
set tester_inputs [get_ports -filter "direction == input" {lane_clk lane0_* lane1_* line_trig rst_n chip_id* scan_en}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
