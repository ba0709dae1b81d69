// Register port on reg_clk, four-phase handshake toward the core.
module twine_regport (
  input  wire        reg_clk,
  input  wire        reg_rst_sync_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         req_level,
  output reg         bus_we,
  output reg  [9:0]  bus_addr,
  output reg  [31:0] bus_wdata,
  input  wire        ack_level,
  input  wire [31:0] bus_rdata
);

  wire       ack_sync;
  reg  [1:0] settle_count;   // reg_clk cycles left before a new access

  twine_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // IDLE has both at 0, WAIT is req_level=1, DONE is reg_ack=1.
  wire idle = ~req_level & ~reg_ack;
  wire start = idle & reg_req & ~ack_sync & (settle_count == 2'd0);
  wire finish = req_level & ack_sync;
  wire release_request = reg_ack & ~reg_req & ~ack_sync;

  // HANDSHAKE CONTROL
  // The request falls as soon as the core's acknowledge is seen, so a core
  // reset that follows can never make the core serve an answered request again.
  // A core reset shorter than its minimum length could still clip that
  // acknowledge, so the port also waits three cycles after each access before
  // it takes the next one.
  always @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (start)
        req_level <= 1'b1;
      else if (finish)
        req_level <= 1'b0;

      if (finish)
        reg_ack <= 1'b1;
      else if (release_request)
        reg_ack <= 1'b0;

      if (release_request)
        settle_count <= 2'd3;
      else if (idle && settle_count != 2'd0)
        settle_count <= settle_count - 2'd1;
    end
  end

  // REQUEST BUNDLE
  always @(posedge reg_clk) begin
    if (start) begin
      bus_we <= reg_we;
      bus_addr <= reg_addr;
      bus_wdata <= reg_wdata;
    end
  end

  // READ DATA
  always @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n)
      reg_rdata <= 32'd0;
    else if (finish)
      reg_rdata <= bus_rdata;
  end

endmodule
