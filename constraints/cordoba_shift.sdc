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

# Scan chains, in on lane0_data[3:0] and lane1_data[3:0] and out on out_data[7:0], a quarter of
# the period on each side against core_clk at the pin
set scan_inputs [get_ports {lane0_data[0] lane0_data[1] lane0_data[2] lane0_data[3] lane1_data[0] lane1_data[1] lane1_data[2] lane1_data[3]}]
set scan_outputs [get_ports {out_data[*]}]
set_input_delay -clock core_clk -max 10.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set_output_delay -clock core_clk -max 10.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# Other tester ports, timed alike
set lane_inputs {}
foreach lane {lane0 lane1} {
  lappend lane_inputs ${lane}_ctl
  foreach bit {4 5 6 7 8 9} {
    lappend lane_inputs "${lane}_data\[$bit\]"
  }
}
set tester_inputs [get_ports [concat lane_clk line_trig rst_n chip_id* scan_en $lane_inputs]]
set tester_outputs [get_ports {out_clk out_frame}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
