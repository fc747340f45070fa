// Core registers

module wge_top_core_regs (
  input  wire        clk,
  input  wire        rst,

  input  wire        request,
  input  wire [3:0]  request_index,
  input  wire        request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         acknowledge,
  output reg  [31:0] read_value,

  input  wire [3:0]  error_set,
  input  wire        pack_start,
  input  wire [12:0] pack_tokens,
  input  wire [12:0] pack_kept,
  input  wire        tile_done,
  input  wire        block_sent,
  input  wire        engine_busy,
  output reg         enable
);

  localparam [3:0] CTRL = 4'd4;
  localparam [3:0] STATUS = 4'd5;
  localparam [3:0] ERROR = 4'd6;
  localparam [3:0] PACKS = 4'd7;
  localparam [3:0] BLOCKS = 4'd8;

  reg        armed;
  reg [3:0]  error_bits;
  reg [31:0] packs;
  reg [31:0] blocks;
  reg [3:0]  packs_open;
  reg        tile_counted;
  reg [31:0] padding;
  reg        pack_counted;

  wire request_sync;

  wge_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Serve a request once per request level, and only after seeing it low since reset
  wire serve = armed & request_sync & ~acknowledge;
  wire write_ctrl = serve & request_write & (request_index == CTRL);
  wire write_error = serve & request_write & (request_index == ERROR);
  wire busy = engine_busy | (packs_open != 4'd0);

  reg [31:0] selected;

  always @(*) begin
    case (request_index)
      CTRL: selected = {31'd0, enable};
      STATUS: selected = {31'd0, busy};
      ERROR: selected = {28'd0, error_bits};
      PACKS: selected = packs;
      BLOCKS: selected = blocks;
      default: selected = padding;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (~request_sync) begin
        armed <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The read value crosses to pclk while the acknowledge is high, so it has no reset
  always @(posedge clk) begin
    if (serve) begin
      read_value <= selected;
    end
  end

  // Register fields; a new error wins over a clear in the same cycle
  // The drain's last handshake is registered before it is counted, because drn_ready
  // arrives 445 ps into the cycle and a 32-bit increment does not fit behind it.
  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      error_bits <= 4'd0;
      packs <= 32'd0;
      blocks <= 32'd0;
      packs_open <= 4'd0;
      tile_counted <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= request_wdata[0];
      end
      error_bits <= (error_bits & ~(write_error ? request_wdata[3:0] : 4'd0)) | error_set;
      tile_counted <= tile_done;
      packs <= packs + {31'd0, tile_counted};
      blocks <= blocks + {31'd0, block_sent};
      packs_open <= packs_open + {3'd0, pack_start} - {3'd0, tile_counted};
    end
  end

  // Padding count
  // A pack's padding tokens (N - T) are taken in the cycle of the take and added in the
  // next, so the subtraction and the 32-bit addition each have a cycle of their own.
  reg [12:0] padding_step;

  always @(posedge clk) begin
    padding_step <= pack_tokens - pack_kept;
  end

  always @(posedge clk) begin
    if (rst) begin
      pack_counted <= 1'b0;
      padding <= 32'd0;
    end else begin
      pack_counted <= pack_start;
      if (pack_counted) begin
        padding <= padding + {19'd0, padding_step};
      end
    end
  end

  // Checks
  wire reset_seen;

  wge_check_arm u_check_arm (
    .clk   (clk),
    .reset (rst),
    .armed (reset_seen)
  );

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(packs_open == 4'd15 && pack_start));
    end
  end

endmodule
