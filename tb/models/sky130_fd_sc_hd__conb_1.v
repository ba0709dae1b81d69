// Behavioural model of the kit's tie cell for simulation of the RTL, which instantiates it for
// the metal revision field: HI is constant 1 and LO constant 0.
module sky130_fd_sc_hd__conb_1 (
  output HI,
  output LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule
