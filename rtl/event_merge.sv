// Event merge: FIFO pop, calibration requests, fine-time order, time reference
//
// A FIFO entry is taken into the entry register, where its two words are sorted into
// configuration words, bad events, lost events and accepted events. Accepted events of both
// lanes request calibration in that cycle. An entry with two accepted events holds the pop for
// one cycle, so that after the calibration latency they leave one a cycle, the earlier fine time
// first. The time reference follows the FIFO head, delayed so that it is never ahead of an event
// still behind it in this pipeline. It runs on its own clock, so that the rest can stop between
// events while the window still holds entries.
module event_merge #(
  parameter int CALIB_LATENCY = 3
) (
  input  logic        clk,
  input  logic        reference_clk,
  input  logic        rst_n,
  input  logic        clear,

  // lane_fifo head, shown while fifo_empty is low and removed at the edge that ends a cycle
  // with fifo_pop high; entry = {lane_cycle[12:0], l0_valid, l0_config, l0_word[19:0],
  // l1_valid, l1_config, l1_word[19:0]}
  input  logic        fifo_empty,
  input  logic [56:0] fifo_entry,
  output logic        fifo_pop,

  // lane cycle count seen by the core, binary (synchronized and Gray-decoded by lane_fifo)
  input  logic [12:0] lane_time_sync,

  // event path gating
  input  logic        event_enable,
  input  logic        sweep_active,
  input  logic        bist_active,
  input  logic        path_stopped,

  // calib requests, one cycle after the pop; energy returns CALIB_LATENCY cycles later
  output logic        cal0_req_valid,
  output logic [7:0]  cal0_req_pixel,
  output logic [7:0]  cal0_req_energy,
  input  logic [11:0] cal0_energy,
  output logic        cal1_req_valid,
  output logic [7:0]  cal1_req_pixel,
  output logic [7:0]  cal1_req_energy,
  input  logic [11:0] cal1_energy,

  // lane 0 configuration words to cfg_regs, one cycle after the pop
  output logic        cfg_word_valid,
  output logic [19:0] cfg_word,

  // status pulses per lane, one cycle after the pop
  output logic        cfg_lane1_error,
  output logic [1:0]  event_accepted,
  output logic [1:0]  event_lost,
  output logic [1:0]  event_bad,

  // to coinc_window, registered, CALIB_LATENCY + 2 cycles after the pop
  output logic        ev_valid,
  output logic [5:0]  ev_col,
  output logic [2:0]  ev_row,
  output logic [11:0] ev_energy,
  output logic [15:0] ev_time,
  output logic [15:0] ref_time,

  // ev_valid one cycle ahead, for the window's clock gate
  output logic        ev_pending,

  // an entry or event anywhere between the pop and ev_valid
  output logic        busy,

  // an entry or event that still moves at the edge ending the next cycle, for the clock gate
  output logic        busy_ahead
);

  localparam int REFERENCE_DELAY = CALIB_LATENCY + 3;

  // entry register
  logic        entry_valid;
  logic        entry_cleared;
  logic [12:0] entry_cycle;
  logic [1:0]  word_valid;
  logic [1:0]  word_config;
  logic [19:0] word [2];

  // An entry in the register during a clear, or popped in that cycle, is counted as lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= 1'b0;
      entry_cleared <= 1'b0;
    end else begin
      entry_valid   <= fifo_pop;
      entry_cleared <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      entry_cycle    <= fifo_entry[56:44];
      word_valid[0]  <= fifo_entry[43];
      word_config[0] <= fifo_entry[42];
      word[0]        <= fifo_entry[41:22];
      word_valid[1]  <= fifo_entry[21];
      word_config[1] <= fifo_entry[20];
      word[1]        <= fifo_entry[19:0];
    end
  end

  // sort the words
  logic       blocked;
  logic [1:0] is_event;
  logic [1:0] in_lane;

  assign blocked = !event_enable || sweep_active || bist_active || path_stopped || clear || entry_cleared;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      is_event[l]       = entry_valid && word_valid[l] && !word_config[l];
      in_lane[l]        = (word[l][19] == l[0]);
      event_bad[l]      = is_event[l] && !in_lane[l];
      event_lost[l]     = is_event[l] && in_lane[l] && blocked;
      event_accepted[l] = is_event[l] && in_lane[l] && !blocked;
    end
  end

  assign cfg_word_valid  = entry_valid && word_valid[0] && word_config[0];
  assign cfg_word        = word[0];
  assign cfg_lane1_error = entry_valid && word_valid[1] && word_config[1];

  assign fifo_pop = !fifo_empty && !(&event_accepted);

  // calibration requests
  assign cal0_req_valid  = event_accepted[0];
  assign cal0_req_pixel  = {word[0][18:14], word[0][13:11]};
  assign cal0_req_energy = word[0][10:3];
  assign cal1_req_valid  = event_accepted[1];
  assign cal1_req_pixel  = {word[1][18:14], word[1][13:11]};
  assign cal1_req_energy = word[1][10:3];

  // events wait for their energies
  logic [1:0]  wait_valid [CALIB_LATENCY];
  logic        wait_lane1_first [CALIB_LATENCY];
  logic [12:0] wait_cycle [CALIB_LATENCY];
  logic [11:0] wait_position [CALIB_LATENCY][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < CALIB_LATENCY; s++) begin
        wait_valid[s] <= '0;
      end
    end else if (clear) begin
      for (int s = 0; s < CALIB_LATENCY; s++) begin
        wait_valid[s] <= '0;
      end
    end else begin
      wait_valid[0] <= event_accepted;
      for (int s = 1; s < CALIB_LATENCY; s++) begin
        wait_valid[s] <= wait_valid[s-1];
      end
    end
  end

  // Position is {column, row, fine time}. Each stage loads only behind an event, so that
  // synthesis can gate it.
  always_ff @(posedge clk) begin
    if (|event_accepted) begin
      wait_lane1_first[0] <= word[1][2:0] < word[0][2:0];
      wait_cycle[0]       <= entry_cycle;
      wait_position[0][0] <= {word[0][19:11], word[0][2:0]};
      wait_position[0][1] <= {word[1][19:11], word[1][2:0]};
    end
    for (int s = 1; s < CALIB_LATENCY; s++) begin
      if (|wait_valid[s-1]) begin
        wait_lane1_first[s] <= wait_lane1_first[s-1];
        wait_cycle[s]       <= wait_cycle[s-1];
        wait_position[s][0] <= wait_position[s-1][0];
        wait_position[s][1] <= wait_position[s-1][1];
      end
    end
  end

  // first event out now, second one cycle later
  localparam int LAST = CALIB_LATENCY - 1;

  logic [1:0]  ready;
  logic        first_lane;
  logic        second_valid;
  logic [11:0] ready_energy [2];
  logic        held_valid;
  logic [11:0] held_position;
  logic [11:0] held_energy;
  logic [12:0] held_cycle;

  assign ready           = wait_valid[LAST];
  assign ready_energy[0] = cal0_energy;
  assign ready_energy[1] = cal1_energy;
  assign first_lane      = ready[1] && (!ready[0] || wait_lane1_first[LAST]);
  assign second_valid    = &ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ev_valid   <= 1'b0;
    end else if (clear) begin
      held_valid <= 1'b0;
      ev_valid   <= 1'b0;
    end else begin
      held_valid <= second_valid;
      ev_valid   <= (|ready) || held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      held_position <= wait_position[LAST][!first_lane];
      held_energy   <= ready_energy[!first_lane];
      held_cycle    <= wait_cycle[LAST];
    end
    if (|ready) begin
      {ev_col, ev_row} <= wait_position[LAST][first_lane][11:3];
      ev_energy        <= ready_energy[first_lane];
      ev_time          <= {wait_cycle[LAST], wait_position[LAST][first_lane][2:0]};
    end else if (held_valid) begin
      {ev_col, ev_row} <= held_position[11:3];
      ev_energy        <= held_energy;
      ev_time          <= {held_cycle, held_position[2:0]};
    end
  end

  // The time reference is sampled at the pop and delayed three cycles beyond the calibration, so
  // it reaches the window with the second event of the entry that was the head at the time.
  // A stage loads only when its input differs from it, which leaves every stage with the value
  // that a plain shift would give, while the lane time moves once in about 2.3 cycles.
  logic [12:0] reference_sample;
  logic [12:0] reference_cycle [REFERENCE_DELAY];

  assign reference_sample = fifo_empty ? lane_time_sync - 13'd2 : fifo_entry[56:44];

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < REFERENCE_DELAY; s++) begin
        reference_cycle[s] <= '0;
      end
    end else begin
      if (reference_sample != reference_cycle[0]) begin
        reference_cycle[0] <= reference_sample;
      end
      for (int s = 1; s < REFERENCE_DELAY; s++) begin
        if (reference_cycle[s-1] != reference_cycle[s]) begin
          reference_cycle[s] <= reference_cycle[s-1];
        end
      end
    end
  end

  assign ref_time = {reference_cycle[REFERENCE_DELAY-1], 3'b000};

  assign ev_pending = ((|ready) || held_valid) && !clear;

  always_comb begin
    busy = entry_valid || held_valid || ev_valid;
    for (int s = 0; s < CALIB_LATENCY; s++) begin
      busy = busy || (|wait_valid[s]);
    end
  end

  // ev_valid is set only behind a ready or held event, which already opens the clock for the
  // cycle in which ev_valid falls, so it is left out here.
  always_comb begin
    busy_ahead = entry_valid || held_valid;
    for (int s = 0; s < CALIB_LATENCY; s++) begin
      busy_ahead = busy_ahead || (|wait_valid[s]);
    end
  end

endmodule
