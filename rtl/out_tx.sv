// Output lane. The divider flop out_clk_div makes out_clk at a quarter of the core clock, and
// a 16-bit word register loads at every rising out_clk edge with the next header, count, readback
// or CRC word. Launch flops on a copy of the divider taken at the core clock's falling edge put
// the high byte out half a core cycle after the rising out_clk edge and the low byte half a core
// cycle after the falling edge, each pair combined by an XOR so that no clock reaches the data.
module out_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  chip_id,
  input  logic        datapath_clear,

  // divider phase for the pass alignment, 0 in the cycle after a rising out_clk edge
  output logic [1:0]  out_phase,

  // line packet: header loads at the word edge after line_start
  input  logic        line_start,
  input  logic [8:0]  header_line,
  input  logic        header_incomplete,
  input  logic        readback_hold,

  // count words: count_word is taken at the edge that ends a cycle with count_take
  input  logic [15:0] count_word,
  output logic        count_take,

  // readback queue head: address and value are taken with readback_take
  input  logic        readback_valid,
  input  logic [9:0]  readback_address,
  input  logic [15:0] readback_data,
  output logic        readback_take,

  output logic        packet_active,

  // pads
  input  logic [7:0]  scan_out,
  output logic        out_clk,
  output logic        out_frame,
  output logic [7:0]  out_data
);

  // divider
  logic out_clk_div;
  logic half_toggle;
  logic word_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_toggle <= 1'b0;
      out_clk_div <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
      if (half_toggle) begin
        out_clk_div <= ~out_clk_div;
      end
    end
  end

  assign out_phase = {~out_clk_div, half_toggle};
  assign word_edge = (out_phase == 2'd3);
  assign out_clk   = out_clk_div;

  // packet sequencing
  logic        line_active;
  logic        readback_active;
  logic [8:0]  word_index;
  logic [1:0]  readback_index;
  logic [15:0] readback_value;
  logic        readback_start;
  logic        count_slot;
  logic        line_crc_slot;
  logic        line_end;
  logic [15:0] word;
  logic        word_framed;
  logic        word_is_data;
  logic [15:0] crc;
  logic [15:0] crc_next;

  assign readback_start = word_edge & ~line_start & ~line_active & ~readback_active & readback_valid & ~readback_hold;
  assign readback_take  = readback_start;
  assign count_slot     = word_edge & line_active & (word_index != 9'd0) & ~datapath_clear;
  assign count_take     = count_slot & (word_index <= 9'd256);
  assign line_crc_slot  = count_slot & (word_index == 9'd257);
  assign line_end       = word_edge & line_active & (word_index == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      word_index  <= '0;
    end else if (line_start) begin
      line_active <= 1'b1;
      word_index  <= 9'd1;
    end else if (line_active & (datapath_clear | line_end)) begin
      line_active <= 1'b0;
    end else if (count_slot) begin
      word_index <= (word_index == 9'd257) ? 9'd0 : word_index + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_active <= 1'b0;
      readback_index  <= '0;
    end else if (readback_start) begin
      readback_active <= 1'b1;
      readback_index  <= 2'd1;
    end else if (readback_active & word_edge) begin
      readback_index <= readback_index + 2'd1;
      if (readback_index == 2'd2) begin
        readback_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_start) begin
      readback_value <= readback_data;
    end
  end

  // word register, loaded at each rising out_clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word         <= '0;
      word_framed  <= 1'b0;
      word_is_data <= 1'b0;
    end else if (word_edge) begin
      word_framed  <= 1'b1;
      word_is_data <= 1'b1;
      if (line_start) begin
        word <= {2'b10, chip_id, header_incomplete, header_line};
      end else if (count_take) begin
        word <= count_word;
      end else if (line_crc_slot) begin
        word         <= crc;
        word_is_data <= 1'b0;
      end else if (readback_start) begin
        word <= {2'b11, chip_id, readback_address};
      end else if (readback_active & (readback_index == 2'd1)) begin
        word <= readback_value;
      end else if (readback_active & (readback_index == 2'd2)) begin
        word         <= crc;
        word_is_data <= 1'b0;
      end else begin
        word         <= '0;
        word_framed  <= 1'b0;
        word_is_data <= 1'b0;
      end
    end
  end

  // CRC over each packet word in the cycle after it loads
  logic crc_restart;

  crc16 u_crc (
    .crc_in  (crc_restart ? 16'hFFFF : crc),
    .data    (word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_restart <= 1'b0;
    end else if (word_edge) begin
      crc_restart <= line_start | readback_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if ((out_phase == 2'd0) & word_is_data) begin
      crc <= crc_next;
    end
  end

  assign packet_active = line_active;

  // launch clock, the divider delayed by half a core cycle, or the core clock in test mode
  logic launch_div;
  logic launch_clk;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_div <= 1'b0;
    end else begin
      launch_div <= out_clk_div;
    end
  end

  clock_mux u_out_launch_mux (
    .clk_functional (launch_div),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (launch_clk)
  );

  // DDR launch: the pin carries launch_high ^ launch_low, and each flop folds in the other's
  // value so that the high byte shows after the rising edge and the low byte after the falling one
  logic [8:0] launch_high;
  logic [8:0] launch_low;
  logic [8:0] lane;

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_high <= '0;
    end else begin
      launch_high <= {word_framed, word[15:8]} ^ launch_low;
    end
  end

  always_ff @(negedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_low <= '0;
    end else begin
      launch_low <= {word_framed, word[7:0]} ^ launch_high;
    end
  end

  assign lane      = launch_high ^ launch_low;
  assign out_frame = lane[8];
  assign out_data  = test_mode ? scan_out : lane[7:0];

endmodule
