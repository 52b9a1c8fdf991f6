// Configuration: packet decoder, registers, status counters, commands and readback queue
//
// Lane 0 configuration words are decoded one at a time. A write header waits for its data word,
// a read enters the readback queue, whose head takes its value when it gets there, and commands
// leave as registered pulses, the lane reset stretched to eight core cycles. Calibration halves
// are reached through calib, writes first, then the read at the head of the queue.
module cfg_regs #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  chip_id,

  // lane 0 configuration words from event_merge
  input  logic        cfg_word_valid,
  input  logic [19:0] cfg_word,

  // register values, valid from the cycle after the data word
  output logic        event_enable,
  output logic [6:0]  coinc_time,
  output logic [11:0] thresh0,
  output logic [11:0] thresh1,
  output logic [11:0] thresh2,
  output logic [11:0] thresh3,
  output logic [15:0] dead_time,
  output logic [15:0] scale,

  // STATUS, BIST_RESULT and LINE_NUMBER sources
  input  logic [3:0]  line_status,
  input  logic        bist_active,
  input  logic        path_stopped,
  input  logic        lane_in_reset,
  input  logic [9:0]  bist_result,
  input  logic [15:0] line_number,

  // status counter increments, pulses
  input  logic [1:0]  fifo_lost,
  input  logic [1:0]  event_lost,
  input  logic        window_full,
  input  logic        ignored_trigger,
  input  logic        saturation,
  input  logic        cfg_lane1_error,
  input  logic        discarded,
  input  logic [1:0]  event_bad,
  input  logic [1:0]  event_accepted,

  // commands, registered
  output logic        lane_reset_request,
  output logic        datapath_clear,
  output logic        clear_requested,
  output logic        bist_start,

  // calibration access through calib, each request held until its acknowledge
  output logic        cal0_req,
  output logic        cal1_req,
  output logic        cal_write,
  output logic        cal_half,
  output logic [7:0]  cal_pixel,
  output logic [15:0] cal_wdata,
  input  logic        cal0_ack,
  input  logic        cal1_ack,
  input  logic [15:0] cal0_rdata,
  input  logic [15:0] cal1_rdata,

  // readback queue head to out_tx
  output logic        readback_valid,
  output logic [9:0]  readback_address,
  output logic [15:0] readback_data,
  input  logic        readback_take,

  // work in progress, for the clock gates; a ready readback shows on readback_valid instead
  output logic        busy
);

  // word decode
  logic        word_header;
  logic        word_data;
  logic        word_malformed;
  logic        header_local;
  logic [1:0]  header_operation;
  logic [11:0] header_address;
  logic        address_mapped;

  assign word_header      = cfg_word_valid && (cfg_word[19:18] == 2'b10);
  assign word_data        = cfg_word_valid && (cfg_word[19:18] == 2'b01);
  assign word_malformed   = cfg_word_valid && (cfg_word[19:18] == 2'b00 || cfg_word[19:18] == 2'b11);
  assign header_local     = cfg_word[17:14] == chip_id;
  assign header_operation = cfg_word[13:12];
  assign header_address   = cfg_word[11:0];

  always_comb begin
    address_mapped = 1'b0;
    if (header_address <= 12'h009) begin
      address_mapped = 1'b1;
    end else if (header_address >= 12'h010 && header_address <= 12'h012) begin
      address_mapped = 1'b1;
    end else if (header_address >= 12'h020 && header_address <= 12'h029) begin
      address_mapped = 1'b1;
    end else if (header_address >= 12'h800) begin
      address_mapped = header_address <= 12'hBFF;
    end
  end

  // packet state
  logic        write_waiting;
  logic        data_skip;
  logic [11:0] write_address;
  logic        local_write;
  logic        local_read;
  logic        local_command;
  logic        command_known;
  logic        bist_allowed;
  logic        data_taken;
  logic [1:0]  decode_errors;
  logic        foreign_packet;
  logic        queue_full;
  logic        cal_refused;

  // A calibration access decoded while BIST runs is refused, because the test owns the macros.
  assign cal_refused   = header_address[11] && address_mapped && bist_active;
  assign local_write   = word_header && header_local && header_operation == 2'd0 && address_mapped && !cal_refused;
  assign local_read    = word_header && header_local && header_operation == 2'd1 && address_mapped && !cal_refused;
  assign local_command = word_header && header_local && header_operation == 2'd2;
  assign command_known = header_address >= 12'h001 && header_address <= 12'h004;
  assign bist_allowed  = line_status == 4'b0000 && !bist_active;
  assign data_taken    = word_data && write_waiting;

  always_comb begin
    decode_errors = 2'd0;
    if (word_malformed) begin
      decode_errors = 2'd1;
    end else if (word_data) begin
      decode_errors = {1'b0, !write_waiting && !data_skip};
    end else if (word_header) begin
      decode_errors = {1'b0, write_waiting};
      if (header_local) begin
        if (header_operation == 2'd3
            || (header_operation != 2'd2 && !address_mapped)
            || (header_operation != 2'd2 && cal_refused)
            || (header_operation == 2'd2 && !command_known)
            || (header_operation == 2'd2 && header_address == 12'h003 && !bist_allowed)
            || (local_read && queue_full)) begin
          decode_errors = decode_errors + 2'd1;
        end
      end
    end
  end

  assign foreign_packet = word_header && !header_local;

  // A foreign write and a local write to an unmapped address still carry a data word, which
  // is skipped without a second error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      data_skip     <= 1'b0;
      write_address <= '0;
    end else if (word_header) begin
      write_waiting <= local_write;
      data_skip     <= header_operation == 2'd0 && !local_write;
      write_address <= header_address;
    end else if (word_data) begin
      write_waiting <= 1'b0;
      data_skip     <= 1'b0;
    end
  end

  // register writes
  logic        register_write;
  logic [15:0] write_data;
  logic [6:0]  coinc_limited;

  localparam logic [6:0] COINC_MIN = 7'd10;
  localparam logic [6:0] COINC_MAX = 7'(4 * WINDOW_DEPTH);

  assign register_write = data_taken;
  assign write_data     = cfg_word[15:0];

  // Only the field [6:0] is written, and then limited.
  always_comb begin
    if (write_data[6:0] < COINC_MIN) begin
      coinc_limited = COINC_MIN;
    end else if (write_data[6:0] > COINC_MAX) begin
      coinc_limited = COINC_MAX;
    end else begin
      coinc_limited = write_data[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_enable <= 1'b0;
      coinc_time   <= 7'h14;
      thresh0      <= 12'h040;
      thresh1      <= 12'h100;
      thresh2      <= 12'h200;
      thresh3      <= 12'h300;
      dead_time    <= 16'h0000;
      scale        <= 16'h4000;
    end else if (register_write) begin
      case (write_address)
        12'h002: event_enable <= write_data[0];
        12'h003: coinc_time   <= coinc_limited;
        12'h004: thresh0      <= write_data[11:0];
        12'h005: thresh1      <= write_data[11:0];
        12'h006: thresh2      <= write_data[11:0];
        12'h007: thresh3      <= write_data[11:0];
        12'h008: dead_time    <= write_data;
        12'h009: scale        <= write_data;
        default: ;
      endcase
    end
  end

  // commands
  logic       command_lane_reset;
  logic       command_clear_status;
  logic [2:0] lane_reset_count;

  assign command_lane_reset   = local_command && header_address == 12'h001;
  assign command_clear_status = local_command && header_address == 12'h004;

  // DATAPATH_CLEAR waits until no pass, drain or line packet is active, so that a line packet
  // on the pins is never cut short.
  logic command_clear;
  logic clear_pending;
  logic line_active;

  assign command_clear = local_command && header_address == 12'h002;
  assign line_active   = line_status[2:0] != 3'b000;

  // A trigger taken now would start a pass that the clear wipes, so line_proc ignores it.
  assign clear_requested = command_clear || clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending  <= 1'b0;
      datapath_clear <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      clear_pending  <= (command_clear || clear_pending) && line_active;
      datapath_clear <= (command_clear || clear_pending) && !line_active;
      bist_start     <= local_command && header_address == 12'h003 && bist_allowed;
    end
  end

  // Eight core cycles cover three lane cycles, so the lane domain sees its reset for at least
  // that long; the FIFO's core side stays empty until the lane side is out of reset again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset_request <= 1'b0;
      lane_reset_count   <= '0;
    end else if (command_lane_reset) begin
      lane_reset_request <= 1'b1;
      lane_reset_count   <= 3'd7;
    end else if (lane_reset_count != '0) begin
      lane_reset_count <= lane_reset_count - 3'd1;
    end else begin
      lane_reset_request <= 1'b0;
    end
  end

  // status counters
  logic        cal_overflow;
  logic [2:0]  lost_increment;
  logic [2:0]  error_increment;
  logic [1:0]  bad_increment;
  logic [1:0]  accepted_increment;
  logic [15:0] lost_events;
  logic [15:0] window_full_count;
  logic [15:0] ignored_triggers;
  logic [15:0] saturations;
  logic [15:0] cfg_errors;
  logic [15:0] foreign_packets;
  logic [15:0] discarded_count;
  logic [15:0] bad_events;
  logic [31:0] events;

  assign lost_increment     = 3'(fifo_lost[0]) + 3'(fifo_lost[1]) + 3'(event_lost[0]) + 3'(event_lost[1]);
  assign error_increment    = 3'(decode_errors) + 3'(cfg_lane1_error) + 3'(cal_overflow);
  assign bad_increment      = 2'(event_bad[0]) + 2'(event_bad[1]);
  assign accepted_increment = 2'(event_accepted[0]) + 2'(event_accepted[1]);

  status_counter u_lost_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (lost_increment),
    .count     (lost_events)
  );

  status_counter u_window_full (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (3'(window_full)),
    .count     (window_full_count)
  );

  status_counter u_ignored_triggers (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (3'(ignored_trigger)),
    .count     (ignored_triggers)
  );

  status_counter u_saturations (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (3'(saturation)),
    .count     (saturations)
  );

  status_counter u_cfg_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (error_increment),
    .count     (cfg_errors)
  );

  status_counter u_foreign_packets (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (3'(foreign_packet)),
    .count     (foreign_packets)
  );

  status_counter u_discarded (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (3'(discarded)),
    .count     (discarded_count)
  );

  status_counter u_bad_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (command_clear_status),
    .increment (3'(bad_increment)),
    .count     (bad_events)
  );

  // EVENTS_LO and EVENTS_HI wrap instead of saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else if (command_clear_status) begin
      events <= '0;
    end else if (accepted_increment != '0) begin
      events <= events + 32'(accepted_increment);
    end
  end

  // register read
  logic [11:0] read_address;
  logic [15:0] read_value;

  always_comb begin
    case (read_address)
      12'h000: read_value = 16'hCD71;
      12'h001: read_value = {4'h0, chip_id, 3'b000, 5'(WINDOW_DEPTH)};
      12'h002: read_value = {15'h0000, event_enable};
      12'h003: read_value = {9'h000, coinc_time};
      12'h004: read_value = {4'h0, thresh0};
      12'h005: read_value = {4'h0, thresh1};
      12'h006: read_value = {4'h0, thresh2};
      12'h007: read_value = {4'h0, thresh3};
      12'h008: read_value = dead_time;
      12'h009: read_value = scale;
      12'h010: read_value = {9'h000, lane_in_reset, path_stopped, bist_active, line_status};
      12'h011: read_value = {6'h00, bist_result};
      12'h012: read_value = line_number;
      12'h020: read_value = lost_events;
      12'h021: read_value = window_full_count;
      12'h022: read_value = ignored_triggers;
      12'h023: read_value = saturations;
      12'h024: read_value = cfg_errors;
      12'h025: read_value = foreign_packets;
      12'h026: read_value = discarded_count;
      12'h027: read_value = bad_events;
      12'h028: read_value = events[15:0];
      12'h029: read_value = events[31:16];
      default: read_value = 16'h0000;
    endcase
  end

  // readback queue, four addresses
  logic [11:0] queue_address [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        head_ready;
  logic        head_calibration;
  logic [15:0] head_value;

  assign queue_full       = queue_count == 3'd4;
  assign queue_push       = local_read && !queue_full;
  assign queue_pop        = readback_take && head_ready;
  assign read_address     = queue_address[queue_head];
  assign head_calibration = read_address[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_address[queue_tail] <= header_address;
    end
  end

  // calibration access: the waiting write goes first, then the read at the queue head
  logic        cal_busy;
  logic        cal_lane;
  logic        cal_ack;
  logic        cal_write_waiting;
  logic [11:0] cal_write_address;
  logic [15:0] cal_write_data;
  logic        head_read_issued;

  assign cal_ack = cal0_ack || cal1_ack;

  // A third calibration write while one is in the macro and one waits can only follow a long
  // backlog in the lane FIFO; it is dropped and counted as a configuration error.
  assign cal_overflow = data_taken && write_address[11] && cal_write_waiting && cal_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_write_waiting <= 1'b0;
      cal_write_address <= '0;
      cal_write_data    <= '0;
    end else if (data_taken && write_address[11] && !cal_overflow) begin
      cal_write_waiting <= 1'b1;
      cal_write_address <= write_address;
      cal_write_data    <= write_data;
    end else if (cal_write_waiting && !cal_busy) begin
      cal_write_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_busy         <= 1'b0;
      cal_lane         <= 1'b0;
      cal_write        <= 1'b0;
      cal_half         <= 1'b0;
      cal_pixel        <= '0;
      cal_wdata        <= '0;
    end else if (cal_busy) begin
      if (cal_ack) begin
        cal_busy <= 1'b0;
      end
    end else if (cal_write_waiting) begin
      cal_busy  <= 1'b1;
      cal_lane  <= cal_write_address[9];
      cal_write <= 1'b1;
      cal_half  <= cal_write_address[0];
      cal_pixel <= cal_write_address[8:1];
      cal_wdata <= cal_write_data;
    end else if (queue_count != '0 && head_calibration && !head_ready && !head_read_issued) begin
      cal_busy         <= 1'b1;
      cal_lane         <= read_address[9];
      cal_write        <= 1'b0;
      cal_half         <= read_address[0];
      cal_pixel        <= read_address[8:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_read_issued <= 1'b0;
    end else if (queue_pop) begin
      head_read_issued <= 1'b0;
    end else if (!cal_busy && !cal_write_waiting && queue_count != '0 && head_calibration && !head_ready) begin
      head_read_issued <= 1'b1;
    end
  end

  assign cal0_req = cal_busy && !cal_lane;
  assign cal1_req = cal_busy && cal_lane;

  // head value, taken once the read reaches the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_value <= '0;
    end else if (queue_pop) begin
      head_ready <= 1'b0;
    end else if (queue_count != '0 && !head_ready) begin
      if (!head_calibration) begin
        head_ready <= 1'b1;
        head_value <= read_value;
      end else if (cal_busy && !cal_write && cal_ack) begin
        head_ready <= 1'b1;
        head_value <= cal_lane ? cal1_rdata : cal0_rdata;
      end
    end
  end

  assign readback_valid   = head_ready;
  assign readback_address = read_address[9:0];
  assign readback_data    = head_value;

  assign busy = (queue_count != '0 && !head_ready) || cal_busy || cal_write_waiting
             || lane_reset_request || clear_pending || datapath_clear || bist_start;

endmodule
