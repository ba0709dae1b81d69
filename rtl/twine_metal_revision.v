// Metal revision number, one kit tie cell per bit.
module twine_metal_revision #(
  parameter [7:0] VALUE = 8'h00
) (
  output wire [7:0] revision
);

  // TIE CELLS
  // Each bit takes the HI or LO output of its own cell, so a metal change that moves the load
  // to the other output of the same cell rewrites the bit without new cells.
  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
      wire tie_high;
      wire tie_low;

      sky130_fd_sc_hd__conb_1 u_tie (
        .HI (tie_high),
        .LO (tie_low)
      );

      assign revision[bit_index] = VALUE[bit_index] ? tie_high : tie_low;
    end
  endgenerate

endmodule
