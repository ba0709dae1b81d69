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
  reg        read_q;
  reg [8:0]  read_addr_q;
  reg [31:0] held;

  always @(posedge clk1) begin
    read_q <= !csb1;
    read_addr_q <= addr1;
    held <= dout1;
  end

  assign dout1 = read_q ? mem[read_addr_q] : held;

  // The macro leaves a read undefined when a write of the same address is latched on its edge.
  always @(*) begin
    if (write && !csb1)
      read_during_write: assert (addr0 != addr1);
  end

endmodule
