// Calibration of one lane: gain and offset per pixel from a 256x32 single-port macro
//
// An event request reads its pixel's word in the request cycle, the macro output is registered
// beside the pins in the next, and the third cycle forms ((energy x gain) >> 8) + offset, limited
// to 0 .. 4095. Configuration reads and writes of one 16-bit half take the first request-free
// cycle and are acknowledged two cycles later; writes use the bit mask for the half.
module calib (
  input  logic        clk,
  input  logic        rst_n,

  // mbist: configuration accesses wait while BIST runs
  input  logic        memory_hold,

  // event request; energy follows three cycles after the request cycle
  input  logic        req_valid,
  input  logic [7:0]  req_pixel,
  input  logic [7:0]  req_energy,
  output logic [11:0] energy,

  // configuration access, held until acknowledged; cfg_rdata is valid with cfg_ack
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic        cfg_half,
  input  logic [7:0]  cfg_pixel,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  // functional port of the macro
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,
  output logic [31:0] mem_bm,
  input  logic [31:0] mem_dout
);

  // access select
  logic cfg_access;
  logic cfg_in_flight;

  assign cfg_access = cfg_req && !req_valid && !cfg_in_flight && !memory_hold;

  assign mem_men  = req_valid || cfg_access;
  assign mem_ren  = req_valid || (cfg_access && !cfg_write);
  assign mem_wen  = cfg_access && cfg_write;
  assign mem_addr = req_valid ? req_pixel : cfg_pixel;
  assign mem_din  = {cfg_wdata, cfg_wdata};
  assign mem_bm   = cfg_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // access pipeline
  logic       read_done;
  logic       event_read;
  logic       event_word;
  logic       cfg_done;
  logic [7:0] energy_read;
  logic [7:0] energy_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done  <= 1'b0;
      event_read <= 1'b0;
      event_word <= 1'b0;
      cfg_done   <= 1'b0;
      cfg_ack    <= 1'b0;
    end else begin
      read_done  <= mem_ren && mem_men;
      event_read <= req_valid;
      event_word <= event_read;
      cfg_done   <= cfg_access;
      cfg_ack    <= cfg_done;
    end
  end

  assign cfg_in_flight = cfg_done || cfg_ack;

  always_ff @(posedge clk) begin
    if (req_valid) begin
      energy_read <= req_energy;
    end
    if (event_read) begin
      energy_word <= energy_read;
    end
  end

  // macro output register beside the pins
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (read_done) begin
      word <= mem_dout;
    end
  end

  assign cfg_rdata = cfg_half ? word[31:16] : word[15:0];

  // gain, offset and limit
  logic        [15:0] gain;
  logic signed [15:0] offset;
  logic        [23:0] product;
  logic signed [25:0] scaled;
  logic signed [17:0] shifted;

  assign gain    = word[31:16];
  assign offset  = word[15:0];
  assign product = energy_word * gain;
  assign scaled  = $signed({2'b00, product}) + (26'(offset) <<< 8);
  assign shifted = scaled[25:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (event_word) begin
      if (shifted < 0) begin
        energy <= '0;
      end else if (shifted > 18'sd4095) begin
        energy <= 12'hFFF;
      end else begin
        energy <= shifted[11:0];
      end
    end
  end

endmodule
