// Four-state reset check
`timescale 1ns/1ps
`include "wge_config.vh"

module rata_wge_xcheck_tb;

  localparam integer CORE_RESET_CYCLES = 32;
  localparam integer APB_RESET_CYCLES = 3;
  localparam integer IDLE_CYCLES = 300;
  localparam integer APB_TIMEOUT = 100;
  localparam integer WATCHDOG_NS = 20000;
  localparam [31:0] ID_VALUE = {16'h5747, 8'h02, 8'd`WGE_DEPTH};

  // Ports of the design
  reg          clk;
  reg          rst_n;
  reg          pclk;
  reg          presetn;
  reg          ing_valid;
  wire         ing_ready;
  reg  [127:0] ing_data;
  reg          desc_valid;
  wire         desc_ready;
  reg  [31:0]  desc_data;
  wire         drn_valid;
  reg          drn_ready;
  wire [255:0] drn_data;
  wire         drn_last;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [7:0]   apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          test_mode;
  reg          scan_en;
  reg  [17:0]  scan_in;
  wire [17:0]  scan_out;

  rata_wge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .drn_data    (drn_data),
    .drn_last    (drn_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, 900 MHz and 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever #5 pclk = ~pclk;
  end

  // Output monitors
  reg     core_checking;
  reg     apb_checking;
  integer core_samples;
  integer apb_samples;
  integer errors;

  task report_unknown;
    input [8*12-1:0] name;
    input unknown;
    begin
      if (unknown) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("xcheck: %0s is X or Z at %0.3f ns", name, $realtime);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      report_unknown("ing_ready", ^ing_ready === 1'bx);
      report_unknown("desc_ready", ^desc_ready === 1'bx);
      report_unknown("drn_valid", ^drn_valid === 1'bx);
      report_unknown("drn_last", ^drn_last === 1'bx);
      report_unknown("scan_out", ^scan_out === 1'bx);
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples = apb_samples + 1;
      report_unknown("apb_pready", ^apb_pready === 1'bx);
      report_unknown("apb_pslverr", ^apb_pslverr === 1'bx);
      if (apb_pready === 1'b1) begin
        report_unknown("apb_prdata", ^apb_prdata === 1'bx);
      end
    end
  end

  // One APB transfer, setup then access phase
  task apb_transfer;
    input         write;
    input  [7:0]  address;
    input  [31:0] wdata;
    output [31:0] rdata;
    output        failed;
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
        @(negedge pclk);
        waited = waited + 1;
      end
      if (apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("xcheck: no apb_pready within %0d pclk cycles at offset 0x%02h", APB_TIMEOUT, address);
      end
      rdata = apb_prdata;
      failed = apb_pslverr;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 8'h00;
      apb_pwdata = 32'd0;
    end
  endtask

  task expect_read;
    input [7:0]  address;
    input [31:0] expected;
    reg   [31:0] value;
    reg          failed;
    begin
      apb_transfer(1'b0, address, 32'd0, value, failed);
      $display("xcheck: read 0x%02h gives 0x%08h, pslverr %b", address, value, failed);
      if (value !== expected || failed !== 1'b0) begin
        errors = errors + 1;
        $display("xcheck: expected 0x%08h without pslverr", expected);
      end
    end
  endtask

  task expect_write;
    input [7:0]  address;
    input [31:0] value;
    reg   [31:0] ignored;
    reg          failed;
    begin
      apb_transfer(1'b1, address, value, ignored, failed);
      $display("xcheck: write 0x%08h to 0x%02h, pslverr %b", value, address, failed);
      if (failed !== 1'b0) begin
        errors = errors + 1;
        $display("xcheck: write refused");
      end
    end
  endtask

  // Watchdog
  initial begin
    #WATCHDOG_NS;
    $display("xcheck: watchdog expired at %0d ns", WATCHDOG_NS);
    $display("XCHECK FAIL");
    $fatal(1);
  end

  // Stimulus
  initial begin
    core_checking = 1'b0;
    apb_checking = 1'b0;
    core_samples = 0;
    apb_samples = 0;
    errors = 0;

    // Hold the inputs idle and both resets low
    rst_n = 1'b0;
    presetn = 1'b0;
    ing_valid = 1'b0;
    ing_data = 128'd0;
    desc_valid = 1'b0;
    desc_data = 32'd0;
    drn_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h00;
    apb_pwdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 18'd0;
    $display("xcheck: resets asserted, every register starts at X");

    // Release each reset after its minimum length
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_checking = 1'b1;
        $display("xcheck: presetn released at %0.3f ns, APB outputs checked from here", $realtime);
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          repeat (APB_RESET_CYCLES) @(posedge pclk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns, core outputs checked from here", $realtime);
      end
    join

    // Idle after reset
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles done, %0d errors so far", IDLE_CYCLES, errors);
    $fflush;

    // Registers on both sides of the handshake
    expect_read(8'h00, ID_VALUE);
    expect_read(8'h04, 32'd0);
    expect_read(8'h14, 32'd0);
    expect_write(8'h10, 32'd1);
    expect_read(8'h10, 32'd1);

    // Idle with the ports open
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: ports open, desc_ready %b, ing_ready %b, drn_valid %b", desc_ready, ing_ready, drn_valid);
    if (desc_ready !== 1'b1) begin
      errors = errors + 1;
      $display("xcheck: desc_ready should be 1 once CTRL.enable is set");
    end

    $display("xcheck: %0d core samples, %0d APB samples, %0d errors", core_samples, apb_samples, errors);
    if (errors != 0 || core_samples < 2 * IDLE_CYCLES || apb_samples == 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
