// Lane FIFO from the lane clock to the core clock, eight entries deep, sixteen above WINDOW_DEPTH 8
//
// The lane side writes one entry for every lane cycle in which either lane has a valid word, and
// stamps it with the lane cycle count. Pointers cross as Gray codes through two-stage
// synchronizers; the lane cycle count crosses the same way for the core's time reference, and a
// dropped event word on a full FIFO crosses as a toggle. The core side shows empty and drops
// nothing while the lane side is in reset or a lane reset has been requested, and after that
// until the window has flushed the entries from before the reset.
module lane_fifo #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        test_mode,

  // lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        l0_valid,
  input  logic        l0_config,
  input  logic [19:0] l0_word,
  input  logic        l1_valid,
  input  logic        l1_config,
  input  logic [19:0] l1_word,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_reset_request,

  // events from before a lane reset still in the merge or the window
  input  logic        core_events_held,

  // head entry = {lane_cycle[12:0], l0_valid, l0_config, l0_word, l1_valid, l1_config, l1_word},
  // shown while fifo_empty is low and removed at the edge that ends a cycle with fifo_pop high
  output logic        fifo_empty,
  output logic [56:0] fifo_entry,
  input  logic        fifo_pop,

  // lane cycle count, binary, registered in step with fifo_empty
  output logic [12:0] lane_time_sync,

  // event words dropped on a full FIFO, one pulse per lane
  output logic [1:0]  fifo_lost,

  // STATUS bit 6
  output logic        lane_in_reset,

  // an entry or a drop is on its way, one cycle ahead of fifo_empty and fifo_lost, also while
  // the core side is cleared
  output logic        fifo_pending
);

  // After a lane reset the window's flush of WINDOW_DEPTH + 5 entries holds the first pop back,
  // and the lane side must not fill the FIFO before that pop has crossed to it. Eight entries
  // cover the flush at WINDOW_DEPTH 8 and sixteen cover it up to 24 (specification, Resets).
  localparam int ENTRIES = (WINDOW_DEPTH > 8) ? 16 : 8;
  localparam int INDEX   = $clog2(ENTRIES);
  localparam int POINTER = INDEX + 1;

  // lane cycle count and its Gray copy
  logic [12:0] lane_cycle;
  logic [12:0] lane_cycle_next;
  logic [12:0] lane_time_gray;

  assign lane_cycle_next = lane_cycle + 13'd1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_cycle     <= '0;
      lane_time_gray <= '0;
    end else begin
      lane_cycle     <= lane_cycle_next;
      lane_time_gray <= lane_cycle_next ^ (lane_cycle_next >> 1);
    end
  end

  // write pointer and full flag
  logic [INDEX:0] write_pointer;
  logic [INDEX:0] write_pointer_next;
  logic [INDEX:0] write_gray;
  logic [INDEX:0] read_gray;
  logic [INDEX:0] read_gray_lane;
  logic       full;
  logic       write_request;
  logic       write;

  assign write_pointer_next = write_pointer + POINTER'(1);
  assign full               = write_gray == {~read_gray_lane[INDEX -: 2], read_gray_lane[INDEX-2:0]};
  assign write_request      = l0_valid || l1_valid;
  assign write              = write_request && !full;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < POINTER; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (lane_clk),
      .rst_n (lane_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_lane[i])
    );
  end

  // drop toggles
  logic [1:0] lost_toggle;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lost_toggle <= '0;
    end else if (write_request && full) begin
      lost_toggle[0] <= lost_toggle[0] ^ (l0_valid && !l0_config);
      lost_toggle[1] <= lost_toggle[1] ^ (l1_valid && !l1_config);
    end
  end

  // entry storage, each entry on its own gated clock
  logic [56:0] entry_data [ENTRIES];
  logic [56:0] write_data;

  assign write_data = {lane_cycle, l0_valid, l0_config, l0_word, l1_valid, l1_config, l1_word};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic [56:0] stored;

    assign entry_write = write && (write_pointer[INDEX-1:0] == INDEX'(i));

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry_data[i] = stored;
  end

  // lane side status and the core side clear
  logic lane_ready;
  logic lane_hold;
  logic flush_pending;
  logic clear;

  sync_2ff u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_rst_n),
    .q     (lane_ready)
  );

  assign lane_hold = lane_reset_request || !lane_ready;

  // The core side stays cleared until the window holds nothing from before the lane reset, so
  // that an old entry can never meet a hit stamped by the restarted lane cycle count.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= lane_hold || (flush_pending && core_events_held);
    end
  end

  assign clear         = lane_hold || flush_pending;
  assign lane_in_reset = clear;

  // pointer, time and toggle synchronizers
  logic [INDEX:0] write_gray_core;
  logic [12:0] time_gray_core;
  logic [1:0]  lost_toggle_core;

  for (genvar i = 0; i < POINTER; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  for (genvar i = 0; i < 13; i++) begin : g_time_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (lane_time_gray[i]),
      .q     (time_gray_core[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_lost_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (lost_toggle[i]),
      .q     (lost_toggle_core[i])
    );
  end

  // Gray decode of the lane time
  logic [12:0] time_binary;

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      time_binary[i] = ^(time_gray_core >> i);
    end
  end

  // The core side works one register behind the synchronizers, so that the clock gate of the
  // event path can be opened a cycle before the first entry or drop is shown.
  logic [INDEX:0] write_gray_seen;
  logic [1:0] lost_toggle_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen  <= '0;
      lost_toggle_seen <= '0;
      lane_time_sync   <= '0;
      fifo_lost        <= '0;
    end else begin
      write_gray_seen  <= write_gray_core;
      lost_toggle_seen <= lost_toggle_core;
      lane_time_sync   <= time_binary;
      fifo_lost        <= (lost_toggle_core ^ lost_toggle_seen) & {2{!clear}};
    end
  end

  // read pointer
  logic [INDEX:0]   read_pointer;
  logic [INDEX:0]   read_pointer_next;
  logic [ENTRIES-1:0] read_select;

  assign read_pointer_next = read_pointer + POINTER'(1);
  assign fifo_empty        = clear || (write_gray_seen == read_gray);

  // The head is picked by a one-hot select register, which keeps the wide read mux shallow.
  always_comb begin
    fifo_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fifo_entry = fifo_entry | ({57{read_select[i]}} & entry_data[i]);
    end
  end
  // Not masked by the clear, so that the gates that follow it are open for a pop in the first
  // cycle after the clear: a long window flush can hold the clear until the lane side has written
  assign fifo_pending      = (write_gray_core != read_gray) || (lost_toggle_core != lost_toggle_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= ENTRIES'(1);
    end else if (clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= ENTRIES'(1);
    end else if (fifo_pop && !fifo_empty) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select  <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
    end
  end

endmodule
