// Partition bank-traffic test
`timescale 1ns/1ps
`include "wge_config.vh"

// Bank traffic of the present cycle, sampled at the macro pins
package wge_part_whitebox_banks;
  int macros = 0;
  int reads = 0;
  int writes = 0;
  logic [127:0] read_columns = '0;
  logic [127:0] write_columns = '0;
  longint macro_reads [0:3] = '{default: 0};
endpackage

// The partition testbench runs unchanged inside this module, which adds the bank checks from the macro pins
module wge_part_whitebox_tb;

  localparam int COLUMNS = 128;
  localparam int BLOCK_CYCLES = 4096 / `WGE_DEPTH;

  // Lane cycles of one window. The first block of a pack reads nothing in group 0 of either half (four rows each).
  localparam int WINDOWS = 32;
  localparam int WINDOW_CYCLES = 8 * (16 / `WGE_DEPTH);
  localparam int SKIPPED_READS = 2 * 4;
  localparam int BANKS = 4;

  wge_part_tb bench ();

  // Open window of the lane reads and of the write-backs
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
  int failures;
  longint checked_cycles;
  bit finishing;

  // Stop at the first failure, except while the final block judges the totals
  task automatic fail(input string message);
    failures++;
    $display("WHITEBOX FAIL: %s (cycle %0d)", message, bench.cycle);
    if (!finishing) $finish;
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", bench.cycle, message);
  endtask

  function automatic string block_name(input int block);
    string text;
    text = $sformatf("block %0d (pack %0d", block, bench.block_pack[block]);
    if (bench.block_last[block]) text = {text, ", last"};
    return {text, ")"};
  endfunction

  // Bank cycles of one window of a block, as the schedule gives them
  function automatic int window_cycles(input bit reading, input int block);
    if (reading && block == bench.pack_first_block[bench.block_pack[block]]) return WINDOW_CYCLES - SKIPPED_READS;
    return WINDOW_CYCLES;
  endfunction

  // Sum the lane reads of every block of the case
  function automatic longint expected_lane_reads();
    longint total;
    total = 0;
    for (int b = 0; b < bench.block_total; b++) total += WINDOWS * window_cycles(1'b1, b);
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
    if (block >= bench.block_total) begin
      fail($sformatf("lane bank %s of window %0d after the case's last block", action, window));
      return;
    end
    if (window != open_window) begin
      fail($sformatf("%s: lane bank %s of window %0d, expected window %0d", block_name(block), action, window, open_window));
      return;
    end
    pack = bench.block_pack[block];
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
    if (pack >= bench.pack_count) begin
      fail($sformatf("drain read of column %0d after the case's last pack", column));
      return;
    end
    if (column != drain_reads % COLUMNS) fail($sformatf("pack %0d: drain read of column %0d, expected column %0d", pack, column,
                                                        drain_reads % COLUMNS));
    pack_writes = longint'(BLOCK_CYCLES) * (bench.pack_first_block[pack] + bench.pack_blocks[pack]);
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
    reads = wge_part_whitebox_banks::reads;
    writes = wge_part_whitebox_banks::writes;
    read_columns = wge_part_whitebox_banks::read_columns;
    write_columns = wge_part_whitebox_banks::write_columns;
    written = write_cycles;
    drained = drain_reads;
    checked_cycles++;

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
    if (read_block != bench.block_total || read_window != 0) fail($sformatf("lane reads ended in block %0d window %0d, expected %0d blocks",
                                                                            read_block, read_window, bench.block_total));
    if (write_block != bench.block_total || write_window != 0) fail($sformatf("write-backs ended in block %0d window %0d, expected %0d blocks",
                                                                              write_block, write_window, bench.block_total));
    if (drain_reads != COLUMNS * bench.pack_count) fail($sformatf("%0d drain reads, expected %0d", drain_reads, COLUMNS * bench.pack_count));
    if (wge_part_whitebox_banks::macros != BANKS) fail($sformatf("bank probes on %0d macros, expected %0d", wge_part_whitebox_banks::macros, BANKS));
    expected = expected_lane_reads() + COLUMNS * bench.pack_count;
    for (int b = 0; b < BANKS; b++) begin
      if (wge_part_whitebox_banks::macro_reads[b] != expected) begin
        fail($sformatf("bank macro %0d read %0d times, expected %0d lane and %0d drain reads", b, wge_part_whitebox_banks::macro_reads[b],
                       expected_lane_reads(), COLUMNS * bench.pack_count));
      end
    end
    note($sformatf("every bank read %0d times (%0d lane and %0d drain reads) and written in %0d cycles", expected,
                   lane_reads, drain_reads, write_cycles));
  endtask

  // Start the count again while the bench holds its checks off in reset
  task automatic clear_banks();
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
    for (int b = 0; b < BANKS; b++) wge_part_whitebox_banks::macro_reads[b] = 0;
  endtask

  initial begin
    failures = 0;
    checked_cycles = 0;
    finishing = 1'b0;
    clear_banks();
  end

  always @(posedge bench.clk) begin
    if (bench.armed) check_banks();
    else clear_banks();
    wge_part_whitebox_banks::reads = 0;
    wge_part_whitebox_banks::writes = 0;
    wge_part_whitebox_banks::read_columns = '0;
    wge_part_whitebox_banks::write_columns = '0;
  end

  // Judge the totals once the bench has finished; a bench that failed leaves nothing to judge
  final begin
    finishing = 1'b1;
    if (failures == 0 && bench.failures == 0) check_bank_totals();
    if (failures == 0 && bench.failures == 0 && checked_cycles > 0) begin
      $display("WHITEBOX PASS");
    end else begin
      $display("WHITEBOX FAIL: %0d bank failures, %0d bench failures, %0d cycles checked", failures, bench.failures, checked_cycles);
    end
  end

endmodule

// Bank traffic probe
module wge_part_whitebox_probe (
  input       clock,
  input       read_enable,
  input [6:0] read_column,
  input       write_enable,
  input [6:0] write_column
);

  int index;

  initial index = wge_part_whitebox_banks::macros++;

  // Sample the pins at the falling edge, so the checker reads a whole cycle at the next rising edge
  always @(negedge clock) begin
    if (read_enable) begin
      wge_part_whitebox_banks::reads++;
      wge_part_whitebox_banks::read_columns[read_column] = 1'b1;
      if (index < 4) wge_part_whitebox_banks::macro_reads[index]++;
    end
    if (write_enable) begin
      wge_part_whitebox_banks::writes++;
      wge_part_whitebox_banks::write_columns[write_column] = 1'b1;
    end
  end

endmodule

// Bind by module, not by path: the bank macros keep their module and pin names in every netlist, where the hierarchy above them is flattened
bind fakeregfile_128x64 wge_part_whitebox_probe bank_probe (
  .clock        (rclk),
  .read_enable  (ren_in),
  .read_column  (raddr_in),
  .write_enable (wen_in),
  .write_column (waddr_in)
);
