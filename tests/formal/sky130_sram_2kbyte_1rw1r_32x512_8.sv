// Formal model of the 512x32 two-port SRAM macro, with the macro's read timing.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  // The array starts with free contents.
  reg [31:0] mem [0:511];

  wire write = !csb0 && !web0;
  wire [31:0] mask = {{8{wmask0[3]}}, {8{wmask0[2]}}, {8{wmask0[1]}}, {8{wmask0[0]}}};

  // WRITE PORT
  // A write latched on an edge is in the array for every read latched on a later edge.
  always @(posedge clk0) begin
    if (write)
      mem[addr0] <= (mem[addr0] & ~mask) | (din0 & mask);
  end

  assign dout0 = 32'h00000000;

  // READ PORT
  // Read data follows in the cycle after the address is latched and holds until the next read.
  // A gated port gets no edge between reads, so the word read is kept in a register.
  reg        read_q;
  reg [8:0]  read_addr_q;
  reg [31:0] read_data_q;

  always @(posedge clk1) begin
    read_q <= !csb1;
    read_addr_q <= addr1;
    if (!csb1)
      read_data_q <= mem[addr1];
  end

  assign dout1 = read_data_q;

  // READ AND WRITE OF ONE WORD
  // The macro leaves a read undefined when the write last latched on port 0 is to the same
  // address. The check runs at the falling edge of clk1, where the macro reads the array. As in
  // simulation, a read on an edge that port 0 did not get is compared with an older write.
  reg       write_q;
  reg [8:0] write_addr_q;

  always @(posedge clk0) begin
    write_q <= write;
    write_addr_q <= addr0;
  end

  always @(negedge clk1) begin
    if (read_q)
      read_during_write: assert (!(write_q && write_addr_q == read_addr_q));
  end

endmodule
