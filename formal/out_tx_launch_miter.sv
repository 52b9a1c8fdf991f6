// Miter for the mutant that inverts the core clock at the test input of the output lane's launch
// clock mux (out_tx_mutant is a copy of out_tx that scripts/mutant_proofs.py makes from the RTL).
// Both copies take the same inputs; the core clock moves freely. test_mode may change only in a
// step in which rst_n is low, as the specification's pin table states. The proof asserts that
// every output is equal in every step, and strengthens the induction with the reason. In
// functional mode both copies launch on the same clock, so their lanes are equal. In test mode
// the copies launch the two halves of a word on opposite core clock edges, so the lane's data
// bits differ, but out_data then carries scan_out and out_frame is word_framed in either half.
// test_mode can only change while rst_n clears the launch flops of both copies.
module out_tx_launch_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  chip_id,
  input  logic        datapath_clear,
  input  logic        line_start,
  input  logic [8:0]  header_line,
  input  logic        header_incomplete,
  input  logic        readback_hold,
  input  logic [15:0] count_word,
  input  logic        readback_valid,
  input  logic [9:0]  readback_address,
  input  logic [15:0] readback_data,
  input  logic [7:0]  scan_out
);
  logic [14:0] out_a;
  logic [14:0] out_b;

  out_tx a (
    .clk, .rst_n, .test_mode, .chip_id, .datapath_clear, .line_start, .header_line,
    .header_incomplete, .readback_hold, .count_word, .readback_valid, .readback_address,
    .readback_data, .scan_out,
    .out_phase (out_a[1:0]), .count_take (out_a[2]), .readback_take (out_a[3]),
    .packet_active (out_a[4]), .out_clk (out_a[5]), .out_frame (out_a[6]), .out_data (out_a[14:7])
  );

  out_tx_mutant b (
    .clk, .rst_n, .test_mode, .chip_id, .datapath_clear, .line_start, .header_line,
    .header_incomplete, .readback_hold, .count_word, .readback_valid, .readback_address,
    .readback_data, .scan_out,
    .out_phase (out_b[1:0]), .count_take (out_b[2]), .readback_take (out_b[3]),
    .packet_active (out_b[4]), .out_clk (out_b[5]), .out_frame (out_b[6]), .out_data (out_b[14:7])
  );

  // A latch open while rst_n is low holds test_mode for the run. A register on a (* gclk *) step
  // clock can't be used, because read_slang leaves that clock undriven and the flow ties it to 0.
  logic test_mode_reset;

  always_latch begin
    if (!rst_n) begin
      test_mode_reset = test_mode;
    end
  end

  always_comb begin
    if (rst_n) begin
      assume (test_mode == test_mode_reset);  // STATIC_TEST_MODE
    end
  end

  always_comb begin
    assert (out_a == out_b);  // OUTPUTS_EQUAL
  end

  // induction strengthening, left out of the bad-input runs
  always_comb begin
    assert (a.half_toggle == b.half_toggle);
    assert (a.out_clk_div == b.out_clk_div);
    assert (a.crc_restart == b.crc_restart);
    assert (a.crc == b.crc);
    assert (a.line_active == b.line_active);
    assert (a.word_index == b.word_index);
    assert (a.readback_active == b.readback_active);
    assert (a.readback_index == b.readback_index);
    assert (a.readback_value == b.readback_value);
    assert (a.word == b.word);
    assert (a.word_framed == b.word_framed);
    assert (a.word_is_data == b.word_is_data);
    assert (a.launch_div == b.launch_div);
    if (!test_mode) begin
      assert ((a.launch_high ^ a.launch_low) == (b.launch_high ^ b.launch_low));
    end
  end
endmodule
