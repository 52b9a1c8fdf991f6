// Line processor. An accepted trigger swaps the count buffers and starts the pass, which reads the
// closed buffer one pixel a cycle, column by column and row 7 down to 0, from the output clock
// phase that gives the line packet a fixed position. Each pixel's four counts go through a
// twelve-stage pipeline that inverts the paralyzable dead-time model in three EXP iterations,
// applies the global scale and hands them to the TDI accumulator. The zero sweep of the count and
// TDI memories is started here too.
module line_proc (
  input  logic        clk,
  input  logic        rst_n,

  // trigger after the pad register and sync_2ff
  input  logic        trig_sync,

  // registers and commands
  input  logic [15:0] dead_time,
  input  logic [15:0] scale,
  input  logic        datapath_clear,
  input  logic        clear_requested,
  input  logic        bist_active,
  input  logic        bist_sweep_request,

  // activity of the other line units
  input  logic        drain_active,
  input  logic        packet_active,
  input  logic [1:0]  out_phase,

  // status
  output logic [3:0]  status,
  output logic [15:0] line_number,
  output logic        ignored_trigger,
  output logic        sweep_active,

  // zero sweep, one address a cycle for 256 cycles
  output logic        sweep_valid,
  output logic [7:0]  sweep_addr,

  // bin_counter: swap pulse and closed-buffer read, data READ_LATENCY edges after the request
  output logic        swap,
  output logic        closed_rd_valid,
  output logic [8:0]  closed_rd_addr,
  input  logic [63:0] closed_counts,

  // tdi_accum: lookahead leads the corrected counts by two cycles
  output logic [2:0]  pass_line,
  output logic        lookahead_valid,
  output logic [5:0]  lookahead_column,
  output logic [2:0]  lookahead_row,
  output logic        corrected_valid,
  output logic [63:0] corrected_counts,

  // out_tx: header loads at the word edge after line_start
  output logic        line_start,
  output logic [8:0]  header_line,
  output logic        header_incomplete,
  output logic        readback_hold
);

  // bin_counter gives the closed counts two cycles after the request and forwards its last
  // writes into the closed buffer, so the first read may follow the swap at once. One cycle
  // of wait remains because the header countdown is loaded at the acceptance edge.
  localparam int READ_LATENCY = 2;
  localparam int SWAP_TO_READ = 1;

  localparam int STAGES            = 12;
  localparam int TAG_DEPTH         = READ_LATENCY + STAGES;
  localparam int HEADER_AFTER_READ = READ_LATENCY + 10;
  localparam int HEADER_MINIMUM    = SWAP_TO_READ + HEADER_AFTER_READ;
  localparam int READBACK_CYCLES   = 12;

  // trigger edge and acceptance
  logic       trig_previous;
  logic       trig_rise;
  logic       pass_busy;
  logic       idle;
  logic       accept;
  logic [1:0] phase_at_accept;
  logic [1:0] phase_shift;
  logic [5:0] header_delay;
  logic [5:0] header_countdown;
  logic       seven_lines;
  logic       sweep_start;
  logic       sweep_after_reset;

  // The synchronizer and the retiming register restart from zero, so a trigger held high across
  // the reset would show as an edge in the third cycle. The edge detect waits until all three
  // stages hold samples taken after the release.
  logic [1:0] trig_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_settle   <= '0;
      trig_previous <= 1'b1;
    end else if (trig_settle != 2'd3) begin
      trig_settle   <= trig_settle + 2'd1;
      trig_previous <= 1'b1;
    end else begin
      trig_previous <= trig_sync;
    end
  end

  assign trig_rise = trig_sync & ~trig_previous;
  assign idle      = ~(pass_busy | drain_active | packet_active | sweep_active | bist_active
                      | clear_requested | datapath_clear);
  assign accept    = trig_rise & idle;

  // The header must load at an output word edge, where out_phase turns 0. The delay is the
  // shortest one that reaches such an edge and leaves the closed buffer its settling time.
  assign phase_at_accept = out_phase + 2'd1;
  assign phase_shift     = 2'd0 - phase_at_accept - 2'(HEADER_MINIMUM);
  assign header_delay    = 6'(HEADER_MINIMUM) + {4'd0, phase_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_countdown <= '0;
    end else if (datapath_clear) begin
      header_countdown <= '0;
    end else if (accept) begin
      header_countdown <= header_delay;
    end else if (header_countdown != 6'd0) begin
      header_countdown <= header_countdown - 6'd1;
    end
  end

  assign line_start    = (header_countdown == 6'd1) & ~datapath_clear;
  assign readback_hold = (header_countdown != 6'd0) && (header_countdown <= 6'(READBACK_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap            <= 1'b0;
      ignored_trigger <= 1'b0;
    end else begin
      swap            <= accept;
      ignored_trigger <= trig_rise & ~idle;
    end
  end

  // line number and header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number       <= '0;
      seven_lines       <= 1'b0;
      pass_line         <= '0;
      header_line       <= '0;
      header_incomplete <= 1'b0;
    end else if (sweep_start) begin
      line_number <= '0;
      seven_lines <= 1'b0;
    end else if (accept) begin
      line_number       <= line_number + 16'd1;
      pass_line         <= line_number[2:0];
      header_line       <= line_number[8:0] - 9'd7;
      header_incomplete <= ~seven_lines;
      if (line_number == 16'd6) begin
        seven_lines <= 1'b1;
      end
    end
  end

  // zero sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_after_reset <= 1'b1;
    end else begin
      sweep_after_reset <= 1'b0;
    end
  end

  // A clear during BIST starts no sweep, because the macros are still under test and BIST
  // ends with its own sweep request.
  assign sweep_start = sweep_after_reset | bist_sweep_request | (datapath_clear & ~bist_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_addr   <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_valid = sweep_active;

  // closed-buffer read, one pixel a cycle
  logic [8:0] read_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_rd_valid <= 1'b0;
      read_pixel      <= '0;
    end else if (datapath_clear) begin
      closed_rd_valid <= 1'b0;
      read_pixel      <= '0;
    end else if (header_countdown == 6'(HEADER_AFTER_READ + 1)) begin
      closed_rd_valid <= 1'b1;
      read_pixel      <= '0;
    end else if (closed_rd_valid) begin
      read_pixel <= read_pixel + 9'd1;
      if (read_pixel == 9'd511) begin
        closed_rd_valid <= 1'b0;
      end
    end
  end

  assign closed_rd_addr = {read_pixel[8:3], ~read_pixel[2:0]};

  // pixel tags through the read and the pipeline
  logic [TAG_DEPTH:0] tag_valid;
  logic [8:0]         lookahead_pixel;

  assign tag_valid[0] = closed_rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[TAG_DEPTH:1] <= '0;
      lookahead_pixel        <= '0;
    end else if (datapath_clear) begin
      tag_valid[TAG_DEPTH:1] <= '0;
      lookahead_pixel        <= '0;
    end else begin
      tag_valid[TAG_DEPTH:1] <= tag_valid[TAG_DEPTH-1:0];
      if (lookahead_valid) begin
        lookahead_pixel <= lookahead_pixel + 9'd1;
      end
    end
  end

  assign lookahead_valid  = tag_valid[TAG_DEPTH-2];
  assign lookahead_column = lookahead_pixel[8:3];
  assign lookahead_row    = ~lookahead_pixel[2:0];
  assign corrected_valid  = tag_valid[TAG_DEPTH];

  assign pass_busy = (header_countdown != 6'd0) | (|tag_valid);
  assign status    = {sweep_active, packet_active, drain_active, pass_busy};

  // Copies of DEAD_TIME and SCALE beside their multipliers, so that the path from the
  // register file does not run into a Booth encoder.
  logic [15:0] dead_time_copy;
  logic [15:0] scale_copy;

  always_ff @(posedge clk) begin
    dead_time_copy <= dead_time;
    scale_copy     <= scale;
  end

  // stage loads: stage s takes its input when tag_valid[READ_LATENCY + s - 1] is set
  logic [STAGES:1] load;

  assign load = tag_valid[TAG_DEPTH-1:READ_LATENCY];

  // 1: bin total m
  logic [17:0] bin0;
  logic [17:0] bin1;
  logic [17:0] bin2;
  logic [17:0] bin3;
  logic [17:0] total_sum;
  logic [17:0] total_carry;
  logic [17:0] partial_sum;
  logic [17:0] partial_carry;
  logic [17:0] total_next;
  logic [63:0] counts_stage [1:11];
  logic [17:0] total;

  assign bin0 = {2'b00, closed_counts[15:0]};
  assign bin1 = {2'b00, closed_counts[31:16]};
  assign bin2 = {2'b00, closed_counts[47:32]};
  assign bin3 = {2'b00, closed_counts[63:48]};

  assign partial_sum   = bin0 ^ bin1 ^ bin2;
  assign partial_carry = ((bin0 & bin1) | (bin0 & bin2) | (bin1 & bin2)) << 1;
  assign total_sum     = partial_sum ^ partial_carry ^ bin3;
  assign total_carry   = ((partial_sum & partial_carry) | (partial_sum & bin3) | (partial_carry & bin3)) << 1;

  prefix_adder #(
    .WIDTH (18)
  ) u_total (
    .a   (total_sum),
    .b   (total_carry),
    .sum (total_next)
  );

  always_ff @(posedge clk) begin
    if (load[1]) begin
      counts_stage[1] <= closed_counts;
      total           <= total_next;
    end
  end

  for (genvar s = 2; s <= 11; s++) begin : g_counts
    always_ff @(posedge clk) begin
      if (load[s]) begin
        counts_stage[s] <= counts_stage[s-1];
      end
    end
  end

  // 2: x = min((m * DEAD_TIME) >> 4, 0x7FFF)
  logic [33:0] dead_product;
  logic [14:0] x_stage [2:7];

  booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16)
  ) u_dead (
    .a       (total),
    .b       (dead_time_copy),
    .product (dead_product)
  );

  always_ff @(posedge clk) begin
    if (load[2]) begin
      x_stage[2] <= (|dead_product[33:19]) ? 15'h7FFF : dead_product[18:4];
    end
  end

  for (genvar s = 3; s <= 7; s++) begin : g_x
    always_ff @(posedge clk) begin
      if (load[s]) begin
        x_stage[s] <= x_stage[s-1];
      end
    end
  end

  // 3 and 4: f1 = EXP(x)
  logic [15:0] factor1;

  exp_unit u_exp1 (
    .clk              (clk),
    .load_lookup      (load[3]),
    .load_interpolate (load[4]),
    .y                ({2'b00, x_stage[2]}),
    .factor           (factor1)
  );

  // 5: y2 = (x * f1) >> 14
  logic [30:0] iteration2_product;
  logic [16:0] y2;

  booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (15)
  ) u_iteration2 (
    .a       (factor1),
    .b       (x_stage[4]),
    .product (iteration2_product)
  );

  always_ff @(posedge clk) begin
    if (load[5]) begin
      y2 <= iteration2_product[30:14];
    end
  end

  // 6 and 7: f2 = EXP(y2)
  logic [15:0] factor2;

  exp_unit u_exp2 (
    .clk              (clk),
    .load_lookup      (load[6]),
    .load_interpolate (load[7]),
    .y                (y2),
    .factor           (factor2)
  );

  // 8: y3 = (x * f2) >> 14
  logic [30:0] iteration3_product;
  logic [16:0] y3;

  booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (15)
  ) u_iteration3 (
    .a       (factor2),
    .b       (x_stage[7]),
    .product (iteration3_product)
  );

  always_ff @(posedge clk) begin
    if (load[8]) begin
      y3 <= iteration3_product[30:14];
    end
  end

  // 9 and 10: f3 = EXP(y3)
  logic [15:0] factor3;

  exp_unit u_exp3 (
    .clk              (clk),
    .load_lookup      (load[9]),
    .load_interpolate (load[10]),
    .y                (y3),
    .factor           (factor3)
  );

  // 11: g = (f3 * SCALE) >> 14
  logic [31:0] gain_product;
  logic [17:0] gain;

  booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_gain (
    .a       (factor3),
    .b       (scale_copy),
    .product (gain_product)
  );

  always_ff @(posedge clk) begin
    if (load[11]) begin
      gain <= gain_product[31:14];
    end
  end

  // 12: corrected count per bin, min((count * g) >> 14, 0xFFFF)
  for (genvar b = 0; b < 4; b++) begin : g_bin
    logic [33:0] bin_product;

    booth_multiplier #(
      .A_WIDTH (18),
      .B_WIDTH (16)
    ) u_scale (
      .a       (gain),
      .b       (counts_stage[11][16*b +: 16]),
      .product (bin_product)
    );

    always_ff @(posedge clk) begin
      if (load[12]) begin
        corrected_counts[16*b +: 16] <= (|bin_product[33:30]) ? 16'hFFFF : bin_product[29:14];
      end
    end
  end

endmodule
