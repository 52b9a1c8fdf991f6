// Status counter: 16 bits, saturating at 0xFFFF, cleared by command
module status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (increment != '0) begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
