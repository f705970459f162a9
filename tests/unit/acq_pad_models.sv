// Pad models for the chip bench
//
// The kit's pad models declare the pad as inout, which Verilator rejects on a
// chip input that the bench drives, so the chip bench builds with these
// one-way models of the pads that acq_chip places.

module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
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
