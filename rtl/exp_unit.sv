// EXP by table and linear interpolation, in two pipeline stages
module exp_unit (
  input  logic        clk,
  input  logic        load_lookup,
  input  logic        load_interpolate,
  input  logic [16:0] y,
  output logic [15:0] factor
);

  logic [27:0] entry;
  logic [16:0] base;
  logic [10:0] slope;
  logic [9:0]  fraction;
  logic [20:0] step_product;
  logic [17:0] interpolated;

  // table entry i holds round(16384 e^(i/64)) and the step to entry i + 1
  always_comb begin
    case (y[16:10])
      7'd0: entry = {17'd16384, 11'd258};
      7'd1: entry = {17'd16642, 11'd262};
      7'd2: entry = {17'd16904, 11'd266};
      7'd3: entry = {17'd17170, 11'd271};
      7'd4: entry = {17'd17441, 11'd274};
      7'd5: entry = {17'd17715, 11'd279};
      7'd6: entry = {17'd17994, 11'd284};
      7'd7: entry = {17'd18278, 11'd288};
      7'd8: entry = {17'd18566, 11'd292};
      7'd9: entry = {17'd18858, 11'd297};
      7'd10: entry = {17'd19155, 11'd301};
      7'd11: entry = {17'd19456, 11'd307};
      7'd12: entry = {17'd19763, 11'd311};
      7'd13: entry = {17'd20074, 11'd316};
      7'd14: entry = {17'd20390, 11'd321};
      7'd15: entry = {17'd20711, 11'd326};
      7'd16: entry = {17'd21037, 11'd332};
      7'd17: entry = {17'd21369, 11'd336};
      7'd18: entry = {17'd21705, 11'd342};
      7'd19: entry = {17'd22047, 11'd347};
      7'd20: entry = {17'd22394, 11'd353};
      7'd21: entry = {17'd22747, 11'd358};
      7'd22: entry = {17'd23105, 11'd364};
      7'd23: entry = {17'd23469, 11'd370};
      7'd24: entry = {17'd23839, 11'd375};
      7'd25: entry = {17'd24214, 11'd381};
      7'd26: entry = {17'd24595, 11'd388};
      7'd27: entry = {17'd24983, 11'd393};
      7'd28: entry = {17'd25376, 11'd400};
      7'd29: entry = {17'd25776, 11'd406};
      7'd30: entry = {17'd26182, 11'd412};
      7'd31: entry = {17'd26594, 11'd419};
      7'd32: entry = {17'd27013, 11'd425};
      7'd33: entry = {17'd27438, 11'd432};
      7'd34: entry = {17'd27870, 11'd439};
      7'd35: entry = {17'd28309, 11'd446};
      7'd36: entry = {17'd28755, 11'd453};
      7'd37: entry = {17'd29208, 11'd460};
      7'd38: entry = {17'd29668, 11'd467};
      7'd39: entry = {17'd30135, 11'd474};
      7'd40: entry = {17'd30609, 11'd482};
      7'd41: entry = {17'd31091, 11'd490};
      7'd42: entry = {17'd31581, 11'd497};
      7'd43: entry = {17'd32078, 11'd505};
      7'd44: entry = {17'd32583, 11'd514};
      7'd45: entry = {17'd33097, 11'd521};
      7'd46: entry = {17'd33618, 11'd529};
      7'd47: entry = {17'd34147, 11'd538};
      7'd48: entry = {17'd34685, 11'd546};
      7'd49: entry = {17'd35231, 11'd555};
      7'd50: entry = {17'd35786, 11'd563};
      7'd51: entry = {17'd36349, 11'd573};
      7'd52: entry = {17'd36922, 11'd581};
      7'd53: entry = {17'd37503, 11'd591};
      7'd54: entry = {17'd38094, 11'd600};
      7'd55: entry = {17'd38694, 11'd609};
      7'd56: entry = {17'd39303, 11'd619};
      7'd57: entry = {17'd39922, 11'd629};
      7'd58: entry = {17'd40551, 11'd638};
      7'd59: entry = {17'd41189, 11'd649};
      7'd60: entry = {17'd41838, 11'd659};
      7'd61: entry = {17'd42497, 11'd669};
      7'd62: entry = {17'd43166, 11'd680};
      7'd63: entry = {17'd43846, 11'd690};
      7'd64: entry = {17'd44536, 11'd702};
      7'd65: entry = {17'd45238, 11'd712};
      7'd66: entry = {17'd45950, 11'd724};
      7'd67: entry = {17'd46674, 11'd735};
      7'd68: entry = {17'd47409, 11'd746};
      7'd69: entry = {17'd48155, 11'd759};
      7'd70: entry = {17'd48914, 11'd770};
      7'd71: entry = {17'd49684, 11'd782};
      7'd72: entry = {17'd50466, 11'd795};
      7'd73: entry = {17'd51261, 11'd807};
      7'd74: entry = {17'd52068, 11'd820};
      7'd75: entry = {17'd52888, 11'd833};
      7'd76: entry = {17'd53721, 11'd846};
      7'd77: entry = {17'd54567, 11'd859};
      7'd78: entry = {17'd55426, 11'd873};
      7'd79: entry = {17'd56299, 11'd887};
      7'd80: entry = {17'd57186, 11'd900};
      7'd81: entry = {17'd58086, 11'd915};
      7'd82: entry = {17'd59001, 11'd929};
      7'd83: entry = {17'd59930, 11'd944};
      7'd84: entry = {17'd60874, 11'd959};
      7'd85: entry = {17'd61833, 11'd973};
      7'd86: entry = {17'd62806, 11'd989};
      7'd87: entry = {17'd63795, 11'd1005};
      7'd88: entry = {17'd64800, 11'd1020};
      7'd89: entry = {17'd65820, 11'd1037};
      7'd90: entry = {17'd66857, 11'd1053};
      7'd91: entry = {17'd67910, 11'd1069};
      7'd92: entry = {17'd68979, 11'd1086};
      7'd93: entry = {17'd70065, 11'd1104};
      7'd94: entry = {17'd71169, 11'd1121};
      7'd95: entry = {17'd72290, 11'd1138};
      7'd96: entry = {17'd73428, 11'd1156};
      7'd97: entry = {17'd74584, 11'd1175};
      7'd98: entry = {17'd75759, 11'd1193};
      7'd99: entry = {17'd76952, 11'd1212};
      7'd100: entry = {17'd78164, 11'd1231};
      7'd101: entry = {17'd79395, 11'd1250};
      7'd102: entry = {17'd80645, 11'd1270};
      7'd103: entry = {17'd81915, 11'd1290};
      7'd104: entry = {17'd83205, 11'd1310};
      7'd105: entry = {17'd84515, 11'd1331};
      7'd106: entry = {17'd85846, 11'd1352};
      7'd107: entry = {17'd87198, 11'd1373};
      7'd108: entry = {17'd88571, 11'd1395};
      7'd109: entry = {17'd89966, 11'd1417};
      7'd110: entry = {17'd91383, 11'd1439};
      7'd111: entry = {17'd92822, 11'd1461};
      7'd112: entry = {17'd94283, 11'd1485};
      7'd113: entry = {17'd95768, 11'd1508};
      7'd114: entry = {17'd97276, 11'd1532};
      7'd115: entry = {17'd98808, 11'd1556};
      7'd116: entry = {17'd100364, 11'd1581};
      7'd117: entry = {17'd101945, 11'd1605};
      7'd118: entry = {17'd103550, 11'd1631};
      7'd119: entry = {17'd105181, 11'd1656};
      7'd120: entry = {17'd106837, 11'd1683};
      7'd121: entry = {17'd108520, 11'd1708};
      7'd122: entry = {17'd110228, 11'd1736};
      7'd123: entry = {17'd111964, 11'd1764};
      7'd124: entry = {17'd113728, 11'd1790};
      7'd125: entry = {17'd115518, 11'd1820};
      7'd126: entry = {17'd117338, 11'd1847};
      7'd127: entry = {17'd119185, 11'd1877};
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_lookup) begin
      base     <= entry[27:11];
      slope    <= entry[10:0];
      fraction <= y[9:0];
    end
  end

  // interpolation
  booth_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (10)
  ) u_step (
    .a       (slope),
    .b       (fraction),
    .product (step_product)
  );

  assign interpolated = {1'b0, base} + 18'(step_product[20:10]);

  always_ff @(posedge clk) begin
    if (load_interpolate) begin
      factor <= (interpolated > 18'h0FFFF) ? 16'hFFFF : interpolated[15:0];
    end
  end

endmodule
