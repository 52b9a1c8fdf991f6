`timescale 1ns/1ps
module scan_shift_tb;

  localparam integer MAX_CYCLES = 4096;
  localparam real HALF_NS = 20.0;

  reg        core_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'd0;
  wire       out_clk;
  wire       out_frame;
  wire [7:0] out_data;

  // The lane clock stays low: in test mode every lane flop runs on core_clk.
  cordoba_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .lane_clk   (1'b0),
    .lane0_ctl  (1'b0),
    .lane0_data ({6'd0, scan_in[3:0]}),
    .lane1_ctl  (1'b0),
    .lane1_data ({6'd0, scan_in[7:4]}),
    .line_trig  (1'b0),
    .chip_id    (4'd0),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .out_clk    (out_clk),
    .out_frame  (out_frame),
    .out_data   (out_data)
  );

  reg  [7:0] driven  [0:MAX_CYCLES-1];
  reg  [7:0] sampled [0:MAX_CYCLES-1];
  integer    length [0:7];
  integer    length0, length1, length2, length3, length4, length5, length6, length7;
  integer    longest;
  integer    load_cycles;
  integer    capture_cycle;
  integer    end_cycle;
  reg [30:0] lfsr;

  integer chain;
  integer cycle;
  integer delay;
  integer misses;
  integer unknown;
  integer changed;
  integer captured_unknown;
  integer unload_misses;
  integer best_delay;
  integer best_misses;
  integer count;
  integer failures;
  reg     bit_in;
  reg     bit_out;

  // One shift clock: scan inputs change 10 ns before the rising edge, after the falling edge, so
  // that a falling-edge head flop and a rising-edge one both take the bit at their next edge and
  // every chain delays it by its flop count. Outputs are strobed 5 ns before the rising edge.
  task shift_cycle(input integer index, input enable);
    begin
      core_clk = 1'b1;
      #(HALF_NS);
      core_clk = 1'b0;
      #(HALF_NS / 2.0);
      driven[index] = lfsr[7:0];
      scan_in = lfsr[7:0];
      scan_en = enable;
      repeat (8) lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      #(HALF_NS / 4.0);
      sampled[index] = out_data;
      #(HALF_NS / 4.0);
    end
  endtask

  initial begin
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1) ||
        !$value$plusargs("length2=%d", length2) || !$value$plusargs("length3=%d", length3) ||
        !$value$plusargs("length4=%d", length4) || !$value$plusargs("length5=%d", length5) ||
        !$value$plusargs("length6=%d", length6) || !$value$plusargs("length7=%d", length7)) begin
      $display("missing chain length plusarg");
      $finish;
    end
    length[0] = length0;
    length[1] = length1;
    length[2] = length2;
    length[3] = length3;
    length[4] = length4;
    length[5] = length5;
    length[6] = length6;
    length[7] = length7;
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", lfsr)) lfsr = 31'h2545_f491;

    // Pattern longer than the longest chain, then a capture pulse and an unload
    load_cycles = 2 * longest + 100;
    capture_cycle = load_cycles;
    end_cycle = capture_cycle + 1 + longest + 100;
    if (end_cycle > MAX_CYCLES) begin
      $display("chains too long for the bench: %0d cycles", end_cycle);
      $finish;
    end

    // Reset, then shift
    repeat (4) begin
      core_clk = 1'b1;
      #(HALF_NS);
      core_clk = 1'b0;
      #(HALF_NS);
    end
    rst_n = 1'b1;
    #(HALF_NS);
    for (cycle = 0; cycle < end_cycle; cycle = cycle + 1) begin
      shift_cycle(cycle, cycle != capture_cycle);
    end

    // Load: every driven bit returns exactly its chain length later
    failures = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      misses = 0;
      unknown = 0;
      for (cycle = length[chain]; cycle < capture_cycle + 1; cycle = cycle + 1) begin
        bit_in = driven[cycle - length[chain]][chain];
        bit_out = sampled[cycle][chain];
        if (bit_out === 1'bx || bit_out === 1'bz) unknown = unknown + 1;
        else if (bit_out !== bit_in) misses = misses + 1;
      end

      // Delay that the chain really has, if it is not its length
      best_delay = length[chain];
      best_misses = misses + unknown;
      if (best_misses != 0) begin
        for (delay = 1; delay < load_cycles - 100; delay = delay + 1) begin
          count = 0;
          for (cycle = delay; cycle < capture_cycle + 1; cycle = cycle + 1) begin
            if (sampled[cycle][chain] !== driven[cycle - delay][chain]) count = count + 1;
          end
          if (count < best_misses) begin
            best_misses = count;
            best_delay = delay;
          end
        end
      end

      // Capture: the unload against what each flop held before the pulse
      changed = 0;
      captured_unknown = 0;
      for (cycle = capture_cycle + 1; cycle < capture_cycle + 1 + length[chain]; cycle = cycle + 1) begin
        bit_in = driven[cycle - 1 - length[chain]][chain];
        bit_out = sampled[cycle][chain];
        if (bit_out === 1'bx || bit_out === 1'bz) captured_unknown = captured_unknown + 1;
        else if (bit_out !== bit_in) changed = changed + 1;
      end

      // Unload: the bits driven after the pulse follow the captured ones
      unload_misses = 0;
      for (cycle = capture_cycle + 1 + length[chain]; cycle < end_cycle; cycle = cycle + 1) begin
        if (sampled[cycle][chain] !== driven[cycle - length[chain]][chain]) unload_misses = unload_misses + 1;
      end

      $display("chain %0d length %0d checked %0d misses %0d unknown %0d best_delay %0d best_misses %0d captured_changed %0d captured_unknown %0d unload_checked %0d unload_misses %0d",
        chain, length[chain], capture_cycle + 1 - length[chain], misses, unknown, best_delay, best_misses,
        changed, captured_unknown, end_cycle - capture_cycle - 1 - length[chain], unload_misses);
      if (misses != 0 || unknown != 0 || unload_misses != 0) failures = failures + 1;
    end
    $display("scan_shift cycles %0d failing_chains %0d", end_cycle, failures);
    $finish;
  end

endmodule
