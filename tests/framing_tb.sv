`timescale 1ns/1ps

module fbc_framing_tb;

  // TIMING
  function automatic realtime core_period_arg();
    real period;
    if ($value$plusargs("period_ns=%f", period)) return period;
    return 0.8417;
  endfunction

  realtime CORE_PERIOD = core_period_arg();
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RING_PHASE = 1.7;       // ring_clk edges on even picoseconds, clear of clk's rising ones
  localparam int RESET_CYCLES = 40;           // both resets, beyond 16 clk and 4 ring_clk cycles
  localparam int SETTLE_RING_CYCLES = 20;     // two control transfers back to back
  localparam int STALL_CYCLES = 1000;         // a port low this long at a block boundary has stopped
  localparam int RING_TIMEOUT = 100;          // ring_clk cycles for a packet to be taken or answered
  localparam realtime WATCHDOG = 2000000.0;   // 2 ms

  // REGISTERS
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] FRAME_SIZE = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] FRAMES_CLOSED = 6'h03;
  localparam logic [5:0] COUNT_RAW = 6'h04;
  localparam logic [5:0] COUNT_DPCM = 6'h05;
  localparam logic [5:0] COUNT_PALETTE = 6'h06;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] STOP_ON_ERROR = 32'h4;
  localparam logic [31:0] SIZE_ERROR = 32'h4;

  localparam logic [31:0] LARGEST_FRAME = 32'h0fff_0fff;
  localparam logic [31:0] SMALL_FRAME = 32'h0000_0002;     // 2 across, 0 down
  localparam logic [31:0] LEGAL_FRAME = 32'h0003_0002;     // 2 across, 3 down

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [0:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [43:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [43:0] ring_out_data;

  fbc dut (.*);

  // RESULTS
  int checks = 0;
  int failures = 0;
  string first_failure = "";

  task automatic fail(input string message);
    failures++;
    if (first_failure == "") first_failure = message;
    $display("BENCH FAIL: %s", message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic finish_bench();
    if (checks == 0) fail("no check ran");
    if (failures == 0) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed, first: %s", failures, checks, first_failure);
      $error("BENCH FAIL: %s", first_failure);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    fail("watchdog: the test did not finish");
    finish_bench();
  end

  // CLOCKS
  // The rising clk edge count moves before the edge itself, so every process
  // woken by the edge reads its number.
  int unsigned clk_edges = 0;
  longint rise_ps = 0;
  longint rise_period_ps = 0;
  longint ring_rise_ps = -1;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      if (!clk) begin
        clk_edges++;
        if (clk_edges > 1) rise_period_ps = now_ps() - rise_ps;
        rise_ps = now_ps();
        if (rise_ps == ring_rise_ps) fail($sformatf("clock edges: clk and ring_clk rise together at %0d ps", rise_ps));
      end
      clk = !clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      if (!ring_clk) ring_rise_ps = now_ps();
      ring_clk = !ring_clk;
    end
  end

  task automatic after_clk_edge();
    @(posedge clk);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic wait_clk_edge(input int unsigned edge_number);
    while (clk_edges < edge_number) @(posedge clk);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // PIXEL INPUT
  // Beats wait in a queue and are offered every cycle while streaming is on.
  // Each has a tag, and the edge at which it is taken is kept by tag.
  logic [33:0]  beat_queue [$];
  int           beat_tags [$];
  int unsigned  taken_at [int];
  bit           ready_at [int unsigned];
  bit           streaming = 1'b0;
  int           next_tag = 0;

  function automatic logic [33:0] pixel_beat(input bit frame_start, input bit last, input logic [31:0] data);
    return {frame_start, last, data};
  endfunction

  function automatic int push_beat(input logic [33:0] beat);
    beat_queue.push_back(beat);
    beat_tags.push_back(next_tag);
    next_tag++;
    return next_tag - 1;
  endfunction

  // Random pixels keep every block raw, so no block leaves early.
  function automatic int push_block(input bit frame_start);
    int first;
    first = push_beat(pixel_beat(frame_start, 1'b0, $urandom()));
    for (int pixel = 1; pixel < 32; pixel++) begin
      void'(push_beat(pixel_beat(1'b0, pixel == 31, $urandom())));
    end
    return first;
  endfunction

  always @(negedge clk) begin
    if (streaming && beat_queue.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beat_queue[0];
    end else begin
      s_axis_tvalid <= 1'b0;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= '0;
    end
  end

  always @(posedge clk) begin
    ready_at[clk_edges] = s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      if (beat_queue.size() == 0) begin
        fail($sformatf("edge %0d: a beat was taken with none offered", clk_edges));
      end else begin
        taken_at[beat_tags[0]] = clk_edges;
        void'(beat_queue.pop_front());
        void'(beat_tags.pop_front());
      end
    end
  end

  function automatic bit was_taken(input int tag);
    return taken_at.exists(tag);
  endfunction

  // COMPRESSED OUTPUT
  // Block boundaries come from the length field of m_axis_tuser.
  int         word_in_block = 0;
  logic [7:0] block_user;
  int         blocks_out = 0;
  bit         block_starts [$];

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (word_in_block == 0) begin
        block_user = m_axis_tuser;
        if (m_axis_tuser[6:2] < 1 || m_axis_tuser[6:2] > 12) begin
          fail($sformatf("edge %0d: block %0d has length %0d", clk_edges, blocks_out, m_axis_tuser[6:2]));
        end
      end else if (m_axis_tuser != block_user) begin
        fail($sformatf("edge %0d: m_axis_tuser %02h changed to %02h inside block %0d", clk_edges, block_user, m_axis_tuser,
                       blocks_out));
      end
      word_in_block++;
      if (m_axis_tlast != (word_in_block == block_user[6:2])) begin
        fail($sformatf("edge %0d: m_axis_tlast %0b on word %0d of a block of %0d", clk_edges, m_axis_tlast, word_in_block,
                       block_user[6:2]));
      end
      if (m_axis_tlast || word_in_block >= block_user[6:2]) begin
        block_starts.push_back(block_user[7]);
        blocks_out++;
        word_in_block = 0;
      end
    end
  end

  task automatic wait_blocks_out(input int count, input int limit);
    int waited;
    waited = 0;
    while (blocks_out < count && waited < limit) begin
      after_clk_edge();
      waited++;
    end
  endtask

  // RING
  int unsigned ring_takes = 0;
  longint      take_ps = 0;
  logic [43:0] responses [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_valid && ring_in_ready) begin
      ring_takes++;
      take_ps = now_ps();
    end
    if (ring_rst_n && ring_out_valid && ring_out_ready) responses.push_back(ring_out_data);
  end

  // A request goes out with hop 0 a quarter ring_clk period after an edge.
  task automatic ring_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int unsigned takes;
    int waited;
    logic [43:0] response;
    string what;
    what = $sformatf("%s of register %02h", write ? "write" : "read", address);
    takes = ring_takes;
    ring_in_data = {1'b0, write, 4'd0, address, data};
    ring_in_valid = 1'b1;
    waited = 0;
    do begin
      wait_ring_cycles(1);
      waited++;
    end while (ring_takes == takes && waited < RING_TIMEOUT);
    ring_in_valid = 1'b0;
    check(ring_takes != takes, {what, ": the slice took no packet"});
    waited = 0;
    while (responses.size() == 0 && waited < RING_TIMEOUT) begin
      wait_ring_cycles(1);
      waited++;
    end
    check(responses.size() > 0, {what, ": no response"});
    if (responses.size() == 0) begin
      result = 'x;
      return;
    end
    response = responses.pop_front();
    check(response[43:32] == {1'b1, write, 4'd0, address}, $sformatf("%s: response header %03h", what, response[43:32]));
    result = response[31:0];
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] data);
    ring_access(1'b0, address, data, data);
  endtask

  // RESET AND SET-UP
  task automatic reset_block();
    after_clk_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    streaming = 1'b0;
    ring_in_valid = 1'b0;
    beat_queue.delete();
    beat_tags.delete();
    taken_at.delete();
    ready_at.delete();
    responses.delete();
    word_in_block = 0;
    blocks_out = 0;
    block_starts.delete();
    next_tag = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(3);
  endtask

  // FRAME_SIZE goes first, so the enable never travels with an old size.
  task automatic configure(input logic [31:0] frame_size, input logic [31:0] control);
    int waited;
    ring_write(FRAME_SIZE, frame_size);
    ring_write(CONTROL, control);
    wait_ring_cycles(SETTLE_RING_CYCLES);
    waited = 0;
    while (!s_axis_tready && waited < 200) begin
      after_clk_edge();
      waited++;
    end
    check(s_axis_tready, "s_axis_tready not high after the block was enabled");
  endtask

  // HELD FRAME START
  // Run one: count the whole blocks the port takes while m_axis is stalled.
  task automatic count_stall_blocks(output int blocks);
    int first_tags [$];
    int unsigned last_take;
    int taken;
    reset_block();
    m_axis_tready = 1'b0;
    configure(LARGEST_FRAME, ENABLE);
    for (int block = 0; block < 48; block++) first_tags.push_back(push_block(block == 0));
    after_clk_edge();
    streaming = 1'b1;
    last_take = clk_edges;
    while (clk_edges - last_take < STALL_CYCLES && beat_queue.size() > 0) begin
      after_clk_edge();
      if (taken_at.size() > 0 && taken_at[taken_at.size() - 1] > last_take) last_take = taken_at[taken_at.size() - 1];
    end
    streaming = 1'b0;
    taken = taken_at.size();
    blocks = taken / 32;
    $display("held_start: %0d beats taken with m_axis stalled, B = %0d whole blocks", taken, blocks);
    check(beat_queue.size() > 0, "the port never stopped with m_axis stalled");
    check(taken % 32 == 0, $sformatf("the port stopped inside a block, after %0d beats", taken));
    check(blocks >= 2, $sformatf("the port took only %0d blocks with m_axis stalled", blocks));
    check_whole_blocks("run one", first_tags, blocks);

    m_axis_tready = 1'b1;
    wait_blocks_out(blocks, 40 * blocks + 2000);
    check(blocks_out == blocks, $sformatf("run one: %0d blocks taken, %0d left m_axis", blocks, blocks_out));
    for (int block = 0; block < blocks_out; block++) begin
      check(block_starts[block] == (block == 0), $sformatf("run one: block %0d start of frame %0b", block, block_starts[block]));
    end
  endtask

  // Once pixel 0 is taken, pixels 1 to 31 follow on consecutive edges.
  task automatic check_pixels_follow(input string where, input int first_tag, input int unsigned first_edge, input int count);
    int late;
    int first_late;
    late = 0;
    first_late = -1;
    for (int pixel = 0; pixel < count; pixel++) begin
      if (!was_taken(first_tag + pixel) || taken_at[first_tag + pixel] != first_edge + pixel) begin
        late++;
        if (first_late < 0) first_late = pixel;
      end
    end
    check(late == 0, $sformatf("%s: %0d of %0d pixels off their edges, the first %s", where, late, count,
                               first_late < 0 ? "none" : was_taken(first_tag + first_late)
                               ? $sformatf("taken at edge %0d, due at %0d", taken_at[first_tag + first_late], first_edge + first_late)
                               : $sformatf("not taken, due at edge %0d", first_edge + first_late)));
  endtask

  task automatic check_whole_blocks(input string where, input int first_tags [$], input int blocks);
    for (int block = 0; block < blocks; block++) begin
      if (!was_taken(first_tags[block])) begin
        check(1'b0, $sformatf("%s: block %0d not taken", where, block));
      end else begin
        check_pixels_follow($sformatf("%s: block %0d", where, block), first_tags[block] + 1, taken_at[first_tags[block]] + 1, 31);
      end
    end
  endtask

  // Run two: whole blocks up to the holding block, pixels 0 to k-1 of it, then
  // the new frame's pixel 0 at position k and its pixels 1 to 31 behind it.
  task automatic held_start_run(input int holding_block, input int position);
    int first_tags [$];
    int held_tag;
    int new_first;
    int unsigned held_edge;
    int pads;
    int low_edges;
    int unsigned first_high;
    int waited;
    string where;
    string taken_text;
    where = $sformatf("held_start block %0d pixel %0d", holding_block, position);
    pads = 32 - position;

    reset_block();
    m_axis_tready = 1'b0;
    configure(LARGEST_FRAME, ENABLE);
    for (int block = 1; block < holding_block; block++) first_tags.push_back(push_block(block == 1));
    first_tags.push_back(push_beat(pixel_beat(holding_block == 1, 1'b0, $urandom())));
    for (int pixel = 1; pixel < position; pixel++) void'(push_beat(pixel_beat(1'b0, 1'b0, $urandom())));
    held_tag = push_beat(pixel_beat(1'b1, 1'b0, $urandom()));
    new_first = held_tag + 1;
    for (int pixel = 1; pixel < 32; pixel++) void'(push_beat(pixel_beat(1'b0, pixel == 31, $urandom())));
    after_clk_edge();
    streaming = 1'b1;

    // the frame start, then the padding window with m_axis still stalled
    waited = 0;
    while (!was_taken(held_tag) && waited < 64 * holding_block + STALL_CYCLES) begin
      after_clk_edge();
      waited++;
    end
    check(was_taken(held_tag), {where, ": the port stopped before the frame start"});
    if (!was_taken(held_tag)) begin
      streaming = 1'b0;
      m_axis_tready = 1'b1;
      return;
    end
    held_edge = taken_at[held_tag];
    wait_clk_edge(held_edge + pads + 64);

    // one low edge for each padded pixel, then the new block at once
    low_edges = 0;
    while (low_edges < pads + 64 && !ready_at[held_edge + 1 + low_edges]) low_edges++;
    first_high = held_edge + 1 + low_edges;
    check(low_edges >= pads, $sformatf("%s: s_axis_tready high at edge N+%0d, inside the padding of %0d pixels", where,
                                       first_high - held_edge, pads));
    check(ready_at[held_edge + pads + 1], $sformatf("%s: s_axis_tready low at edge N+%0d, the edge after the padding",
                                                    where, pads + 1));
    check_pixels_follow({where, ": new block"}, new_first, held_edge + pads + 1, 31);
    if (was_taken(new_first) && was_taken(new_first + 30)) begin
      taken_text = $sformatf("pixels 1..31 taken at N+%0d..N+%0d", taken_at[new_first] - held_edge,
                             taken_at[new_first + 30] - held_edge);
    end else begin
      taken_text = "new block not taken while m_axis is stalled";
    end
    $display("%s: frame start taken at edge N = %0d, s_axis_tready low at N+1..N+%0d, %s at N+%0d, %s", where, held_edge,
             low_edges, ready_at.exists(first_high) && ready_at[first_high] ? "high" : "still low", first_high - held_edge,
             taken_text);

    // every block taken, the padded one and the new frame's first leave once m_axis runs
    m_axis_tready = 1'b1;
    waited = 0;
    while (beat_queue.size() > 0 && waited < STALL_CYCLES * 2) begin
      after_clk_edge();
      waited++;
    end
    check(beat_queue.size() == 0, $sformatf("%s: %0d beats never taken after m_axis was released", where, beat_queue.size()));
    streaming = 1'b0;
    check_whole_blocks(where, first_tags, holding_block - 1);
    if (was_taken(first_tags[holding_block - 1])) begin
      check_pixels_follow({where, ": holding block"}, first_tags[holding_block - 1] + 1,
                          taken_at[first_tags[holding_block - 1]] + 1, position);
    end
    wait_blocks_out(holding_block + 1, 40 * holding_block + 2000);
    wait_clk_edge(clk_edges + 200);
    check(blocks_out == holding_block + 1, $sformatf("%s: %0d blocks taken with the padded one and the new one, %0d left m_axis",
                                                     where, holding_block + 1, blocks_out));
    for (int block = 0; block < blocks_out; block++) begin
      check(block_starts[block] == (block == 0 || block == holding_block),
            $sformatf("%s: block %0d start of frame %0b", where, block, block_starts[block]));
    end
  endtask

  task automatic test_held_start();
    int blocks;
    int early_positions [4];
    count_stall_blocks(blocks);
    if (blocks < 2) return;
    for (int position = 1; position < 32; position++) held_start_run(blocks, position);

    // the same frame start with slots to spare
    early_positions = '{1, 16, 1 + $urandom_range(29), 31};
    foreach (early_positions[index]) held_start_run(2, early_positions[index]);
  endtask

  // FRAME SIZE AT THE FRAME START
  // The ring side starts a transfer at the ring_clk edge after the write is
  // taken, and the core copy changes at the third clk edge after that one.
  // That edge is only the sweep's centre: each trial is judged by the size
  // that framed it, read back from the counts.
  function automatic logic [11:0] dimension(input logic [11:0] tiles);
    return tiles < 12'd2 ? 12'd2 : tiles;
  endfunction

  function automatic int frame_tiles(input logic [31:0] size);
    return dimension(size[11:0]) * dimension(size[27:16]);
  endfunction

  function automatic bit size_small(input logic [31:0] size);
    return size[11:0] < 12'd2 || size[27:16] < 12'd2;
  endfunction

  task automatic size_trial(input string name, input logic [31:0] size_before, input logic [31:0] size_after,
                            input logic [31:0] control, input int offset, output int framed_by);
    int first_tag;
    longint take_planned_ps;
    longint transfer_ps;
    int unsigned landing_edge;
    int unsigned accept_edge;
    logic [31:0] closed;
    logic [31:0] raw;
    logic [31:0] dpcm;
    logic [31:0] palette;
    logic [31:0] status;
    logic [31:0] control_read;
    logic [31:0] framing_size;
    int blocks;
    int waited;
    string where;
    where = $sformatf("size_error %s offset %0d", name, offset);
    framed_by = -1;

    reset_block();
    m_axis_tready = 1'b1;
    configure(size_before, control);
    first_tag = push_block(1'b1);
    for (int block = 1; block < 8; block++) void'(push_block(1'b0));

    // The slice is idle, so a request offered now is taken at the next
    // ring_clk edge, and the landing edge is known before it comes.
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    take_planned_ps = ring_rise_ps + longint'(RING_PERIOD * 1000.0);
    transfer_ps = take_planned_ps + longint'(RING_PERIOD * 1000.0);
    landing_edge = clk_edges + int'((transfer_ps - rise_ps) / rise_period_ps) + 3;
    accept_edge = landing_edge + offset;
    fork
      ring_write(FRAME_SIZE, size_after);
      begin
        if (clk_edges + 1 < accept_edge) begin
          wait_clk_edge(accept_edge - 1);
          streaming = 1'b1;
        end
      end
    join
    check(take_ps == take_planned_ps, $sformatf("%s: FRAME_SIZE write taken at %0d ps, planned for %0d ps", where, take_ps,
                                                take_planned_ps));
    check(streaming, $sformatf("%s: edge %0d had passed when the beat was to be placed", where, accept_edge));
    if (!streaming) return;

    waited = 0;
    while (beat_queue.size() > 0 && waited < 8 * 32 + 500) begin
      after_clk_edge();
      waited++;
    end
    streaming = 1'b0;
    check(beat_queue.size() == 0, $sformatf("%s: %0d beats never taken", where, beat_queue.size()));
    check(was_taken(first_tag) && taken_at[first_tag] == accept_edge,
          $sformatf("%s: first beat taken at edge %0d, offered for edge %0d", where, was_taken(first_tag) ? taken_at[first_tag] : 0,
                    accept_edge));

    // the first frame closes when its last block leaves
    waited = 0;
    closed = 0;
    while (closed[15:0] == 0 && waited < 100) begin
      ring_read(FRAMES_CLOSED, closed);
      waited++;
    end
    check(closed[15:0] == 1, $sformatf("%s: FRAMES_CLOSED %0d after the frame", where, closed[15:0]));
    ring_read(COUNT_RAW, raw);
    ring_read(COUNT_DPCM, dpcm);
    ring_read(COUNT_PALETTE, palette);
    ring_read(STATUS, status);
    ring_read(CONTROL, control_read);
    blocks = raw + dpcm + palette;
    wait_clk_edge(clk_edges + 200);
    check(blocks_out == blocks, $sformatf("%s: %0d blocks left m_axis, counts give %0d", where, blocks_out, blocks));

    if (blocks == frame_tiles(size_before) && blocks != frame_tiles(size_after)) begin
      framed_by = 0;
      framing_size = size_before;
    end else if (blocks == frame_tiles(size_after) && blocks != frame_tiles(size_before)) begin
      framed_by = 1;
      framing_size = size_after;
    end
    check(framed_by >= 0, $sformatf("%s: %0d blocks in the first frame fit neither size", where, blocks));
    if (framed_by >= 0) begin
      check(status == (size_small(framing_size) ? SIZE_ERROR : 32'h0),
            $sformatf("%s: framed by FRAME_SIZE %08h (%0d blocks), STATUS %02h", where, framing_size, blocks, status));
      check(control_read[0] == !(control[2] && size_small(framing_size)),
            $sformatf("%s: framed by FRAME_SIZE %08h (%0d blocks), CONTROL %02h after the close", where, framing_size, blocks,
                      control_read));
    end
    $display("%s: first beat at edge %0d, copy expected to change at %0d, %0d blocks in frame (FRAME_SIZE %s), SIZE_ERROR %0b, ENABLE %0b",
             where, accept_edge, landing_edge, blocks, framed_by < 0 ? "neither" : framed_by == 0 ? "before" : "after",
             status[2], control_read[0]);
  endtask

  // A frame starts on the old size until the copy changes at the accepting
  // edge or before it, so the trials must start on the old size and turn to
  // the new one exactly once. The first trial on the new size is the one in
  // which the transfer lands at the accepting edge.
  task automatic size_sweep(input string name, input logic [31:0] size_before, input logic [31:0] size_after,
                            input logic [31:0] control);
    int framed_by;
    int first_framed_by;
    int previous;
    int turns;
    int landing_offset;
    first_framed_by = -1;
    previous = -1;
    turns = 0;
    landing_offset = 0;
    for (int offset = -6; offset <= 5; offset++) begin
      size_trial(name, size_before, size_after, control, offset, framed_by);
      if (framed_by < 0) continue;
      if (first_framed_by < 0) first_framed_by = framed_by;
      if (previous >= 0 && framed_by != previous) begin
        turns++;
        landing_offset = offset;
      end
      previous = framed_by;
    end
    check(first_framed_by == 0 && previous == 1 && turns == 1,
          $sformatf("size_error %s: the trials began on the %s size, ended on the %s size and changed %0d times", name,
                    first_framed_by == 0 ? "old" : "new", previous == 1 ? "new" : "old", turns));
    if (first_framed_by == 0 && turns == 1) begin
      $display("size_error %s: the transfer lands at the accepting edge at offset %0d", name, landing_offset);
    end
  endtask

  task automatic test_size_error();
    size_sweep("A", SMALL_FRAME, LEGAL_FRAME, ENABLE);
    size_sweep("B", LEGAL_FRAME, SMALL_FRAME, ENABLE);
    size_sweep("A stop", SMALL_FRAME, LEGAL_FRAME, ENABLE | STOP_ON_ERROR);
  endtask

  // SEQUENCE
  initial begin
    string test;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "held_start": test_held_start();
      "size_error": test_size_error();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_bench();
  end

endmodule
