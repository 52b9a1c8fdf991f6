// Ping-pong bin counters with read-modify-write forwarding
//
// Buffers A (u_bin_a0, u_bin_a1) and B (u_bin_b0, u_bin_b1) hold four 16-bit counts per pixel,
// bins 0 and 1 in the first macro of a buffer and bins 2 and 3 in the second. A hit reads its
// word on port A and writes the saturated increment on port B two cycles later. Each macro has
// its own pipeline, which forwards the two writes still in flight by address, so buffer and bin
// pair always match as well. The closed buffer is read and cleared through the same pipelines,
// so the open buffer's last writes after a swap are forwarded too and the first closed read may
// come in the swap cycle itself.
module bin_counter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // counted hit from binner, one a cycle, drives the open buffer's port A in the same cycle
  input  logic                  bin_valid,
  input  logic [8:0]            bin_addr,
  input  logic [1:0]            bin_index,

  // line_proc: swap pulse; a hit in the swap cycle already goes to the newly opened buffer
  input  logic                  swap,

  // line_proc: closed-buffer read with clear behind it; closed_counts = {bin3, bin2, bin1, bin0}
  // is valid two cycles after the request (request in cycle n, data in cycle n + 2)
  input  logic                  closed_rd_valid,
  input  logic [8:0]            closed_rd_addr,
  output logic [63:0]           closed_counts,

  // line_proc: zero sweep, addresses {0, sweep_addr} on port A and {1, sweep_addr} on port B
  input  logic                  sweep_valid,
  input  logic [7:0]            sweep_addr,

  // mbist: holds every functional MEN low around BIST_EN changes and during BIST
  input  logic                  memory_hold,

  // pulse for SATURATIONS, three cycles after the hit
  output logic                  saturation,

  // work in flight; with busy low the clock may stop while no input above is active
  output logic                  busy,

  // stages that still hold work in the next cycle, for the clock gate's registered enable
  output logic                  busy_ahead,

  // functional ports of u_bin_a0, u_bin_a1, u_bin_b0, u_bin_b1 (index 0 .. 3)
  output logic [3:0]            mem_a_men,
  output logic [3:0]            mem_a_wen,
  output logic [3:0]            mem_a_ren,
  output logic [3:0][8:0]       mem_a_addr,
  output logic [3:0][31:0]      mem_a_din,
  output logic [3:0][31:0]      mem_a_bm,
  input  logic [3:0][31:0]      mem_a_dout,
  output logic [3:0]            mem_b_men,
  output logic [3:0]            mem_b_wen,
  output logic [3:0]            mem_b_ren,
  output logic [3:0][8:0]       mem_b_addr,
  output logic [3:0][31:0]      mem_b_din,
  output logic [3:0][31:0]      mem_b_bm
);

  // open buffer, 0 for A
  logic open_buffer;
  logic open_now;

  assign open_now = open_buffer ^ swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_buffer <= 1'b0;
    end else if (clear) begin
      open_buffer <= 1'b0;
    end else begin
      open_buffer <= open_now;
    end
  end

  // port A requests
  logic       sweep_now;
  logic [3:0] hit_now;
  logic [3:0] read_now;

  assign sweep_now = sweep_valid && !memory_hold;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic is_open;

      is_open     = (open_now == m[1]);
      hit_now[m]  = bin_valid && is_open && (bin_index[1] == m[0]) && !sweep_valid && !memory_hold;
      read_now[m] = closed_rd_valid && !is_open && !sweep_valid && !memory_hold;

      mem_a_men[m]  = hit_now[m] || read_now[m] || sweep_now;
      mem_a_wen[m]  = sweep_now;
      mem_a_ren[m]  = hit_now[m] || read_now[m];
      mem_a_din[m]  = '0;
      mem_a_bm[m]   = '1;
      if (sweep_valid) begin
        mem_a_addr[m] = {1'b0, sweep_addr};
      end else if (is_open) begin
        mem_a_addr[m] = bin_addr;
      end else begin
        mem_a_addr[m] = closed_rd_addr;
      end
    end
  end

  // operation in the macro, then with its data in the read register
  logic [3:0]      access_valid;
  logic [3:0]      access_read;
  logic [3:0]      access_half;
  logic [8:0]      access_addr [4];
  logic [3:0]      update_valid;
  logic [3:0]      update_read;
  logic [3:0]      update_half;
  logic [8:0]      update_addr [4];
  logic [3:0]      update_from_last;
  logic [3:0]      update_from_second;
  logic [3:0]      last_valid;
  logic [8:0]      last_addr [4];
  logic [31:0]     last_word [4];
  logic [31:0]     second_word [4];
  logic [31:0]     read_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid       <= '0;
      update_valid       <= '0;
      last_valid         <= '0;
      update_from_last   <= '0;
      update_from_second <= '0;
    end else if (clear) begin
      access_valid       <= '0;
      update_valid       <= '0;
      last_valid         <= '0;
      update_from_last   <= '0;
      update_from_second <= '0;
    end else begin
      access_valid <= hit_now | read_now;
      update_valid <= access_valid;
      last_valid   <= update_valid;
      for (int m = 0; m < 4; m++) begin
        update_from_last[m]   <= access_valid[m] && update_valid[m] && (access_addr[m] == update_addr[m]);
        update_from_second[m] <= access_valid[m] && last_valid[m] && (access_addr[m] == last_addr[m]);
      end
    end
  end

  // The read flags load in every cycle, because closed_counts picks its buffer by update_read[0]
  // while only the other buffer's pipelines run. The other stage registers load only behind
  // their own valid bit, so that synthesis gates them per macro.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      access_read[m] <= read_now[m];
      update_read[m] <= access_read[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (hit_now[m] || read_now[m]) begin
        access_half[m] <= bin_index[0];
        access_addr[m] <= mem_a_addr[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (access_valid[m]) begin
        update_half[m] <= access_half[m];
        update_addr[m] <= access_addr[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (update_valid[m]) begin
        last_addr[m] <= update_addr[m];
      end
    end
  end

  // The macro outputs go straight into these flops, which sit beside the pins.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (access_valid[m]) begin
        read_word[m] <= mem_a_dout[m];
      end
    end
  end

  // increment or clear, with the two writes in flight forwarded
  logic [31:0] base_word [4];
  logic [31:0] result_word [4];
  logic [3:0]  saturated;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [15:0] count;
      logic [15:0] count_next;

      if (update_from_last[m]) begin
        base_word[m] = last_word[m];
      end else if (update_from_second[m]) begin
        base_word[m] = second_word[m];
      end else begin
        base_word[m] = read_word[m];
      end

      count        = update_half[m] ? base_word[m][31:16] : base_word[m][15:0];
      saturated[m] = update_valid[m] && !update_read[m] && (count == 16'hFFFF);
      count_next   = (count == 16'hFFFF) ? count : count + 16'd1;

      if (update_read[m]) begin
        result_word[m] = '0;
      end else if (update_half[m]) begin
        result_word[m] = {count_next, base_word[m][15:0]};
      end else begin
        result_word[m] = {base_word[m][31:16], count_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (update_valid[m]) begin
        last_word[m] <= result_word[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (last_valid[m]) begin
        second_word[m] <= last_word[m];
      end
    end
  end

  // port B writes
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mem_b_men[m] = (update_valid[m] && !memory_hold) || sweep_now;
      mem_b_wen[m] = 1'b1;
      mem_b_ren[m] = 1'b0;
      if (sweep_valid) begin
        mem_b_addr[m] = {1'b1, sweep_addr};
        mem_b_din[m]  = '0;
        mem_b_bm[m]   = '1;
      end else begin
        mem_b_addr[m] = update_addr[m];
        mem_b_din[m]  = result_word[m];
        mem_b_bm[m]   = {{16{update_read[m] || update_half[m]}}, {16{update_read[m] || !update_half[m]}}};
      end
    end
  end

  // closed-buffer data, saturation pulse and activity
  assign closed_counts = update_read[0] ? {base_word[1], base_word[0]} : {base_word[3], base_word[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation <= 1'b0;
    end else begin
      saturation <= |saturated;
    end
  end

  assign busy = (|access_valid) || (|update_valid) || (|last_valid) || saturation;

  // last_valid and saturation are left out. Each falls at the edge that ends its cycle, and the
  // update stage one cycle earlier has already opened the clock for that edge.
  assign busy_ahead = (|access_valid) || (|update_valid);

endmodule
