// Unknown outputs after a minimum rst_n pulse, on a chip netlist
`timescale 1ns/1ps
module xcheck_reset_tb;

  localparam real CORE_HALF_NS = 4.3475;
  localparam real LANE_HALF_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam integer TRIGGER_CYCLE = 320;
  localparam integer END_CYCLE = 1700;

  reg        core_clk = 1'b0;
  reg        lane_clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        line_trig = 1'b0;
  wire       out_clk;
  wire       out_frame;
  wire [7:0] out_data;

  cordoba_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .lane_clk   (lane_clk),
    .lane0_ctl  (1'b0),
    .lane0_data (10'd0),
    .lane1_ctl  (1'b0),
    .lane1_data (10'd0),
    .line_trig  (line_trig),
    .chip_id    (4'd5),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .out_clk    (out_clk),
    .out_frame  (out_frame),
    .out_data   (out_data)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // lane clock starts out of phase with the core clock
  initial begin
    #3.1;
    forever #(LANE_HALF_NS) lane_clk = ~lane_clk;
  end

  // samples half way between core clock edges
  reg     in_reset = 1'b0;
  reg     checking = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  integer not_low = 0;
  real    first_unknown_ns = -1.0;
  always @(core_clk) begin
    #(CORE_HALF_NS / 2.0);
    if (checking) begin
      samples = samples + 1;
      if (^{out_clk, out_frame, out_data} === 1'bx) begin
        if (unknown == 0) begin
          first_unknown_ns = $realtime;
          $display("unknown output at %0.1f ns: out_clk %b out_frame %b out_data %b",
                   $realtime, out_clk, out_frame, out_data);
        end
        unknown = unknown + 1;
      end else if (in_reset && {out_clk, out_frame, out_data} !== 10'd0) begin
        not_low = not_low + 1;
      end
    end
  end

  // activity seen
  integer clock_edges = 0;
  integer frame_words = 0;
  integer packets = 0;
  always @(posedge out_clk) begin
    if (checking) begin
      clock_edges = clock_edges + 1;
      if (out_frame === 1'b1) frame_words = frame_words + 1;
    end
  end
  always @(negedge out_frame) begin
    if (checking) packets = packets + 1;
  end

  real release_ns;
  initial begin
    // start from the unknown state, then one minimum pulse
    repeat (10) @(posedge core_clk);
    #1.3;
    rst_n = 1'b0;
    #5.0;
    in_reset = 1'b1;
    checking = 1'b1;
    #(RESET_NS - 5.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_ns = $realtime;

    // one line trigger after the zero sweep
    repeat (TRIGGER_CYCLE) @(posedge core_clk);
    #2.0;
    line_trig = 1'b1;
    repeat (20) @(posedge core_clk);
    #2.0;
    line_trig = 1'b0;

    repeat (END_CYCLE - TRIGGER_CYCLE - 20) @(posedge core_clk);
    $display("reset %0.1f ns, released at %0.1f ns, checked until %0.1f ns", RESET_NS, release_ns, $realtime);
    $display("samples %0d unknown %0d not_low_in_reset %0d out_clk_edges %0d frame_words %0d packets %0d",
             samples, unknown, not_low, clock_edges, frame_words, packets);
    $finish;
  end

endmodule
