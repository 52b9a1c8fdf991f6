// Memory BIST controller: March C- on all eight macros in parallel
//
// The test is March C- with solid backgrounds: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
// down(r1,w0); down(r0), one operation a cycle over 512 addresses (the 256-word macros skip the
// upper half). The first three elements use port A of the two-port macros, the next two port B,
// and the last reads both ports. Functional MEN is held low two cycles on each side of every
// BIST_EN change, and at the end the zero sweep is requested and the event path stays stopped
// until the next datapath clear, as it does from reset.
module mbist (
  input  logic       clk,
  input  logic       rst_n,

  // BIST_START, taken by cfg_regs only while no pass, drain or packet is active
  input  logic       start,
  input  logic       datapath_clear,
  input  logic       line_busy,

  // STATUS bits 4 and 5, BIST_RESULT, and the zero sweep request at the end; the path is
  // stopped from reset too, since the calibration memories power up unknown
  output logic       bist_active,
  output logic       path_stopped,
  output logic [9:0] result,
  output logic       sweep_request,

  // broadcast to the collars, registered
  output logic       collar_clear,
  output logic       collar_hold,
  output logic       collar_bist_en,
  output logic       collar_op_valid,
  output logic       collar_op_write,
  output logic       collar_op_port_b,
  output logic       collar_op_both,
  output logic [8:0] collar_op_addr,
  output logic       collar_op_data,
  input  logic [7:0] collar_fail,

  // work pending inside, for the clock gate
  output logic       busy
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    HOLD_BEFORE,
    RUN,
    TAIL,
    HOLD_AFTER,
    FINISH
  } state_type;

  state_type  state;
  logic [5:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       first_cycle;
  logic       done;

  // operation of the current step
  logic element_down;
  logic element_two_ops;
  logic op_write;
  logic op_data;
  logic last_address;
  logic last_op;

  assign element_down    = element >= 3'd3;
  assign element_two_ops = element != 3'd0 && element != 3'd5;
  assign last_address    = element_down ? address == 9'd0 : address == 9'd511;

  // Element 1 and 3 read 0 and write 1, element 2 and 4 read 1 and write 0.
  always_comb begin
    op_write = 1'b0;
    op_data  = 1'b0;
    case (element)
      3'd0: op_write = 1'b1;
      3'd1: begin
        op_write = second_op;
        op_data  = second_op;
      end
      3'd2: begin
        op_write = second_op;
        op_data  = !second_op;
      end
      3'd3: begin
        op_write = second_op;
        op_data  = second_op;
      end
      3'd4: begin
        op_write = second_op;
        op_data  = !second_op;
      end
      default: ;
    endcase
  end

  assign last_op = last_address && (second_op || !element_two_ops);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      wait_count       <= '0;
      element          <= '0;
      address          <= '0;
      second_op        <= 1'b0;
      first_cycle      <= 1'b0;
      done             <= 1'b0;
      path_stopped     <= 1'b1;
      collar_clear     <= 1'b0;
      collar_hold      <= 1'b0;
      collar_bist_en   <= 1'b0;
      collar_op_valid  <= 1'b0;
      collar_op_write  <= 1'b0;
      collar_op_port_b <= 1'b0;
      collar_op_both   <= 1'b0;
      collar_op_addr   <= '0;
      collar_op_data   <= 1'b0;
      sweep_request    <= 1'b0;
    end else begin
      collar_clear    <= 1'b0;
      collar_op_valid <= 1'b0;
      sweep_request   <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= SETTLE;
            wait_count   <= '1;
            done         <= 1'b0;
            collar_clear <= 1'b1;
          end else if (datapath_clear) begin
            path_stopped <= 1'b0;
          end
        end

        // The counter pipeline and a line pass that came with the command finish before the
        // macros are taken.
        SETTLE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else if (!line_busy) begin
            state       <= HOLD_BEFORE;
            wait_count  <= 6'd1;
            collar_hold <= 1'b1;
          end
        end

        HOLD_BEFORE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else begin
            state          <= RUN;
            collar_bist_en <= 1'b1;
            element        <= '0;
            address        <= '0;
            second_op      <= 1'b0;
            first_cycle    <= 1'b1;
          end
        end

        // The first RUN cycle issues nothing, so BIST_MEN is low one cycle after BIST_EN rises.
        RUN: begin
          first_cycle <= 1'b0;
          if (!first_cycle) begin
            collar_op_valid  <= 1'b1;
            collar_op_write  <= op_write;
            collar_op_data   <= op_data;
            collar_op_addr   <= address;
            collar_op_port_b <= element == 3'd3 || element == 3'd4;
            collar_op_both   <= element == 3'd5;
            if (element_two_ops && !second_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (last_address) begin
                element <= element + 3'd1;
                address <= (element == 3'd2) ? 9'd511 : (element_down ? 9'd511 : 9'd0);
              end else if (element_down) begin
                address <= address - 9'd1;
              end else begin
                address <= address + 9'd1;
              end
            end
            if (element == 3'd5 && last_op) begin
              state      <= TAIL;
              wait_count <= 6'd4;
            end
          end
        end

        // Wait for the last reads to reach the fail flags before BIST_EN falls.
        TAIL: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else begin
            state          <= HOLD_AFTER;
            wait_count     <= 6'd1;
            collar_bist_en <= 1'b0;
          end
        end

        HOLD_AFTER: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else begin
            state         <= FINISH;
            wait_count    <= 6'd1;
            collar_hold   <= 1'b0;
            done          <= 1'b1;
            path_stopped  <= 1'b1;
            sweep_request <= 1'b1;
          end
        end

        // BIST stays active one more cycle, until the line processor shows the sweep.
        FINISH: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign bist_active = state != IDLE;
  assign busy        = state != IDLE || collar_clear || sweep_request;
  assign result      = {done && collar_fail == 8'h00, done, collar_fail};

endmodule
