// Partition testbench
`timescale 1ns/1ps
`include "wge_config.vh"

// Bank traffic of the present cycle, sampled at the macro pins
package wge_part_tb_banks;
  int macros = 0;
  int reads = 0;
  int writes = 0;
  logic [127:0] read_columns = '0;
  logic [127:0] write_columns = '0;
  longint macro_reads [0:3] = '{default: 0};
endpackage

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

  // Lane cycles of one window. The first block of a pack reads nothing in group 0 of either half (four rows each).
  localparam int WINDOWS = 32;
  localparam int WINDOW_CYCLES = 8 * (16 / `WGE_DEPTH);
  localparam int SKIPPED_READS = 2 * 4;
  localparam int BANKS = 4;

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

  // Bank traffic: the open window of the lane reads and of the write-backs
  int read_block;
  int read_window;
  int read_count;
  int write_block;
  int write_window;
  int write_count;
  longint lane_reads;
  longint block_reads;
  longint write_cycles;
  int drain_reads;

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

    check_banks();
  endtask

  // Bank cycles of one window of a block, as the schedule gives them
  function automatic int window_cycles(input bit reading, input int block);
    if (reading && block == pack_first_block[block_pack[block]]) return WINDOW_CYCLES - SKIPPED_READS;
    return WINDOW_CYCLES;
  endfunction

  // Sum the lane reads of every block of the case
  function automatic longint expected_lane_reads();
    longint total;
    total = 0;
    for (int b = 0; b < block_total; b++) total += WINDOWS * window_cycles(1'b1, b);
    return total;
  endfunction

  // Return the window whose four columns are set, or -1
  function automatic int window_of(input logic [127:0] columns);
    for (int w = 0; w < WINDOWS; w++) begin
      if (columns == 128'hF << (4 * w)) return w;
    end
    return -1;
  endfunction

  function automatic int column_of(input logic [127:0] columns);
    for (int j = 0; j < COLUMNS; j++) begin
      if (columns[j]) return j;
    end
    return -1;
  endfunction

  // Close a window and check its count of bank cycles
  task automatic close_window(input bit reading, inout int block, inout int window, inout int count);
    string action;
    action = reading ? "read" : "written";
    if (count != window_cycles(reading, block)) begin
      fail($sformatf("%s window %0d: banks %s in %0d lane cycles, expected %0d", block_name(block), window, action, count,
                     window_cycles(reading, block)));
    end
    if (reading) block_reads += count;
    count = 0;
    window++;
    if (window == WINDOWS) begin
      if (reading) begin
        note($sformatf("%s: every bank read in %0d lane cycles", block_name(block), block_reads));
        block_reads = 0;
      end
      window = 0;
      block++;
    end
  endtask

  // Count one lane cycle, which must follow the schedule's window order and the drain of the previous pack
  task automatic lane_cycle(input bit reading, input int window, input int drained, inout int block, inout int open_window,
                            inout int count);
    string action;
    int pack;
    action = reading ? "read" : "write";
    if (count > 0 && window != open_window) close_window(reading, block, open_window, count);
    if (block >= block_total) begin
      fail($sformatf("lane bank %s of window %0d after the case's last block", action, window));
      return;
    end
    if (window != open_window) begin
      fail($sformatf("%s: lane bank %s of window %0d, expected window %0d", block_name(block), action, window, open_window));
      return;
    end
    pack = block_pack[block];
    if (pack > 0 && drained < COLUMNS * (pack - 1) + 4 * window + 4) begin
      fail($sformatf("%s: lane bank %s of window %0d before pack %0d drained columns %0d to %0d (%0d columns drained)",
                     block_name(block), action, window, pack - 1, 4 * window, 4 * window + 3, drained - COLUMNS * (pack - 1)));
    end
    count++;
  endtask

  // Count one drain read, which may start only when every write-back of its pack has landed
  task automatic drain_cycle(input int column, input longint written);
    int pack;
    longint pack_writes;
    pack = drain_reads / COLUMNS;
    if (pack >= pack_count) begin
      fail($sformatf("drain read of column %0d after the case's last pack", column));
      return;
    end
    if (column != drain_reads % COLUMNS) fail($sformatf("pack %0d: drain read of column %0d, expected column %0d", pack, column,
                                                        drain_reads % COLUMNS));
    pack_writes = longint'(BLOCK_CYCLES) * (pack_first_block[pack] + pack_blocks[pack]);
    if (written < pack_writes) begin
      fail($sformatf("pack %0d: drain read of column %0d with %0d lane write-backs of the pack still to land", pack, column,
                     pack_writes - written));
    end
    drain_reads++;
    if (drain_reads % COLUMNS == 0) note($sformatf("pack %0d: every bank read once for each of its %0d columns", pack, COLUMNS));
  endtask

  // Sort the bank traffic of the cycle that has just ended
  task automatic check_banks();
    int reads;
    int writes;
    logic [127:0] read_columns;
    logic [127:0] write_columns;
    longint written;
    int drained;
    int window;

    // Take the cycle's traffic from the probes
    reads = wge_part_tb_banks::reads;
    writes = wge_part_tb_banks::writes;
    read_columns = wge_part_tb_banks::read_columns;
    write_columns = wge_part_tb_banks::write_columns;
    written = write_cycles;
    drained = drain_reads;

    // Write-backs go to one window in every bank
    if (writes != 0) begin
      window = window_of(write_columns);
      if (writes != BANKS || window < 0) begin
        fail($sformatf("%0d bank writes to columns %h, expected one window in each of the %0d banks", writes, write_columns, BANKS));
      end else begin
        lane_cycle(1'b0, window, drained, write_block, write_window, write_count);
        write_cycles++;
      end
    end

    // Reads are one window for the lanes or one column for the drain, in every bank
    if (reads != 0) begin
      window = window_of(read_columns);
      if (reads != BANKS) begin
        fail($sformatf("%0d of the %0d banks read columns %h in one cycle", reads, BANKS, read_columns));
      end else if ($countones(read_columns) == 1) begin
        drain_cycle(column_of(read_columns), written);
      end else if (window >= 0) begin
        lane_cycle(1'b1, window, drained, read_block, read_window, read_count);
        lane_reads++;
      end else begin
        fail($sformatf("bank reads of columns %h are neither one column nor one window", read_columns));
      end
    end
  endtask

  // Close the last windows and compare the run's bank traffic with the schedule
  task automatic check_bank_totals();
    longint expected;
    if (read_count > 0) close_window(1'b1, read_block, read_window, read_count);
    if (write_count > 0) close_window(1'b0, write_block, write_window, write_count);
    if (read_block != block_total || read_window != 0) fail($sformatf("lane reads ended in block %0d window %0d, expected %0d blocks",
                                                                      read_block, read_window, block_total));
    if (write_block != block_total || write_window != 0) fail($sformatf("write-backs ended in block %0d window %0d, expected %0d blocks",
                                                                        write_block, write_window, block_total));
    if (drain_reads != COLUMNS * pack_count) fail($sformatf("%0d drain reads, expected %0d", drain_reads, COLUMNS * pack_count));
    if (wge_part_tb_banks::macros != BANKS) fail($sformatf("bank probes on %0d macros, expected %0d", wge_part_tb_banks::macros, BANKS));
    expected = expected_lane_reads() + COLUMNS * pack_count;
    for (int b = 0; b < BANKS; b++) begin
      if (wge_part_tb_banks::macro_reads[b] != expected) begin
        fail($sformatf("bank macro %0d read %0d times, expected %0d lane and %0d drain reads", b, wge_part_tb_banks::macro_reads[b],
                       expected_lane_reads(), COLUMNS * pack_count));
      end
    end
    note($sformatf("every bank read %0d times (%0d lane and %0d drain reads) and written in %0d cycles", expected,
                   lane_reads, drain_reads, write_cycles));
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
    read_block = 0;
    read_window = 0;
    read_count = 0;
    write_block = 0;
    write_window = 0;
    write_count = 0;
    lane_reads = 0;
    block_reads = 0;
    write_cycles = 0;
    drain_reads = 0;
    for (int b = 0; b < BANKS; b++) wge_part_tb_banks::macro_reads[b] = 0;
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
    wge_part_tb_banks::reads = 0;
    wge_part_tb_banks::writes = 0;
    wge_part_tb_banks::read_columns = '0;
    wge_part_tb_banks::write_columns = '0;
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
    check_bank_totals();
    note($sformatf("%0d X and %0d dY beats sent, %0d drain beats and %0d values checked, credits back at %0d and %0d",
                   x_count, dy_count, checked, values_checked, x_available(), dy_available()));
    note($sformatf("%0d of %0d blocks had dY beats before their X slot was full", dy_first_blocks, block_total));
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule

// Bank traffic probe
module wge_part_tb_bank_probe (
  input       clock,
  input       read_enable,
  input [6:0] read_column,
  input       write_enable,
  input [6:0] write_column
);

  int index;

  initial index = wge_part_tb_banks::macros++;

  // Sample the pins at the falling edge, so the bench reads a whole cycle at the next rising edge
  always @(negedge clock) begin
    if (read_enable) begin
      wge_part_tb_banks::reads++;
      wge_part_tb_banks::read_columns[read_column] = 1'b1;
      if (index < 4) wge_part_tb_banks::macro_reads[index]++;
    end
    if (write_enable) begin
      wge_part_tb_banks::writes++;
      wge_part_tb_banks::write_columns[write_column] = 1'b1;
    end
  end

endmodule

// Bind by module, not by path: the bank macros keep their module and pin names in every netlist, where the hierarchy above them is flattened
bind fakeregfile_128x64 wge_part_tb_bank_probe bank_probe (
  .clock        (rclk),
  .read_enable  (ren_in),
  .read_column  (raddr_in),
  .write_enable (wen_in),
  .write_column (waddr_in)
);
