// Cordoba-TDI chip: pad ring and core
module cordoba_chip (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       lane_clk,
  input  wire       lane0_ctl,
  input  wire [9:0] lane0_data,
  input  wire       lane1_ctl,
  input  wire [9:0] lane1_data,
  input  wire       line_trig,
  input  wire [3:0] chip_id,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire       out_clk,
  output wire       out_frame,
  output wire [7:0] out_data
);

  wire       core_clk_core;
  wire       rst_n_core;
  wire       lane_clk_core;
  wire       lane0_ctl_core;
  wire [9:0] lane0_data_core;
  wire       lane1_ctl_core;
  wire [9:0] lane1_data_core;
  wire       line_trig_core;
  wire [3:0] chip_id_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire       out_clk_core;
  wire       out_frame_core;
  wire [7:0] out_data_core;

  // north edge, west to east
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  sg13g2_IOPadIn u_pad_lane0_data_0 (.pad(lane0_data[0]), .p2c(lane0_data_core[0]));
  sg13g2_IOPadIn u_pad_lane0_data_1 (.pad(lane0_data[1]), .p2c(lane0_data_core[1]));
  sg13g2_IOPadIn u_pad_lane0_data_2 (.pad(lane0_data[2]), .p2c(lane0_data_core[2]));
  sg13g2_IOPadIn u_pad_lane0_data_3 (.pad(lane0_data[3]), .p2c(lane0_data_core[3]));
  sg13g2_IOPadIn u_pad_lane0_data_4 (.pad(lane0_data[4]), .p2c(lane0_data_core[4]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadIn u_pad_lane0_data_5 (.pad(lane0_data[5]), .p2c(lane0_data_core[5]));
  sg13g2_IOPadIn u_pad_lane0_data_6 (.pad(lane0_data[6]), .p2c(lane0_data_core[6]));
  sg13g2_IOPadIn u_pad_lane0_data_7 (.pad(lane0_data[7]), .p2c(lane0_data_core[7]));
  sg13g2_IOPadIn u_pad_lane0_data_8 (.pad(lane0_data[8]), .p2c(lane0_data_core[8]));
  sg13g2_IOPadIn u_pad_lane0_data_9 (.pad(lane0_data[9]), .p2c(lane0_data_core[9]));
  sg13g2_IOPadIn u_pad_lane0_ctl (.pad(lane0_ctl), .p2c(lane0_ctl_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  sg13g2_IOPadIn u_pad_lane_clk (.pad(lane_clk), .p2c(lane_clk_core));
  sg13g2_IOPadIn u_pad_line_trig (.pad(line_trig), .p2c(line_trig_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  sg13g2_IOPadIn u_pad_lane1_ctl (.pad(lane1_ctl), .p2c(lane1_ctl_core));
  sg13g2_IOPadIn u_pad_lane1_data_0 (.pad(lane1_data[0]), .p2c(lane1_data_core[0]));
  sg13g2_IOPadIn u_pad_lane1_data_1 (.pad(lane1_data[1]), .p2c(lane1_data_core[1]));
  sg13g2_IOPadIn u_pad_lane1_data_2 (.pad(lane1_data[2]), .p2c(lane1_data_core[2]));
  sg13g2_IOPadIn u_pad_lane1_data_3 (.pad(lane1_data[3]), .p2c(lane1_data_core[3]));
  sg13g2_IOPadIn u_pad_lane1_data_4 (.pad(lane1_data[4]), .p2c(lane1_data_core[4]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  sg13g2_IOPadIn u_pad_lane1_data_5 (.pad(lane1_data[5]), .p2c(lane1_data_core[5]));
  sg13g2_IOPadIn u_pad_lane1_data_6 (.pad(lane1_data[6]), .p2c(lane1_data_core[6]));
  sg13g2_IOPadIn u_pad_lane1_data_7 (.pad(lane1_data[7]), .p2c(lane1_data_core[7]));
  sg13g2_IOPadIn u_pad_lane1_data_8 (.pad(lane1_data[8]), .p2c(lane1_data_core[8]));
  sg13g2_IOPadIn u_pad_lane1_data_9 (.pad(lane1_data[9]), .p2c(lane1_data_core[9]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  // south edge, west to east
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA u_pad_out_frame (.pad(out_frame), .c2p(out_frame_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

  // west edge, north to south
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // east edge, north to south
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  sg13g2_IOPadIn u_pad_chip_id_0 (.pad(chip_id[0]), .p2c(chip_id_core[0]));
  sg13g2_IOPadIn u_pad_chip_id_1 (.pad(chip_id[1]), .p2c(chip_id_core[1]));
  sg13g2_IOPadIn u_pad_chip_id_2 (.pad(chip_id[2]), .p2c(chip_id_core[2]));
  sg13g2_IOPadIn u_pad_chip_id_3 (.pad(chip_id[3]), .p2c(chip_id_core[3]));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  cordoba_core u_core (
    .core_clk   (core_clk_core),
    .rst_n      (rst_n_core),
    .lane_clk   (lane_clk_core),
    .lane0_ctl  (lane0_ctl_core),
    .lane0_data (lane0_data_core),
    .lane1_ctl  (lane1_ctl_core),
    .lane1_data (lane1_data_core),
    .line_trig  (line_trig_core),
    .chip_id    (chip_id_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    ({lane1_data_core[3:0], lane0_data_core[3:0]}),
    .out_clk    (out_clk_core),
    .out_frame  (out_frame_core),
    .out_data   (out_data_core)
  );

endmodule
