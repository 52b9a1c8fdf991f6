// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released_n;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released_n)
  );

  // scan takes the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : released_n;

endmodule
