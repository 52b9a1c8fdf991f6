// Pad models with plain directions, since Verilator will not drive a top input through an inout
module sg13g2_IOPadIn (pad, p2c);
  input  pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input  c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
