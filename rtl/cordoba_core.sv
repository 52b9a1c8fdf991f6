// Cordoba-TDI core: units, macros, clocks and resets
//
// Two lane receivers on the lane clock feed the lane FIFO; from there the event path (merge,
// calibration, coincidence window, binner, bin counters) and the line path (line processor, TDI
// accumulator, output lane) run on the core clock. Every unit but the output lane sits behind a
// coarse clock gate whose enable is registered beside the gate one cycle before it is needed.
// The eight macros take their functional ports from the units and their BIST ports from a collar.
module cordoba_core #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       lane_clk,
  input  logic       lane0_ctl,
  input  logic [9:0] lane0_data,
  input  logic       lane1_ctl,
  input  logic [9:0] lane1_data,
  input  logic       line_trig,
  input  logic [3:0] chip_id,
  input  logic       test_mode,

  // scan ports, connected once the chains are stitched
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic       out_clk,
  output logic       out_frame,
  output logic [7:0] out_data
);

  // lane domain clock
  logic lane_domain_clk;

  clock_mux u_lane_clk_mux (
    .clk_functional (lane_clk),
    .clk_test       (core_clk),
    .select_test    (test_mode),
    .clk_out        (lane_domain_clk)
  );

  // resets
  logic core_rst_n;
  logic lane_rst_n;
  logic lane_reset_request;
  logic lane_reset_input_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // In test mode the lane reset comes from rst_n alone, so no scan flop drives a reset.
  assign lane_reset_input_n = rst_n && (test_mode || !lane_reset_request);

  reset_sync u_lane_rst (
    .clk       (lane_domain_clk),
    .rst_in_n  (lane_reset_input_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n)
  );

  // line trigger: a two-stage synchronizer, whose first stage sits at the pad, and a retiming
  // register for the edge detect in line_proc. The clock wake-up compares the synchronizer
  // output with the retiming register, so no stage ahead of the synchronizer output feeds logic.
  logic trigger_resolved;
  logic trigger_sync;

  sync_2ff u_trigger_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (line_trig),
    .q     (trigger_resolved)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_sync <= 1'b0;
    end else begin
      trigger_sync <= trigger_resolved;
    end
  end

  // chip ID straps
  // No reset: the straps are sampled in every core cycle, throughout rst_n as well, so the register
  // already holds them when the reset ends. Only these four flops see the pads, which keeps the
  // tester's shift-mode hold away from the packet compare and the status counters behind it.
  logic [3:0] chip_id_sampled;

  always_ff @(posedge core_clk) begin
    chip_id_sampled <= chip_id;
  end

  // interconnect
  logic [19:0] l0_word;
  logic        l0_valid;
  logic        l0_config;
  logic [19:0] l1_word;
  logic        l1_valid;
  logic        l1_config;

  logic        fifo_empty;
  logic [56:0] fifo_entry;
  logic        fifo_pop;
  logic [12:0] lane_time_sync;
  logic [1:0]  fifo_lost;
  logic        lane_in_reset;
  logic        fifo_pending;

  logic        event_enable;
  logic [6:0]  coinc_time;
  logic [11:0] thresh0;
  logic [11:0] thresh1;
  logic [11:0] thresh2;
  logic [11:0] thresh3;
  logic [15:0] dead_time;
  logic [15:0] scale;
  logic        datapath_clear;
  logic        clear_requested;
  logic        bist_start;
  logic        event_clear;
  logic        cfg_busy;

  logic        cal0_req_valid;
  logic [7:0]  cal0_req_pixel;
  logic [7:0]  cal0_req_energy;
  logic [11:0] cal0_energy;
  logic        cal1_req_valid;
  logic [7:0]  cal1_req_pixel;
  logic [7:0]  cal1_req_energy;
  logic [11:0] cal1_energy;
  logic        cal0_cfg_req;
  logic        cal1_cfg_req;
  logic        cal_cfg_write;
  logic        cal_cfg_half;
  logic [7:0]  cal_cfg_pixel;
  logic [15:0] cal_cfg_wdata;
  logic        cal0_cfg_ack;
  logic        cal1_cfg_ack;
  logic [15:0] cal0_cfg_rdata;
  logic [15:0] cal1_cfg_rdata;

  logic        cfg_word_valid;
  logic [19:0] cfg_word;
  logic        cfg_lane1_error;
  logic [1:0]  event_accepted;
  logic [1:0]  event_lost;
  logic [1:0]  event_bad;

  logic        merge_busy;
  logic        merge_busy_ahead;
  logic        window_flush;
  logic        ev_valid;
  logic [5:0]  ev_col;
  logic [2:0]  ev_row;
  logic [11:0] ev_energy;
  logic [15:0] ev_time;
  logic [15:0] ref_time;
  logic        ev_pending;

  logic        hit_valid;
  logic [5:0]  hit_col;
  logic [2:0]  hit_row;
  logic [11:0] hit_energy;
  logic        window_full_forced;
  logic        hit_pending;
  logic        expiry_ahead;
  logic        window_busy;

  logic        bin_valid;
  logic [8:0]  bin_addr;
  logic [1:0]  bin_index;
  logic        discarded;
  logic        saturation;
  logic        counter_busy;
  logic        counter_busy_ahead;

  logic [3:0]  line_status;
  logic [15:0] line_number;
  logic        ignored_trigger;
  logic        sweep_active;
  logic        sweep_valid;
  logic [7:0]  sweep_addr;
  logic        swap;
  logic        closed_rd_valid;
  logic [8:0]  closed_rd_addr;
  logic [63:0] closed_counts;
  logic [2:0]  pass_line;
  logic        lookahead_valid;
  logic [5:0]  lookahead_column;
  logic [2:0]  lookahead_row;
  logic        corrected_valid;
  logic [63:0] corrected_counts;
  logic        line_start;
  logic [8:0]  header_line;
  logic        header_incomplete;
  logic        readback_hold;
  logic        drain_active;
  logic        packet_active;
  logic [1:0]  out_phase;
  logic [15:0] count_word;
  logic        count_take;

  logic        readback_valid;
  logic [9:0]  readback_address;
  logic [15:0] readback_data;
  logic        readback_take;

  logic        bist_active;
  logic        path_stopped;
  logic [9:0]  bist_result;
  logic        bist_sweep_request;
  logic        bist_busy;
  logic        collar_clear;
  logic        collar_hold;
  logic        collar_bist_en;
  logic        collar_op_valid;
  logic        collar_op_write;
  logic        collar_op_port_b;
  logic        collar_op_both;
  logic [8:0]  collar_op_addr;
  logic        collar_op_data;
  logic [7:0]  collar_fail;

  // coarse clock gates
  localparam int GATE_MERGE     = 0;
  localparam int GATE_CAL0      = 1;
  localparam int GATE_CAL1      = 2;
  localparam int GATE_WINDOW    = 3;
  localparam int GATE_BINNER    = 4;
  localparam int GATE_COUNTER   = 5;
  localparam int GATE_LINE      = 6;
  localparam int GATE_TDI       = 7;
  localparam int GATE_CFG       = 8;
  localparam int GATE_BIST      = 9;
  localparam int GATE_REFERENCE = 10;
  localparam int GATE_EXPIRY    = 11;
  localparam int GATES          = 12;

  logic             event_control;
  logic             line_activity;
  logic [3:0]       line_linger;
  logic             line_need;
  logic             bist_need;
  logic             cal0_head_event;
  logic             cal1_head_event;
  logic             cal0_request_previous;
  logic             cal1_request_previous;
  logic [GATES-1:0] clock_need;
  logic [GATES-1:0] clock_enable;

  // Each event unit's enable looks one cycle ahead through the stage in front of it, so it
  // needs no linger. A configuration word or a command waiting in cfg_regs (a DATAPATH_CLEAR
  // held until the line packet ends, a calibration access) shows as event_control one cycle
  // before the clear or the calibration request arrives.
  assign event_control = cfg_word_valid || cfg_busy || datapath_clear;
  assign line_activity = (trigger_resolved != trigger_sync) || line_status[0] || drain_active
                      || sweep_active || cfg_word_valid || cfg_busy || datapath_clear || bist_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_linger <= '1;
    end else if (line_activity) begin
      line_linger <= '1;
    end else if (line_linger != '0) begin
      line_linger <= line_linger - 4'd1;
    end
  end

  assign line_need = line_activity || (line_linger != '0);
  assign bist_need = cfg_word_valid || cfg_busy || bist_start || bist_busy;

  // calibration requests one cycle ahead, from the FIFO head's event words
  assign cal0_head_event = !fifo_empty && fifo_entry[43] && !fifo_entry[42];
  assign cal1_head_event = !fifo_empty && fifo_entry[21] && !fifo_entry[20];

  // A request takes three calibration cycles, so the request is kept one cycle longer here.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cal0_request_previous <= 1'b0;
      cal1_request_previous <= 1'b0;
    end else begin
      cal0_request_previous <= cal0_req_valid;
      cal1_request_previous <= cal1_req_valid;
    end
  end

  // The time reference keeps running while the window holds entries, because the entries
  // expire against it. Once the window is empty, only an arriving event reads the reference,
  // and fifo_pending starts it in time for that. The window's expiry bits follow the reference
  // while entries are held. Its other registers change only when an event arrives or is held,
  // an entry leaves, or a clear comes.
  assign clock_need[GATE_MERGE]     = fifo_pending || !fifo_empty || merge_busy_ahead || event_control;
  assign clock_need[GATE_REFERENCE] = fifo_pending || !fifo_empty || merge_busy || window_busy || event_control;
  assign clock_need[GATE_CAL0]      = cal0_head_event || cal0_req_valid || cal0_request_previous || event_control;
  assign clock_need[GATE_CAL1]      = cal1_head_event || cal1_req_valid || cal1_request_previous || event_control;
  assign clock_need[GATE_WINDOW]    = ev_pending || ev_valid || hit_pending || expiry_ahead || event_control;
  assign clock_need[GATE_EXPIRY]    = ev_pending || ev_valid || window_busy || event_control;
  assign clock_need[GATE_BINNER]    = hit_pending || hit_valid || event_control;
  assign clock_need[GATE_COUNTER]   = hit_valid || bin_valid || counter_busy_ahead || line_need || event_control;
  assign clock_need[GATE_LINE]      = line_need;
  assign clock_need[GATE_TDI]       = line_need;
  assign clock_need[GATE_BIST]      = bist_need;

  // The configuration clock runs one cycle ahead of every status pulse it counts: merge
  // pulses follow a pop, fifo_lost follows fifo_pending, WINDOW_FULL and discards follow a
  // leaving hit, and saturation follows the counter's update stage.
  assign clock_need[GATE_CFG] = event_control || line_need || bist_need || readback_valid
                             || fifo_pending || !fifo_empty || hit_pending || hit_valid || counter_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_enable <= '1;
    end else begin
      clock_enable <= clock_need;
    end
  end

  logic merge_clk;
  logic reference_clk;
  logic cal0_clk;
  logic cal1_clk;
  logic window_clk;
  logic expiry_clk;
  logic binner_clk;
  logic counter_clk;
  logic line_clk;
  logic tdi_clk;
  logic cfg_clk;
  logic bist_clk;

  clock_gate u_gate_merge (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_MERGE]),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  clock_gate u_gate_reference (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_REFERENCE]),
    .test_enable (test_mode),
    .gated_clk   (reference_clk)
  );

  clock_gate u_gate_cal0 (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_CAL0]),
    .test_enable (test_mode),
    .gated_clk   (cal0_clk)
  );

  clock_gate u_gate_cal1 (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_CAL1]),
    .test_enable (test_mode),
    .gated_clk   (cal1_clk)
  );

  clock_gate u_gate_window (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_WINDOW]),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  clock_gate u_gate_expiry (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_EXPIRY]),
    .test_enable (test_mode),
    .gated_clk   (expiry_clk)
  );

  clock_gate u_gate_binner (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_BINNER]),
    .test_enable (test_mode),
    .gated_clk   (binner_clk)
  );

  clock_gate u_gate_counter (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_COUNTER]),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  clock_gate u_gate_line (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_LINE]),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  clock_gate u_gate_tdi (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_TDI]),
    .test_enable (test_mode),
    .gated_clk   (tdi_clk)
  );

  clock_gate u_gate_cfg (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_CFG]),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  clock_gate u_gate_bist (
    .clk         (core_clk),
    .enable      (clock_enable[GATE_BIST]),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // lanes
  lane_rx u_lane0_rx (
    .clk         (lane_domain_clk),
    .rst_n       (lane_rst_n),
    .data        (lane0_data),
    .ctl         (lane0_ctl),
    .word        (l0_word),
    .word_valid  (l0_valid),
    .word_config (l0_config)
  );

  lane_rx u_lane1_rx (
    .clk         (lane_domain_clk),
    .rst_n       (lane_rst_n),
    .data        (lane1_data),
    .ctl         (lane1_ctl),
    .word        (l1_word),
    .word_valid  (l1_valid),
    .word_config (l1_config)
  );

  lane_fifo #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_lane_fifo (
    .test_mode          (test_mode),
    .lane_clk           (lane_domain_clk),
    .lane_rst_n         (lane_rst_n),
    .l0_valid           (l0_valid),
    .l0_config          (l0_config),
    .l0_word            (l0_word),
    .l1_valid           (l1_valid),
    .l1_config          (l1_config),
    .l1_word            (l1_word),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .lane_reset_request (lane_reset_request),
    .core_events_held   (merge_busy || window_busy),
    .fifo_empty         (fifo_empty),
    .fifo_entry         (fifo_entry),
    .fifo_pop           (fifo_pop),
    .lane_time_sync     (lane_time_sync),
    .fifo_lost          (fifo_lost),
    .lane_in_reset      (lane_in_reset),
    .fifo_pending       (fifo_pending)
  );

  // event path
  // BIST_START clears the merge, the window and the binner as DATAPATH_CLEAR does. The counter
  // pipeline is left alone, because its clear would also reset the buffer select and cut a pass
  // that a trigger started together with the command.
  assign event_clear = datapath_clear || bist_start;

  event_merge u_event_merge (
    .clk             (merge_clk),
    .reference_clk   (reference_clk),
    .rst_n           (core_rst_n),
    .clear           (event_clear),
    .fifo_empty      (fifo_empty),
    .fifo_entry      (fifo_entry),
    .fifo_pop        (fifo_pop),
    .lane_time_sync  (lane_time_sync),
    .event_enable    (event_enable),
    .sweep_active    (sweep_active),
    .bist_active     (bist_active),
    .path_stopped    (path_stopped),
    .cal0_req_valid  (cal0_req_valid),
    .cal0_req_pixel  (cal0_req_pixel),
    .cal0_req_energy (cal0_req_energy),
    .cal0_energy     (cal0_energy),
    .cal1_req_valid  (cal1_req_valid),
    .cal1_req_pixel  (cal1_req_pixel),
    .cal1_req_energy (cal1_req_energy),
    .cal1_energy     (cal1_energy),
    .cfg_word_valid  (cfg_word_valid),
    .cfg_word        (cfg_word),
    .cfg_lane1_error (cfg_lane1_error),
    .event_accepted  (event_accepted),
    .event_lost      (event_lost),
    .event_bad       (event_bad),
    .ev_valid        (ev_valid),
    .ev_col          (ev_col),
    .ev_row          (ev_row),
    .ev_energy       (ev_energy),
    .ev_time         (ev_time),
    .ref_time        (ref_time),
    .ev_pending      (ev_pending),
    .busy            (merge_busy),
    .busy_ahead      (merge_busy_ahead)
  );

  // After a lane reset the window is flushed once the merge holds no older event, so that an
  // arriving event never meets an entry that is leaving in the same cycle.
  assign window_flush = lane_in_reset && !merge_busy;

  // calibration and its macros
  logic        cal0_men;
  logic        cal0_wen;
  logic        cal0_ren;
  logic [7:0]  cal0_addr;
  logic [31:0] cal0_din;
  logic [31:0] cal0_bm;
  logic [31:0] cal0_dout;
  logic        cal1_men;
  logic        cal1_wen;
  logic        cal1_ren;
  logic [7:0]  cal1_addr;
  logic [31:0] cal1_din;
  logic [31:0] cal1_bm;
  logic [31:0] cal1_dout;

  calib u_calib0 (
    .clk         (cal0_clk),
    .rst_n       (core_rst_n),
    .memory_hold (bist_active),
    .req_valid   (cal0_req_valid),
    .req_pixel   (cal0_req_pixel),
    .req_energy  (cal0_req_energy),
    .energy      (cal0_energy),
    .cfg_req     (cal0_cfg_req),
    .cfg_write   (cal_cfg_write),
    .cfg_half    (cal_cfg_half),
    .cfg_pixel   (cal_cfg_pixel),
    .cfg_wdata   (cal_cfg_wdata),
    .cfg_ack     (cal0_cfg_ack),
    .cfg_rdata   (cal0_cfg_rdata),
    .mem_men     (cal0_men),
    .mem_wen     (cal0_wen),
    .mem_ren     (cal0_ren),
    .mem_addr    (cal0_addr),
    .mem_din     (cal0_din),
    .mem_bm      (cal0_bm),
    .mem_dout    (cal0_dout)
  );

  calib u_calib1 (
    .clk         (cal1_clk),
    .rst_n       (core_rst_n),
    .memory_hold (bist_active),
    .req_valid   (cal1_req_valid),
    .req_pixel   (cal1_req_pixel),
    .req_energy  (cal1_req_energy),
    .energy      (cal1_energy),
    .cfg_req     (cal1_cfg_req),
    .cfg_write   (cal_cfg_write),
    .cfg_half    (cal_cfg_half),
    .cfg_pixel   (cal_cfg_pixel),
    .cfg_wdata   (cal_cfg_wdata),
    .cfg_ack     (cal1_cfg_ack),
    .cfg_rdata   (cal1_cfg_rdata),
    .mem_men     (cal1_men),
    .mem_wen     (cal1_wen),
    .mem_ren     (cal1_ren),
    .mem_addr    (cal1_addr),
    .mem_din     (cal1_din),
    .mem_bm      (cal1_bm),
    .mem_dout    (cal1_dout)
  );

  // window and binner
  coinc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_coinc_window (
    .clk                (window_clk),
    .expiry_clk         (expiry_clk),
    .rst_n              (core_rst_n),
    .clear              (event_clear),
    .coinc_time         (coinc_time),
    .flush              (window_flush),
    .ev_valid           (ev_valid),
    .ev_col             (ev_col),
    .ev_row             (ev_row),
    .ev_energy          (ev_energy),
    .ev_time            (ev_time),
    .ref_time           (ref_time),
    .hit_valid          (hit_valid),
    .hit_col            (hit_col),
    .hit_row            (hit_row),
    .hit_energy         (hit_energy),
    .window_full_forced (window_full_forced),
    .hit_pending        (hit_pending),
    .expiry_ahead       (expiry_ahead),
    .busy               (window_busy)
  );

  binner u_binner (
    .clk        (binner_clk),
    .rst_n      (core_rst_n),
    .clear      (event_clear),
    .thresh0    (thresh0),
    .thresh1    (thresh1),
    .thresh2    (thresh2),
    .thresh3    (thresh3),
    .hit_valid  (hit_valid),
    .hit_col    (hit_col),
    .hit_row    (hit_row),
    .hit_energy (hit_energy),
    .bin_valid  (bin_valid),
    .bin_addr   (bin_addr),
    .bin_index  (bin_index),
    .discarded  (discarded)
  );

  // bin counters, index 0 to 3 = u_bin_a0, u_bin_a1, u_bin_b0, u_bin_b1
  logic [3:0]       count_a_men;
  logic [3:0]       count_a_wen;
  logic [3:0]       count_a_ren;
  logic [3:0][8:0]  count_a_addr;
  logic [3:0][31:0] count_a_din;
  logic [3:0][31:0] count_a_bm;
  logic [3:0][31:0] count_a_dout;
  logic [3:0]       count_b_men;
  logic [3:0]       count_b_wen;
  logic [3:0]       count_b_ren;
  logic [3:0][8:0]  count_b_addr;
  logic [3:0][31:0] count_b_din;
  logic [3:0][31:0] count_b_bm;
  logic [3:0][31:0] count_b_dout;

  bin_counter u_bin_counter (
    .clk             (counter_clk),
    .rst_n           (core_rst_n),
    .clear           (datapath_clear),
    .bin_valid       (bin_valid),
    .bin_addr        (bin_addr),
    .bin_index       (bin_index),
    .swap            (swap),
    .closed_rd_valid (closed_rd_valid),
    .closed_rd_addr  (closed_rd_addr),
    .closed_counts   (closed_counts),
    .sweep_valid     (sweep_valid),
    .sweep_addr      (sweep_addr),
    .memory_hold     (collar_hold),
    .saturation      (saturation),
    .busy            (counter_busy),
    .busy_ahead      (counter_busy_ahead),
    .mem_a_men       (count_a_men),
    .mem_a_wen       (count_a_wen),
    .mem_a_ren       (count_a_ren),
    .mem_a_addr      (count_a_addr),
    .mem_a_din       (count_a_din),
    .mem_a_bm        (count_a_bm),
    .mem_a_dout      (count_a_dout),
    .mem_b_men       (count_b_men),
    .mem_b_wen       (count_b_wen),
    .mem_b_ren       (count_b_ren),
    .mem_b_addr      (count_b_addr),
    .mem_b_din       (count_b_din),
    .mem_b_bm        (count_b_bm)
  );

  // line path
  line_proc u_line_proc (
    .clk                (line_clk),
    .rst_n              (core_rst_n),
    .trig_sync          (trigger_sync),
    .dead_time          (dead_time),
    .scale              (scale),
    .datapath_clear     (datapath_clear),
    .clear_requested    (clear_requested),
    .bist_active        (bist_active),
    .bist_sweep_request (bist_sweep_request),
    .drain_active       (drain_active),
    .packet_active      (packet_active),
    .out_phase          (out_phase),
    .status             (line_status),
    .line_number        (line_number),
    .ignored_trigger    (ignored_trigger),
    .sweep_active       (sweep_active),
    .sweep_valid        (sweep_valid),
    .sweep_addr         (sweep_addr),
    .swap               (swap),
    .closed_rd_valid    (closed_rd_valid),
    .closed_rd_addr     (closed_rd_addr),
    .closed_counts      (closed_counts),
    .pass_line          (pass_line),
    .lookahead_valid    (lookahead_valid),
    .lookahead_column   (lookahead_column),
    .lookahead_row      (lookahead_row),
    .corrected_valid    (corrected_valid),
    .corrected_counts   (corrected_counts),
    .line_start         (line_start),
    .header_line        (header_line),
    .header_incomplete  (header_incomplete),
    .readback_hold      (readback_hold)
  );

  logic        tdi_a_men;
  logic        tdi_a_wen;
  logic        tdi_a_ren;
  logic [8:0]  tdi_a_addr;
  logic [31:0] tdi0_a_din;
  logic [31:0] tdi1_a_din;
  logic [31:0] tdi0_a_dout;
  logic [31:0] tdi1_a_dout;
  logic        tdi_b_men;
  logic        tdi_b_wen;
  logic [8:0]  tdi_b_addr;
  logic [31:0] tdi0_b_din;
  logic [31:0] tdi1_b_din;
  logic [31:0] tdi0_b_dout;
  logic [31:0] tdi1_b_dout;

  tdi_accum u_tdi_accum (
    .clk               (tdi_clk),
    .rst_n             (core_rst_n),
    .datapath_clear    (datapath_clear),
    .pass_line         (pass_line),
    .lookahead_valid   (lookahead_valid),
    .lookahead_column  (lookahead_column),
    .lookahead_row     (lookahead_row),
    .corrected_valid   (corrected_valid),
    .corrected_counts  (corrected_counts),
    .sweep_valid       (sweep_valid),
    .sweep_addr        (sweep_addr),
    .count_word        (count_word),
    .count_take        (count_take),
    .drain_active      (drain_active),
    .tdi_a_men         (tdi_a_men),
    .tdi_a_wen         (tdi_a_wen),
    .tdi_a_ren         (tdi_a_ren),
    .tdi_a_addr        (tdi_a_addr),
    .tdi0_a_din        (tdi0_a_din),
    .tdi1_a_din        (tdi1_a_din),
    .tdi0_a_dout       (tdi0_a_dout),
    .tdi1_a_dout       (tdi1_a_dout),
    .tdi_b_men         (tdi_b_men),
    .tdi_b_wen         (tdi_b_wen),
    .tdi_b_addr        (tdi_b_addr),
    .tdi0_b_din        (tdi0_b_din),
    .tdi1_b_din        (tdi1_b_din)
  );

  // The output lane keeps its own clock: the forwarded clock runs between packets too.
  out_tx u_out_tx (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .chip_id           (chip_id_sampled),
    .datapath_clear    (datapath_clear),
    .out_phase         (out_phase),
    .line_start        (line_start),
    .header_line       (header_line),
    .header_incomplete (header_incomplete),
    .readback_hold     (readback_hold),
    .count_word        (count_word),
    .count_take        (count_take),
    .readback_valid    (readback_valid),
    .readback_address  (readback_address),
    .readback_data     (readback_data),
    .readback_take     (readback_take),
    .packet_active     (packet_active),
    .scan_out          (8'h00),
    .out_clk           (out_clk),
    .out_frame         (out_frame),
    .out_data          (out_data)
  );

  // configuration
  cfg_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_cfg_regs (
    .clk                (cfg_clk),
    .rst_n              (core_rst_n),
    .chip_id            (chip_id_sampled),
    .cfg_word_valid     (cfg_word_valid),
    .cfg_word           (cfg_word),
    .event_enable       (event_enable),
    .coinc_time         (coinc_time),
    .thresh0            (thresh0),
    .thresh1            (thresh1),
    .thresh2            (thresh2),
    .thresh3            (thresh3),
    .dead_time          (dead_time),
    .scale              (scale),
    .line_status        (line_status),
    .bist_active        (bist_active),
    .path_stopped       (path_stopped),
    .lane_in_reset      (lane_in_reset),
    .bist_result        (bist_result),
    .line_number        (line_number),
    .fifo_lost          (fifo_lost),
    .event_lost         (event_lost),
    .window_full        (window_full_forced),
    .ignored_trigger    (ignored_trigger),
    .saturation         (saturation),
    .cfg_lane1_error    (cfg_lane1_error),
    .discarded          (discarded),
    .event_bad          (event_bad),
    .event_accepted     (event_accepted),
    .lane_reset_request (lane_reset_request),
    .datapath_clear     (datapath_clear),
    .clear_requested    (clear_requested),
    .bist_start         (bist_start),
    .cal0_req           (cal0_cfg_req),
    .cal1_req           (cal1_cfg_req),
    .cal_write          (cal_cfg_write),
    .cal_half           (cal_cfg_half),
    .cal_pixel          (cal_cfg_pixel),
    .cal_wdata          (cal_cfg_wdata),
    .cal0_ack           (cal0_cfg_ack),
    .cal1_ack           (cal1_cfg_ack),
    .cal0_rdata         (cal0_cfg_rdata),
    .cal1_rdata         (cal1_cfg_rdata),
    .readback_valid     (readback_valid),
    .readback_address   (readback_address),
    .readback_data      (readback_data),
    .readback_take      (readback_take),
    .busy               (cfg_busy)
  );

  // memory BIST
  mbist u_mbist (
    .clk              (bist_clk),
    .rst_n            (core_rst_n),
    .start            (bist_start),
    .datapath_clear   (datapath_clear),
    .line_busy        (line_status[0] || line_status[1] || line_status[2]),
    .bist_active      (bist_active),
    .path_stopped     (path_stopped),
    .result           (bist_result),
    .sweep_request    (bist_sweep_request),
    .collar_clear     (collar_clear),
    .collar_hold      (collar_hold),
    .collar_bist_en   (collar_bist_en),
    .collar_op_valid  (collar_op_valid),
    .collar_op_write  (collar_op_write),
    .collar_op_port_b (collar_op_port_b),
    .collar_op_both   (collar_op_both),
    .collar_op_addr   (collar_op_addr),
    .collar_op_data   (collar_op_data),
    .collar_fail      (collar_fail),
    .busy             (bist_busy)
  );

  // macros, each with its BIST collar; fail flags in BIST_RESULT order
  logic        cal0_a_men;
  logic        cal0_bist_en;
  logic        cal0_bist_a_men;
  logic        cal0_bist_a_wen;
  logic        cal0_bist_a_ren;
  logic [7:0]  cal0_bist_a_addr;
  logic [31:0] cal0_bist_a_din;
  logic [31:0] cal0_bist_a_bm;

  mbist_collar #(
    .TWO_PORT   (1'b0),
    .ADDR_WIDTH (8)
  ) u_bist_cal0 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[0]),
    .func_a_men  (cal0_men),
    .func_b_men  (1'b0),
    .a_men       (cal0_a_men),
    .b_men       (),
    .mem_bist_en (cal0_bist_en),
    .bist_a_men  (cal0_bist_a_men),
    .bist_a_wen  (cal0_bist_a_wen),
    .bist_a_ren  (cal0_bist_a_ren),
    .bist_a_addr (cal0_bist_a_addr),
    .bist_a_din  (cal0_bist_a_din),
    .bist_a_bm   (cal0_bist_a_bm),
    .a_dout      (cal0_dout),
    .bist_b_men  (),
    .bist_b_wen  (),
    .bist_b_ren  (),
    .bist_b_addr (),
    .bist_b_din  (),
    .bist_b_bm   (),
    .b_dout      (32'h0000_0000)
  );

  sram_1p_256x32 u_cal0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .men       (cal0_a_men),
    .wen       (cal0_wen),
    .ren       (cal0_ren),
    .addr      (cal0_addr),
    .din       (cal0_din),
    .bm        (cal0_bm),
    .dout      (cal0_dout),
    .bist_en   (cal0_bist_en),
    .bist_men  (cal0_bist_a_men),
    .bist_wen  (cal0_bist_a_wen),
    .bist_ren  (cal0_bist_a_ren),
    .bist_addr (cal0_bist_a_addr),
    .bist_din  (cal0_bist_a_din),
    .bist_bm   (cal0_bist_a_bm)
  );

  logic        cal1_a_men;
  logic        cal1_bist_en;
  logic        cal1_bist_a_men;
  logic        cal1_bist_a_wen;
  logic        cal1_bist_a_ren;
  logic [7:0]  cal1_bist_a_addr;
  logic [31:0] cal1_bist_a_din;
  logic [31:0] cal1_bist_a_bm;

  mbist_collar #(
    .TWO_PORT   (1'b0),
    .ADDR_WIDTH (8)
  ) u_bist_cal1 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[1]),
    .func_a_men  (cal1_men),
    .func_b_men  (1'b0),
    .a_men       (cal1_a_men),
    .b_men       (),
    .mem_bist_en (cal1_bist_en),
    .bist_a_men  (cal1_bist_a_men),
    .bist_a_wen  (cal1_bist_a_wen),
    .bist_a_ren  (cal1_bist_a_ren),
    .bist_a_addr (cal1_bist_a_addr),
    .bist_a_din  (cal1_bist_a_din),
    .bist_a_bm   (cal1_bist_a_bm),
    .a_dout      (cal1_dout),
    .bist_b_men  (),
    .bist_b_wen  (),
    .bist_b_ren  (),
    .bist_b_addr (),
    .bist_b_din  (),
    .bist_b_bm   (),
    .b_dout      (32'h0000_0000)
  );

  sram_1p_256x32 u_cal1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .men       (cal1_a_men),
    .wen       (cal1_wen),
    .ren       (cal1_ren),
    .addr      (cal1_addr),
    .din       (cal1_din),
    .bm        (cal1_bm),
    .dout      (cal1_dout),
    .bist_en   (cal1_bist_en),
    .bist_men  (cal1_bist_a_men),
    .bist_wen  (cal1_bist_a_wen),
    .bist_ren  (cal1_bist_a_ren),
    .bist_addr (cal1_bist_a_addr),
    .bist_din  (cal1_bist_a_din),
    .bist_bm   (cal1_bist_a_bm)
  );

  logic        bin_a0_a_men;
  logic        bin_a0_bist_en;
  logic        bin_a0_bist_a_men;
  logic        bin_a0_bist_a_wen;
  logic        bin_a0_bist_a_ren;
  logic [8:0]  bin_a0_bist_a_addr;
  logic [31:0] bin_a0_bist_a_din;
  logic [31:0] bin_a0_bist_a_bm;
  logic        bin_a0_b_men;
  logic        bin_a0_bist_b_men;
  logic        bin_a0_bist_b_wen;
  logic        bin_a0_bist_b_ren;
  logic [8:0]  bin_a0_bist_b_addr;
  logic [31:0] bin_a0_bist_b_din;
  logic [31:0] bin_a0_bist_b_bm;
  logic [31:0] bin_a0_a_dout;
  logic [31:0] bin_a0_b_dout;

  assign count_a_dout[0] = bin_a0_a_dout;
  assign count_b_dout[0] = bin_a0_b_dout;

  mbist_collar #(
    .TWO_PORT   (1'b1),
    .ADDR_WIDTH (9)
  ) u_bist_bin_a0 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[2]),
    .func_a_men  (count_a_men[0]),
    .func_b_men  (count_b_men[0]),
    .a_men       (bin_a0_a_men),
    .b_men       (bin_a0_b_men),
    .mem_bist_en (bin_a0_bist_en),
    .bist_a_men  (bin_a0_bist_a_men),
    .bist_a_wen  (bin_a0_bist_a_wen),
    .bist_a_ren  (bin_a0_bist_a_ren),
    .bist_a_addr (bin_a0_bist_a_addr),
    .bist_a_din  (bin_a0_bist_a_din),
    .bist_a_bm   (bin_a0_bist_a_bm),
    .a_dout      (bin_a0_a_dout),
    .bist_b_men  (bin_a0_bist_b_men),
    .bist_b_wen  (bin_a0_bist_b_wen),
    .bist_b_ren  (bin_a0_bist_b_ren),
    .bist_b_addr (bin_a0_bist_b_addr),
    .bist_b_din  (bin_a0_bist_b_din),
    .bist_b_bm   (bin_a0_bist_b_bm),
    .b_dout      (bin_a0_b_dout)
  );

  sram_2p_512x32 u_bin_a0 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .a_men       (bin_a0_a_men),
    .a_wen       (count_a_wen[0]),
    .a_ren       (count_a_ren[0]),
    .a_addr      (count_a_addr[0]),
    .a_din       (count_a_din[0]),
    .a_bm        (count_a_bm[0]),
    .a_dout      (bin_a0_a_dout),
    .b_men       (bin_a0_b_men),
    .b_wen       (count_b_wen[0]),
    .b_ren       (count_b_ren[0]),
    .b_addr      (count_b_addr[0]),
    .b_din       (count_b_din[0]),
    .b_bm        (count_b_bm[0]),
    .b_dout      (bin_a0_b_dout),
    .bist_en     (bin_a0_bist_en),
    .bist_a_men  (bin_a0_bist_a_men),
    .bist_a_wen  (bin_a0_bist_a_wen),
    .bist_a_ren  (bin_a0_bist_a_ren),
    .bist_a_addr (bin_a0_bist_a_addr),
    .bist_a_din  (bin_a0_bist_a_din),
    .bist_a_bm   (bin_a0_bist_a_bm),
    .bist_b_men  (bin_a0_bist_b_men),
    .bist_b_wen  (bin_a0_bist_b_wen),
    .bist_b_ren  (bin_a0_bist_b_ren),
    .bist_b_addr (bin_a0_bist_b_addr),
    .bist_b_din  (bin_a0_bist_b_din),
    .bist_b_bm   (bin_a0_bist_b_bm)
  );

  logic        bin_a1_a_men;
  logic        bin_a1_bist_en;
  logic        bin_a1_bist_a_men;
  logic        bin_a1_bist_a_wen;
  logic        bin_a1_bist_a_ren;
  logic [8:0]  bin_a1_bist_a_addr;
  logic [31:0] bin_a1_bist_a_din;
  logic [31:0] bin_a1_bist_a_bm;
  logic        bin_a1_b_men;
  logic        bin_a1_bist_b_men;
  logic        bin_a1_bist_b_wen;
  logic        bin_a1_bist_b_ren;
  logic [8:0]  bin_a1_bist_b_addr;
  logic [31:0] bin_a1_bist_b_din;
  logic [31:0] bin_a1_bist_b_bm;
  logic [31:0] bin_a1_a_dout;
  logic [31:0] bin_a1_b_dout;

  assign count_a_dout[1] = bin_a1_a_dout;
  assign count_b_dout[1] = bin_a1_b_dout;

  mbist_collar #(
    .TWO_PORT   (1'b1),
    .ADDR_WIDTH (9)
  ) u_bist_bin_a1 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[3]),
    .func_a_men  (count_a_men[1]),
    .func_b_men  (count_b_men[1]),
    .a_men       (bin_a1_a_men),
    .b_men       (bin_a1_b_men),
    .mem_bist_en (bin_a1_bist_en),
    .bist_a_men  (bin_a1_bist_a_men),
    .bist_a_wen  (bin_a1_bist_a_wen),
    .bist_a_ren  (bin_a1_bist_a_ren),
    .bist_a_addr (bin_a1_bist_a_addr),
    .bist_a_din  (bin_a1_bist_a_din),
    .bist_a_bm   (bin_a1_bist_a_bm),
    .a_dout      (bin_a1_a_dout),
    .bist_b_men  (bin_a1_bist_b_men),
    .bist_b_wen  (bin_a1_bist_b_wen),
    .bist_b_ren  (bin_a1_bist_b_ren),
    .bist_b_addr (bin_a1_bist_b_addr),
    .bist_b_din  (bin_a1_bist_b_din),
    .bist_b_bm   (bin_a1_bist_b_bm),
    .b_dout      (bin_a1_b_dout)
  );

  sram_2p_512x32 u_bin_a1 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .a_men       (bin_a1_a_men),
    .a_wen       (count_a_wen[1]),
    .a_ren       (count_a_ren[1]),
    .a_addr      (count_a_addr[1]),
    .a_din       (count_a_din[1]),
    .a_bm        (count_a_bm[1]),
    .a_dout      (bin_a1_a_dout),
    .b_men       (bin_a1_b_men),
    .b_wen       (count_b_wen[1]),
    .b_ren       (count_b_ren[1]),
    .b_addr      (count_b_addr[1]),
    .b_din       (count_b_din[1]),
    .b_bm        (count_b_bm[1]),
    .b_dout      (bin_a1_b_dout),
    .bist_en     (bin_a1_bist_en),
    .bist_a_men  (bin_a1_bist_a_men),
    .bist_a_wen  (bin_a1_bist_a_wen),
    .bist_a_ren  (bin_a1_bist_a_ren),
    .bist_a_addr (bin_a1_bist_a_addr),
    .bist_a_din  (bin_a1_bist_a_din),
    .bist_a_bm   (bin_a1_bist_a_bm),
    .bist_b_men  (bin_a1_bist_b_men),
    .bist_b_wen  (bin_a1_bist_b_wen),
    .bist_b_ren  (bin_a1_bist_b_ren),
    .bist_b_addr (bin_a1_bist_b_addr),
    .bist_b_din  (bin_a1_bist_b_din),
    .bist_b_bm   (bin_a1_bist_b_bm)
  );

  logic        bin_b0_a_men;
  logic        bin_b0_bist_en;
  logic        bin_b0_bist_a_men;
  logic        bin_b0_bist_a_wen;
  logic        bin_b0_bist_a_ren;
  logic [8:0]  bin_b0_bist_a_addr;
  logic [31:0] bin_b0_bist_a_din;
  logic [31:0] bin_b0_bist_a_bm;
  logic        bin_b0_b_men;
  logic        bin_b0_bist_b_men;
  logic        bin_b0_bist_b_wen;
  logic        bin_b0_bist_b_ren;
  logic [8:0]  bin_b0_bist_b_addr;
  logic [31:0] bin_b0_bist_b_din;
  logic [31:0] bin_b0_bist_b_bm;
  logic [31:0] bin_b0_a_dout;
  logic [31:0] bin_b0_b_dout;

  assign count_a_dout[2] = bin_b0_a_dout;
  assign count_b_dout[2] = bin_b0_b_dout;

  mbist_collar #(
    .TWO_PORT   (1'b1),
    .ADDR_WIDTH (9)
  ) u_bist_bin_b0 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[4]),
    .func_a_men  (count_a_men[2]),
    .func_b_men  (count_b_men[2]),
    .a_men       (bin_b0_a_men),
    .b_men       (bin_b0_b_men),
    .mem_bist_en (bin_b0_bist_en),
    .bist_a_men  (bin_b0_bist_a_men),
    .bist_a_wen  (bin_b0_bist_a_wen),
    .bist_a_ren  (bin_b0_bist_a_ren),
    .bist_a_addr (bin_b0_bist_a_addr),
    .bist_a_din  (bin_b0_bist_a_din),
    .bist_a_bm   (bin_b0_bist_a_bm),
    .a_dout      (bin_b0_a_dout),
    .bist_b_men  (bin_b0_bist_b_men),
    .bist_b_wen  (bin_b0_bist_b_wen),
    .bist_b_ren  (bin_b0_bist_b_ren),
    .bist_b_addr (bin_b0_bist_b_addr),
    .bist_b_din  (bin_b0_bist_b_din),
    .bist_b_bm   (bin_b0_bist_b_bm),
    .b_dout      (bin_b0_b_dout)
  );

  sram_2p_512x32 u_bin_b0 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .a_men       (bin_b0_a_men),
    .a_wen       (count_a_wen[2]),
    .a_ren       (count_a_ren[2]),
    .a_addr      (count_a_addr[2]),
    .a_din       (count_a_din[2]),
    .a_bm        (count_a_bm[2]),
    .a_dout      (bin_b0_a_dout),
    .b_men       (bin_b0_b_men),
    .b_wen       (count_b_wen[2]),
    .b_ren       (count_b_ren[2]),
    .b_addr      (count_b_addr[2]),
    .b_din       (count_b_din[2]),
    .b_bm        (count_b_bm[2]),
    .b_dout      (bin_b0_b_dout),
    .bist_en     (bin_b0_bist_en),
    .bist_a_men  (bin_b0_bist_a_men),
    .bist_a_wen  (bin_b0_bist_a_wen),
    .bist_a_ren  (bin_b0_bist_a_ren),
    .bist_a_addr (bin_b0_bist_a_addr),
    .bist_a_din  (bin_b0_bist_a_din),
    .bist_a_bm   (bin_b0_bist_a_bm),
    .bist_b_men  (bin_b0_bist_b_men),
    .bist_b_wen  (bin_b0_bist_b_wen),
    .bist_b_ren  (bin_b0_bist_b_ren),
    .bist_b_addr (bin_b0_bist_b_addr),
    .bist_b_din  (bin_b0_bist_b_din),
    .bist_b_bm   (bin_b0_bist_b_bm)
  );

  logic        bin_b1_a_men;
  logic        bin_b1_bist_en;
  logic        bin_b1_bist_a_men;
  logic        bin_b1_bist_a_wen;
  logic        bin_b1_bist_a_ren;
  logic [8:0]  bin_b1_bist_a_addr;
  logic [31:0] bin_b1_bist_a_din;
  logic [31:0] bin_b1_bist_a_bm;
  logic        bin_b1_b_men;
  logic        bin_b1_bist_b_men;
  logic        bin_b1_bist_b_wen;
  logic        bin_b1_bist_b_ren;
  logic [8:0]  bin_b1_bist_b_addr;
  logic [31:0] bin_b1_bist_b_din;
  logic [31:0] bin_b1_bist_b_bm;
  logic [31:0] bin_b1_a_dout;
  logic [31:0] bin_b1_b_dout;

  assign count_a_dout[3] = bin_b1_a_dout;
  assign count_b_dout[3] = bin_b1_b_dout;

  mbist_collar #(
    .TWO_PORT   (1'b1),
    .ADDR_WIDTH (9)
  ) u_bist_bin_b1 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[5]),
    .func_a_men  (count_a_men[3]),
    .func_b_men  (count_b_men[3]),
    .a_men       (bin_b1_a_men),
    .b_men       (bin_b1_b_men),
    .mem_bist_en (bin_b1_bist_en),
    .bist_a_men  (bin_b1_bist_a_men),
    .bist_a_wen  (bin_b1_bist_a_wen),
    .bist_a_ren  (bin_b1_bist_a_ren),
    .bist_a_addr (bin_b1_bist_a_addr),
    .bist_a_din  (bin_b1_bist_a_din),
    .bist_a_bm   (bin_b1_bist_a_bm),
    .a_dout      (bin_b1_a_dout),
    .bist_b_men  (bin_b1_bist_b_men),
    .bist_b_wen  (bin_b1_bist_b_wen),
    .bist_b_ren  (bin_b1_bist_b_ren),
    .bist_b_addr (bin_b1_bist_b_addr),
    .bist_b_din  (bin_b1_bist_b_din),
    .bist_b_bm   (bin_b1_bist_b_bm),
    .b_dout      (bin_b1_b_dout)
  );

  sram_2p_512x32 u_bin_b1 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .a_men       (bin_b1_a_men),
    .a_wen       (count_a_wen[3]),
    .a_ren       (count_a_ren[3]),
    .a_addr      (count_a_addr[3]),
    .a_din       (count_a_din[3]),
    .a_bm        (count_a_bm[3]),
    .a_dout      (bin_b1_a_dout),
    .b_men       (bin_b1_b_men),
    .b_wen       (count_b_wen[3]),
    .b_ren       (count_b_ren[3]),
    .b_addr      (count_b_addr[3]),
    .b_din       (count_b_din[3]),
    .b_bm        (count_b_bm[3]),
    .b_dout      (bin_b1_b_dout),
    .bist_en     (bin_b1_bist_en),
    .bist_a_men  (bin_b1_bist_a_men),
    .bist_a_wen  (bin_b1_bist_a_wen),
    .bist_a_ren  (bin_b1_bist_a_ren),
    .bist_a_addr (bin_b1_bist_a_addr),
    .bist_a_din  (bin_b1_bist_a_din),
    .bist_a_bm   (bin_b1_bist_a_bm),
    .bist_b_men  (bin_b1_bist_b_men),
    .bist_b_wen  (bin_b1_bist_b_wen),
    .bist_b_ren  (bin_b1_bist_b_ren),
    .bist_b_addr (bin_b1_bist_b_addr),
    .bist_b_din  (bin_b1_bist_b_din),
    .bist_b_bm   (bin_b1_bist_b_bm)
  );

  logic        tdi0_a_men;
  logic        tdi0_bist_en;
  logic        tdi0_bist_a_men;
  logic        tdi0_bist_a_wen;
  logic        tdi0_bist_a_ren;
  logic [8:0]  tdi0_bist_a_addr;
  logic [31:0] tdi0_bist_a_din;
  logic [31:0] tdi0_bist_a_bm;
  logic        tdi0_b_men;
  logic        tdi0_bist_b_men;
  logic        tdi0_bist_b_wen;
  logic        tdi0_bist_b_ren;
  logic [8:0]  tdi0_bist_b_addr;
  logic [31:0] tdi0_bist_b_din;
  logic [31:0] tdi0_bist_b_bm;
  mbist_collar #(
    .TWO_PORT   (1'b1),
    .ADDR_WIDTH (9)
  ) u_bist_tdi0 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[6]),
    .func_a_men  (tdi_a_men),
    .func_b_men  (tdi_b_men),
    .a_men       (tdi0_a_men),
    .b_men       (tdi0_b_men),
    .mem_bist_en (tdi0_bist_en),
    .bist_a_men  (tdi0_bist_a_men),
    .bist_a_wen  (tdi0_bist_a_wen),
    .bist_a_ren  (tdi0_bist_a_ren),
    .bist_a_addr (tdi0_bist_a_addr),
    .bist_a_din  (tdi0_bist_a_din),
    .bist_a_bm   (tdi0_bist_a_bm),
    .a_dout      (tdi0_a_dout),
    .bist_b_men  (tdi0_bist_b_men),
    .bist_b_wen  (tdi0_bist_b_wen),
    .bist_b_ren  (tdi0_bist_b_ren),
    .bist_b_addr (tdi0_bist_b_addr),
    .bist_b_din  (tdi0_bist_b_din),
    .bist_b_bm   (tdi0_bist_b_bm),
    .b_dout      (tdi0_b_dout)
  );

  sram_2p_512x32 u_tdi0 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .a_men       (tdi0_a_men),
    .a_wen       (tdi_a_wen),
    .a_ren       (tdi_a_ren),
    .a_addr      (tdi_a_addr),
    .a_din       (tdi0_a_din),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (tdi0_a_dout),
    .b_men       (tdi0_b_men),
    .b_wen       (tdi_b_wen),
    .b_ren       (1'b0),
    .b_addr      (tdi_b_addr),
    .b_din       (tdi0_b_din),
    .b_bm        (32'hFFFF_FFFF),
    .b_dout      (tdi0_b_dout),
    .bist_en     (tdi0_bist_en),
    .bist_a_men  (tdi0_bist_a_men),
    .bist_a_wen  (tdi0_bist_a_wen),
    .bist_a_ren  (tdi0_bist_a_ren),
    .bist_a_addr (tdi0_bist_a_addr),
    .bist_a_din  (tdi0_bist_a_din),
    .bist_a_bm   (tdi0_bist_a_bm),
    .bist_b_men  (tdi0_bist_b_men),
    .bist_b_wen  (tdi0_bist_b_wen),
    .bist_b_ren  (tdi0_bist_b_ren),
    .bist_b_addr (tdi0_bist_b_addr),
    .bist_b_din  (tdi0_bist_b_din),
    .bist_b_bm   (tdi0_bist_b_bm)
  );

  logic        tdi1_a_men;
  logic        tdi1_bist_en;
  logic        tdi1_bist_a_men;
  logic        tdi1_bist_a_wen;
  logic        tdi1_bist_a_ren;
  logic [8:0]  tdi1_bist_a_addr;
  logic [31:0] tdi1_bist_a_din;
  logic [31:0] tdi1_bist_a_bm;
  logic        tdi1_b_men;
  logic        tdi1_bist_b_men;
  logic        tdi1_bist_b_wen;
  logic        tdi1_bist_b_ren;
  logic [8:0]  tdi1_bist_b_addr;
  logic [31:0] tdi1_bist_b_din;
  logic [31:0] tdi1_bist_b_bm;
  mbist_collar #(
    .TWO_PORT   (1'b1),
    .ADDR_WIDTH (9)
  ) u_bist_tdi1 (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .clear       (collar_clear),
    .hold        (collar_hold),
    .bist_en     (collar_bist_en),
    .op_valid    (collar_op_valid),
    .op_write    (collar_op_write),
    .op_port_b   (collar_op_port_b),
    .op_both     (collar_op_both),
    .op_addr     (collar_op_addr),
    .op_data     (collar_op_data),
    .fail        (collar_fail[7]),
    .func_a_men  (tdi_a_men),
    .func_b_men  (tdi_b_men),
    .a_men       (tdi1_a_men),
    .b_men       (tdi1_b_men),
    .mem_bist_en (tdi1_bist_en),
    .bist_a_men  (tdi1_bist_a_men),
    .bist_a_wen  (tdi1_bist_a_wen),
    .bist_a_ren  (tdi1_bist_a_ren),
    .bist_a_addr (tdi1_bist_a_addr),
    .bist_a_din  (tdi1_bist_a_din),
    .bist_a_bm   (tdi1_bist_a_bm),
    .a_dout      (tdi1_a_dout),
    .bist_b_men  (tdi1_bist_b_men),
    .bist_b_wen  (tdi1_bist_b_wen),
    .bist_b_ren  (tdi1_bist_b_ren),
    .bist_b_addr (tdi1_bist_b_addr),
    .bist_b_din  (tdi1_bist_b_din),
    .bist_b_bm   (tdi1_bist_b_bm),
    .b_dout      (tdi1_b_dout)
  );

  sram_2p_512x32 u_tdi1 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .a_men       (tdi1_a_men),
    .a_wen       (tdi_a_wen),
    .a_ren       (tdi_a_ren),
    .a_addr      (tdi_a_addr),
    .a_din       (tdi1_a_din),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (tdi1_a_dout),
    .b_men       (tdi1_b_men),
    .b_wen       (tdi_b_wen),
    .b_ren       (1'b0),
    .b_addr      (tdi_b_addr),
    .b_din       (tdi1_b_din),
    .b_bm        (32'hFFFF_FFFF),
    .b_dout      (tdi1_b_dout),
    .bist_en     (tdi1_bist_en),
    .bist_a_men  (tdi1_bist_a_men),
    .bist_a_wen  (tdi1_bist_a_wen),
    .bist_a_ren  (tdi1_bist_a_ren),
    .bist_a_addr (tdi1_bist_a_addr),
    .bist_a_din  (tdi1_bist_a_din),
    .bist_a_bm   (tdi1_bist_a_bm),
    .bist_b_men  (tdi1_bist_b_men),
    .bist_b_wen  (tdi1_bist_b_wen),
    .bist_b_ren  (tdi1_bist_b_ren),
    .bist_b_addr (tdi1_bist_b_addr),
    .bist_b_din  (tdi1_bist_b_din),
    .bist_b_bm   (tdi1_bist_b_bm)
  );

  // clock gate checks: every input that a gated unit must take finds its clock running
  logic trigger_sync_previous;
  logic cal0_request_before;
  logic cal1_request_before;
  logic ev_valid_previous;

  // a calibration request forms its energy two cycles later
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_sync_previous <= 1'b0;
      cal0_request_before   <= 1'b0;
      cal1_request_before   <= 1'b0;
      ev_valid_previous     <= 1'b0;
    end else begin
      trigger_sync_previous <= trigger_sync;
      cal0_request_before   <= cal0_request_previous;
      cal1_request_before   <= cal1_request_previous;
      ev_valid_previous     <= ev_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(!fifo_empty || merge_busy || event_clear) || clock_enable[GATE_MERGE]);
      assert (!(!fifo_empty || merge_busy || window_busy || event_clear) || clock_enable[GATE_REFERENCE]);
      assert (!(cal0_req_valid || cal0_request_previous || cal0_request_before || cal0_cfg_req)
                || clock_enable[GATE_CAL0]);
      assert (!(cal1_req_valid || cal1_request_previous || cal1_request_before || cal1_cfg_req)
                || clock_enable[GATE_CAL1]);
      assert (!(ev_valid || ev_valid_previous || hit_pending || hit_valid || window_full_forced
                || event_clear) || clock_enable[GATE_WINDOW]);
      assert (!(ev_valid || window_busy || event_clear) || clock_enable[GATE_EXPIRY]);
      assert (!(hit_valid || bin_valid || event_clear) || clock_enable[GATE_BINNER]);
      assert (!(bin_valid || swap || closed_rd_valid || sweep_valid || counter_busy
                || datapath_clear) || clock_enable[GATE_COUNTER]);
      assert (!(trigger_sync != trigger_sync_previous || datapath_clear || bist_sweep_request
                || line_status[0] || sweep_active) || clock_enable[GATE_LINE]);
      assert (!(lookahead_valid || corrected_valid || sweep_valid || drain_active
                || datapath_clear) || clock_enable[GATE_TDI]);
      assert (!(cfg_word_valid || readback_take || cal0_cfg_ack || cal1_cfg_ack
                || fifo_lost != '0 || event_lost != '0 || event_bad != '0 || event_accepted != '0
                || cfg_lane1_error || window_full_forced || ignored_trigger || saturation
                || discarded) || clock_enable[GATE_CFG]);
      assert (!(bist_start || bist_busy || datapath_clear) || clock_enable[GATE_BIST]);
    end
  end

endmodule
