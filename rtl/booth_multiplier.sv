// Unsigned multiplier: radix-4 Booth rows, carry-save tree, one carry-propagate add
module booth_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH;
  localparam int DIGITS = B_WIDTH / 2 + 1;
  localparam int ROWS   = DIGITS + 1;

  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int rows = ROWS;
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  // Each row carries an inverted sign bit instead of a sign extension, and this
  // constant takes back the 2^(A_WIDTH+1) that every inverted bit adds.
  function automatic logic [WIDTH-1:0] sign_compensation();
    logic [WIDTH-1:0] sum = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (A_WIDTH + 1 + 2 * j < WIDTH) begin
        sum = sum + (WIDTH'(1) << (A_WIDTH + 1 + 2 * j));
      end
    end
    return -sum;
  endfunction

  localparam int LEVELS = tree_levels();

  // the negative-digit bits share the compensation row, so they must lie below it
  if (B_WIDTH > A_WIDTH + 2) begin : g_width_check
    $error("booth_multiplier needs B_WIDTH <= A_WIDTH + 2");
  end

  logic [B_WIDTH+2:0] b_extended;
  logic [WIDTH-1:0]   negative_bits;
  logic [WIDTH-1:0]   tree [LEVELS+1][ROWS] /* verilator split_var */;

  assign b_extended = {2'b00, b, 1'b0};

  // partial product rows
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]         triplet;
    logic               one;
    logic               two;
    logic               negative;
    logic [A_WIDTH:0]   selected;
    logic [A_WIDTH+1:0] row;

    assign triplet  = b_extended[2*j +: 3];
    assign one      = triplet[1] ^ triplet[0];
    assign two      = (triplet == 3'b011) | (triplet == 3'b100);
    assign negative = triplet[2];
    assign selected = ({(A_WIDTH + 1){one}} & {1'b0, a}) | ({(A_WIDTH + 1){two}} & {a, 1'b0});
    assign row      = {~negative, selected ^ {(A_WIDTH + 1){negative}}};

    assign tree[0][j] = WIDTH'(row) << (2 * j);
  end

  always_comb begin
    negative_bits = '0;
    for (int j = 0; j < DIGITS; j++) begin
      negative_bits[2*j] = b_extended[2*j+2];
    end
  end

  assign tree[0][DIGITS] = sign_compensation() | negative_bits;

  // carry-save reduction, three rows into two per adder
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[level][3*g];
      assign y = tree[level][3*g+1];
      assign z = tree[level][3*g+2];

      assign tree[level+1][2*g]   = x ^ y ^ z;
      assign tree[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign tree[level+1][2*GROUPS+r-3*GROUPS] = tree[level][r];
    end
  end

  prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a   (tree[LEVELS][0]),
    .b   (tree[LEVELS][1]),
    .sum (product)
  );

endmodule
