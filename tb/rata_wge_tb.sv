// Rata-WGE top-level testbench
`timescale 1ns/1ps
`include "wge_config.vh"

// Clock periods and reset offsets are set from plusargs at run time, so every delay is a variable one
/* verilator lint_off ZERODLY */

module rata_wge_tb;

  // Storage sizes
  localparam int MAX_INFO = 8 + 4 * 128;
  localparam int MAX_PACKS = 256;
  localparam int MAX_DESC = 16384;
  localparam int MAX_ING = 131072;
  localparam int MAX_DRN = 65536;
  localparam int MAX_DESC_QUEUE = 65536;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_TILES = 2048;
  localparam int TILE_BEATS = 1024;
  localparam int APB_TIMEOUT = 400;
  localparam int PHASE_BINS = 8;
  localparam int CUT_OFFSETS = 16;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CORE_STATE = 8'h04;
  localparam logic [7:0] REG_CTRL = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_ERROR = 8'h18;
  localparam logic [7:0] REG_PACKS = 8'h1C;
  localparam logic [7:0] REG_BLOCKS = 8'h20;
  localparam logic [7:0] REG_PADDING = 8'h24;
  localparam logic [31:0] ID_VALUE = {16'h5747, 8'h02, 8'(`WGE_DEPTH)};

  // Rate bounds: a block takes 4,096/d cycles, plus 7.5% for stalls (1,100 at d = 4), and a
  // pack of one or two blocks adds its first X chunk and the pipeline fill, under 200 cycles
  localparam longint STREAM_BOUND = 4096 / `WGE_DEPTH * 1100 / 1024;
  localparam longint SHORT_BOUND = 4096 / `WGE_DEPTH + 200;

  // A pack's first X chunk, the pipeline fill and its last tile's drain bound the cycles a pack adds beyond its blocks and beats
  localparam longint PACK_BOUND = 64 + 200 + TILE_BEATS;

  // Raw beats in one period of the ingress order, and the stall sweep's pace: with 20 idle cycles after each
  // beat the ingress takes over 4,000 cycles for a period against a block's 2,048, so the engine waits at every beat
  localparam int PERIOD_BEATS = 192;
  localparam int SWEEP_PACE = 20;
  localparam int SWEEP_HOLD = 150;
  localparam int DRAIN_HOLD = 16;

  // Own descriptors (length 0, so they carry no raw beats)
  localparam logic [31:0] DESC_EMPTY = 32'h0000_0000;
  localparam logic [31:0] DESC_EMPTY_LAST = 32'h0400_0000;

  localparam logic [31:0] SENTINEL = 32'hDEAD_BEEF;

  // Ports of the design
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic ing_valid;
  wire ing_ready;
  logic [127:0] ing_data;
  logic desc_valid;
  wire desc_ready;
  logic [31:0] desc_data;
  wire drn_valid;
  logic drn_ready;
  wire [255:0] drn_data;
  wire drn_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [17:0] scan_in;
  wire [17:0] scan_out;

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

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real clk_period;
  real pclk_period;
  int clk_high_ps;
  int clk_low_ps;
  int pclk_high_ps;
  int pclk_low_ps;
  int pclk_start_ps;
  bit clocks_running;
  longint watchdog_cycles;
  int failures;

  // Bench state shared with the clock-domain processes
  longint clk_cycle;
  longint pclk_cycle;
  realtime clk_rise_time;
  realtime pclk_rise_time;
  logic [1:0] core_sync;
  logic [1:0] apb_sync;
  bit reset_checks_armed;
  bit apb_checks_armed;
  bit apb_outputs_armed;
  int presetn_low_edges;
  bit ports_open_allowed;
  bit random_inputs;
  bit drain_check_enabled;
  int ing_gap_pct;
  int desc_gap_pct;
  int drn_ready_pct;
  bit drn_long_holds;
  int ing_pace;
  int ing_pause_left;
  int drn_sweep_hold;

  // Synchronized resets, two flip-flops each
  wire core_in_reset = !core_sync[1];
  wire apb_in_reset = !apb_sync[1];

  // Case storage
  logic [31:0] info_mem [0:MAX_INFO-1];
  logic [31:0] desc_mem [0:MAX_DESC-1];
  logic [127:0] ing_mem [0:MAX_ING-1];
  logic [255:0] drn_mem [0:MAX_DRN-1];
  int desc_fill;
  int ing_fill;
  int tile_fill;
  int pack_fill;
  int pack_desc_first [0:MAX_PACKS-1];
  int pack_desc_count [0:MAX_PACKS-1];
  int pack_ing_first [0:MAX_PACKS-1];
  int pack_ing_count [0:MAX_PACKS-1];
  int pack_tile [0:MAX_PACKS-1];
  int pack_blocks [0:MAX_PACKS-1];
  logic [3:0] pack_error [0:MAX_PACKS-1];
  bit pack_finite [0:MAX_PACKS-1];

  // Traffic queues, appended by the run and walked by the drivers
  logic [31:0] desc_queue [0:MAX_DESC_QUEUE-1];
  int desc_queue_count;
  int segment_first [0:MAX_SEGMENTS-1];
  int segment_length [0:MAX_SEGMENTS-1];
  int segment_count;
  int tile_queue [0:MAX_TILES-1];
  bit tile_finite [0:MAX_TILES-1];
  int tile_queue_count;

  // Driver and checker state
  int desc_position;
  bit desc_stale;
  int desc_accepted;
  realtime desc_accept_time;
  int segment_position;
  int segment_offset;
  bit ing_stale;
  int ing_offered_segment;
  bit ing_offered_first;
  int ing_accepted;
  longint segment_accept_cycle [0:MAX_SEGMENTS-1];
  int drn_hold_left;
  int tile_position;
  int drain_beat;
  longint beats_checked;
  longint tile_first_cycle [0:MAX_TILES-1];
  bit drn_pending;
  logic [255:0] drn_pending_data;
  logic drn_pending_last;

  // APB master state
  realtime apb_start_time;
  realtime apb_end_time;
  bit phase_tracking;
  int phase_hits [0:7];

  // Report a mismatch
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (clk cycle %0d)", message, clk_cycle);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", clk_cycle, message);
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic real fraction(input real low, input real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CORE_STATE: return "CORE_STATE";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_ERROR: return "ERROR";
      REG_PACKS: return "PACKS";
      REG_BLOCKS: return "BLOCKS";
      REG_PADDING: return "PADDING";
      default: return $sformatf("offset 0x%02h", address);
    endcase
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic bit is_core_register(input logic [7:0] address);
    return address == REG_CTRL || address == REG_STATUS || address == REG_ERROR || address == REG_PACKS || address == REG_BLOCKS
           || address == REG_PADDING;
  endfunction

  function automatic bit is_mapped(input logic [7:0] address);
    return address == REG_ID || address == REG_CORE_STATE || is_core_register(address);
  endfunction

  // Core clock
  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // APB clock, asynchronous to clk
  initial begin
    pclk = 1'b0;
    wait (clocks_running);
    #(pclk_start_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(pclk_high_ps / 1000.0);
      pclk = 1'b0;
      #(pclk_low_ps / 1000.0);
    end
  end

  // Count cycles and model the core reset synchronizer
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_cycle <= clk_cycle + 1;
    core_sync <= {core_sync[0], rst_n};
    if (clk_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, watchdog_cycles));
    end
  end

  // Check the ports against the core reset and CTRL.enable
  always @(posedge clk) begin
    if (reset_checks_armed) begin
      if (core_in_reset) begin
        if (ing_ready) fail("ing_ready is 1 while the core is in reset");
        if (desc_ready) fail("desc_ready is 1 while the core is in reset");
        if (drn_valid) fail("drn_valid is 1 while the core is in reset");
      end else if (!ports_open_allowed) begin
        if (ing_ready) fail("ing_ready is 1 while CTRL.enable is 0");
        if (desc_ready) fail("desc_ready is 1 while CTRL.enable is 0");
      end
    end
  end

  // Drive descriptors
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (desc_stale && !core_in_reset && !random_inputs) fail("a descriptor left over from before a reset was accepted");
      desc_accepted++;
      desc_accept_time = $realtime;
    end

    // Drop queued traffic while the core is in reset
    if (core_in_reset) begin
      desc_position = desc_queue_count;
      if (desc_valid) desc_stale = 1'b1;
    end

    if (random_inputs) begin
      desc_valid <= 1'($urandom);
      desc_data <= $urandom;
      desc_stale = 1'b1;
    end else if (desc_valid && !desc_ready && !desc_stale) begin
      desc_valid <= 1'b1;
    end else if (desc_position < desc_queue_count && $urandom_range(99) >= desc_gap_pct) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[desc_position];
      desc_position++;
      desc_stale = 1'b0;
    end else if (desc_valid && !desc_ready && desc_stale) begin
      // A stale offer stays up through a reset, so the closed port is still tested
      desc_valid <= 1'b1;
    end else begin
      desc_valid <= 1'b0;
      desc_data <= $urandom;
      desc_stale = 1'b0;
    end
  end

  // Idle cycles before raw beat n of a pack in the stall sweep, with one longer hold in each period
  // at a position that moves by 67 beats from period to period
  function automatic int ingress_pause(input int beat);
    if (beat % PERIOD_BEATS == (67 * (beat / PERIOD_BEATS) + 5) % PERIOD_BEATS) return ing_pace + SWEEP_HOLD;
    return ing_pace;
  endfunction

  // Drive raw ingress beats
  always @(posedge clk) begin
    if (ing_valid && ing_ready) begin
      if (ing_stale && !core_in_reset && !random_inputs) fail("an ingress beat left over from before a reset was accepted");
      if (!ing_stale && ing_offered_first) segment_accept_cycle[ing_offered_segment] = clk_cycle;
      ing_accepted++;
    end

    // Drop queued traffic while the core is in reset
    if (core_in_reset) begin
      segment_position = segment_count;
      segment_offset = 0;
      if (ing_valid) ing_stale = 1'b1;
    end

    if (random_inputs) begin
      ing_valid <= 1'($urandom);
      ing_data <= random_beat();
      ing_stale = 1'b1;
    end else if (ing_valid && !ing_ready && !ing_stale) begin
      ing_valid <= 1'b1;
    end else if (segment_position < segment_count && ing_pause_left == 0 && $urandom_range(99) >= ing_gap_pct) begin
      ing_valid <= 1'b1;
      ing_data <= ing_mem[segment_first[segment_position] + segment_offset];
      ing_offered_segment = segment_position;
      ing_offered_first = segment_offset == 0;
      ing_stale = 1'b0;
      segment_offset++;
      if (ing_pace > 0) ing_pause_left = ingress_pause(segment_offset);
      if (segment_offset == segment_length[segment_position]) begin
        segment_position++;
        segment_offset = 0;
      end
    end else if (ing_valid && !ing_ready && ing_stale) begin
      ing_valid <= 1'b1;
    end else begin
      ing_valid <= 1'b0;
      ing_data <= random_beat();
      ing_stale = 1'b0;
      if (ing_pause_left > 0) ing_pause_left--;
    end
  end

  // Compare one accepted drain beat
  task automatic check_drain_beat();
    int tile;
    int partition;
    int column;
    logic [255:0] expected;
    bit expect_last;
    logic [31:0] got_value;
    logic [31:0] expected_value;

    tile = tile_queue[tile_position];
    expected = tile < 0 ? '0 : drn_mem[tile * TILE_BEATS + drain_beat];
    expect_last = drain_beat == TILE_BEATS - 1;
    column = drain_beat / 8;
    partition = (drain_beat % 2) * 4 + (drain_beat % 8) / 2;
    if (drain_beat == 0) tile_first_cycle[tile_position] = clk_cycle;

    if (drn_data !== expected) begin
      for (int row = 7; row >= 0; row--) begin
        if (drn_data[32 * row +: 32] !== expected[32 * row +: 32]) begin
          got_value = drn_data[32 * row +: 32];
          expected_value = expected[32 * row +: 32];
        end
      end
      fail($sformatf("tile %0d beat %0d (column %0d, partition %0d): drained %h, expected %h (first differing value %h, expected %h)",
                     tile_position, drain_beat, column, partition, drn_data, expected, got_value, expected_value));
    end
    if (drn_last !== expect_last) begin
      fail($sformatf("tile %0d beat %0d: drn_last is %b, expected %b", tile_position, drain_beat, drn_last, expect_last));
    end
    if (tile_finite[tile_position]) begin
      for (int row = 0; row < 8; row++) begin
        if (drn_data[32 * row + 23 +: 8] == 8'hFF) begin
          fail($sformatf("tile %0d beat %0d row %0d: value %h is not finite", tile_position, drain_beat, 8 * partition + row,
                         drn_data[32 * row +: 32]));
        end
      end
    end

    beats_checked++;
    drain_beat++;
    if (drain_beat == TILE_BEATS) begin
      note($sformatf("tile %0d drained (%s)", tile_position, choose(tile < 0, "own all-zero pack", $sformatf("case tile %0d", tile))));
      tile_position++;
      drain_beat = 0;
    end
  endtask

  // Take and check the drain
  always @(posedge clk) begin
    // Check that an offered beat is held until taken
    if (reset_checks_armed && drain_check_enabled && !core_in_reset && drn_pending) begin
      if (!drn_valid) fail("drn_valid dropped before the beat was taken");
      else if (drn_data !== drn_pending_data || drn_last !== drn_pending_last) fail("drain beat changed before it was taken");
    end
    drn_pending = drn_valid && !drn_ready;
    drn_pending_data = drn_data;
    drn_pending_last = drn_last;

    if (core_in_reset) begin
      tile_position = tile_queue_count;
      drain_beat = 0;
    end else if (drain_check_enabled && drn_valid) begin
      if (tile_position >= tile_queue_count) fail("drn_valid is 1 with no tile outstanding");
      else if (drn_ready) check_drain_beat();
    end

    // Hold the drain before beat j of tile t when j and t agree modulo 8, so eight tiles hold it before every beat position
    if (drn_sweep_hold > 0 && !core_in_reset && drn_valid && drn_ready && drain_beat % 8 == tile_position % 8) begin
      drn_hold_left = drn_sweep_hold;
    end

    // Choose the next drn_ready
    if (random_inputs) begin
      drn_ready <= 1'($urandom);
    end else if (drn_hold_left > 0) begin
      drn_hold_left--;
      drn_ready <= 1'b0;
    end else if (drn_long_holds && $urandom_range(2999) == 0) begin
      drn_hold_left = $urandom_range(3000, 300);
      drn_ready <= 1'b0;
    end else begin
      drn_ready <= $urandom_range(99) < drn_ready_pct;
    end
  end

  // Check the APB outputs and model the APB reset synchronizer
  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
    pclk_cycle <= pclk_cycle + 1;

    // Check that read data and PSLVERR show only with PREADY, in every cycle from one edge after the first APB reset
    // took hold, when the bridge's power-up state has been cleared, through every later reset and random input
    if (apb_outputs_armed) begin
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready is %b (pclk cycle %0d)", apb_pready, pclk_cycle));
      end else if (!apb_pready) begin
        if (apb_prdata !== 32'h0) fail($sformatf("apb_prdata is %h while apb_pready is 0 (pclk cycle %0d)", apb_prdata, pclk_cycle));
        if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr is %b while apb_pready is 0 (pclk cycle %0d)", apb_pslverr, pclk_cycle));
      end
    end
    if (presetn_low_edges >= 2) apb_outputs_armed = 1'b1;
    presetn_low_edges = presetn === 1'b0 ? presetn_low_edges + 1 : 0;

    if (apb_checks_armed) begin
      if (apb_in_reset && apb_pready) fail("apb_pready is 1 while the APB interface is in reset");
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 32'h0) begin
        fail($sformatf("apb_prdata is %h outside a read completion", apb_prdata));
      end
    end
    apb_sync <= {apb_sync[0], presetn};
    if (pclk_cycle == watchdog_cycles / 4) fail("watchdog: clk has stopped");
  end

  // Wait for a point clear of both clocks' rising edges
  task automatic move_off_edges();
    realtime clk_phase;
    realtime pclk_phase;
    forever begin
      clk_phase = $realtime - clk_rise_time;
      pclk_phase = $realtime - pclk_rise_time;
      if (clk_phase > 0.08 && clk_phase < clk_period - 0.08 && pclk_phase > 0.08 && pclk_phase < pclk_period - 0.08) break;
      #0.05;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_core_in_reset(input bit level);
    int waited;
    waited = 0;
    while (core_in_reset != level) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail("the bench's core reset model did not follow rst_n");
        return;
      end
    end
  endtask

  // One APB access, driven on falling edges (completed is 0 when presetn cut it)
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] write_data, input bit aligned,
                            output logic [31:0] read_data, output bit slave_error, output bit completed);
    int waited;
    int bin;
    int low_edges;
    read_data = '0;
    slave_error = 1'b0;
    completed = 1'b0;
    if (!aligned) @(posedge pclk);
    @(negedge pclk);

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    apb_start_time = $realtime;
    if (phase_tracking && is_core_register(address)) begin
      bin = int'(($realtime - clk_rise_time) / clk_period * 8.0 - 0.5);
      if (bin < 0) bin = 0;
      if (bin > 7) bin = 7;
      phase_hits[bin]++;
    end
    @(posedge pclk);

    // Access phase
    if (presetn) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      low_edges = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready) begin
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          completed = 1'b1;
          break;
        end

        // Hold the transfer until the interface is in reset, because an answer at the first edge that samples
        // presetn low still completes
        low_edges = presetn ? 0 : low_edges + 1;
        if (low_edges == 2) break;
        waited++;
        if (waited == APB_TIMEOUT) begin
          fail($sformatf("APB %s of %s never completed", choose(write, "write", "read"), register_name(address)));
          break;
        end
      end
    end
    apb_end_time = $realtime;

    // Back to idle, with junk on the unused lines
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 8'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    bit slave_error;
    bit completed;
    apb_access(1'b0, address, 32'h0, 1'b0, data, slave_error, completed);
    if (!completed || slave_error) begin
      fail($sformatf("read of %s ended with %s", register_name(address), choose(completed, "PSLVERR", "no completion")));
    end
  endtask

  task automatic apb_check(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", register_name(address), data, expected));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error;
    bit completed;
    apb_access(1'b1, address, data, 1'b0, read_data, slave_error, completed);
    if (!completed || slave_error) begin
      fail($sformatf("write of %h to %s ended with %s", data, register_name(address), choose(completed, "PSLVERR", "no completion")));
    end
  endtask

  task automatic apb_check_refused(input bit write, input logic [7:0] address, input logic [31:0] data, input bit zero_data);
    logic [31:0] read_data;
    bit slave_error;
    bit completed;
    apb_access(write, address, data, 1'b0, read_data, slave_error, completed);
    if (!completed) fail($sformatf("access to %s did not complete", register_name(address)));
    else if (!slave_error) fail($sformatf("%s of %s completed without PSLVERR", choose(write, "write", "read"), register_name(address)));
    else if (zero_data && !write && read_data != 32'h0) fail($sformatf("refused read of %s returned %h", register_name(address), read_data));
  endtask

  // Open and close the ports
  task automatic enable_ports();
    ports_open_allowed = 1'b1;
    apb_write(REG_CTRL, 32'h1);
  endtask

  task automatic disable_ports();
    apb_write(REG_CTRL, 32'h0);
    wait_cycles(2);
    ports_open_allowed = 1'b0;
  endtask

  // Poll CORE_STATE until the core is seen out of reset
  task automatic wait_core_state_clear();
    logic [31:0] state;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_read(REG_CORE_STATE, state);
      if (state[31:1] != 0) fail($sformatf("CORE_STATE reads %h", state));
      if (state == 32'h0) return;
    end
    fail("CORE_STATE.in_reset stays 1 after the core reset has ended");
  endtask

  // Reset both domains from power-up
  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (40) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    reset_checks_armed = 1'b1;
    apb_checks_armed = 1'b1;
    drain_check_enabled = 1'b1;
    move_off_edges();
    presetn = 1'b1;
    repeat ($urandom_range(8)) @(posedge clk);
    move_off_edges();
    rst_n = 1'b1;
    note("resets released");
    wait_core_in_reset(1'b0);
    wait_core_state_clear();
  endtask

  // Hold rst_n low for its minimum length from a point clear of the edges
  task automatic pulse_core_reset(output realtime fall_time);
    move_off_edges();
    fall_time = $realtime;
    rst_n = 1'b0;
    note("rst_n asserted");
    fork
      repeat (32) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    ports_open_allowed = 1'b0;
    move_off_edges();
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  // Load one case behind those already loaded
  task automatic load_case(input string name, output int first_pack, output int packs);
    string folder;
    int descs;
    int beats;
    int drains;
    int blocks;
    int desc_sum;
    int beat_sum;
    int block_sum;
    logic [3:0] error_sum;

    folder = {case_root(), name, "/"};
    first_pack = pack_fill;
    packs = 0;
    for (int i = 0; i < MAX_INFO; i++) info_mem[i] = SENTINEL;
    $readmemh({folder, "info.hex"}, info_mem);
    if (info_mem[7] !== 32'h0) begin
      fail($sformatf("cannot read %sinfo.hex", folder));
      return;
    end
    descs = info_mem[0];
    beats = info_mem[1];
    packs = info_mem[2];
    drains = info_mem[3];
    blocks = info_mem[4];
    if (packs < 1 || pack_fill + packs > MAX_PACKS || 8 + 4 * packs > MAX_INFO || drains != packs * TILE_BEATS
        || desc_fill + descs + 1 > MAX_DESC || ing_fill + beats + 1 > MAX_ING || (tile_fill + packs) * TILE_BEATS + 1 > MAX_DRN) begin
      fail($sformatf("case %s does not fit the bench (%0d descriptors, %0d beats, %0d packs)", name, descs, beats, packs));
      return;
    end

    // Read the streams, with sentinels to catch a short or long file
    desc_mem[desc_fill + descs - 1] = SENTINEL;
    desc_mem[desc_fill + descs] = SENTINEL;
    $readmemh({folder, "desc.hex"}, desc_mem, desc_fill);
    ing_mem[ing_fill + beats - 1] = {4{SENTINEL}};
    ing_mem[ing_fill + beats] = {4{SENTINEL}};
    $readmemh({folder, "ing.hex"}, ing_mem, ing_fill);
    drn_mem[tile_fill * TILE_BEATS + drains - 1] = {8{SENTINEL}};
    drn_mem[tile_fill * TILE_BEATS + drains] = {8{SENTINEL}};
    $readmemh({folder, "drn.hex"}, drn_mem, tile_fill * TILE_BEATS);
    if (desc_mem[desc_fill + descs - 1] === SENTINEL || desc_mem[desc_fill + descs] !== SENTINEL
        || ing_mem[ing_fill + beats - 1] === {4{SENTINEL}} || ing_mem[ing_fill + beats] !== {4{SENTINEL}}
        || drn_mem[tile_fill * TILE_BEATS + drains - 1] === {8{SENTINEL}} || drn_mem[tile_fill * TILE_BEATS + drains] !== {8{SENTINEL}}) begin
      fail($sformatf("the files of case %s do not hold the counts in its info.hex", name));
      return;
    end

    // Index the packs
    desc_sum = 0;
    beat_sum = 0;
    block_sum = 0;
    error_sum = 4'h0;
    for (int k = 0; k < packs; k++) begin
      pack_desc_first[pack_fill + k] = desc_fill + desc_sum;
      pack_desc_count[pack_fill + k] = info_mem[8 + 4 * k];
      pack_ing_first[pack_fill + k] = ing_fill + beat_sum;
      pack_ing_count[pack_fill + k] = info_mem[9 + 4 * k];
      pack_tile[pack_fill + k] = tile_fill + k;
      pack_blocks[pack_fill + k] = info_mem[10 + 4 * k];
      pack_error[pack_fill + k] = info_mem[11 + 4 * k][3:0];
      pack_finite[pack_fill + k] = info_mem[6][0];
      desc_sum += info_mem[8 + 4 * k];
      beat_sum += info_mem[9 + 4 * k];
      block_sum += info_mem[10 + 4 * k];
      error_sum |= info_mem[11 + 4 * k][3:0];
    end
    if (desc_sum != descs || beat_sum != beats || block_sum != blocks || error_sum != info_mem[5][3:0]) begin
      fail($sformatf("info.hex of case %s disagrees with itself", name));
      return;
    end

    desc_fill += descs;
    ing_fill += beats;
    tile_fill += packs;
    pack_fill += packs;
    load_padding(folder, first_pack, packs);
    note($sformatf("case %s: %0d packs, %0d descriptors, %0d raw beats, %0d blocks, ERROR bits %h, flags %h",
                   name, packs, descs, beats, blocks, info_mem[5][3:0], info_mem[6]));
  endtask

  // Queue traffic between rising edges
  task automatic queue_tile(input int tile, input bit finite);
    tile_queue[tile_queue_count] = tile;
    tile_finite[tile_queue_count] = finite;
    tile_queue_count++;
  endtask

  task automatic queue_descriptors(input int pack);
    for (int d = 0; d < pack_desc_count[pack]; d++) begin
      desc_queue[desc_queue_count] = desc_mem[pack_desc_first[pack] + d];
      desc_queue_count++;
    end
  endtask

  task automatic queue_ingress(input int pack, output int segment);
    segment = -1;
    if (pack_ing_count[pack] != 0) begin
      segment = segment_count;
      segment_first[segment_count] = pack_ing_first[pack];
      segment_length[segment_count] = pack_ing_count[pack];
      segment_count++;
    end
  endtask

  task automatic queue_pack(input int pack);
    int segment;
    queue_tile(pack_tile[pack], pack_finite[pack]);
    queue_descriptors(pack);
    queue_ingress(pack, segment);
  endtask

  task automatic queue_own_empty_pack();
    queue_tile(-1, 1'b1);
    desc_queue[desc_queue_count] = DESC_EMPTY_LAST;
    desc_queue_count++;
  endtask

  task automatic queue_packs(input int first_pack, input int packs);
    @(negedge clk);
    for (int k = first_pack; k < first_pack + packs; k++) queue_pack(k);
  endtask

  task automatic wait_tiles(input int target, input int limit);
    int waited;
    waited = 0;
    while (tile_position < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d tiles drained within %0d cycles", tile_position, target, limit));
        return;
      end
    end
  endtask

  task automatic wait_ingress(input int target, input int limit);
    int waited;
    waited = 0;
    while (ing_accepted < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d ingress beats accepted within %0d cycles", ing_accepted, target, limit));
        return;
      end
    end
  endtask

  function automatic int blocks_of(input int first_pack, input int packs);
    int sum;
    sum = 0;
    for (int k = first_pack; k < first_pack + packs; k++) sum += pack_blocks[k];
    return sum;
  endfunction

  function automatic logic [3:0] errors_of(input int first_pack, input int packs);
    logic [3:0] bits;
    bits = 4'h0;
    for (int k = first_pack; k < first_pack + packs; k++) bits |= pack_error[k];
    return bits;
  endfunction

  function automatic int beats_of(input int first_pack, input int packs);
    int sum;
    sum = 0;
    for (int k = first_pack; k < first_pack + packs; k++) sum += pack_ing_count[k];
    return sum;
  endfunction

  // Cycles that packs may take at full rate with the drain always ready: two cycles a raw beat for the
  // ingress, the sustained rate for each block, and each pack's X chunk, fill and drain
  function automatic int full_rate_bound(input int first_pack, input int packs);
    return 2 * beats_of(first_pack, packs) + int'(STREAM_BOUND) * blocks_of(first_pack, packs) + int'(PACK_BOUND) * packs;
  endfunction

  // Check the counters once every queued tile has drained
  task automatic check_counters(input int packs, input int blocks, input logic [3:0] error_bits);
    apb_check(REG_PACKS, packs);
    apb_check(REG_BLOCKS, blocks);
    apb_check(REG_ERROR, {28'h0, error_bits});
    apb_check(REG_STATUS, 32'h0);
    check_padding();
    note($sformatf("PACKS %0d, BLOCKS %0d, ERROR %h and STATUS idle as expected", packs, blocks, error_bits));
  endtask

  // Stream whole cases at full rate and check them
  task automatic run_cases_full_rate(input string name, output int first_pack, output int packs);
    load_case(name, first_pack, packs);
    power_on_reset();
    queue_packs(first_pack, packs);
    enable_ports();
  endtask

  task automatic run_workload();
    int first;
    int packs;
    longint cycles;
    logic [31:0] status;

    run_cases_full_rate("workload", first, packs);
    wait_ingress(1, 20000);
    apb_read(REG_STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS reads %h during the pack, expected busy", status));
    wait_tiles(tile_queue_count, full_rate_bound(first, packs));

    // Throughput from the first accepted beat to the first drain beat
    cycles = tile_first_cycle[0] - segment_accept_cycle[0];
    note($sformatf("first ingress beat at cycle %0d, first drain beat at cycle %0d, %0d blocks",
                   segment_accept_cycle[0], tile_first_cycle[0], pack_blocks[first]));
    $display("FIGURE cycles_per_block %0d", cycles / longint'(pack_blocks[first]));
    if (cycles / longint'(pack_blocks[first]) > STREAM_BOUND)
      fail($sformatf("the sustained rate is over %0d cycles per block", STREAM_BOUND));

    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
  endtask

  task automatic run_padded();
    int first;
    int packs;
    int measured;
    int measured_tile;
    int segment;
    longint cycles;

    load_case("padded", first, packs);
    power_on_reset();

    // Measure the pack with the most blocks on its own
    measured = first;
    for (int k = first; k < first + packs; k++) if (pack_blocks[k] >= pack_blocks[measured]) measured = k;
    @(negedge clk);
    for (int k = first; k < measured; k++) queue_pack(k);
    measured_tile = tile_queue_count;
    queue_tile(pack_tile[measured], pack_finite[measured]);
    queue_descriptors(measured);
    enable_ports();
    wait_tiles(measured_tile, full_rate_bound(first, measured - first));
    @(negedge clk);
    queue_ingress(measured, segment);
    for (int k = measured + 1; k < first + packs; k++) queue_pack(k);
    note($sformatf("pack %0d streams alone: %0d blocks, %0d raw beats", measured - first, pack_blocks[measured], pack_ing_count[measured]));
    wait_tiles(tile_queue_count, full_rate_bound(measured, first + packs - measured));

    cycles = tile_first_cycle[measured_tile] - segment_accept_cycle[segment];
    $display("FIGURE cycles_per_block_padded %0d", cycles / longint'(pack_blocks[measured]));
    if (cycles / longint'(pack_blocks[measured]) > STREAM_BOUND)
      fail($sformatf("the padded pack's rate is over %0d cycles per block", STREAM_BOUND));

    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
    run_padding_runs(packs, blocks_of(first, packs), errors_of(first, packs));
  endtask

  // Rate of the second and third packs of a stream, from the first drain beat of its first pack to that of its third
  task automatic check_stream_rate(input string name, input int first_pack, input int first_tile);
    int blocks;
    int beats;
    longint cycles;

    blocks = blocks_of(first_pack + 1, 2);
    beats = beats_of(first_pack + 1, 2);
    cycles = tile_first_cycle[first_tile + 2] - tile_first_cycle[first_tile];
    note($sformatf("%s: first drain beats at cycles %0d and %0d, %0d blocks from %0d raw beats between them", name,
                   tile_first_cycle[first_tile], tile_first_cycle[first_tile + 2], blocks, beats));
    $display("FIGURE cycles_per_block_%s %0d", name, cycles / blocks);

    // The block rate holds only while a block's raw beats fit in its 4,096/d cycles at the compactor's two cycles a beat
    if (2 * beats > 4096 / `WGE_DEPTH * blocks) begin
      fail($sformatf("%s: %0d raw beats a block need over 4,096/d cycles at two cycles each, so the stream cannot test the rate",
                     name, beats / blocks));
    end else if (cycles > STREAM_BOUND * blocks) begin
      fail($sformatf("%s: %0d cycles per block, over the bound of %0d", name, cycles / blocks, STREAM_BOUND));
    end
  endtask

  // Two streams of three back-to-back packs whose kept runs alternate with short padding runs, at 75% and 12.5% padding
  task automatic run_padding_runs(input int packs_before, input int blocks_before, input logic [3:0] errors_before);
    int first;
    int packs;
    int first_tile;

    load_case("padding_runs", first, packs);
    if (packs != 6) begin
      fail($sformatf("case padding_runs has %0d packs, expected two streams of three", packs));
      return;
    end
    apb_check(REG_ID, ID_VALUE);
    first_tile = tile_queue_count;
    queue_packs(first, packs);
    wait_tiles(tile_queue_count, full_rate_bound(first, packs));
    check_stream_rate("padded75", first, first_tile);
    check_stream_rate("padded12", first + 3, first_tile + 3);
    check_counters(packs_before + packs, blocks_before + blocks_of(first, packs), errors_before | errors_of(first, packs));
  endtask

  task automatic run_plain(input string name);
    int first;
    int packs;
    run_cases_full_rate(name, first, packs);
    wait_tiles(tile_queue_count, full_rate_bound(first, packs));
    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
  endtask

  task automatic run_short_packs();
    int first;
    int packs;
    longint cycles;

    run_cases_full_rate("short_packs", first, packs);
    wait_tiles(tile_queue_count, full_rate_bound(first, packs));

    // Back-to-back rate from the first tile to the last
    cycles = tile_first_cycle[packs - 1] - tile_first_cycle[0];
    $display("FIGURE cycles_per_block_short %0d", cycles / longint'(blocks_of(first + 1, packs - 1)));
    if (cycles / longint'(blocks_of(first + 1, packs - 1)) > SHORT_BOUND)
      fail($sformatf("back-to-back packs take over %0d cycles per block", SHORT_BOUND));

    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
  endtask

  task automatic run_backpressure();
    int first;
    int packs;
    bit done;
    logic [31:0] count;
    logic [31:0] last_count;
    int phases;

    load_case("random", first, packs);
    power_on_reset();
    drn_long_holds = 1'b1;
    queue_packs(first, packs);
    enable_ports();

    // Reshape the traffic at random intervals until every tile has drained
    done = 1'b0;
    last_count = 0;
    phases = 0;
    fork
      begin
        wait_tiles(tile_queue_count, 400000);
        done = 1'b1;
      end
      while (!done) begin
        ing_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(95);
        desc_gap_pct = $urandom_range(95);
        drn_ready_pct = $urandom_range(3) == 0 ? 100 : $urandom_range(100, 2);
        phases++;
        apb_read(REG_PACKS, count);
        if (count < last_count || count > packs) fail($sformatf("PACKS reads %0d during traffic", count));
        last_count = count;
        for (int wait_count = $urandom_range(1500, 200); wait_count > 0 && !done; wait_count--) @(negedge clk);
      end
    join
    note($sformatf("%0d traffic phases, %0d drain beats checked", phases, beats_checked));

    drn_long_holds = 1'b0;
    drn_ready_pct = 100;
    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
  endtask

  // Stall the engine at every beat position: a paced ingress, then drain holds
  task automatic run_stall_sweep();
    int first;
    int packs;
    int short_first;
    int short_packs;
    int periods;
    int holds;
    longint start;
    longint cycles;
    longint bound;

    load_case("workload", first, packs);
    load_case("short_packs", short_first, short_packs);
    power_on_reset();

    // Ingress paced so that the engine waits for every raw beat
    ing_pace = SWEEP_PACE;
    ing_pause_left = 0;
    queue_packs(first, packs);
    enable_ports();
    periods = (beats_of(first, packs) + PERIOD_BEATS - 1) / PERIOD_BEATS;
    bound = longint'(beats_of(first, packs)) * (SWEEP_PACE + 2) + longint'(periods) * SWEEP_HOLD + 2 * STREAM_BOUND + PACK_BOUND;
    wait_ingress(1, 20000);
    start = segment_accept_cycle[0];
    wait_tiles(tile_queue_count, int'(bound));
    cycles = clk_cycle - start;
    note($sformatf("paced ingress: %0d raw beats with %0d idle cycles after each, %0d holds of %0d, tile drained after %0d cycles (bound %0d)",
                   beats_of(first, packs), SWEEP_PACE, periods, SWEEP_HOLD, cycles, bound));
    if (cycles > bound) fail($sformatf("the paced pack took %0d cycles, over the bound of %0d", cycles, bound));
    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));

    // Short packs at full rate, with the drain held before every beat position over eight tiles
    ing_pace = 0;
    drn_sweep_hold = DRAIN_HOLD;
    drn_hold_left = DRAIN_HOLD;
    holds = TILE_BEATS / 8;
    bound = full_rate_bound(short_first, short_packs) + longint'(short_packs) * holds * (DRAIN_HOLD + 1);
    start = clk_cycle;
    queue_packs(short_first, short_packs);
    wait_tiles(tile_queue_count, int'(bound));
    cycles = clk_cycle - start;
    note($sformatf("drain held %0d times a tile for %0d cycles: %0d packs drained after %0d cycles (bound %0d)", holds, DRAIN_HOLD,
                   short_packs, cycles, bound));
    if (cycles > bound) fail($sformatf("the held drain took %0d cycles, over the bound of %0d", cycles, bound));
    drn_sweep_hold = 0;
    check_counters(packs + short_packs, blocks_of(first, packs) + blocks_of(short_first, short_packs),
                   errors_of(first, packs) | errors_of(short_first, short_packs));
  endtask

  task automatic run_desc_errors();
    int first;
    int packs;
    int write_cycles;
    int offsets [$];
    int offset;
    realtime write_start;
    realtime write_end;
    realtime accept_time;
    logic [31:0] read_data;
    logic [31:0] error_bits;
    bit slave_error;
    bit completed;
    int accepted_before;
    int kept_set;
    int overlap_set;
    int overlap_clear;
    int cleared_late;

    load_case("desc_errors", first, packs);
    power_on_reset();
    enable_ports();

    // One pack at a time, so ERROR holds only that pack's bits
    for (int k = first; k < first + packs; k++) begin
      queue_packs(k, 1);
      wait_tiles(tile_queue_count, 200000);
      apb_check(REG_ERROR, {28'h0, pack_error[k]});
      apb_write(REG_ERROR, 32'hFFFF_FFFF);
      apb_check(REG_ERROR, 32'h0);
      note($sformatf("pack %0d: ERROR %h as expected and cleared", k - first, pack_error[k]));
    end
    check_counters(packs, blocks_of(first, packs), 4'h0);

    // Sweep zero-length descriptors across an ERROR clear
    apb_write(REG_ERROR, 32'h1);
    write_cycles = int'((apb_end_time - apb_start_time) / clk_period);
    offsets = '{-80, -60, -40, -25};
    for (int step = -10; step <= write_cycles + 8; step += 3) offsets.push_back(step);
    kept_set = 0;
    overlap_set = 0;
    overlap_clear = 0;
    cleared_late = 0;
    foreach (offsets[i]) begin
      offset = offsets[i];
      accepted_before = desc_accepted;
      @(posedge pclk);
      fork
        begin
          repeat (10) @(posedge pclk);
          apb_access(1'b1, REG_ERROR, 32'h1, 1'b1, read_data, slave_error, completed);
          write_start = apb_start_time;
          write_end = apb_end_time;
          if (!completed || slave_error) fail("ERROR clear failed");
        end
        begin
          #(10.0 * pclk_period + offset * clk_period);
          @(negedge clk);
          desc_queue[desc_queue_count] = DESC_EMPTY;
          desc_queue_count++;
          for (int waited = 0; desc_accepted == accepted_before; waited++) begin
            if (waited == 2000) fail("a zero-length descriptor in an open pack was not accepted");
            @(negedge clk);
          end
          accept_time = desc_accept_time;
        end
      join
      wait_cycles(100);
      apb_read(REG_ERROR, error_bits);
      if (error_bits[31:1] != 0) fail($sformatf("ERROR reads %h after zero-length descriptors only", error_bits));

      // A clear that finished before the error must leave the bit set
      if (write_end < accept_time) begin
        if (!error_bits[0]) fail($sformatf("offset %0d: ERROR.zero_length lost although the clear finished first", offset));
        kept_set++;
      end else if (write_start > accept_time + 60.0 * clk_period) begin
        if (error_bits[0]) fail($sformatf("offset %0d: ERROR.zero_length survived a later clear", offset));
        cleared_late++;
      end else if (error_bits[0]) begin
        overlap_set++;
      end else begin
        overlap_clear++;
      end
      apb_write(REG_ERROR, 32'hFFFF_FFFF);
      apb_check(REG_ERROR, 32'h0);
    end
    note($sformatf("clear against new error: %0d kept (clear first), %0d cleared (clear later), overlapping %0d kept and %0d cleared",
                   kept_set, cleared_late, overlap_set, overlap_clear));

    // End the open pack with N = 0
    @(negedge clk);
    queue_own_empty_pack();
    wait_tiles(tile_queue_count, 20000);
    check_counters(packs + 1, blocks_of(first, packs) + 1, 4'h1);
  endtask

  task automatic run_apb();
    int first_a;
    int packs_a;
    int first_b;
    int packs_b;
    int beats_before;
    logic [31:0] data;
    logic [7:0] address;

    load_case("small_a", first_a, packs_a);
    load_case("small_b", first_b, packs_b);

    // Hold the core in reset while the APB side answers
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (40) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    reset_checks_armed = 1'b1;
    apb_checks_armed = 1'b1;
    drain_check_enabled = 1'b1;
    move_off_edges();
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_CORE_STATE, 32'h1);
    for (int i = 0; i < 5; i++) begin
      address = i == 0 ? REG_CTRL : i == 1 ? REG_STATUS : i == 2 ? REG_ERROR : i == 3 ? REG_PACKS : REG_BLOCKS;
      apb_check_refused(1'b0, address, 32'h0, 1'b1);
      apb_check_refused(1'b1, address, 32'hFFFF_FFFF, 1'b0);
    end
    check_padding_refused();
    note("core registers refused while the core is in reset");
    move_off_edges();
    rst_n = 1'b1;
    wait_core_in_reset(1'b0);
    wait_core_state_clear();

    // Reset values
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_STATUS, 32'h0);
    apb_check(REG_ERROR, 32'h0);
    apb_check(REG_PACKS, 32'h0);
    apb_check(REG_BLOCKS, 32'h0);
    check_padding();
    note("reset values correct");

    // Read-only registers and reserved bits
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_check(REG_ID, ID_VALUE);
    apb_write(REG_CORE_STATE, 32'hFFFF_FFFF);
    apb_check(REG_CORE_STATE, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_STATUS, 32'h0);
    apb_write(REG_PACKS, 32'hFFFF_FFFF);
    apb_check(REG_PACKS, 32'h0);
    apb_write(REG_BLOCKS, 32'hFFFF_FFFF);
    apb_check(REG_BLOCKS, 32'h0);
    check_padding_read_only();
    apb_write(REG_ERROR, 32'hFFFF_FFFF);
    apb_check(REG_ERROR, 32'h0);
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_check(REG_CTRL, 32'h0);
    ports_open_allowed = 1'b1;
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_check(REG_CTRL, 32'h1);
    disable_ports();
    apb_check(REG_CTRL, 32'h0);
    note("read-only registers and reserved bits ignore writes");

    // Every other offset is refused and changes nothing
    for (int offset = 0; offset < 256; offset++) begin
      address = 8'(offset);
      if (!is_mapped(address)) begin
        apb_check_refused(1'b0, address, 32'h0, 1'b0);
        if (address[1:0] == 2'b00 || address < 8'h24) apb_check_refused(1'b1, address, 32'hFFFF_FFFF, 1'b0);
      end
    end
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_ERROR, 32'h0);
    apb_check(REG_PACKS, 32'h0);
    apb_check(REG_BLOCKS, 32'h0);
    note("unmapped offsets refused without effect");

    // Clear a real error bit by bit
    enable_ports();
    @(negedge clk);
    queue_own_empty_pack();
    wait_tiles(tile_queue_count, 20000);
    apb_check(REG_ERROR, 32'h1);
    apb_write(REG_ERROR, 32'h0);
    apb_check(REG_ERROR, 32'h1);
    apb_write(REG_ERROR, 32'hFFFF_FFFE);
    apb_check(REG_ERROR, 32'h1);
    apb_write(REG_ERROR, 32'h1);
    apb_check(REG_ERROR, 32'h0);
    apb_check(REG_PACKS, 32'h1);
    apb_check(REG_BLOCKS, 32'h1);
    apb_check(REG_STATUS, 32'h0);
    note("ERROR clears only on a written 1");

    // Core accesses at every phase of pclk against clk
    phase_tracking = 1'b1;
    for (int i = 0; i < 40; i++) begin
      apb_check(REG_PACKS, 32'h1);
      apb_write(REG_CTRL, 32'h1);
      apb_check(REG_CTRL, 32'h1);
    end
    phase_tracking = 1'b0;
    for (int bin = 0; bin < 8; bin++) begin
      if (phase_hits[bin] == 0) fail($sformatf("no core access started in phase bin %0d of clk", bin));
    end
    note($sformatf("core accesses by clk phase bin: %0d %0d %0d %0d %0d %0d %0d %0d", phase_hits[0], phase_hits[1],
                   phase_hits[2], phase_hits[3], phase_hits[4], phase_hits[5], phase_hits[6], phase_hits[7]));

    // Close and reopen the ports in the middle of a pack
    beats_before = ing_accepted;
    queue_packs(first_a, packs_a);
    queue_packs(first_b, packs_b);
    wait_ingress(beats_before + pack_ing_count[first_a] / 3, 20000);
    apb_check(REG_STATUS, 32'h1);
    disable_ports();
    note("ports closed in the middle of a pack");
    wait_cycles(400);
    apb_check(REG_STATUS, 32'h1);
    apb_read(REG_BLOCKS, data);
    if (data > 1 + blocks_of(first_a, packs_a)) fail($sformatf("BLOCKS reads %0d in the middle of the first pack", data));
    check_padding_running();
    enable_ports();
    note("ports reopened");

    // Close them again as the next pack starts
    wait_ingress(beats_before + pack_ing_count[first_a], 20000);
    disable_ports();
    note("ports closed at the start of the next pack");
    wait_cycles(400);
    enable_ports();
    wait_tiles(tile_queue_count, 100000);
    check_counters(1 + packs_a + packs_b, 1 + blocks_of(first_a, packs_a) + blocks_of(first_b, packs_b),
                   errors_of(first_a, packs_a) | errors_of(first_b, packs_b));
  endtask

  task automatic run_reset_core();
    int first;
    int packs;
    int access_cycles;
    int trials;
    real offset;
    bit is_write;
    realtime access_start;
    realtime fall_time;
    realtime first_edge;
    logic [31:0] read_data;
    logic [31:0] state;
    bit slave_error;
    bit completed;
    bit late_error;
    int refused;
    int first_cycle_accesses;

    load_case("small_a", first, packs);
    power_on_reset();
    apb_write(REG_CTRL, 32'h0);
    access_cycles = int'((apb_end_time - apb_start_time) / clk_period);
    trials = access_cycles + 8;
    note($sformatf("a CTRL write takes %0d clk cycles; sweeping rst_n over %0d cycles", access_cycles, trials));

    refused = 0;
    first_cycle_accesses = 0;
    for (int trial = 0; trial < trials; trial++) begin
      // Start traffic, with the next pack's descriptors offered behind it
      queue_packs(first, packs);
      queue_packs(first, packs);
      enable_ports();
      wait_cycles(trial % 8 == 7 ? $urandom_range(2500, 1200) : $urandom_range(300, 20));

      // Assert rst_n at one cycle of a core-register access
      offset = 0.5 * pclk_period + (trial - 4 + fraction(0.1, 0.9)) * clk_period;
      is_write = trial % 2 == 0;
      @(posedge pclk);
      fork
        begin
          repeat (2) @(posedge pclk);
          apb_access(is_write, is_write ? REG_CTRL : REG_BLOCKS, 32'h1, 1'b1, read_data, slave_error, completed);
          access_start = apb_start_time;
        end
        begin
          #(2.0 * pclk_period + offset);
          pulse_core_reset(fall_time);
          @(posedge pclk);
          first_edge = $realtime;
        end
      join
      if (!completed) fail("core access cut without an APB reset");
      if (access_start >= fall_time) begin
        if (!slave_error) fail("a core access started after rst_n fell completed without PSLVERR");
        if (!is_write && read_data != 32'h0) fail($sformatf("refused read returned %h", read_data));
      end
      if (slave_error) refused++;

      // Access in the first pclk cycle after the reset
      if ($realtime == first_edge) begin
        apb_access(1'b0, REG_CTRL, 32'h0, 1'b1, read_data, late_error, completed);
        apb_read(REG_CORE_STATE, state);
        if (late_error && read_data != 32'h0) fail($sformatf("refused read of CTRL returned %h", read_data));
        if (state == 32'h1 && !late_error) fail("a core access completed while CORE_STATE.in_reset still reads 1");
        first_cycle_accesses++;
      end

      // The reset cleared CTRL and the counters
      wait_core_in_reset(1'b0);
      wait_core_state_clear();
      apb_check(REG_CTRL, 32'h0);
      check_padding();
      if (trial % 4 == 0) begin
        apb_check(REG_PACKS, 32'h0);
        apb_check(REG_BLOCKS, 32'h0);
        apb_check(REG_ERROR, 32'h0);
        apb_check(REG_STATUS, 32'h0);
      end
      note($sformatf("trial %0d: rst_n at %.3f ns from the access start, access %s", trial, fall_time - access_start,
                     choose(slave_error, "refused", "completed")));
    end
    if (first_cycle_accesses < trials / 2) fail($sformatf("only %0d trials had an access in the first cycle after the reset",
                                                          first_cycle_accesses));
    note($sformatf("%0d of %0d cut accesses refused, %0d first-cycle accesses", refused, trials, first_cycle_accesses));

    // A longer reset, during which the APB registers keep answering
    queue_packs(first, packs);
    enable_ports();
    wait_cycles(400);
    move_off_edges();
    rst_n = 1'b0;
    note("rst_n asserted for a long reset");
    wait_core_in_reset(1'b1);
    ports_open_allowed = 1'b0;
    repeat (6) @(posedge pclk);
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_CORE_STATE, 32'h1);
    apb_check_refused(1'b0, REG_PACKS, 32'h0, 1'b1);
    apb_check_refused(1'b1, REG_CTRL, 32'h1, 1'b0);
    move_off_edges();
    rst_n = 1'b1;
    wait_core_in_reset(1'b0);
    wait_core_state_clear();
    apb_check(REG_CTRL, 32'h0);

    // Checked traffic after the resets
    queue_packs(first, packs);
    enable_ports();
    wait_tiles(tile_queue_count, 100000);
    check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
    run_padding_core_reset(first, packs);
  endtask

  // Wait for a rising edge of pclk that falls in phase bin bin of clk (eighths of a clk cycle)
  task automatic wait_pclk_phase(input int bin);
    int found;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge pclk);
      found = int'($floor(($realtime - clk_rise_time) / clk_period * PHASE_BINS));
      if (found == bin) return;
    end
    fail($sformatf("no pclk edge in phase bin %0d of clk within 100 cycles", bin));
  endtask

  task automatic wait_apb_out_of_reset();
    while (apb_in_reset) @(negedge pclk);
  endtask

  // Cut reads of CTRL with presetn in every pclk cycle around their completion, at each phase of pclk against clk.
  // A read is answered at the pclk edge after the core's acknowledge is synchronized. When presetn is sampled low at
  // that edge and the one before, the APB reset takes hold at the edge that registers the answer, and neither PREADY
  // nor the data may show. The output monitor checks that in every cycle.
  task automatic sweep_read_cuts();
    int read_cycles;
    int offsets;
    int crossed;
    int completions;
    logic [31:0] data;
    bit slave_error;
    bit completed;
    bit cut [0:CUT_OFFSETS-1];
    bit answered [0:CUT_OFFSETS-1];

    // Time an uncut read
    apb_check(REG_CTRL, 32'h1);
    read_cycles = int'((apb_end_time - apb_start_time) / pclk_period + 0.5);
    offsets = read_cycles + 4 > CUT_OFFSETS ? CUT_OFFSETS : read_cycles + 4;
    note($sformatf("a CTRL read takes %0d pclk cycles; cutting reads with presetn at %0d offsets in %0d phase bins", read_cycles,
                   offsets, PHASE_BINS));

    crossed = 0;
    completions = 0;
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        // Assert presetn in pclk cycle offset after the edge that starts the read
        wait_pclk_phase(bin);
        fork
          apb_access(1'b0, REG_CTRL, 32'h0, 1'b1, data, slave_error, completed);
          begin
            #((offset + fraction(0.1, 0.9)) * pclk_period);
            move_off_edges();
            presetn = 1'b0;
            repeat (3) @(posedge pclk);
            move_off_edges();
            presetn = 1'b1;
          end
        join
        if (completed && (slave_error || data !== 32'h1)) begin
          fail($sformatf("read of CTRL before presetn returned %h with PSLVERR %b", data, slave_error));
        end
        answered[offset] = completed;
        cut[offset] = !completed;
        completions += completed;

        // Read CTRL again once the interface is out of reset and the core is seen running
        wait_apb_out_of_reset();
        wait_core_state_clear();
        apb_check(REG_CTRL, 32'h1);
      end

      // Find a cut read next to an answered one, whose reset took hold at the answer's edge
      for (int offset = 0; offset + 1 < offsets; offset++) begin
        if (cut[offset] && answered[offset + 1]) begin
          crossed++;
          break;
        end
      end
    end
    note($sformatf("%0d of %0d reads completed before presetn took hold; the sweep crossed the answer in %0d of %0d phase bins",
                   completions, PHASE_BINS * offsets, crossed, PHASE_BINS));
    if (crossed < PHASE_BINS) fail($sformatf("the presetn sweep crossed the answer of a read in only %0d of %0d phase bins", crossed,
                                             PHASE_BINS));
  endtask

  task automatic run_reset_apb();
    int first;
    int packs;
    int access_cycles;
    int trials;
    int kind;
    real offset;
    realtime fall_time;
    realtime first_edge;
    realtime cut_start;
    logic [31:0] read_data;
    logic [31:0] ctrl;
    logic [31:0] count;
    logic [31:0] last_packs;
    logic [31:0] last_blocks;
    bit slave_error;
    bit completed;
    bit cut_completed;
    int taken;
    int late;
    int refused_first;

    load_case("small_a", first, packs);
    power_on_reset();
    enable_ports();
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) queue_packs(first, packs);
    wait_ingress(50, 20000);
    apb_write(REG_CTRL, 32'h1);
    access_cycles = int'((apb_end_time - apb_start_time) / pclk_period + 0.5);
    trials = 2 * (access_cycles + 3) + 1;
    note($sformatf("a CTRL write takes %0d pclk cycles; sweeping presetn over %0d points", access_cycles, trials));

    taken = 0;
    late = 0;
    refused_first = 0;
    last_packs = 0;
    last_blocks = 0;
    for (int trial = 0; trial < trials; trial++) begin
      kind = trial == trials - 1 ? 3 : trial % 3;
      offset = (trial / 2 - 1 + fraction(0.05, 0.95)) * pclk_period;

      // Cut an access with presetn (kind 3 has none in flight)
      @(posedge pclk);
      cut_completed = 1'b0;
      fork
        begin
          repeat (2) @(posedge pclk);
          if (kind == 0) apb_access(1'b1, REG_CTRL, 32'h0, 1'b1, read_data, slave_error, cut_completed);
          if (kind == 1) apb_access(1'b0, REG_PACKS, 32'h0, 1'b1, read_data, slave_error, cut_completed);
          if (kind == 2) apb_access(1'b1, REG_CTRL, 32'h1, 1'b1, read_data, slave_error, cut_completed);
          cut_start = apb_start_time;
          if (cut_completed && slave_error) fail("a core access ended with PSLVERR while the core runs");
        end
        begin
          #(2.0 * pclk_period + offset);
          move_off_edges();
          fall_time = $realtime;
          presetn = 1'b0;
          repeat (3) @(posedge pclk);
          move_off_edges();
          presetn = 1'b1;
          @(posedge pclk);
          first_edge = $realtime;
        end
      join

      // Access in the first pclk cycle after the reset, which may be refused because CORE_STATE resets to 1
      if ($realtime != first_edge) late++;
      apb_access(1'b0, REG_CTRL, 32'h0, $realtime == first_edge, ctrl, slave_error, completed);
      if (!completed) fail("the first CTRL read after presetn did not complete");
      if (slave_error) begin
        if (ctrl != 32'h0) fail($sformatf("refused read of CTRL returned %h", ctrl));
        refused_first++;
        wait_core_state_clear();
        apb_read(REG_CTRL, ctrl);
      end

      // The cut write takes effect whole or not at all
      if (kind == 0 && cut_completed && ctrl != 32'h0) fail("CTRL reads 1 after its write of 0 completed");
      if (kind != 0 && ctrl != 32'h1) fail($sformatf("CTRL reads %h after presetn, expected 1", ctrl));
      if (ctrl != 32'h0 && ctrl != 32'h1) fail($sformatf("CTRL reads %h", ctrl));
      if (ctrl == 32'h0) begin
        taken++;
        wait_cycles(2);
        ports_open_allowed = 1'b0;
        wait_cycles(50);
        enable_ports();
      end

      // No replay, and the core registers kept counting
      wait_cycles(100);
      apb_check(REG_CTRL, 32'h1);
      apb_read(REG_PACKS, count);
      if (count < last_packs || count > 4 * packs) fail($sformatf("PACKS reads %0d after presetn, before %0d", count, last_packs));
      last_packs = count;
      apb_read(REG_BLOCKS, count);
      if (count < last_blocks || count > 4 * blocks_of(first, packs)) fail($sformatf("BLOCKS reads %0d after presetn", count));
      last_blocks = count;
      check_padding_running();
      if (kind == 3) note($sformatf("trial %0d: presetn with no access in flight, CTRL %0d", trial, ctrl));
      else note($sformatf("trial %0d: presetn at %.3f ns from the access start, access %s, CTRL %0d", trial, fall_time - cut_start,
                          choose(cut_completed, "completed", "cut"), ctrl));
    end
    note($sformatf("%0d cut writes of 0 took effect, %0d first accesses refused, %0d started late", taken, refused_first, late));
    if (late > trials / 2) fail("too few accesses in the first cycle after presetn");
    sweep_read_cuts();

    wait_tiles(tile_queue_count, 100000);
    check_counters(4 * packs, 4 * blocks_of(first, packs), errors_of(first, packs));
  endtask

  task automatic run_reset_both();
    int first;
    int packs;
    bit random_stop;
    int random_cycles;

    load_case("small_b", first, packs);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int start = 0; start < 3; start++) begin
      // Random inputs from a random state (power-up on the first pass)
      random_cycles = start == 0 ? $urandom_range(2000, 200) : $urandom_range(4000, 500);
      note($sformatf("start point %0d: %0d cycles of random inputs", start, random_cycles));
      ports_open_allowed = 1'b1;
      apb_checks_armed = 1'b0;
      drain_check_enabled = 1'b0;
      random_inputs = 1'b1;
      random_stop = 1'b0;
      fork
        begin
          wait_cycles(random_cycles);
          random_stop = 1'b1;
        end
        while (!random_stop) begin
          @(negedge pclk);
          apb_psel = 1'($urandom);
          apb_penable = 1'($urandom);
          apb_pwrite = 1'($urandom);
          apb_paddr = 8'($urandom);
          apb_pwdata = $urandom;
          scan_in = 18'($urandom);
        end
      join
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;

      // Both resets together at their minimum lengths
      move_off_edges();
      rst_n = 1'b0;
      presetn = 1'b0;
      note("rst_n and presetn asserted");
      fork
        begin
          wait_core_in_reset(1'b1);
          reset_checks_armed = 1'b1;
          drain_check_enabled = 1'b1;
          ports_open_allowed = 1'b0;
        end
        begin
          repeat (2) @(posedge pclk);
          apb_checks_armed = 1'b1;
          @(posedge pclk);
          move_off_edges();
          presetn = 1'b1;
        end
        begin
          fork
            repeat (32) @(posedge clk);
            repeat (3) @(posedge pclk);
          join
          move_off_edges();
          rst_n = 1'b1;
        end
      join
      note("resets released");
      wait_core_in_reset(1'b0);
      random_inputs = 1'b0;
      wait_core_state_clear();

      // Every register is back at its reset value
      apb_check(REG_ID, ID_VALUE);
      apb_check(REG_CTRL, 32'h0);
      apb_check(REG_STATUS, 32'h0);
      apb_check(REG_ERROR, 32'h0);
      apb_check(REG_PACKS, 32'h0);
      apb_check(REG_BLOCKS, 32'h0);
      check_padding();

      // Checked traffic
      queue_packs(first, packs);
      enable_ports();
      wait_tiles(tile_queue_count, 100000);
      check_counters(packs, blocks_of(first, packs), errors_of(first, packs));
    end
  endtask

  `include "rata_wge_tb_padding.svh"

  // Main sequence
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h0;
    apb_pwdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    failures = 0;
    reset_checks_armed = 1'b0;
    apb_checks_armed = 1'b0;
    apb_outputs_armed = 1'b0;
    presetn_low_edges = 0;
    ports_open_allowed = 1'b0;
    random_inputs = 1'b0;
    drain_check_enabled = 1'b0;
    ing_gap_pct = 0;
    desc_gap_pct = 0;
    drn_ready_pct = 100;
    drn_long_holds = 1'b0;
    ing_pace = 0;
    ing_pause_left = 0;
    drn_sweep_hold = 0;
    phase_tracking = 1'b0;
    for (int bin = 0; bin < 8; bin++) phase_hits[bin] = 0;
    desc_fill = 0;
    ing_fill = 0;
    tile_fill = 0;
    pack_fill = 0;
    desc_queue_count = 0;
    segment_count = 0;
    tile_queue_count = 0;
    watchdog_cycles = 400000;
    clocks_running = 1'b0;
    clk_cycle = 0;
    clk_rise_time = 0.0;
    core_sync = 2'b00;
    desc_valid = 1'b0;
    desc_data = '0;
    desc_position = 0;
    desc_stale = 1'b0;
    desc_accepted = 0;
    desc_accept_time = 0.0;
    ing_valid = 1'b0;
    ing_data = '0;
    segment_position = 0;
    segment_offset = 0;
    ing_stale = 1'b0;
    ing_offered_segment = 0;
    ing_offered_first = 1'b0;
    ing_accepted = 0;
    drn_ready = 1'b0;
    drn_hold_left = 0;
    tile_position = 0;
    drain_beat = 0;
    beats_checked = 0;
    drn_pending = 1'b0;
    drn_pending_data = '0;
    drn_pending_last = 1'b0;
    pclk_cycle = 0;
    pclk_rise_time = 0.0;
    apb_sync = 2'b00;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;
    void'($urandom(seed));
    scan_in = 18'($urandom);

    // Set the clocks, with the APB phase varied by run and seed
    clk_period = period_ns;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk_period = (clk_high_ps + clk_low_ps) / 1000.0;
    // The apb and reset_apb runs set pclk 0.4% slow, so its phase against clk sweeps a full cycle every 25 pclk cycles
    pclk_period = test_name == "apb" || test_name == "reset_apb" ? 10.043 : 10.0;
    pclk_high_ps = int'(pclk_period * 500.0);
    pclk_low_ps = int'(pclk_period * 1000.0) - pclk_high_ps;
    pclk_start_ps = 1000 + int'($urandom_range(8000));
    if (clk_high_ps > 0 && pclk_start_ps % (clk_high_ps + clk_low_ps) < 100) pclk_start_ps += 317;
    $display("run %s, seed %0d, clk %.3f ns, pclk %.3f ns from %0d ps", test_name, seed, clk_period, pclk_period, pclk_start_ps);
    if (period_ns < 0.5 || period_ns > 20.0) fail("+period_ns is missing or out of range");
    clocks_running = 1'b1;

    if (test_name == "backpressure") watchdog_cycles = 1000000;
    if (test_name == "padded" || test_name == "desc_errors") watchdog_cycles = 600000;

    case (test_name)
      "workload": run_workload();
      "padded": run_padded();
      "special": run_plain("special");
      "backpressure": run_backpressure();
      "short_packs": run_short_packs();
      "empty": run_plain("empty");
      "desc_errors": run_desc_errors();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "stall_sweep": run_stall_sweep();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    // Finish
    wait_cycles(10);
    note($sformatf("%0d drain beats checked", beats_checked));
    if (beats_checked == 0) fail("no drain beat was checked");
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
