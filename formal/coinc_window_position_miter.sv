// Miter for the mutant that holds the position write enable of a window entry open
//
// coinc_window_mutant is a copy of coinc_window (13 entries) made by scripts/mutant_proofs.py. In
// the copy, position_rewrite can open the position write of any entry in
// any cycle, which covers the stuck enable on whichever entry it sits. An extra write only reloads
// an empty place, or a valid entry with its own fields, so the copies differ at most in the
// position fields, near bits and expiry bits of places that hold no entry.
//
// The expiry bits are loaded on expiry_clk alone. A place that is allocated at a window clock edge
// with no expiry clock edge would keep an expiry bit worked out from its stale time, which differs
// between the copies. That never happens in the chip, where both clocks come from core_clk through
// latch-based gates and the expiry gate is open whenever the window gate is (busy covers
// hit_pending and expiry_ahead). The two clocks are therefore built here in the same way.
module coinc_window_position_miter (
  input  logic        core_clk,
  input  logic        window_enable,
  input  logic        expiry_enable,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [6:0]  coinc_time,
  input  logic        flush,
  input  logic        ev_valid,
  input  logic [5:0]  ev_col,
  input  logic [2:0]  ev_row,
  input  logic [11:0] ev_energy,
  input  logic [15:0] ev_time,
  input  logic [15:0] ref_time,
  input  logic [12:0] position_rewrite
);
  logic [25:0] out_a;
  logic [25:0] out_b;

  // gated clocks
  logic window_gate;
  logic expiry_gate;
  logic clk;
  logic expiry_clk;

  always_comb begin
    assume (!window_enable || expiry_enable);  // GATED_CLOCKS
  end

  always_latch begin
    if (!core_clk) begin
      window_gate = window_enable;
      expiry_gate = expiry_enable;
    end
  end

  assign clk        = core_clk && window_gate;
  assign expiry_clk = core_clk && expiry_gate;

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
    assert (!(a.hit_pending || a.expiry_ahead) || a.busy);
    assert (a.entry_valid == b.entry_valid);
    assert ((a.entry_valid & (a.entry_valid + 13'd1)) == 13'd0);
    assert (a.event_valid == b.event_valid);
    assert (a.event_col == b.event_col);
    assert (a.event_row == b.event_row);
    assert (a.event_energy == b.event_energy);
    assert (a.event_time == b.event_time);
    assert (a.entry_energy == b.entry_energy);
    assert (a.hit_col == b.hit_col);
    assert (a.hit_row == b.hit_row);
    assert (a.hit_energy == b.hit_energy);
    for (int i = 0; i < 13; i++) begin
      if (a.entry_valid[i]) begin
        assert (a.entry_col[i] == b.entry_col[i]);
        assert (a.entry_row[i] == b.entry_row[i]);
        assert (a.entry_time[i] == b.entry_time[i]);
        assert (a.entry_near[i] == b.entry_near[i]);
        assert (a.entry_old[i] == b.entry_old[i]);
      end
    end
  end
endmodule
