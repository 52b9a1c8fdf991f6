// Miter for the mutant that holds the energy write enable of window entry 3 open
// (coinc_window_mutant is a copy of coinc_window that scripts/mutant_proofs.py makes from the RTL).
// Both copies take the same inputs and both clocks move freely. The proof asserts that every
// output is equal in every step, and strengthens the induction with the reason: the copies differ
// at most in the energy of places that hold no entry, and the valid places form a prefix from
// entry 0, so that no select ever reads a stale energy.
module coinc_window_energy_miter (
  input  logic        clk,
  input  logic        expiry_clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [6:0]  coinc_time,
  input  logic        flush,
  input  logic        ev_valid,
  input  logic [5:0]  ev_col,
  input  logic [2:0]  ev_row,
  input  logic [11:0] ev_energy,
  input  logic [15:0] ev_time,
  input  logic [15:0] ref_time
);
  logic [25:0] out_a;
  logic [25:0] out_b;

  coinc_window a (
    .clk, .expiry_clk, .rst_n, .clear, .coinc_time, .flush, .ev_valid, .ev_col, .ev_row,
    .ev_energy, .ev_time, .ref_time,
    .hit_valid (out_a[0]), .hit_col (out_a[6:1]), .hit_row (out_a[9:7]),
    .hit_energy (out_a[21:10]), .window_full_forced (out_a[22]), .hit_pending (out_a[23]),
    .expiry_ahead (out_a[24]), .busy (out_a[25])
  );

  coinc_window_mutant b (
    .clk, .expiry_clk, .rst_n, .clear, .coinc_time, .flush, .ev_valid, .ev_col, .ev_row,
    .ev_energy, .ev_time, .ref_time,
    .hit_valid (out_b[0]), .hit_col (out_b[6:1]), .hit_row (out_b[9:7]),
    .hit_energy (out_b[21:10]), .window_full_forced (out_b[22]), .hit_pending (out_b[23]),
    .expiry_ahead (out_b[24]), .busy (out_b[25])
  );

  always_comb begin
    assert (out_a == out_b);  // OUTPUTS_EQUAL
  end

  // induction strengthening, left out of the bad-input runs
  always_comb begin
    assert (a.entry_valid == b.entry_valid);
    assert ((a.entry_valid & (a.entry_valid + 8'd1)) == 8'd0);
    assert (a.event_valid == b.event_valid);
    assert (a.event_col == b.event_col);
    assert (a.event_row == b.event_row);
    assert (a.event_energy == b.event_energy);
    assert (a.event_time == b.event_time);
    assert (a.entry_col == b.entry_col);
    assert (a.entry_row == b.entry_row);
    assert (a.entry_time == b.entry_time);
    assert (a.entry_near == b.entry_near);
    assert (a.entry_old == b.entry_old);
    assert (a.hit_col == b.hit_col);
    assert (a.hit_row == b.hit_row);
    assert (a.hit_energy == b.hit_energy);
    for (int i = 0; i < 8; i++) begin
      assert (!a.entry_valid[i] || (a.entry_energy[i] == b.entry_energy[i]));
    end
  end
endmodule
