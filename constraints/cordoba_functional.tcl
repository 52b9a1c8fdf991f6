# Clocks and interfaces shared by the func and bist modes

proc require {objects description} {
  if {[llength $objects] == 0} {
    error "constraint target matches nothing: $description"
  }
  return $objects
}

set core_period 8.695
set lane_period 20.0

# core_clk
create_clock -name core_clk -period $core_period [require [get_ports core_clk] "port core_clk"]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane_clk
create_clock -name lane_clk -period $lane_period [require [get_ports lane_clk] "port lane_clk"]
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# out_tx launch clock
# The launch-phase flop copies the divider on the falling core edge, so its clock rises at core
# edge 2 and falls at edge 6. It is defined on the clock mux output that feeds the output flops.
set launch_mux [require [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *u_out_tx.*_mux.u_cell] "out_tx clock mux"]
create_generated_clock -name out_launch -source [get_ports core_clk] -edges {2 6 10} \
  [get_pins -of_objects $launch_mux -filter "direction == output"]

# out_clk, forwarded from the divider through its pad
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 4 \
  [require [get_ports out_clk] "port out_clk"]
set_clock_uncertainty -setup 1.044 [get_clocks {out_launch out_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {out_launch out_clk}]

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Lanes, double data rate against lane_clk at the pin
set lane_inputs [require [get_ports {lane0_* lane1_*}] "lane ports"]
set_input_delay -clock lane_clk -max 4.0 $lane_inputs
set_input_delay -clock lane_clk -min 0.0 $lane_inputs
set_input_delay -clock lane_clk -clock_fall -max 4.0 -add_delay $lane_inputs
set_input_delay -clock lane_clk -clock_fall -min 0.0 -add_delay $lane_inputs

# Output lane, double data rate against out_clk at the pin
set lane_outputs [require [get_ports {out_data* out_frame}] "output lane ports"]
set_output_delay -clock out_clk -max 7.0 $lane_outputs
set_output_delay -clock out_clk -min 0.0 $lane_outputs
set_output_delay -clock out_clk -clock_fall -max 7.0 -add_delay $lane_outputs
set_output_delay -clock out_clk -clock_fall -min 0.0 -add_delay $lane_outputs

# Asynchronous inputs
# line_trig enters a pad register and a two-flop synchronizer, rst_n only reset synchronizers,
# and chip_id is a static strap. Each is bounded to one core period from its pin, and hold is not
# checked because no clock at the board relates to it.
set async_inputs [require [get_ports {line_trig rst_n chip_id*}] "asynchronous inputs"]
set_input_delay -clock core_clk 0.0 $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Lane to core crossings
# The FIFO's Gray pointers pass through synchronizers and its words are read only after their
# pointer has, so each direction is bounded to one core period instead of timed as a clock pair.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# Scan data after the launch flops
# A lockup latch behind an out_tx launch flop is clocked by out_launch, and its output reaches only
# the SCD pin of the next flop in its chain. The cell library checks SCD whatever SCE holds, but
# SCE is scan_en, which func and bist hold at 0, so from out_launch to core_clk these latches pass
# scan data only. Timed, the check ran from out_launch's 5 ns of clock latency to the next core
# edge (-0.75 ns at u_bin_counter.last_word[0][5]/SCD at the tree stage of run 22). The latches
# exist once the chains are stitched.
set launch_lockups {}
foreach latch [get_cells -quiet -filter "ref_name =~ sg13g2_dllrq*" scan_lockup_*] {
  foreach clock [get_property [get_pins [get_full_name $latch]/GATE_N] clocks] {
    if {[get_full_name $clock] eq "out_launch"} {
      lappend launch_lockups $latch
    }
  }
}
if {[llength $launch_lockups] > 0} {
  # Scan data only: the SCD pins behind these latches are selected by scan_en, held at 0 here
  set_false_path -from $launch_lockups -to [get_clocks core_clk]
}
