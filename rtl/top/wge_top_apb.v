// APB slave and register handshake

module wge_top_apb #(
  parameter [7:0] DEPTH = 8'd4
) (
  input  wire        pclk,
  input  wire        rst,

  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [7:0]  paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  output reg         request,
  output reg  [3:0]  request_index,
  output reg         request_write,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,
  input  wire [31:0] read_value,
  input  wire        core_in_reset
);

  localparam [31:0] ID_VALUE = {16'h5747, 8'h02, DEPTH};

  reg waiting;

  wire acknowledge_sync;
  wire in_reset;

  wge_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  wge_sync2 u_state_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (in_reset)
  );

  // Decode the offset
  wire access = psel & penable & ~pready & ~waiting;
  wire at_id = (paddr == 8'h00);
  wire at_state = (paddr == 8'h04);
  wire at_core = (paddr == 8'h10) | (paddr == 8'h14) | (paddr == 8'h18) | (paddr == 8'h1C) | (paddr == 8'h20) |
                 (paddr == 8'h24);
  wire local_read = access & (at_id | at_state);
  wire refused = access & ((at_core & in_reset) | ~(at_id | at_state | at_core));
  wire launch = access & at_core & ~in_reset & ~acknowledge_sync;
  wire abandon = waiting & in_reset;
  wire answered = waiting & ~in_reset & acknowledge_sync;

  always @(posedge pclk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      pready <= local_read | refused | abandon | answered;
      pslverr <= refused | abandon;
      prdata <= 32'd0;
      if (local_read & ~pwrite) begin
        prdata <= at_id ? ID_VALUE : {31'd0, in_reset};
      end
      if (answered & ~request_write) begin
        prdata <= read_value;
      end
      if (launch) begin
        waiting <= 1'b1;
        request <= 1'b1;
      end
      if (abandon | answered) begin
        waiting <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  // Hold these stable while the request is high. They have no reset, so an APB reset cannot change them while the core may still sample them
  always @(posedge pclk) begin
    if (launch) begin
      request_index <= paddr[5:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

endmodule
