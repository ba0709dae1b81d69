// Configuration and status registers, core side of the register handshake.
module twine_regfile (
  input  wire        clk,
  input  wire        rst_n,

  // HANDSHAKE
  input  wire        req_level,
  input  wire        bus_we,
  input  wire [9:0]  bus_addr,
  input  wire [31:0] bus_wdata,
  output reg         ack_level,
  output wire [31:0] bus_rdata,

  // CONFIGURATION
  output reg         cfg_run,
  output reg         cfg_readout_en,
  output reg  [15:0] cfg_photon_threshold,
  output reg  [13:0] cfg_accept_threshold,
  output reg  [4:0]  cfg_tile_x,
  output reg  [4:0]  cfg_tile_y,
  output reg  [3:0]  cfg_hist_shift,
  output reg  [7:0]  cfg_readout_interval,

  // COMMANDS
  output reg         cmd_clear,
  output reg         cmd_hist_clear,
  output reg         cmd_count_clear,

  // TEMPLATE AND HISTOGRAM ACCESS
  output wire        tmpl_wr_en,
  output wire [3:0]  tmpl_wr_row,
  output wire [1:0]  tmpl_wr_word,
  output wire [31:0] tmpl_wr_data,
  output wire [3:0]  tmpl_rb_row,
  output wire [1:0]  tmpl_rb_word,
  input  wire [31:0] tmpl_rb_data,
  output wire [4:0]  hist_rd_bin,
  input  wire [15:0] hist_rd_data,

  // STATUS
  input  wire        fe_idle,
  input  wire        corr_idle,
  input  wire        clear_busy,
  input  wire [15:0] stack_pass,
  input  wire [15:0] clean_pass,
  input  wire [31:0] cnt_frames,
  input  wire [31:0] cnt_accept,
  input  wire [31:0] cnt_reject,
  input  wire [31:0] cnt_short,
  input  wire [31:0] cnt_extra,
  input  wire [31:0] cnt_photons,
  input  wire [13:0] last_score,
  input  wire [4:0]  last_dx,
  input  wire [4:0]  last_dy,
  input  wire        last_accept,
  input  wire [15:0] last_shift_x,
  input  wire [15:0] last_shift_y
);

  localparam [31:0] ID_VALUE = 32'h544C0001;

  localparam [9:0] ADDR_ID                = 10'h000;
  localparam [9:0] ADDR_CONTROL           = 10'h001;
  localparam [9:0] ADDR_COMMAND           = 10'h002;
  localparam [9:0] ADDR_STATUS            = 10'h003;
  localparam [9:0] ADDR_PHOTON_THRESHOLD  = 10'h004;
  localparam [9:0] ADDR_ACCEPT_THRESHOLD  = 10'h005;
  localparam [9:0] ADDR_TILE_ORIGIN       = 10'h006;
  localparam [9:0] ADDR_HIST_SHIFT        = 10'h007;
  localparam [9:0] ADDR_READOUT_INTERVAL  = 10'h008;
  localparam [9:0] ADDR_FRAME_COUNT       = 10'h010;
  localparam [9:0] ADDR_ACCEPT_COUNT      = 10'h011;
  localparam [9:0] ADDR_REJECT_COUNT      = 10'h012;
  localparam [9:0] ADDR_SHORT_COUNT       = 10'h013;
  localparam [9:0] ADDR_EXTRA_PIXEL_COUNT = 10'h014;
  localparam [9:0] ADDR_PHOTON_COUNT      = 10'h015;
  localparam [9:0] ADDR_STACK_PASS        = 10'h016;
  localparam [9:0] ADDR_LAST_SCORE        = 10'h018;
  localparam [9:0] ADDR_LAST_SHIFT        = 10'h019;

  localparam [4:0] TILE_ORIGIN_MAX = 5'd24;

  // METAL REVISION
  wire [7:0] metal_revision;

  twine_metal_revision #(
    .VALUE (8'h00)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  // REQUEST SYNCHRONIZER
  wire req_sync;

  twine_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // ACCESS SEQUENCE
  // The bundle is copied in the first cycle and used in the second, so every
  // decode and read path starts at a core_clk flop.
  reg access_pending;

  wire access_start = req_sync & ~ack_level & ~access_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_pending <= access_start;
      if (access_pending)
        ack_level <= 1'b1;
      else if (!req_sync)
        ack_level <= 1'b0;
    end
  end

  reg        access_we;
  reg [9:0]  access_addr;
  reg [31:0] access_wdata;

  always @(posedge clk) begin
    if (access_start) begin
      access_we <= bus_we;
      access_addr <= bus_addr;
      access_wdata <= bus_wdata;
    end
  end

  assign tmpl_wr_row = access_addr[5:2];
  assign tmpl_wr_word = access_addr[1:0];
  assign tmpl_wr_data = access_wdata;
  assign tmpl_rb_row = access_addr[5:2];
  assign tmpl_rb_word = access_addr[1:0];
  assign hist_rd_bin = access_addr[4:0];

  // ADDRESS DECODE
  wire write_access = access_pending & access_we;
  wire read_access = access_pending & ~access_we;
  wire in_histogram = (access_addr[9:5] == 5'b00001);
  wire in_template = (access_addr[9:6] == 4'b0001);
  wire template_word = in_template & (access_addr[1:0] != 2'd3);
  wire stopped = ~cfg_run & fe_idle & corr_idle;

  wire write_command = write_access & (access_addr == ADDR_COMMAND);
  wire write_status = write_access & (access_addr == ADDR_STATUS);
  wire write_template = write_access & template_word;

  // Tile origin values above 24 are stored as 24.
  wire [4:0] tile_x_written = access_wdata[4:0];
  wire [4:0] tile_y_written = access_wdata[20:16];
  wire [4:0] tile_x_limited = (tile_x_written > TILE_ORIGIN_MAX) ? TILE_ORIGIN_MAX : tile_x_written;
  wire [4:0] tile_y_limited = (tile_y_written > TILE_ORIGIN_MAX) ? TILE_ORIGIN_MAX : tile_y_written;

  // CONFIGURATION REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_readout_en <= 1'b0;
      cfg_photon_threshold <= 16'h0100;
      cfg_accept_threshold <= 14'h0000;
      cfg_tile_x <= 5'd0;
      cfg_tile_y <= 5'd0;
      cfg_hist_shift <= 4'd0;
      cfg_readout_interval <= 8'd8;
    end else if (write_access) begin
      case (access_addr)
        ADDR_CONTROL: begin
          cfg_run <= access_wdata[0];
          cfg_readout_en <= access_wdata[1];
        end
        ADDR_PHOTON_THRESHOLD: begin
          cfg_photon_threshold <= access_wdata[15:0];
        end
        ADDR_ACCEPT_THRESHOLD: begin
          cfg_accept_threshold <= access_wdata[13:0];
        end
        ADDR_TILE_ORIGIN: begin
          cfg_tile_x <= tile_x_limited;
          cfg_tile_y <= tile_y_limited;
        end
        ADDR_HIST_SHIFT: begin
          cfg_hist_shift <= access_wdata[3:0];
        end
        ADDR_READOUT_INTERVAL: begin
          cfg_readout_interval <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND PULSES
  // A stack clear while one is busy is dropped here, so that no unit sees it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_clear <= 1'b0;
      cmd_hist_clear <= 1'b0;
      cmd_count_clear <= 1'b0;
    end else begin
      cmd_clear <= write_command & access_wdata[0] & ~clear_busy;
      cmd_hist_clear <= write_command & access_wdata[1];
      cmd_count_clear <= write_command & access_wdata[2];
    end
  end

  // TEMPLATE WRITE
  // The word gates open in the cycle of the access, so the word lands on the edge that
  // raises ack_level. The template outlives a core reset, and a write landing one edge
  // later would be lost to a reset between the two edges although reg_ack still rises.
  assign tmpl_wr_en = write_template & stopped;

  // TEMPLATE ERROR
  reg template_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      template_error <= 1'b0;
    else if (write_template && !stopped)
      template_error <= 1'b1;
    else if (write_status && access_wdata[2])
      template_error <= 1'b0;
  end

  // READ MUX
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (in_histogram) begin
      read_value[15:0] = hist_rd_data;
    end else if (template_word) begin
      read_value = tmpl_rb_data;
    end else begin
      case (access_addr)
        ADDR_ID: begin
          read_value = {ID_VALUE[31:16], metal_revision, ID_VALUE[7:0]};
        end
        ADDR_CONTROL: begin
          read_value[0] = cfg_run;
          read_value[1] = cfg_readout_en;
        end
        ADDR_STATUS: begin
          read_value[0] = stopped;
          read_value[1] = clear_busy;
          read_value[2] = template_error;
        end
        ADDR_PHOTON_THRESHOLD: begin
          read_value[15:0] = cfg_photon_threshold;
        end
        ADDR_ACCEPT_THRESHOLD: begin
          read_value[13:0] = cfg_accept_threshold;
        end
        ADDR_TILE_ORIGIN: begin
          read_value[4:0] = cfg_tile_x;
          read_value[20:16] = cfg_tile_y;
        end
        ADDR_HIST_SHIFT: begin
          read_value[3:0] = cfg_hist_shift;
        end
        ADDR_READOUT_INTERVAL: begin
          read_value[7:0] = cfg_readout_interval;
        end
        ADDR_FRAME_COUNT: begin
          read_value = cnt_frames;
        end
        ADDR_ACCEPT_COUNT: begin
          read_value = cnt_accept;
        end
        ADDR_REJECT_COUNT: begin
          read_value = cnt_reject;
        end
        ADDR_SHORT_COUNT: begin
          read_value = cnt_short;
        end
        ADDR_EXTRA_PIXEL_COUNT: begin
          read_value = cnt_extra;
        end
        ADDR_PHOTON_COUNT: begin
          read_value = cnt_photons;
        end
        ADDR_STACK_PASS: begin
          read_value[15:0] = stack_pass;
          read_value[31:16] = clean_pass;
        end
        ADDR_LAST_SCORE: begin
          read_value[13:0] = last_score;
          read_value[20:16] = last_dx;
          read_value[28:24] = last_dy;
          read_value[31] = last_accept;
        end
        ADDR_LAST_SHIFT: begin
          read_value[15:0] = last_shift_x;
          read_value[31:16] = last_shift_y;
        end
        default: begin
        end
      endcase
    end
  end

  reg [31:0] rdata_hold;

  always @(posedge clk) begin
    if (read_access)
      rdata_hold <= read_value;
  end

  assign bus_rdata = rdata_hold;

endmodule
