// Rata-WGE top level

`include "wge_config.vh"

module rata_wge #(
  parameter integer DEPTH = `WGE_DEPTH
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire         ing_valid,
  output wire         ing_ready,
  input  wire [127:0] ing_data,

  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [31:0]  desc_data,

  output wire         drn_valid,
  input  wire         drn_ready,
  output wire [255:0] drn_data,
  output wire         drn_last,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [7:0]   apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [17:0]  scan_out
);

  // Reset synchronizers, one per clock
  wire core_rst_n;
  wire apb_rst_n;

  wge_reset_sync u_core_reset (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  wge_reset_sync u_apb_reset (
    .clk        (pclk),
    .test_mode  (test_mode),
    .rst_n      (presetn),
    .rst_n_sync (apb_rst_n)
  );

  wire rst = ~core_rst_n;
  wire prst = ~apb_rst_n;

  // Depth 2 is the only depth offered: at depths 4 and 8 the compactor is too slow to
  // hold requirement 4's block rate once padding is merged. The $error says so; the
  // module that does not exist also stops tools that take $error as a warning.
  generate
    if (DEPTH != 2) begin : g_depth_refused
      $error("rata_wge: WGE_DEPTH must be 2, the only depth offered");
      wge_depth_not_offered u_refused ();
    end
  endgenerate

  // Partition reset, one register on the way out
  reg part_rst_n;

  always @(posedge clk) begin
    part_rst_n <= core_rst_n;
  end

  // Core registers and their APB bridge
  wire        enable;
  wire        request;
  wire [3:0]  request_index;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] read_value;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  wire [3:0]  error_set;
  wire        pack_take;
  wire [12:0] pack_tokens;
  wire [12:0] pack_kept;
  wire        tile_done;
  wire        block_sent;
  wire        table_busy;

  wge_top_apb #(.DEPTH(DEPTH[7:0])) u_apb (
    .pclk          (pclk),
    .rst           (prst),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_value    (read_value),
    .core_in_reset (rst)
  );

  wge_top_core_regs u_core_regs (
    .clk           (clk),
    .rst           (rst),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_value    (read_value),
    .error_set     (error_set),
    .pack_start    (pack_take),
    .pack_tokens   (pack_tokens),
    .pack_kept     (pack_kept),
    .tile_done     (tile_done),
    .block_sent    (block_sent),
    .engine_busy   (table_busy),
    .enable        (enable)
  );

  // Descriptor unit and segment table
  wire        desc_ready_q;
  wire        pack_load;
  wire        pack_pending;
  wire [6:0]  pack_segments;
  wire        accept_idle;
  wire        mask_idle;
  wire        table_read;
  wire [5:0]  table_addr;
  wire [27:0] table_data;

  wge_top_descriptor u_descriptor (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready_q),
    .pack_load     (pack_load),
    .pack_pending  (pack_pending),
    .pack_take     (pack_take),
    .pack_tokens   (pack_tokens),
    .pack_kept     (pack_kept),
    .pack_segments (pack_segments),
    .accept_idle   (accept_idle),
    .mask_idle     (mask_idle),
    .table_busy    (table_busy),
    .table_read    (table_read),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .error_set     (error_set)
  );

  // Keep masks
  wire        mask_pop;
  wire        mask_head_valid;
  wire [15:0] mask_head_keep;
  wire [63:0] mask_head_control;
  wire [4:0]  mask_head_count;
  wire        mask_next_valid;
  wire [15:0] mask_next_keep;
  wire [63:0] mask_next_control;
  wire [4:0]  mask_next_count;

  wge_top_mask_gen u_mask_gen (
    .clk           (clk),
    .rst           (rst),
    .pack_load     (pack_load),
    .pack_segments (pack_segments),
    .mask_idle     (mask_idle),
    .table_read    (table_read),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .mask_pop      (mask_pop),
    .head_valid    (mask_head_valid),
    .head_keep     (mask_head_keep),
    .head_control  (mask_head_control),
    .head_count    (mask_head_count),
    .next_valid    (mask_next_valid),
    .next_keep     (mask_next_keep),
    .next_control  (mask_next_control),
    .next_count    (mask_next_count)
  );

  // Ingress port
  wire         ing_ready_q;
  wire         consume;
  wire         head_valid;
  wire [127:0] head_data;

  wge_top_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .enable      (enable),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_ready   (ing_ready_q),
    .pack_load   (pack_load),
    .pack_tokens (pack_tokens),
    .accept_idle (accept_idle),
    .consume     (consume),
    .head_valid  (head_valid),
    .head_data   (head_data)
  );

  // Compactor and residue memory port
  wire         read_request;
  wire         write_request;
  wire [7:0]   residue_address;
  wire [127:0] write_data;
  wire         read_grant;
  wire         write_grant;
  wire [127:0] read_data;
  wire         dense_valid;
  wire [127:0] dense_data;
  wire         dense_kind;
  wire         dense_last;
  wire         dense_take;

  wge_top_compactor u_compactor (
    .clk               (clk),
    .rst               (rst),
    .pack_pending      (pack_pending),
    .pack_tokens       (pack_tokens),
    .pack_kept         (pack_kept),
    .pack_take         (pack_take),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .consume           (consume),
    .mask_head_valid   (mask_head_valid),
    .mask_head_keep    (mask_head_keep),
    .mask_head_control (mask_head_control),
    .mask_head_count   (mask_head_count),
    .mask_next_valid   (mask_next_valid),
    .mask_next_keep    (mask_next_keep),
    .mask_next_control (mask_next_control),
    .mask_next_count   (mask_next_count),
    .mask_pop          (mask_pop),
    .read_request      (read_request),
    .write_request     (write_request),
    .residue_address   (residue_address),
    .write_data        (write_data),
    .read_grant        (read_grant),
    .write_grant       (write_grant),
    .read_data         (read_data),
    .dense_valid       (dense_valid),
    .dense_data        (dense_data),
    .dense_kind        (dense_kind),
    .dense_last        (dense_last),
    .dense_take        (dense_take)
  );

  wire         beat_valid;
  wire [127:0] beat_data;
  wire         beat_kind;
  wire         beat_last;
  wire         beat_send;

  wge_top_residue_port u_residue_port (
    .clk             (clk),
    .rst             (rst),
    .read_request    (read_request),
    .write_request   (write_request),
    .residue_address (residue_address),
    .write_data      (write_data),
    .read_grant      (read_grant),
    .write_grant     (write_grant),
    .read_data       (read_data),
    .dense_valid     (dense_valid),
    .dense_data      (dense_data),
    .dense_kind      (dense_kind),
    .dense_last      (dense_last),
    .dense_take      (dense_take),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_kind       (beat_kind),
    .beat_last       (beat_last),
    .beat_send       (beat_send)
  );

  // Broadcast to the partitions
  wire         bc_valid;
  wire [127:0] bc_data;
  wire [3:0]   bc_dinv;
  wire [7:0]   bc_head;
  wire         bc_hinv;
  wire [7:0]   cr_x;
  wire [7:0]   cr_dy;

  wge_top_broadcast u_broadcast (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_kind  (beat_kind),
    .beat_last  (beat_last),
    .beat_send  (beat_send),
    .cr_x       (cr_x),
    .cr_dy      (cr_dy),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_dinv    (bc_dinv),
    .bc_head    (bc_head),
    .bc_hinv    (bc_hinv),
    .block_sent (block_sent)
  );

  // Drain
  wire [7:0]    dr_rdy;
  wire [7:0]    dr_valid;
  wire [1023:0] dr_data;
  wire [7:0]    dr_pull;
  wire          drn_valid_q;

  wge_top_drain u_drain (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .dr_rdy    (dr_rdy),
    .dr_valid  (dr_valid),
    .dr_data   (dr_data),
    .dr_pull   (dr_pull),
    .drn_valid (drn_valid_q),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .drn_last  (drn_last),
    .tile_done (tile_done)
  );

  // Close the ports at once while a reset is asserted
  assign ing_ready = ing_ready_q & core_rst_n;
  assign desc_ready = desc_ready_q & core_rst_n;
  assign drn_valid = drn_valid_q & core_rst_n;
  // Gate the bridge's data and error like its pready. Its registers clear one pclk
  // edge after the synchronized reset, which lets a read answered at that edge through.
  assign apb_pready = pready & apb_rst_n;
  assign apb_prdata = prdata & {32{apb_rst_n}};
  assign apb_pslverr = pslverr & apb_rst_n;

  // Partitions

  wge_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd0),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[0]),
    .cr_dy     (cr_dy[0]),
    .dr_rdy    (dr_rdy[0]),
    .dr_pull   (dr_pull[0]),
    .dr_valid  (dr_valid[0]),
    .dr_data   (dr_data[127:0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  wge_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd1),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[1]),
    .cr_dy     (cr_dy[1]),
    .dr_rdy    (dr_rdy[1]),
    .dr_pull   (dr_pull[1]),
    .dr_valid  (dr_valid[1]),
    .dr_data   (dr_data[255:128]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  wge_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd2),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[2]),
    .cr_dy     (cr_dy[2]),
    .dr_rdy    (dr_rdy[2]),
    .dr_pull   (dr_pull[2]),
    .dr_valid  (dr_valid[2]),
    .dr_data   (dr_data[383:256]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  wge_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd3),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[3]),
    .cr_dy     (cr_dy[3]),
    .dr_rdy    (dr_rdy[3]),
    .dr_pull   (dr_pull[3]),
    .dr_valid  (dr_valid[3]),
    .dr_data   (dr_data[511:384]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  wge_part u_part4 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd4),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[4]),
    .cr_dy     (cr_dy[4]),
    .dr_rdy    (dr_rdy[4]),
    .dr_pull   (dr_pull[4]),
    .dr_valid  (dr_valid[4]),
    .dr_data   (dr_data[639:512]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  wge_part u_part5 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd5),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[5]),
    .cr_dy     (cr_dy[5]),
    .dr_rdy    (dr_rdy[5]),
    .dr_pull   (dr_pull[5]),
    .dr_valid  (dr_valid[5]),
    .dr_data   (dr_data[767:640]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  wge_part u_part6 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd6),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[6]),
    .cr_dy     (cr_dy[6]),
    .dr_rdy    (dr_rdy[6]),
    .dr_pull   (dr_pull[6]),
    .dr_valid  (dr_valid[6]),
    .dr_data   (dr_data[895:768]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  wge_part u_part7 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .part_id   (3'd7),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x[7]),
    .cr_dy     (cr_dy[7]),
    .dr_rdy    (dr_rdy[7]),
    .dr_pull   (dr_pull[7]),
    .dr_valid  (dr_valid[7]),
    .dr_data   (dr_data[1023:896]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

endmodule
