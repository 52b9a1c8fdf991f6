// Bench wrapper for power_ratio.sh: activity dump over a window, and the macros' selects
`timescale 1ns/1ps
module power_ratio_top;

  cordoba_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;
  bit    in_window = 1'b0;

  // The dump run ends with the window, because Verilator's SAIF counts on to the end of the run.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $display("POWER FAIL window not given");
      $finish;
    end
    #(from_ns);
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
    in_window = 1'b1;
    $display("POWER window_start_ns %0.1f", $realtime);
    #(to_ns - from_ns);
    in_window = 1'b0;
    $display("POWER window_end_ns %0.1f", $realtime);
    if (dump_file != "")
      $finish;
  end

  // Core cycles in which each macro port is selected, and those without a read or write
  `define MACRO_PORT(NAME, PATH, PORT) \
    int NAME``_selected = 0; \
    int NAME``_idle_selected = 0; \
    int NAME``_cycles = 0; \
    always @(posedge bench.dut.core_clk) if (in_window) begin \
      NAME``_cycles++; \
      if (bench.dut.PATH .PORT``_MEN !== 1'b0) NAME``_selected++; \
      if (bench.dut.PATH .PORT``_MEN !== 1'b0 && bench.dut.PATH .PORT``_REN !== 1'b1 && bench.dut.PATH .PORT``_WEN !== 1'b1) NAME``_idle_selected++; \
    end

  `MACRO_PORT(cal0_a, \u_core.u_cal0.u_macro , A)
  `MACRO_PORT(cal1_a, \u_core.u_cal1.u_macro , A)
  `MACRO_PORT(bin_a0_a, \u_core.u_bin_a0.u_macro , A)
  `MACRO_PORT(bin_a0_b, \u_core.u_bin_a0.u_macro , B)
  `MACRO_PORT(bin_a1_a, \u_core.u_bin_a1.u_macro , A)
  `MACRO_PORT(bin_a1_b, \u_core.u_bin_a1.u_macro , B)
  `MACRO_PORT(bin_b0_a, \u_core.u_bin_b0.u_macro , A)
  `MACRO_PORT(bin_b0_b, \u_core.u_bin_b0.u_macro , B)
  `MACRO_PORT(bin_b1_a, \u_core.u_bin_b1.u_macro , A)
  `MACRO_PORT(bin_b1_b, \u_core.u_bin_b1.u_macro , B)
  `MACRO_PORT(tdi0_a, \u_core.u_tdi0.u_macro , A)
  `MACRO_PORT(tdi0_b, \u_core.u_tdi0.u_macro , B)
  `MACRO_PORT(tdi1_a, \u_core.u_tdi1.u_macro , A)
  `MACRO_PORT(tdi1_b, \u_core.u_tdi1.u_macro , B)

  `define MACRO_REPORT(NAME) \
    $display("POWER macro %s cycles %0d selected %0d selected_without_access %0d", `"NAME`", NAME``_cycles, NAME``_selected, NAME``_idle_selected);

  final begin
    `MACRO_REPORT(cal0_a)
    `MACRO_REPORT(cal1_a)
    `MACRO_REPORT(bin_a0_a)
    `MACRO_REPORT(bin_a0_b)
    `MACRO_REPORT(bin_a1_a)
    `MACRO_REPORT(bin_a1_b)
    `MACRO_REPORT(bin_b0_a)
    `MACRO_REPORT(bin_b0_b)
    `MACRO_REPORT(bin_b1_a)
    `MACRO_REPORT(bin_b1_b)
    `MACRO_REPORT(tdi0_a)
    `MACRO_REPORT(tdi0_b)
    `MACRO_REPORT(tdi1_a)
    `MACRO_REPORT(tdi1_b)
  end

endmodule
