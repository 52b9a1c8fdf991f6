// Charge-sharing coincidence window
//
// The window keeps up to WINDOW_DEPTH + WINDOW_EXTRA entries in arrival order as a compacting
// queue, entry 0 the oldest. WINDOW_DEPTH sets the longest coincidence time (4 x WINDOW_DEPTH
// units of 2.5 ns); the extra entries hold the hits that the lag of the time reference keeps in
// the window at that time, so that a full window needs more than the two lanes can carry. An arriving event is compared with every entry at once, one cycle before it is
// used, and then merges into the oldest matching entry or is appended at the young end. In the
// same cycle at most one entry leaves for the binner: the oldest one that has expired against
// the time reference, or entry 0 when the window is full and the unmatched event needs its place.
// The expiry bits run on their own clock while entries are held, so that the main clock is needed
// only in the cycles in which an event arrives, an entry leaves or the window is cleared.
module coinc_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        expiry_clk,
  input  logic        rst_n,
  input  logic        clear,

  // COINC_TIME, already limited to 10 .. 4 x WINDOW_DEPTH
  input  logic [6:0]  coinc_time,

  // lane reset: every entry expires, one a cycle; no event arrives while it is high
  input  logic        flush,

  // event and reference from event_merge flops, one a cycle, compared as they arrive and registered
  input  logic        ev_valid,
  input  logic [5:0]  ev_col,
  input  logic [2:0]  ev_row,
  input  logic [11:0] ev_energy,
  input  logic [15:0] ev_time,
  input  logic [15:0] ref_time,

  // hit to binner, registered, one cycle after the decision
  output logic        hit_valid,
  output logic [5:0]  hit_col,
  output logic [2:0]  hit_row,
  output logic [11:0] hit_energy,

  // pulse for WINDOW_FULL, in the hit's cycle
  output logic        window_full_forced,

  // hit_valid one cycle ahead, for the binner's clock gate
  output logic        hit_pending,

  // an entry may be expired in the next cycle, for this unit's clock gate
  output logic        expiry_ahead,

  // entries or an event held; with busy low both clocks may stop while ev_valid and clear are low
  output logic        busy
);

  // At the longest coincidence time, 4 x WINDOW_DEPTH units or WINDOW_DEPTH / 2 lane cycles, an
  // entry stays until the reference that its expiry bit holds is more than that past it. When the
  // first event of lane cycle k arrives, that reference is at least lane cycle k - 2 (the FIFO
  // was empty at its sample and the synchronized count, less 2, was at least k), so the entries
  // of lane cycles k - 2 - WINDOW_DEPTH / 2 to k - 1 are all still live: two hits each in
  // WINDOW_DEPTH / 2 + 2 lane cycles, plus the arriving one, WINDOW_DEPTH + 5 places.
  localparam int WINDOW_EXTRA = 5;
  localparam int DEPTH = WINDOW_DEPTH + WINDOW_EXTRA;

  // incoming event register
  logic        event_valid;
  logic [5:0]  event_col;
  logic [2:0]  event_row;
  logic [11:0] event_energy;
  logic [15:0] event_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      event_col    <= ev_col;
      event_row    <= ev_row;
      event_energy <= ev_energy;
      event_time   <= ev_time;
    end
  end

  // entries
  // Packed, so that synthesis keeps them as registers named after each entry.
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][5:0]   entry_col;
  logic [DEPTH-1:0][2:0]   entry_row;
  logic [DEPTH-1:0][11:0]  entry_energy;
  logic [DEPTH-1:0][15:0]  entry_time;
  logic [DEPTH-1:0]        entry_near;
  logic [DEPTH-1:0]        entry_old;

  // The arriving event and reference are compared one cycle early, with the entries as they
  // stand and with the event still in the input register. Whichever of these fills each place
  // next is chosen below by the same selects as the entry fields, so the compare stays out of
  // the loop. Place DEPTH stands for the event in the input register.
  logic [6:0]       arriving_col_minus;
  logic [6:0]       arriving_col_plus;
  logic [3:0]       arriving_row_minus;
  logic [3:0]       arriving_row_plus;
  logic [15:0]      arriving_window_start;
  logic [15:0]      arriving_expiry_limit;
  logic [5:0]       place_col  [DEPTH+1];
  logic [2:0]       place_row  [DEPTH+1];
  logic [15:0]      place_time [DEPTH+1];
  logic [DEPTH:0]   arriving_near;
  logic [DEPTH:0]   arriving_old;

  // The neighbor columns and rows are one bit wider, so that column 0 minus one and column 63
  // plus one never equal a real column and need no edge flags.
  assign arriving_col_minus    = {1'b0, ev_col} - 7'd1;
  assign arriving_col_plus     = {1'b0, ev_col} + 7'd1;
  assign arriving_row_minus    = {1'b0, ev_row} - 4'd1;
  assign arriving_row_plus     = {1'b0, ev_row} + 4'd1;
  assign arriving_window_start = ev_time - {9'd0, coinc_time};
  assign arriving_expiry_limit = ref_time - {9'd0, coinc_time} - 16'd1;

  // (t_event - t_entry) mod 2^16 <= COINC_TIME is split into two half-range compares, each
  // a single carry chain: the entry is not after the event and not before the window start.
  // Expiry reads the difference to the reference as signed, since entries can be younger
  // than the reference: an entry leaves when (R - t_entry) mod 2^16 lies in
  // COINC_TIME + 1 .. COINC_TIME + 32768. A flush marks every place as expired here, a cycle
  // ahead like the compare, so that it adds nothing to the loop.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      place_col[i]  = entry_col[i];
      place_row[i]  = entry_row[i];
      place_time[i] = entry_time[i];
    end
    place_col[DEPTH]  = event_col;
    place_row[DEPTH]  = event_row;
    place_time[DEPTH] = event_time;

    for (int i = 0; i <= DEPTH; i++) begin
      logic col_near;
      logic row_near;
      logic same_pixel;
      logic not_after;
      logic not_before;

      col_near   = (place_col[i] == ev_col)
                || ({1'b0, place_col[i]} == arriving_col_minus)
                || ({1'b0, place_col[i]} == arriving_col_plus);
      row_near   = (place_row[i] == ev_row)
                || ({1'b0, place_row[i]} == arriving_row_minus)
                || ({1'b0, place_row[i]} == arriving_row_plus);
      same_pixel = (place_col[i] == ev_col) && (place_row[i] == ev_row);
      not_after  = 16'(ev_time - place_time[i]) < 16'h8000;
      not_before = 16'(place_time[i] - arriving_window_start) < 16'h8000;

      arriving_near[i] = col_near && row_near && !same_pixel && not_after && not_before;
      arriving_old[i]  = flush || 16'(arriving_expiry_limit - place_time[i]) < 16'h8000;
    end
  end

  // match, expiry and merge
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] expired;
  logic [DEPTH-1:0] takeover;
  logic [11:0]      merged_energy [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [12:0] energy_sum;

      match[i]   = entry_valid[i] && event_valid && entry_near[i];
      expired[i] = entry_valid[i] && entry_old[i];

      energy_sum       = {1'b0, entry_energy[i]} + {1'b0, event_energy};
      merged_energy[i] = energy_sum[12] ? 12'hFFF : energy_sum[11:0];
      takeover[i]      = event_energy > entry_energy[i];
    end
  end

  // oldest match and oldest expired entry
  logic [DEPTH-1:0] match_below;
  logic [DEPTH-1:0] expired_below;
  logic [DEPTH-1:0] merge_select;
  logic [DEPTH-1:0] expire_select;
  logic [DEPTH-1:0] expired_at_or_below;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match_below[i]   = |(match & ((DEPTH'(1) << i) - DEPTH'(1)));
      expired_below[i] = |(expired & ((DEPTH'(1) << i) - DEPTH'(1)));
    end
  end

  assign merge_select        = match & ~match_below;
  assign expire_select       = expired & ~expired_below;
  assign expired_at_or_below = expired | expired_below;

  // leave and allocate
  logic             any_match;
  logic             any_expired;
  logic             allocate;
  logic             forced;
  logic             leave;
  logic [DEPTH-1:0] leave_select;
  logic [DEPTH:0]   first_empty;
  logic [DEPTH-1:0] shift;

  assign any_match    = |match;
  assign any_expired  = |expired;
  assign allocate     = event_valid && !any_match;
  assign forced       = allocate && entry_valid[DEPTH-1] && !any_expired;
  assign leave        = any_expired || forced;
  assign leave_select = forced ? DEPTH'(1) : expire_select;
  assign first_empty  = {1'b1, ~entry_valid} & {entry_valid, 1'b1};
  assign shift        = (expired_at_or_below | {DEPTH{forced}}) & (entry_valid | first_empty[DEPTH-1:0]);

  // Every empty place may take the event's fields, since only the valid bits say which
  // place holds it. That keeps the late match result off the load selection.
  logic [DEPTH:0] stay_valid;
  logic [5:0]     stay_col    [DEPTH+1];
  logic [2:0]     stay_row    [DEPTH+1];
  logic [11:0]    stay_energy [DEPTH+1];
  logic [15:0]    stay_time   [DEPTH+1];
  logic [DEPTH:0] stay_near;
  logic [DEPTH:0] stay_old;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stay_valid[i] = entry_valid[i] || (first_empty[i] && allocate);
      if (first_empty[i] || (merge_select[i] && takeover[i])) begin
        stay_col[i]  = event_col;
        stay_row[i]  = event_row;
        stay_time[i] = event_time;
        stay_near[i] = arriving_near[DEPTH];
        stay_old[i]  = arriving_old[DEPTH];
      end else begin
        stay_col[i]  = entry_col[i];
        stay_row[i]  = entry_row[i];
        stay_time[i] = entry_time[i];
        stay_near[i] = arriving_near[i];
        stay_old[i]  = arriving_old[i];
      end
      if (first_empty[i]) begin
        stay_energy[i] = event_energy;
      end else if (merge_select[i]) begin
        stay_energy[i] = merged_energy[i];
      end else begin
        stay_energy[i] = entry_energy[i];
      end
    end
    stay_valid[DEPTH]  = first_empty[DEPTH] && allocate;
    stay_col[DEPTH]    = event_col;
    stay_row[DEPTH]    = event_row;
    stay_energy[DEPTH] = event_energy;
    stay_time[DEPTH]   = event_time;
    stay_near[DEPTH]   = arriving_near[DEPTH];
    stay_old[DEPTH]    = arriving_old[DEPTH];
  end

  // compact
  logic [DEPTH-1:0] next_valid;
  logic [5:0]       next_col    [DEPTH];
  logic [2:0]       next_row    [DEPTH];
  logic [11:0]      next_energy [DEPTH];
  logic [15:0]      next_time   [DEPTH];
  logic [DEPTH-1:0] next_near;
  logic [DEPTH-1:0] next_old;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift[i]) begin
        next_valid[i]  = stay_valid[i+1];
        next_col[i]    = stay_col[i+1];
        next_row[i]    = stay_row[i+1];
        next_energy[i] = stay_energy[i+1];
        next_time[i]   = stay_time[i+1];
        next_near[i]   = stay_near[i+1];
        next_old[i]    = stay_old[i+1];
      end else begin
        next_valid[i]  = stay_valid[i];
        next_col[i]    = stay_col[i];
        next_row[i]    = stay_row[i];
        next_energy[i] = stay_energy[i];
        next_time[i]   = stay_time[i];
        next_near[i]   = stay_near[i];
        next_old[i]    = stay_old[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  // An entry keeps its fields unless it shifts, takes a new event or merges one, so only
  // those cycles write it. Places that stay empty keep stale fields, which no valid bit selects.
  logic [DEPTH-1:0] position_write;
  logic [DEPTH-1:0] energy_write;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      energy_write[i]   = shift[i] || (first_empty[i] && allocate) || merge_select[i];
      position_write[i] = shift[i] || (first_empty[i] && allocate) || (merge_select[i] && takeover[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (position_write[i]) begin
        entry_col[i]  <= next_col[i];
        entry_row[i]  <= next_row[i];
        entry_time[i] <= next_time[i];
      end
      if (energy_write[i]) begin
        entry_energy[i] <= next_energy[i];
      end
    end
    entry_near <= next_near;
  end

  // The expiry bits follow the reference in every cycle that entries are held, also while the
  // main clock is stopped. Every select is then at rest, so each entry keeps its own bit.
  always_ff @(posedge expiry_clk) begin
    entry_old <= next_old;
  end

  // An entry that is valid and old in the next cycle comes from one of these places, so this
  // opens the main clock in time for its leaving.
  assign expiry_ahead = (|(entry_valid & arriving_old[DEPTH-1:0])) || (event_valid && arriving_old[DEPTH]);

  // leaving entry to the binner
  logic [5:0]  leave_col;
  logic [2:0]  leave_row;
  logic [11:0] leave_energy;

  always_comb begin
    leave_col    = '0;
    leave_row    = '0;
    leave_energy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leave_col    = leave_col    | ({6{leave_select[i]}}  & entry_col[i]);
      leave_row    = leave_row    | ({3{leave_select[i]}}  & entry_row[i]);
      leave_energy = leave_energy | ({12{leave_select[i]}} & entry_energy[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid          <= 1'b0;
      window_full_forced <= 1'b0;
    end else begin
      hit_valid          <= leave && !clear;
      window_full_forced <= forced && !clear;
    end
  end

  assign hit_pending = leave && !clear;

  assign busy = event_valid || (|entry_valid) || hit_valid || window_full_forced;

  always_ff @(posedge clk) begin
    if (leave) begin
      hit_col    <= leave_col;
      hit_row    <= leave_row;
      hit_energy <= leave_energy;
    end
  end

endmodule
