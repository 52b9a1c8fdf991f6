// TDI accumulator. Each corrected pixel of pass L is added to slot (L - row) mod 8 of its column,
// whose read is issued two cycles ahead so that it meets the counts, and row 0 overwrites its slot.
// Row 7 of column 0 goes straight into the holding register for the output. Columns 1 to 63 of
// the finished slot are read in the free port A cycle of every other row 0, one column every
// 16 cycles, which is exactly the rate at which the output takes them.
module tdi_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_clear,

  // line_proc: lookahead leads the corrected counts by two cycles
  input  logic [2:0]  pass_line,
  input  logic        lookahead_valid,
  input  logic [5:0]  lookahead_column,
  input  logic [2:0]  lookahead_row,
  input  logic        corrected_valid,
  input  logic [63:0] corrected_counts,

  // zero sweep
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_addr,

  // out_tx: count_word is taken at the edge that ends a cycle with count_take
  output logic [15:0] count_word,
  input  logic        count_take,
  output logic        drain_active,

  // u_tdi0 (bins 0 and 1) and u_tdi1 (bins 2 and 3) share address and control
  output logic        tdi_a_men,
  output logic        tdi_a_wen,
  output logic        tdi_a_ren,
  output logic [8:0]  tdi_a_addr,
  output logic [31:0] tdi0_a_din,
  output logic [31:0] tdi1_a_din,
  input  logic [31:0] tdi0_a_dout,
  input  logic [31:0] tdi1_a_dout,
  output logic        tdi_b_men,
  output logic        tdi_b_wen,
  output logic [8:0]  tdi_b_addr,
  output logic [31:0] tdi0_b_din,
  output logic [31:0] tdi1_b_din
);

  // slot read for the pass
  logic [2:0] lookahead_slot;
  logic       pass_read;

  assign lookahead_slot = pass_line - lookahead_row;
  assign pass_read      = lookahead_valid & (lookahead_row != 3'd0);

  // drain of the finished slot, columns 1 to 63
  logic       drain_start;
  logic       drain_running;
  logic [3:0] drain_timer;
  logic [5:0] drain_column;
  logic       drain_read;
  logic [2:0] finished_slot;

  assign drain_start   = lookahead_valid & (lookahead_column == 6'd1) & (lookahead_row == 3'd0);
  assign drain_read    = drain_start | (drain_running & (drain_timer == 4'd0));
  assign finished_slot = pass_line + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_running <= 1'b0;
      drain_timer   <= '0;
      drain_column  <= '0;
    end else if (datapath_clear) begin
      drain_running <= 1'b0;
      drain_timer   <= '0;
      drain_column  <= '0;
    end else if (drain_start) begin
      drain_running <= 1'b1;
      drain_timer   <= 4'd15;
      drain_column  <= 6'd2;
    end else if (drain_running) begin
      drain_timer <= drain_timer - 4'd1;
      if (drain_timer == 4'd0) begin
        drain_column <= drain_column + 6'd1;
        if (drain_column == 6'd63) begin
          drain_running <= 1'b0;
        end
      end
    end
  end

  // port A: sweep, drain read or slot read
  always_comb begin
    tdi_a_men  = sweep_valid | drain_read | pass_read;
    tdi_a_wen  = sweep_valid;
    tdi_a_ren  = ~sweep_valid & (drain_read | pass_read);
    tdi0_a_din = '0;
    tdi1_a_din = '0;
    if (sweep_valid) begin
      tdi_a_addr = {1'b0, sweep_addr};
    end else if (drain_read) begin
      tdi_a_addr = {finished_slot, (drain_start ? 6'd1 : drain_column)};
    end else begin
      tdi_a_addr = {lookahead_slot, lookahead_column};
    end
  end

  // read data beside the macro pins
  logic        read_issued;
  logic        drain_issued;
  logic        drain_landed;
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      drain_issued <= 1'b0;
      drain_landed <= 1'b0;
    end else if (datapath_clear) begin
      read_issued  <= 1'b0;
      drain_issued <= 1'b0;
      drain_landed <= 1'b0;
    end else begin
      read_issued  <= ~sweep_valid & (drain_read | pass_read);
      drain_issued <= ~sweep_valid & drain_read;
      drain_landed <= drain_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= {tdi1_a_dout, tdi0_a_dout};
    end
  end

  // pixel address delayed to meet the counts
  logic       pixel_valid [1:2];
  logic [8:0] pixel_addr [1:2];
  logic       pixel_row0 [1:2];
  logic       pixel_first [1:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid[1] <= 1'b0;
      pixel_valid[2] <= 1'b0;
    end else if (datapath_clear) begin
      pixel_valid[1] <= 1'b0;
      pixel_valid[2] <= 1'b0;
    end else begin
      pixel_valid[1] <= lookahead_valid;
      pixel_valid[2] <= pixel_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (lookahead_valid) begin
      pixel_addr[1]  <= {lookahead_slot, lookahead_column};
      pixel_row0[1]  <= (lookahead_row == 3'd0);
      pixel_first[1] <= (lookahead_column == 6'd0) & (lookahead_row == 3'd7);
    end
    if (pixel_valid[1]) begin
      pixel_addr[2]  <= pixel_addr[1];
      pixel_row0[2]  <= pixel_row0[1];
      pixel_first[2] <= pixel_first[1];
    end
  end

  // saturating add, row 0 starts its slot afresh
  logic [63:0] sum_next;

  for (genvar b = 0; b < 4; b++) begin : g_bin
    logic [16:0] bin_sum;

    assign bin_sum = {1'b0, corrected_counts[16*b +: 16]} + {1'b0, read_data[16*b +: 16]};

    always_comb begin
      if (pixel_row0[2]) begin
        sum_next[16*b +: 16] = corrected_counts[16*b +: 16];
      end else if (bin_sum[16]) begin
        sum_next[16*b +: 16] = 16'hFFFF;
      end else begin
        sum_next[16*b +: 16] = bin_sum[15:0];
      end
    end
  end

  // write-back on port B
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= '0;
    end else if (datapath_clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= corrected_valid & pixel_valid[2];
      if (corrected_valid) begin
        write_addr <= pixel_addr[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corrected_valid) begin
      write_data <= sum_next;
    end
  end

  always_comb begin
    tdi_b_men = sweep_valid | write_valid;
    tdi_b_wen = sweep_valid | write_valid;
    if (sweep_valid) begin
      tdi_b_addr = {1'b1, sweep_addr};
      tdi0_b_din = '0;
      tdi1_b_din = '0;
    end else begin
      tdi_b_addr = write_addr;
      tdi0_b_din = write_data[31:0];
      tdi1_b_din = write_data[63:32];
    end
  end

  // holding register, one column of four words for the output
  logic [63:0] hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (datapath_clear) begin
      hold <= '0;
    end else if (corrected_valid & pixel_first[2]) begin
      hold <= sum_next;
    end else if (drain_landed) begin
      hold <= read_data;
    end else if (count_take) begin
      hold <= {16'h0000, hold[63:16]};
    end
  end

  assign count_word   = hold[15:0];
  assign drain_active = drain_running | drain_issued | drain_landed;

endmodule
