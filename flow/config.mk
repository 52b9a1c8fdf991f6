# ORFS design configuration for the Cordoba-TDI chip, ordered by flow stage
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = cordoba_chip
export DESIGN_NICKNAME = cordoba_chip
export PLATFORM = ihp-sg13g2

# Sources (flow.mk passes the SDC)
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Macros and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Slow and fast corners in every OpenROAD step; synthesis maps against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# ABC strings long buffer chains on high-fanout nets; the resizer buffers them again after placement
export REMOVE_ABC_BUFFERS = 1

# Input pads as buffers would stop placement (RSZ-2001)
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA \
  sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog
export DONT_BUFFER_PORTS = 1

# Floorplan: die 3950 x 1580 um at 2.5 to 1, core 340 um inside the die edge for 53% at floorplan
# with WINDOW_DEPTH 8
export DIE_AREA = 0 0 3950 1580
export CORE_AREA = 340 340 3610 1240
export FLOORPLAN_UTILIZATION_TARGET = 53

# Pad ring in the order of rtl/cordoba_chip.sv: north and south from west to east, east and west
# from south to north
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export IO_NORTH_PINS = u_pad_iovdd_n0 u_pad_vdd_n0 \
  u_pad_lane0_data_0 u_pad_lane0_data_1 u_pad_lane0_data_2 u_pad_lane0_data_3 u_pad_lane0_data_4 \
  u_pad_iovss_n0 \
  u_pad_lane0_data_5 u_pad_lane0_data_6 u_pad_lane0_data_7 u_pad_lane0_data_8 u_pad_lane0_data_9 \
  u_pad_lane0_ctl u_pad_vss_n0 u_pad_lane_clk u_pad_line_trig u_pad_vss_n1 u_pad_lane1_ctl \
  u_pad_lane1_data_0 u_pad_lane1_data_1 u_pad_lane1_data_2 u_pad_lane1_data_3 u_pad_lane1_data_4 \
  u_pad_iovss_n1 \
  u_pad_lane1_data_5 u_pad_lane1_data_6 u_pad_lane1_data_7 u_pad_lane1_data_8 u_pad_lane1_data_9 \
  u_pad_vdd_n1 u_pad_iovdd_n1
export IO_SOUTH_PINS = u_pad_iovdd_s0 u_pad_vdd_s0 u_pad_vss_s0 \
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3 \
  u_pad_iovss_s0 u_pad_out_clk u_pad_out_frame u_pad_iovss_s1 \
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7 \
  u_pad_vss_s1 u_pad_vdd_s1 u_pad_iovdd_s1
export IO_WEST_PINS = u_pad_iovss_w0 u_pad_vss_w0 u_pad_rst_n u_pad_core_clk u_pad_vdd_w0 u_pad_iovdd_w0
export IO_EAST_PINS = u_pad_vss_e0 u_pad_scan_en u_pad_test_mode \
  u_pad_chip_id_3 u_pad_chip_id_2 u_pad_chip_id_1 u_pad_chip_id_0 u_pad_vdd_e0

# Scan flop replacement ahead of the grid, which it cannot follow on IHP
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Registers bound beside the macros and units they serve, a trial that is off unless
# PLACEMENT_REGIONS=1 is given. Run it in a FLOW_VARIANT of its own, because the stage check in
# flow/stage_inputs.sh sees neither the switch nor the script and would keep an older placement.
PLACEMENT_REGIONS ?= 0
ifeq ($(PLACEMENT_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placement_regions.tcl
endif

# Clock tree
# Coarse gates whose registers spread over the die are cloned by region first.
# The fanout limit of 8 in the cell library binds the tree too, so leaf clusters hold at most 8
# sinks, within 80 um. The builder's buffers are sized in our own hook (pre_cts.tcl), with a stage
# every 300 um: at 100 um it chained sg13g2_buf_16 cells along every wire (trial ct3 in
# runs/clock_distribution.rst). Timing is repaired in our own hook, once the constraints have been
# read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl

# Antennas
# The stock repair at global routing ran for over 20 minutes here without finishing,
# so the macro pins get diodes from route_setup.tcl and the detailed router repairs once.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Fill without decap cells, which break Metal1 spacing on this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
