// PADDING checks of the top-level testbench

  // Padding, blocks and descriptors of each case tile, from padding.hex and info.hex
  logic [31:0] padding_file [0:MAX_PACKS];
  logic [31:0] tile_padding [0:MAX_PACKS-1];
  int tile_blocks [0:MAX_PACKS-1];
  int tile_descriptors [0:MAX_PACKS-1];

  // Tile queue entry and descriptor count at the last core reset
  int padding_queue_base = 0;
  int padding_desc_base = 0;
  logic [31:0] padding_seen;

  always @(posedge clk) begin
    if (core_in_reset) begin
      padding_queue_base = tile_queue_count;
      padding_desc_base = desc_accepted;
    end
  end

  // Folder of the cases, tests/cases unless +cases= names another
  // A patched copy of the repository keeps its cases under its own folder, while the bench
  // still runs from the project's root.
  function automatic string case_root();
    string root;
    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
    return {root, "/"};
  endfunction

  // Read the padding of each pack of a case that load_case has just indexed
  task automatic load_padding(input string folder, input int first_pack, input int packs);
    int tile;
    for (int k = 0; k <= MAX_PACKS; k++) padding_file[k] = SENTINEL;
    $readmemh({folder, "padding.hex"}, padding_file);
    if (padding_file[packs - 1] === SENTINEL || padding_file[packs] !== SENTINEL) begin
      fail($sformatf("%spadding.hex does not hold one line for each of its %0d packs", folder, packs));
      return;
    end
    for (int k = 0; k < packs; k++) begin
      tile = pack_tile[first_pack + k];
      if (tile < 0 || tile >= MAX_PACKS) begin
        fail($sformatf("tile %0d of case %s is outside the padding table", tile, folder));
        return;
      end
      tile_padding[tile] = padding_file[k];
      tile_blocks[tile] = pack_blocks[first_pack + k];
      tile_descriptors[tile] = pack_desc_count[first_pack + k];
    end
  endtask

  // Padding of the first count packs queued since the last core reset (own all-zero packs add 0)
  function automatic logic [31:0] padding_of_first(input int count);
    logic [31:0] sum;
    sum = 32'h0;
    for (int j = padding_queue_base; j < padding_queue_base + count; j++) begin
      if (tile_queue[j] >= 0) sum += tile_padding[tile_queue[j]];
    end
    return sum;
  endfunction

  // Check PADDING once every pack queued since the last core reset has drained
  task automatic check_padding();
    logic [31:0] expected;
    if (tile_position < tile_queue_count) begin
      fail($sformatf("PADDING checked with %0d tiles outstanding", tile_queue_count - tile_position));
      return;
    end
    expected = padding_of_first(tile_queue_count - padding_queue_base);
    apb_check(REG_PADDING, expected);
    note($sformatf("PADDING %0d as expected (packs since the core reset: %0d)", expected, tile_queue_count - padding_queue_base));
  endtask

  // Check PADDING during traffic
  // A pack must be counted once PACKS has counted it or BLOCKS any of its blocks, and cannot
  // be counted before its last descriptor was accepted, so the value read must be the padding
  // of the first k packs for some k between those bounds.
  task automatic check_padding_running();
    logic [31:0] packs_seen;
    logic [31:0] blocks_seen;
    int descriptors_seen;
    int tile;
    int least;
    int most;
    int blocks_before;
    int descriptors_through;
    bit matched;

    apb_read(REG_PACKS, packs_seen);
    apb_read(REG_BLOCKS, blocks_seen);
    apb_read(REG_PADDING, padding_seen);
    descriptors_seen = desc_accepted - padding_desc_base;

    // Find the bounds in queue order
    least = 0;
    most = 0;
    blocks_before = 0;
    descriptors_through = 0;
    for (int j = 0; j < tile_queue_count - padding_queue_base; j++) begin
      tile = tile_queue[padding_queue_base + j];
      if (j < int'(packs_seen) || blocks_before < int'(blocks_seen)) least = j + 1;
      blocks_before += tile < 0 ? 1 : tile_blocks[tile];
      descriptors_through += tile < 0 ? 1 : tile_descriptors[tile];
      if (descriptors_through <= descriptors_seen) most = j + 1;
    end
    if (least > most) begin
      fail($sformatf("PACKS %0d and BLOCKS %0d count packs whose descriptors were not all accepted (%0d descriptors)",
                     packs_seen, blocks_seen, descriptors_seen));
      return;
    end

    matched = 1'b0;
    for (int k = least; k <= most; k++) if (padding_seen == padding_of_first(k)) matched = 1'b1;
    if (!matched) begin
      fail($sformatf("PADDING reads %0d with PACKS %0d and BLOCKS %0d, expected that of the first %0d to %0d packs (%0d to %0d)",
                     padding_seen, packs_seen, blocks_seen, least, most, padding_of_first(least), padding_of_first(most)));
    end else begin
      note($sformatf("PADDING %0d during traffic, PACKS %0d, BLOCKS %0d, packs %0d to %0d counted", padding_seen,
                     packs_seen, blocks_seen, least, most));
    end
  endtask

  // Refuse PADDING while the core is in reset
  task automatic check_padding_refused();
    apb_check_refused(1'b0, REG_PADDING, 32'h0, 1'b1);
    apb_check_refused(1'b1, REG_PADDING, 32'hFFFF_FFFF, 1'b0);
  endtask

  // Ignore a write to PADDING
  task automatic check_padding_read_only();
    apb_write(REG_PADDING, 32'hFFFF_FFFF);
    check_padding();
  endtask

  // Reset the core in the middle of a pack whose padding has been counted, then count new packs
  task automatic run_padding_core_reset(input int first, input int packs);
    int first_b;
    int packs_b;
    logic [31:0] blocks_start;
    logic [31:0] blocks_seen;
    logic [31:0] padding_start;
    realtime fall_time;

    load_case("small_b", first_b, packs_b);
    apb_read(REG_BLOCKS, blocks_start);
    padding_start = padding_of_first(tile_queue_count - padding_queue_base);
    queue_packs(first, packs);
    queue_packs(first, packs);
    enable_ports();

    // Wait for the first new block, which puts the first new pack's padding in the count
    blocks_seen = blocks_start;
    for (int attempt = 0; attempt < 50 && blocks_seen == blocks_start; attempt++) apb_read(REG_BLOCKS, blocks_seen);
    if (blocks_seen == blocks_start) fail("no block was counted before the core reset");
    check_padding_running();
    if (padding_seen == padding_start) fail($sformatf("PADDING still reads %0d after a block of the next pack", padding_seen));
    apb_check(REG_STATUS, 32'h1);
    note($sformatf("PADDING %0d with a pack in the engine", padding_seen));

    // Reset in the middle of the traffic
    pulse_core_reset(fall_time);
    wait_core_in_reset(1'b0);
    wait_core_state_clear();
    check_padding();

    // Count the packs after the reset
    queue_packs(first_b, packs_b);
    queue_packs(first, packs);
    enable_ports();
    wait_tiles(tile_queue_count, 100000);
    check_counters(packs_b + packs, blocks_of(first_b, packs_b) + blocks_of(first, packs),
                   errors_of(first_b, packs_b) | errors_of(first, packs));
  endtask
