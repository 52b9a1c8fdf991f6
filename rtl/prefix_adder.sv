// Kogge-Stone adder, carry out dropped
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_combine
        assign generate_bits[level+1][i]  = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-DISTANCE]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-DISTANCE];
      end else begin : g_keep
        assign generate_bits[level+1][i]  = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
