// BIST collar beside one macro: BIST port drive, read compare and functional MEN hold
//
// The controller's operation is registered here, next to the macro, and drives the BIST port
// with a solid data background and a full bit mask. Read data is compared in two registered
// steps, four bits a group and then the groups, and any mismatch sets the sticky fail flag.
// The single-port kind takes every operation on its one port and skips the upper 256 addresses.
// The hierarchy is kept, so that synthesis cannot merge the eight collars' registers into one
// set far from the macros.
(* keep_hierarchy *)
module mbist_collar #(
  parameter bit TWO_PORT   = 1'b1,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // broadcast from mbist
  input  logic                  clear,
  input  logic                  hold,
  input  logic                  bist_en,
  input  logic                  op_valid,
  input  logic                  op_write,
  input  logic                  op_port_b,
  input  logic                  op_both,
  input  logic [8:0]            op_addr,
  input  logic                  op_data,
  output logic                  fail,

  // functional MEN on its way to the macro
  input  logic                  func_a_men,
  input  logic                  func_b_men,
  output logic                  a_men,
  output logic                  b_men,

  // BIST port of the macro
  output logic                  mem_bist_en,
  output logic                  bist_a_men,
  output logic                  bist_a_wen,
  output logic                  bist_a_ren,
  output logic [ADDR_WIDTH-1:0] bist_a_addr,
  output logic [31:0]           bist_a_din,
  output logic [31:0]           bist_a_bm,
  input  logic [31:0]           a_dout,
  output logic                  bist_b_men,
  output logic                  bist_b_wen,
  output logic                  bist_b_ren,
  output logic [ADDR_WIDTH-1:0] bist_b_addr,
  output logic [31:0]           bist_b_din,
  output logic [31:0]           bist_b_bm,
  input  logic [31:0]           b_dout
);

  // operation for each port
  logic in_range;
  logic use_a;
  logic use_b;

  assign in_range = TWO_PORT || op_addr[8] == 1'b0;
  assign use_a    = op_valid && in_range && (!TWO_PORT || !op_port_b || op_both);
  assign use_b    = op_valid && in_range && TWO_PORT && (op_port_b || op_both);

  // registers beside the macro
  logic                  hold_q;
  logic                  a_access;
  logic                  b_access;
  logic                  write_q;
  logic                  data_q;
  logic [ADDR_WIDTH-1:0] addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q      <= 1'b0;
      mem_bist_en <= 1'b0;
      a_access    <= 1'b0;
      b_access    <= 1'b0;
      write_q     <= 1'b0;
      data_q      <= 1'b0;
      addr_q      <= '0;
    end else begin
      hold_q      <= hold;
      mem_bist_en <= bist_en;
      a_access    <= use_a;
      b_access    <= use_b;
      write_q     <= op_write;
      data_q      <= op_data;
      addr_q      <= op_addr[ADDR_WIDTH-1:0];
    end
  end

  assign a_men = func_a_men && !hold_q;
  assign b_men = func_b_men && !hold_q;

  assign bist_a_men  = a_access;
  assign bist_a_wen  = a_access && write_q;
  assign bist_a_ren  = a_access && !write_q;
  assign bist_a_addr = addr_q;
  assign bist_a_din  = {32{data_q}};
  assign bist_a_bm   = 32'hFFFF_FFFF;
  assign bist_b_men  = b_access;
  assign bist_b_wen  = b_access && write_q;
  assign bist_b_ren  = b_access && !write_q;
  assign bist_b_addr = addr_q;
  assign bist_b_din  = {32{data_q}};
  assign bist_b_bm   = 32'hFFFF_FFFF;

  // read compare
  logic       a_check;
  logic       b_check;
  logic       expect_q;
  logic [7:0] a_group_mismatch;
  logic [7:0] b_group_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check          <= 1'b0;
      b_check          <= 1'b0;
      expect_q         <= 1'b0;
      a_group_mismatch <= '0;
      b_group_mismatch <= '0;
      fail             <= 1'b0;
    end else begin
      a_check  <= a_access && !write_q;
      b_check  <= b_access && !write_q;
      expect_q <= data_q;
      for (int g = 0; g < 8; g++) begin
        a_group_mismatch[g] <= a_check && (a_dout[4*g +: 4] != {4{expect_q}});
        b_group_mismatch[g] <= b_check && (b_dout[4*g +: 4] != {4{expect_q}});
      end
      if (clear) begin
        fail <= 1'b0;
      end else if (a_group_mismatch != '0 || b_group_mismatch != '0) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
