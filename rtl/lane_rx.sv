// Lane receiver: DDR capture beside the pads and word assembly
//
// The lane sends bits 19:10 and the valid bit after the rising edge of its clock and bits 9:0
// and the configuration bit after the falling edge, so the falling edge captures the upper half
// and the next rising edge the lower half. That rising edge also registers the whole word with
// both flags, and every output changes on the rising edge only.
module lane_rx (
  input  logic        clk,
  input  logic        rst_n,

  // pads, double data rate
  input  logic [9:0]  data,
  input  logic        ctl,

  // word of the previous lane cycle, registered on the rising edge
  output logic [19:0] word,
  output logic        word_valid,
  output logic        word_config
);

  logic [9:0] high_half;
  logic       valid_bit;

  // upper half on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
      valid_bit <= 1'b0;
    end else begin
      high_half <= data;
      valid_bit <= ctl;
    end
  end

  // lower half and the word on the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word        <= '0;
      word_valid  <= 1'b0;
      word_config <= 1'b0;
    end else begin
      word_valid  <= valid_bit;
      word_config <= ctl;
      if (valid_bit) begin
        word <= {high_half, data};
      end
    end
  end

endmodule
