// Energy binner: highest bin whose lower edge the hit reaches, or a discard
module binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // THRESH0 .. THRESH3
  input  logic [11:0] thresh0,
  input  logic [11:0] thresh1,
  input  logic [11:0] thresh2,
  input  logic [11:0] thresh3,

  // hit from coinc_window
  input  logic        hit_valid,
  input  logic [5:0]  hit_col,
  input  logic [2:0]  hit_row,
  input  logic [11:0] hit_energy,

  // to bin_counter, registered, one cycle after the hit
  output logic        bin_valid,
  output logic [8:0]  bin_addr,
  output logic [1:0]  bin_index,

  // pulse for DISCARDED, registered with the bin outputs
  output logic        discarded
);

  logic [3:0] reached;
  logic [1:0] index;

  assign reached[0] = hit_energy >= thresh0;
  assign reached[1] = hit_energy >= thresh1;
  assign reached[2] = hit_energy >= thresh2;
  assign reached[3] = hit_energy >= thresh3;

  always_comb begin
    if (reached[3]) begin
      index = 2'd3;
    end else if (reached[2]) begin
      index = 2'd2;
    end else if (reached[1]) begin
      index = 2'd1;
    end else begin
      index = 2'd0;
    end
  end

  // Address and bin hold between hits, so the count macros' address pins stay quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      discarded <= 1'b0;
      bin_addr  <= '0;
      bin_index <= '0;
    end else begin
      bin_valid <= hit_valid && (|reached) && !clear;
      discarded <= hit_valid && !(|reached) && !clear;
      if (hit_valid) begin
        bin_addr  <= {hit_col, hit_row};
        bin_index <= index;
      end
    end
  end

endmodule
