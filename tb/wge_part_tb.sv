// Partition testbench
`timescale 1ns/1ps
`include "wge_config.vh"

// The reset task drives rst_n and the bus at clock edges with nonblocking assignments, as the always block does
/* verilator lint_off INITIALDLY */

module wge_part_tb;

  // Storage sizes
  localparam int MAX_PACKS = 16;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_INFO = 8 + 2 * MAX_PACKS;
  localparam int MAX_X = 64 * MAX_BLOCKS;
  localparam int MAX_DY = 128 * MAX_BLOCKS;
  localparam int MAX_ORDER = MAX_X + MAX_DY;
  localparam int COLUMNS = 128;
  localparam int TILE_LINES = 8 * COLUMNS;
  localparam int MAX_DRN = TILE_LINES * MAX_PACKS;
  localparam logic [31:0] SENTINEL = 32'hDEAD_BEEF;

  localparam int BLOCK_CYCLES = 4096 / `WGE_DEPTH;
  localparam int X_CREDITS = 2;
  localparam int DY_CREDITS = 8;
  localparam int DRAIN_SLOTS = 2;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_ACTED = 12;
  localparam int STALL_CYCLES = 3 * BLOCK_CYCLES + 4000;

  // Share of X picks in random orders, chosen again at each block's first dY beat
  localparam int X_SHARES [0:3] = '{2, 5, 20, 60};

  // Ports of the design
  logic clk;
  logic rst_n;
  logic [2:0] part_id;
  logic bc_valid;
  logic [127:0] bc_data;
  logic [3:0] bc_dinv;
  logic [7:0] bc_head;
  logic bc_hinv;
  wire cr_x;
  wire cr_dy;
  wire dr_rdy;
  logic dr_pull;
  wire dr_valid;
  wire [127:0] dr_data;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  wge_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .part_id   (part_id),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_dinv   (bc_dinv),
    .bc_head   (bc_head),
    .bc_hinv   (bc_hinv),
    .cr_x      (cr_x),
    .cr_dy     (cr_dy),
    .dr_rdy    (dr_rdy),
    .dr_pull   (dr_pull),
    .dr_valid  (dr_valid),
    .dr_data   (dr_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string invert_mode;
  int part;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  bit clocks_running;
  bit random_invert;
  int idle_pct;
  int pull_pct;
  int gap_odds;
  int gap_longest;
  longint watchdog_cycles;
  int reset_at;
  int failures;

  // Case storage
  logic [31:0] info_mem [0:MAX_INFO-1];
  logic [127:0] x_mem [0:MAX_X];
  logic [127:0] dy_mem [0:MAX_DY];
  logic [255:0] drn_mem [0:MAX_DRN];
  int pack_count;
  int block_total;
  int pack_blocks [0:MAX_PACKS-1];
  int pack_kept [0:MAX_PACKS-1];
  int pack_first_block [0:MAX_PACKS-1];
  bit block_last [0:MAX_BLOCKS-1];
  int block_pack [0:MAX_BLOCKS-1];
  bit block_dy_sent [0:MAX_BLOCKS-1];
  int hold_feature [0:MAX_BLOCKS-1];
  int hold_dy [0:MAX_BLOCKS-1];
  int dy_first_blocks;

  // Beat streams and their merged order (1 for dY)
  int x_block [0:MAX_X-1];
  int x_feature [0:MAX_X-1];
  int x_count;
  int x_position;
  int dy_count;
  int dy_position;
  bit order_kind [0:MAX_ORDER-1];
  int order_count;
  int order_position;
  bit ordered;
  int x_share;
  int idle_left;

  // Present bus lines
  logic [127:0] line_data;
  logic [3:0] line_dinv;
  logic [7:0] line_head;
  logic line_hinv;

  // Credits, with the top's input register on the returns
  int x_taken;
  int x_returned;
  int x_returned_q;
  int dy_taken;
  int dy_returned;
  int dy_returned_q;

  // Drain state
  int drain_total;
  int announced;
  int announced_q;
  int pulled;
  longint last_pull_cycle;
  int gap_left;
  logic [3:0] pull_history;
  int checked;
  int values_checked;

  // Bench state
  longint cycle;
  longint last_progress;
  longint traffic_start;
  bit armed;
  bit traffic_on;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  function automatic int x_available();
    return X_CREDITS - x_taken + x_returned_q;
  endfunction

  function automatic int dy_available();
    return DY_CREDITS - dy_taken + dy_returned_q;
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

  // Load one partition case
  task automatic load_case();
    string folder;
    int x_lines;
    int dy_lines;
    int drain_lines;
    int block_sum;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < MAX_INFO; i++) info_mem[i] = SENTINEL;
    $readmemh({folder, "info.hex"}, info_mem);
    if (info_mem[7] !== 32'h0) fail($sformatf("cannot read %sinfo.hex", folder));
    pack_count = info_mem[0];
    block_total = info_mem[1];
    x_lines = info_mem[2];
    dy_lines = info_mem[3];
    drain_lines = info_mem[4];
    if (info_mem[5] != `WGE_DEPTH) fail($sformatf("case %s is computed at d = %0d, the design has d = %0d", case_name, info_mem[5], `WGE_DEPTH));
    if (pack_count < 1 || pack_count > MAX_PACKS || block_total > MAX_BLOCKS || x_lines != 64 * block_total
        || dy_lines != 128 * block_total || drain_lines != TILE_LINES * pack_count) begin
      fail($sformatf("case %s does not fit the bench (%0d packs, %0d blocks)", case_name, pack_count, block_total));
    end

    // Read the files, with sentinels to catch a short or long one
    x_mem[x_lines - 1] = {4{SENTINEL}};
    x_mem[x_lines] = {4{SENTINEL}};
    dy_mem[dy_lines - 1] = {4{SENTINEL}};
    dy_mem[dy_lines] = {4{SENTINEL}};
    drn_mem[drain_lines - 1] = {8{SENTINEL}};
    drn_mem[drain_lines] = {8{SENTINEL}};
    $readmemh({folder, "x.hex"}, x_mem);
    $readmemh({folder, "dy.hex"}, dy_mem);
    $readmemh({folder, "drn.hex"}, drn_mem);
    if (x_mem[x_lines - 1] === {4{SENTINEL}} || x_mem[x_lines] !== {4{SENTINEL}}
        || dy_mem[dy_lines - 1] === {4{SENTINEL}} || dy_mem[dy_lines] !== {4{SENTINEL}}
        || drn_mem[drain_lines - 1] === {8{SENTINEL}} || drn_mem[drain_lines] !== {8{SENTINEL}}) begin
      fail($sformatf("the files of case %s do not hold the counts in its info.hex", case_name));
    end

    // Index the packs and blocks
    block_sum = 0;
    for (int k = 0; k < pack_count; k++) begin
      pack_blocks[k] = info_mem[8 + 2 * k];
      pack_kept[k] = info_mem[9 + 2 * k];
      pack_first_block[k] = block_sum;
      if (pack_blocks[k] < 1 || block_sum + pack_blocks[k] > block_total) fail($sformatf("info.hex of case %s disagrees with itself", case_name));
      for (int b = block_sum; b < block_sum + pack_blocks[k]; b++) begin
        block_pack[b] = k;
        block_dy_sent[b] = 1'b0;
        hold_feature[b] = -1;
        hold_dy[b] = 0;
        block_last[b] = b == block_sum + pack_blocks[k] - 1;
      end
      block_sum += pack_blocks[k];
    end
    if (block_sum != block_total) fail($sformatf("info.hex of case %s disagrees with itself", case_name));
    drain_total = COLUMNS * pack_count;
    note($sformatf("case %s: %0d packs, %0d blocks, finite flag %0d", case_name, pack_count, block_total, info_mem[6]));
  endtask

  function automatic string block_name(input int block);
    string text;
    text = $sformatf("block %0d (pack %0d", block, block_pack[block]);
    if (block_last[block]) text = {text, ", last"};
    return {text, ")"};
  endfunction

  // Build the streams
  task automatic add_x(input int block, input int feature);
    x_block[x_count] = block;
    x_feature[x_count] = feature;
    x_count++;
    order_kind[order_count] = 1'b0;
    order_count++;
  endtask

  task automatic add_dy(input int beats);
    for (int n = 0; n < beats; n++) begin
      order_kind[order_count] = 1'b1;
      order_count++;
    end
  endtask

  task automatic add_x_range(input int block, input int first, input int last);
    for (int feature = first; feature <= last; feature++) add_x(block, feature);
  endtask

  // Send X of block b+1 among the dY beats of block b, after its dY beat 8, as the compactor does
  task automatic build_dense();
    int first;
    int last;
    bit short_last;
    for (int k = 0; k < pack_count; k++) begin
      first = pack_first_block[k];
      last = first + pack_blocks[k] - 1;
      short_last = pack_kept[k] % 16 != 0 || pack_kept[k] == 0;
      add_x_range(first, 0, 63);
      for (int b = first; b <= last; b++) begin
        add_dy(8);
        if (b == last) begin
          add_dy(120);
        end else if (b + 1 == last && short_last) begin
          // A short last block leaves at pack end, behind every dY beat of block b
          add_dy(120);
          add_x_range(b + 1, 0, 63);
        end else begin
          for (int i = 0; i < 60; i++) begin
            add_x(b + 1, i);
            add_dy(2);
          end
          add_x_range(b + 1, 60, 63);
        end
      end
    end
  endtask

  // Hold each block's X rows back behind some of its own dY beats
  task automatic build_x_late();
    int lead;
    int split;
    int middle;
    for (int b = 0; b < block_total; b++) begin
      lead = b == 0 || $urandom_range(1) == 0 ? DY_CREDITS : $urandom_range(DY_CREDITS - 1, 1);
      split = 8 * part + $urandom_range(7);
      middle = $urandom_range(DY_CREDITS - lead);
      note($sformatf("%s: %0d dY beats, X features below %0d, %0d dY beats, X features %0d to 63, %0d dY beats",
                     block_name(b), lead, split, middle, split, COLUMNS - lead - middle));
      add_dy(lead);
      add_x_range(b, 0, split - 1);
      add_dy(middle);
      add_x_range(b, split, 63);
      add_dy(COLUMNS - lead - middle);
    end
  endtask

  // Send own rows always and other rows at random, and hold one own row in about half the blocks
  task automatic build_random();
    for (int b = 0; b < block_total; b++) begin
      for (int feature = 0; feature < 64; feature++) begin
        if (feature / 8 == part || $urandom_range(1) == 1) add_x(b, feature);
      end
      if ($urandom_range(1) == 1) begin
        hold_feature[b] = 8 * part + $urandom_range(7);
        hold_dy[b] = $urandom_range(DY_CREDITS, 1);
        note($sformatf("%s: X feature %0d waits for %0d of its dY beats", block_name(b), hold_feature[b], hold_dy[b]));
      end
    end
  endtask

  // Choose the invert line of one segment: invert only when it toggles strictly fewer lines
  function automatic logic invert_of(input logic [31:0] plain, input logic [31:0] lines, input logic invert, input int width);
    int changes;
    changes = $countones(plain ^ lines);
    return width - changes + (1 - int'(invert)) < changes + int'(invert);
  endfunction

  task automatic send_beat(input logic kind, input logic [6:0] index, input logic [127:0] data);
    logic [7:0] head;
    logic invert;
    head = {kind, index};
    for (int s = 0; s < 4; s++) begin
      invert = random_invert ? 1'($urandom) : invert_of(data[32 * s +: 32], line_data[32 * s +: 32], line_dinv[s], 32);
      line_data[32 * s +: 32] = data[32 * s +: 32] ^ {32{invert}};
      line_dinv[s] = invert;
    end
    invert = random_invert ? 1'($urandom) : invert_of({24'h0, head}, {24'h0, line_head}, line_hinv, 8);
    line_head = head ^ {8{invert}};
    line_hinv = invert;
    bc_valid <= 1'b1;
    bc_data <= line_data;
    bc_dinv <= line_dinv;
    bc_head <= line_head;
    bc_hinv <= line_hinv;
    last_progress = cycle;
  endtask

  task automatic send_x();
    int block;
    int feature;
    block = x_block[x_position];
    feature = x_feature[x_position];
    if (feature == 8 * part) x_taken++;
    if (feature == 8 * part + 7 && block_dy_sent[block]) dy_first_blocks++;
    send_beat(1'b0, {block_last[block], 6'(feature)}, x_mem[64 * block + feature]);
    x_position++;
  endtask

  task automatic send_dy();
    int block;
    int feature;
    block = dy_position / COLUMNS;
    feature = dy_position % COLUMNS;
    dy_taken++;
    block_dy_sent[block] = 1'b1;
    send_beat(1'b1, 7'(feature), dy_mem[dy_position]);
    dy_position++;
    if (feature == 0) x_share = X_SHARES[$urandom_range(3)];
    if (feature == COLUMNS - 1) note($sformatf("%s: last dY beat sent", block_name(block)));
  endtask

  function automatic bit x_ready();
    int block;
    int feature;
    if (x_position == x_count) return 1'b0;
    block = x_block[x_position];
    feature = x_feature[x_position];
    if (feature == hold_feature[block] && dy_position < COLUMNS * block + hold_dy[block]) return 1'b0;
    return feature != 8 * part || x_available() > 0;
  endfunction

  function automatic bit dy_ready();
    return dy_position < dy_count && dy_available() > 0;
  endfunction

  // Offer the next beat under credits
  task automatic drive_beat();
    bit sent;
    bit take_x;
    sent = 1'b0;
    if (idle_left > 0) begin
      idle_left--;
    end else if ($urandom_range(99) < idle_pct) begin
      if (!ordered && $urandom_range(63) == 0) idle_left = $urandom_range(300, 20);
    end else if (ordered) begin
      if (order_position < order_count) begin
        if (order_kind[order_position] ? dy_ready() : x_ready()) begin
          if (order_kind[order_position]) send_dy();
          else send_x();
          order_position++;
          sent = 1'b1;
        end
      end
    end else begin
      // Pick a kind first and idle when it is not ready, so either stream can fall behind
      take_x = $urandom_range(99) < x_share;
      if (take_x ? x_ready() : dy_ready()) begin
        if (take_x) send_x();
        else send_dy();
        sent = 1'b1;
      end
    end
    if (!sent) bc_valid <= 1'b0;
  endtask

  // Pull announced drain beats, at most one every two cycles
  task automatic drive_pull();
    bit pull;
    pull = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (gap_odds > 0 && $urandom_range(gap_odds - 1) == 0) begin
      gap_left = $urandom_range(gap_longest, 100);
    end else if (announced_q > pulled && cycle - last_pull_cycle >= 2 && $urandom_range(99) < pull_pct) begin
      pull = 1'b1;
      pulled++;
      last_pull_cycle = cycle;
    end
    dr_pull <= pull;
  endtask

  // Check one drain half-beat against the model
  task automatic check_half(input int half);
    int pack;
    int column;
    int line;
    logic [31:0] got;
    logic [31:0] expected;
    pack = checked / COLUMNS;
    column = checked % COLUMNS;
    line = TILE_LINES * pack + COLUMNS * part + column;
    for (int r = 0; r < 4; r++) begin
      got = dr_data[32 * r +: 32];
      expected = drn_mem[line][32 * (4 * half + r) +: 32];
      if (got !== expected) begin
        fail($sformatf("pack %0d column %0d row %0d (tile row %0d): drained %h, expected %h", pack, column, 4 * half + r,
                       8 * part + 4 * half + r, got, expected));
        return;
      end
      values_checked++;
    end
    if (half == 1) begin
      checked++;
      last_progress = cycle;
      if (checked % COLUMNS == 0) note($sformatf("pack %0d drained and checked", pack));
    end
  endtask

  // Sample the outputs of the cycle that has just ended
  task automatic observe();
    logic expect_valid;

    // Credits
    x_returned_q = x_returned;
    dy_returned_q = dy_returned;
    if (cr_x) begin
      x_returned++;
      last_progress = cycle;
      if (x_returned > x_taken) fail($sformatf("cr_x pulse with no X block slot taken (%0d returned, %0d taken)", x_returned, x_taken));
    end
    if (cr_dy) begin
      dy_returned++;
      last_progress = cycle;
      if (dy_returned > dy_taken) fail($sformatf("cr_dy pulse with no dY entry taken (%0d returned, %0d taken)", dy_returned, dy_taken));
    end

    // Announced drain beats
    announced_q = announced;
    if (dr_rdy) begin
      if (!rst_n) fail("dr_rdy is 1 in reset");
      announced++;
      last_progress = cycle;
      if (announced > drain_total) fail($sformatf("dr_rdy pulse %0d, but the case has only %0d drain beats", announced, drain_total));
      if (announced - pulled > DRAIN_SLOTS) fail($sformatf("%0d drain beats announced and not pulled, the buffer holds %0d",
                                                           announced - pulled, DRAIN_SLOTS));
    end

    // Half-beats two and three cycles after each pull
    pull_history = {pull_history[2:0], dr_pull};
    expect_valid = pull_history[2] | pull_history[3];
    if (dr_valid !== expect_valid) begin
      fail($sformatf("dr_valid is %b, expected %b (pulls in the last four cycles %b)", dr_valid, expect_valid, pull_history));
    end
    if (!dr_valid && dr_data !== 128'h0) fail($sformatf("dr_data is %h while dr_valid is 0", dr_data));
    if (dr_valid && pull_history[2]) check_half(0);
    if (dr_valid && pull_history[3]) check_half(1);
  endtask

  function automatic string state_text();
    string text;
    text = $sformatf("X credits %0d, dY credits %0d, drain %0d announced %0d pulled %0d checked", x_available(), dy_available(),
                     announced, pulled, checked);
    if (x_position < x_count) text = {text, $sformatf(", next X beat block %0d feature %0d", x_block[x_position], x_feature[x_position])};
    if (dy_position < dy_count) text = {text, $sformatf(", next dY beat block %0d feature %0d", dy_position / COLUMNS, dy_position % COLUMNS)};
    return text;
  endfunction

  // Clear the bench's view of the partition and the bus
  task automatic clear_state();
    line_data = '0;
    line_dinv = '0;
    line_head = '0;
    line_hinv = 1'b0;
    x_taken = 0;
    x_returned = 0;
    x_returned_q = 0;
    dy_taken = 0;
    dy_returned = 0;
    dy_returned_q = 0;
    announced = 0;
    announced_q = 0;
    pulled = 0;
    last_pull_cycle = -10;
    gap_left = 0;
    pull_history = '0;
    checked = 0;
    values_checked = 0;
    dy_first_blocks = 0;
    x_position = 0;
    dy_position = 0;
    order_position = 0;
    idle_left = 0;
    x_share = 35;
    for (int b = 0; b < MAX_BLOCKS; b++) block_dy_sent[b] = 1'b0;
  endtask

  // Hold rst_n low with the bus at rest, and start the traffic from its beginning
  task automatic apply_reset();
    @(posedge clk);
    traffic_on = 1'b0;
    armed = 1'b0;
    rst_n <= 1'b0;
    bc_valid <= 1'b0;
    bc_data <= '0;
    bc_dinv <= '0;
    bc_head <= '0;
    bc_hinv <= 1'b0;
    dr_pull <= 1'b0;
    note("rst_n asserted");

    // Judge the outputs once the reset has acted
    repeat (RESET_ACTED) @(posedge clk);
    clear_state();
    armed = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(posedge clk);
    rst_n <= 1'b1;
    note("rst_n released");
    repeat (2 + $urandom_range(6)) @(posedge clk);
    last_progress = cycle;
    traffic_start = cycle;
    traffic_on = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (armed) observe();
    if (traffic_on) begin
      drive_beat();
      drive_pull();
    end
    if (cycle == watchdog_cycles) fail($sformatf("watchdog: run still going after %0d cycles; %s", watchdog_cycles, state_text()));
    if (traffic_on && cycle - last_progress > STALL_CYCLES) fail($sformatf("no progress for %0d cycles; %s", STALL_CYCLES, state_text()));
  end

  // Main sequence
  initial begin
    rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_data = '0;
    bc_dinv = '0;
    bc_head = '0;
    bc_hinv = 1'b0;
    dr_pull = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clocks_running = 1'b0;
    clear_state();
    drain_total = 0;
    x_count = 0;
    dy_count = 0;
    order_count = 0;
    cycle = 0;
    traffic_start = 0;
    last_progress = 0;
    armed = 1'b0;
    traffic_on = 1'b0;
    watchdog_cycles = 0;
    failures = 0;
    ordered = 1'b0;
    idle_pct = 0;
    pull_pct = 100;
    gap_odds = 0;
    gap_longest = 0;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_name)) case_name = "part_mixed";
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("invert=%s", invert_mode)) invert_mode = "coded";
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;
    void'($urandom(seed));
    if (part < 0 || part > 7) fail($sformatf("+part=%0d is not a partition index", part));
    if (invert_mode != "coded" && invert_mode != "random") fail($sformatf("unknown +invert=%s", invert_mode));
    if (period_ns < 0.5 || period_ns > 20.0) fail("+period_ns is missing or out of range");
    part_id = 3'(part);
    random_invert = invert_mode == "random";
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    $display("run %s, case %s, partition %0d, seed %0d, %s invert lines, clk %.3f ns", test_name, case_name, part, seed,
             invert_mode, (clk_high_ps + clk_low_ps) / 1000.0);

    // Choose the beat order and the drain's pace
    load_case();
    dy_count = COLUMNS * block_total;
    case (test_name)
      "dense": begin
        build_dense();
        ordered = 1'b1;
        idle_pct = 0;
        pull_pct = 100;
        gap_odds = 0;
      end
      "x_late": begin
        build_x_late();
        ordered = 1'b1;
        idle_pct = 10;
        pull_pct = 70;
        gap_odds = 3000;
        gap_longest = 1200;
      end
      "random": begin
        build_random();
        ordered = 1'b0;
        idle_pct = 25;
        pull_pct = 40;
        gap_odds = 1500;
        gap_longest = 2500;
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    if (ordered && order_count != x_count + dy_count) fail("the beat order does not cover the streams");
    note($sformatf("%0d X beats and %0d dY beats to send", x_count, dy_count));
    watchdog_cycles = 3 * block_total * BLOCK_CYCLES + reset_at + 30000;

    // Reset from power-up
    clocks_running = 1'b1;
    apply_reset();

    // Reset again in mid-traffic and send the case once more
    if (reset_at > 0) begin
      wait (cycle >= traffic_start + reset_at || checked == drain_total);
      note($sformatf("reset in mid-traffic, after %0d X and %0d dY beats and %0d drain beats", x_position, dy_position, checked));
      apply_reset();
    end

    // Wait for every drain beat, then for stray pulses
    wait (checked == drain_total);
    repeat (64) @(posedge clk);
    if (x_returned != x_taken) fail($sformatf("X credits end at %0d, expected %0d", x_available(), X_CREDITS));
    if (dy_returned != dy_taken) fail($sformatf("dY credits end at %0d, expected %0d", dy_available(), DY_CREDITS));
    if (announced != drain_total) fail($sformatf("%0d drain beats announced, expected %0d", announced, drain_total));
    if (x_position != x_count || dy_position != dy_count) fail("beats left unsent after the last drain beat");
    note($sformatf("%0d X and %0d dY beats sent, %0d drain beats and %0d values checked, credits back at %0d and %0d",
                   x_count, dy_count, checked, values_checked, x_available(), dy_available()));
    note($sformatf("%0d of %0d blocks had dY beats before their X slot was full", dy_first_blocks, block_total));
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
