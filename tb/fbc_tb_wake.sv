module fbc_tb_wake;

  timeunit 1ns;
  timeprecision 1ps;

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

  // The core sleep checker watches the core's gates through its own probes.
  fbc_tb_sleep sleep_check (.*);

  // SIZES AND TIMES

  localparam int ENTRY_LINES = 64;
  localparam int MAX_ENTRIES = 64;
  localparam int TABLE_LINES = 1 + ENTRY_LINES * MAX_ENTRIES;
  localparam int CODED_INFO = 32;
  localparam int FORCED_INFO = 45;
  localparam int SEQ_SLOTS = 4096;
  localparam int MAX_ERRORS = 10;

  localparam real RING_PERIOD = 5.0;
  // ring_clk's offset, moved at a period where its edges would meet clk's (see ring_phase_ns)
  localparam real RING_PHASE_NS = 1.7;
  localparam real SETTLE_NS = 50.0;        // two transfers to the core back to back
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int HOLD_OFF = 2;
  localparam int ASLEEP_CYCLES = 40;       // quiet cycles that put the core well past its hold-off
  localparam int SILENCE_CYCLES = 2000;
  localparam int LONG_STALL = 300;

  // register addresses
  localparam int CONTROL = 0;
  localparam int FRAME_SIZE = 1;
  localparam int STATUS = 2;
  localparam int FRAMES_CLOSED = 3;
  localparam int COUNT_RAW = 4;
  localparam int COUNT_DPCM = 5;
  localparam int COUNT_PALETTE = 6;
  localparam int REGISTER_COUNT = 7;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FORCE_RAW = 32'h2;
  localparam logic [3:0] SIZE_ERROR = 4'b0100;
  localparam logic [3:0] COUNT_OVERRUN = 4'b1000;

  // flags of an expected block
  localparam int FLAG_SOF = 0;
  localparam int FLAG_EOF = 1;
  localparam int FLAG_CLOSES = 2;          // closes the frame before, which ENABLE left open
  localparam int FLAG_RAW = 3;

  // RUN STATE

  string test_name = "";
  int unsigned seed = 1;
  real clk_period = 0.8417;
  int reset_phases = 6;                    // clk cycles in a ring_clk period, rounded up, from the period [6 at 0.8417 ns]
  real watchdog_ns = 0.0;
  int errors = 0;
  bit checking = 1'b0;                     // set once the first reset has acted
  longint unsigned cycle = 0;              // clk edges so far
  longint unsigned ring_cycle = 0;         // ring_clk edges so far
  int unsigned prng_state = 32'h1234_5678;

  // REPORTING

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic note(input string message);
    $display("note %s at %0.3f ns: %s", test_name, $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
      $error("wake bench run %s failed", test_name);
    end
    $finish;
  endtask

  function automatic int unsigned random_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // CODING TABLE

  logic [63:0] table_mem [TABLE_LINES];
  int table_entries = 0;
  int lookup_hint = 0;

  function automatic int entry_base(input int entry);
    return 1 + entry * ENTRY_LINES;
  endfunction

  function automatic logic [23:0] entry_pixel(input int entry, input int pixel);
    logic [63:0] line;
    line = table_mem[entry_base(entry) + pixel];
    return line[23:0];
  endfunction

  function automatic int entry_mode(input int entry, input bit forced);
    logic [63:0] info;
    info = table_mem[entry_base(entry) + (forced ? FORCED_INFO : CODED_INFO)];
    return int'(info[1:0]);
  endfunction

  function automatic int entry_length(input int entry, input bit forced);
    logic [63:0] info;
    info = table_mem[entry_base(entry) + (forced ? FORCED_INFO : CODED_INFO)];
    return int'(info[6:2]);
  endfunction

  function automatic logic [63:0] entry_word(input int entry, input bit forced, input int word);
    return table_mem[entry_base(entry) + (forced ? FORCED_INFO : CODED_INFO) + 1 + word];
  endfunction

  // Entries whose own coding is not raw, so a raw-only frame shows in the output.
  function automatic int coded_entry();
    int entry;
    do entry = random_range(0, table_entries - 1); while (entry_mode(entry, 1'b0) == 0);
    return entry;
  endfunction

  function automatic int any_entry();
    return random_range(0, table_entries - 1);
  endfunction

  // CLOCKS

  initial begin
    real period;
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    real period;
    ring_clk = 1'b0;
    period = clk_period;
    void'($value$plusargs("period_ns=%f", period));
    #(ring_phase_ns(period));
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = !ring_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Greatest common divisor of a half clk period and ring_clk's half period, in ps.
  function automatic longint half_periods_gcd(input longint half_ps);
    longint a;
    longint b;
    longint rest;
    a = half_ps;
    b = longint'(RING_PERIOD * 500.0);
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // The simulator puts each half period of clk on the 1 ps grid, h = round(500 * period) ps, and
  // each quarter period, q = round(250 * period) ps. Modulo ring_clk's half period, 2500 ps, every
  // clk edge falls on a multiple of g = gcd(h, 2500), and the bench's events placed a quarter clk
  // period or a quarter ring_clk period (1250 ps) after a clk edge fall on those multiples plus q,
  // 1250 or q + 1250. The ring_clk edges fall on the offset, and the events a quarter ring_clk
  // period after them on the offset plus 1250. Where g > 1 the offset is taken as far, modulo g, as
  // it can be from every residue at which the two sets would meet, so that neither the clock edges
  // nor those events meet. Where g = 1, as at the default period (h = 421 ps), no offset keeps
  // every clk edge clear: h is odd, the rising clk edges fall on odd picoseconds and so do the
  // events after them (q and 1250 being even), and an even offset keeps all of those clear of
  // ring_clk's edges and events, while the falling clk edges meet a ring_clk edge once in 2500.
  // Of the offsets that do best the one nearest RING_PHASE_NS is taken: RING_PHASE_NS itself at
  // the default period, 1.725 ns at 0.8 ns (h = 400 ps, g = 100 ps, residues 0 and 50 to avoid).
  function automatic real ring_phase_ns(input real period);
    longint half_ps;
    longint quarter_ps;
    longint ring_quarter_ps;
    longint a;
    longint modulus;
    longint base;
    longint start_ps;
    longint phase_ps;
    longint best_ps;
    longint best_gap;
    longint gap;
    longint residue;
    longint clk_offsets [4];
    longint ring_offsets [2];
    half_ps = longint'(period * 500.0);
    quarter_ps = longint'(period * 250.0);
    ring_quarter_ps = longint'(RING_PERIOD * 250.0);
    a = half_periods_gcd(half_ps);
    // modulo g the clk edges sit at 0; modulo 2, where g = 1, the rising ones sit at h
    modulus = a > 1 ? a : 2;
    base = a > 1 ? 0 : half_ps % 2;
    clk_offsets = '{0, quarter_ps, ring_quarter_ps, quarter_ps + ring_quarter_ps};
    ring_offsets = '{0, ring_quarter_ps};
    start_ps = longint'(RING_PHASE_NS * 1000.0);
    best_ps = start_ps;
    best_gap = -1;
    for (longint step = 0; step <= 2 * modulus; step++) begin
      phase_ps = start_ps + (step % 2 == 0 ? -(step / 2) : (step + 1) / 2);
      gap = modulus;
      foreach (clk_offsets[c]) begin
        foreach (ring_offsets[r]) begin
          residue = (phase_ps + ring_offsets[r] - base - clk_offsets[c]) % modulus;
          if (residue < 0) residue += modulus;
          if (residue < gap) gap = residue;
          if (modulus - residue < gap) gap = modulus - residue;
        end
      end
      if (gap > best_gap) begin
        best_gap = gap;
        best_ps = phase_ps;
      end
    end
    return real'(best_ps) / 1000.0;
  endfunction

  // CLOCK EDGES

  // No rising clk edge may fall in the same picosecond as a ring_clk edge, or the order of the two
  // domains' events would rest on the simulator's choice. No falling one may either, unless clk's
  // half period shares no factor with ring_clk's (see ring_phase_ns), where no phase avoids it:
  // such meetings are counted. The first clk edge, a rising one, gives the half period.
  longint clk_half_ps = 0;
  longint clk_edge_ps = -1;
  longint ring_edge_ps = -1;
  bit clk_edge_rising = 1'b0;
  bit ring_edge_rising = 1'b0;
  longint unsigned clk_edges_judged = 0;
  longint unsigned ring_edges_judged = 0;
  int falling_meetings = 0;

  // The time goes through a variable: Verilator 5.046 multiplies $realtime as whole time units.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string edge_name(input bit rising);
    string name;
    name = rising ? "rising" : "falling";
    return name;
  endfunction

  function automatic bit every_edge_apart();
    return half_periods_gcd(clk_half_ps) > 1;
  endfunction

  task automatic clock_edges_meet(input longint at_ps);
    if (clk_edge_rising || every_edge_apart()) begin
      fail($sformatf("clock edges: clk and ring_clk edges meet at %0d ps (clk %s, ring_clk %s)", at_ps,
                     edge_name(clk_edge_rising), edge_name(ring_edge_rising)));
    end else begin
      falling_meetings++;
    end
  endtask

  always @(clk) begin
    if ($realtime > 0.0) begin
      clk_edge_ps = now_ps();
      clk_edge_rising = clk;
      if (clk_half_ps == 0) clk_half_ps = clk_edge_ps;
      clk_edges_judged++;
      if (clk_edge_ps == ring_edge_ps) clock_edges_meet(clk_edge_ps);
    end
  end

  always @(ring_clk) begin
    if ($realtime > 0.0) begin
      ring_edge_ps = now_ps();
      ring_edge_rising = ring_clk;
      ring_edges_judged++;
      if (ring_edge_ps == clk_edge_ps) clock_edges_meet(ring_edge_ps);
    end
  end

  function automatic string clock_edges_text();
    string text;
    text = $sformatf("clock edges: %0d clk and %0d ring_clk edges judged, clk half period %0d ps, ring_clk phase %0.3f ns",
                     clk_edges_judged, ring_edges_judged, clk_half_ps, ring_phase_ns(clk_period));
    if (falling_meetings == 0) return {text, ", no edges met"};
    return {text, $sformatf(", %0d falling clk edges met a ring_clk edge (the half periods share no factor, so no phase avoids them)",
                            falling_meetings)};
  endfunction

  // RESETS AS THE DESIGN SEES THEM

  // A domain sees a reset from the pin's fall through the second edge of its clock after the pin rises.
  bit rst_core = 1'b1;
  bit ring_rst_core = 1'b1;
  bit rst_ring = 1'b1;
  bit ring_rst_ring = 1'b1;
  int rst_core_left = 0;
  int ring_rst_core_left = 0;
  int rst_ring_left = 0;
  int ring_rst_ring_left = 0;
  bit rst_core_before = 1'b1;
  bit ring_rst_ring_before = 1'b1;

  // s_axis_tready after a core reset
  int ready_watch = 0;                     // 1 before the ring side's resend, 2 before the core sees it, 3 counting
  bit resend_enable = 1'b0;
  longint unsigned ready_rise_edge = 0;
  int ready_rises = 0;

  // PIXEL DRIVER

  logic [33:0] beat_data [$];              // {tuser, tlast, tdata}
  longint unsigned beat_offer [$];         // first clk edge at which the beat may be taken
  longint unsigned accepted_beats = 0;
  longint unsigned discarded_beats = 0;
  longint unsigned last_accept_edge = 0;

  // DMA SIDE

  bit dma_hold = 1'b0;
  int dma_chance = 0;                      // stall chance out of 256
  longint unsigned stall_block = 0;        // block and word at which a planned stall starts
  int stall_word = 0;
  int stall_left = 0;

  // INPUT TRACKER

  bit in_waiting = 1'b1;
  int in_pixel = 0;
  logic [23:0] in_pixels [32];
  bit first_block = 1'b0;
  bit frame_open = 1'b0;
  bit close_at_next = 1'b0;
  bit frame_raw = 1'b0;
  int frame_tiles = 0;
  int frame_taken = 0;
  int frames_started = 0;
  logic [3:0] core_bits = 4'b0;            // sticky bits that the core has not sent yet

  // expected output blocks
  int expect_entry [$];
  logic [3:0] expect_flags [$];
  int out_word = 0;
  int out_counts [3];
  longint unsigned checked_blocks = 0;
  longint unsigned checked_words = 0;
  bit m_hold = 1'b0;
  logic [63:0] m_held_data = 64'h0;
  logic m_held_last = 1'b0;
  logic [7:0] m_held_user = 8'h0;
  bit word_known = 1'b0;
  logic [63:0] last_word = 64'h0;
  longint unsigned last_word_edge = 0;

  // frame closes seen at the output, each waiting for the clk edge at which the core counts it
  longint unsigned close_edge [$];
  logic [71:0] close_counts [$];           // {palette, dpcm, raw}
  int closes_seen = 0;
  int closes_counted = 0;
  int closes_landed = 0;

  // COUNT TRANSFER

  int frames_counted = 0;                  // closes counted since the last ring reset
  bit transfer_pending = 1'b0;
  bit transfer_landed = 1'b0;
  real transfer_start_ns = 0.0;
  real transfer_land_ns = 0.0;
  int transfer_ring_left = 0;
  int transfer_ack_left = 0;
  logic [15:0] transfer_frames = 16'h0;
  logic [71:0] transfer_counts = 72'h0;
  logic [3:0] transfer_bits = 4'h0;
  longint unsigned ack_edge = 0;           // clk edge at which the transfer stops being pending

  // RING SIDE

  logic enable_shadow = 1'b0;
  logic force_shadow = 1'b0;
  logic [31:0] size_shadow = 32'h0;
  logic [31:0] size_before = 32'h0;
  real enable_sure_ns = 0.0;               // from here on, s_axis_tready follows enable_shadow
  real force_sure_ns = 0.0;
  real size_sure_ns = 0.0;
  real transfer_write_ns = -1000.0;
  logic [3:0] ring_status = 4'b0;
  logic [15:0] ring_frames = 16'h0;
  logic [71:0] ring_counts = 72'h0;

  // RING MASTER

  logic [43:0] request_packet [$];
  int request_seq [$];
  logic [43:0] flight_expect [$];
  int flight_seq [$];
  longint unsigned flight_edge [$];
  logic [31:0] result_data [SEQ_SLOTS];
  int result_state [SEQ_SLOTS];            // 0 pending, 1 done, 2 lost in a ring reset
  longint unsigned take_cycle [SEQ_SLOTS]; // clk edges so far when the slice took the request
  real take_ns [SEQ_SLOTS];
  int next_seq = 0;
  longint unsigned checked_packets = 0;
  logic [43:0] last_packet = 44'h0;
  longint unsigned ring_release_edge = 0;
  longint unsigned first_take_edge = 0;

  // TIMING BOUNDS

  // ENABLE crosses in one transfer, and the input acts on the core's copy at the next edge.
  function automatic real enable_bound_ns();
    return 4.0 * RING_PERIOD + 4.0 * clk_period;
  endfunction

  function automatic int tiles_of(input logic [31:0] size);
    int across;
    int down;
    across = int'(size[11:0]);
    down = int'(size[27:16]);
    return (across < 2 ? 2 : across) * (down < 2 ? 2 : down);
  endfunction

  // INPUT TRACKER

  function automatic int lookup_block();
    int entry;
    int pixel;
    for (int step = 0; step < table_entries; step++) begin
      entry = (lookup_hint + step) % table_entries;
      for (pixel = 0; pixel < 32; pixel++) begin
        if (entry_pixel(entry, pixel) != in_pixels[pixel]) break;
      end
      if (pixel == 32) begin
        lookup_hint = entry;
        return entry;
      end
    end
    return -1;
  endfunction

  task automatic start_frame();
    if ($realtime < size_sure_ns && tiles_of(size_before) != tiles_of(size_shadow)) begin
      fail("bench timing: a frame starts while a FRAME_SIZE change of its tile count is crossing");
    end
    if ($realtime < force_sure_ns) fail("bench timing: a frame starts while a FORCE_RAW change is crossing");
    frame_raw = force_shadow;
    if (size_shadow[11:0] < 2 || size_shadow[27:16] < 2) core_bits |= SIZE_ERROR;
    frame_tiles = tiles_of(size_shadow);
    frame_taken = 0;
    in_waiting = 1'b0;
    first_block = 1'b1;
    close_at_next = frame_open;
    frame_open = 1'b1;
    frames_started++;
  endtask

  task automatic finish_block();
    int entry;
    logic [3:0] flags;
    entry = lookup_block();
    frame_taken++;
    flags = 4'b0;
    flags[FLAG_SOF] = first_block;
    flags[FLAG_EOF] = frame_taken == frame_tiles;
    flags[FLAG_CLOSES] = close_at_next;
    flags[FLAG_RAW] = frame_raw;
    first_block = 1'b0;
    close_at_next = 1'b0;
    in_pixel = 0;
    if (flags[FLAG_EOF]) begin
      frame_open = 1'b0;
      in_waiting = 1'b1;
    end
    if (entry < 0) begin
      fail($sformatf("no table entry for the block formed from accepted beats (pixel 0 %06h)", in_pixels[0]));
      return;
    end
    expect_entry.push_back(entry);
    expect_flags.push_back(flags);
  endtask

  task automatic accept_beat(input longint unsigned edge_number);
    logic [33:0] beat;
    longint unsigned offer_edge;
    if (beat_data.size() == 0) begin
      fail("a beat was taken with none offered");
      return;
    end
    beat = beat_data.pop_front();
    offer_edge = beat_offer.pop_front();
    if ({s_axis_tuser, s_axis_tlast, s_axis_tdata} != beat) fail("s_axis beat on the port differs from the driver's");
    if (edge_number < offer_edge) fail("bench: a beat was taken before its offer edge");
    accepted_beats++;
    last_accept_edge = edge_number;

    if (in_waiting) begin
      if (!beat[33]) begin
        discarded_beats++;
        return;
      end
      start_frame();
    end else if (beat[33]) begin
      fail("bench script: a frame start inside a frame");
    end
    if (beat[32] != (in_pixel == 31)) fail("bench script: s_axis_tlast off pixel 31");
    in_pixels[in_pixel] = beat[23:0];
    in_pixel++;
    if (in_pixel == 32) finish_block();
  endtask

  // The core's copy of ENABLE went low while the input was between blocks, so it waits for a
  // frame start, and a frame left open is closed by the next one.
  task automatic enable_cleared();
    if (in_pixel == 0) in_waiting = 1'b1;
  endtask

  task automatic tracker_core_reset();
    in_waiting = 1'b1;
    in_pixel = 0;
    first_block = 1'b0;
    frame_open = 1'b0;
    close_at_next = 1'b0;
    core_bits = 4'b0;
    expect_entry.delete();
    expect_flags.delete();
    out_word = 0;
    for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
    beat_data.delete();
    beat_offer.delete();
    stall_left = 0;
  endtask

  // OUTPUT SIDE

  task automatic record_close(input longint unsigned edge_number, input bit by_start);
    close_edge.push_back(edge_number + (by_start ? 1 : 2));
    close_counts.push_back({24'(out_counts[2]), 24'(out_counts[1]), 24'(out_counts[0])});
    closes_seen++;
    for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
  endtask

  task automatic check_word(input longint unsigned edge_number);
    int entry;
    logic [3:0] flags;
    bit forced;
    int length;
    int mode;
    logic [7:0] user;
    logic [63:0] word;
    bit last;
    if (expect_entry.size() == 0) begin
      fail($sformatf("m_axis word %016h (tlast %0b, tuser %02h) with no block expected", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end
    entry = expect_entry[0];
    flags = expect_flags[0];
    forced = flags[FLAG_RAW];
    length = entry_length(entry, forced);
    mode = entry_mode(entry, forced);
    user = {flags[FLAG_SOF], 5'(length), 2'(mode)};
    word = entry_word(entry, forced, out_word);
    last = out_word == length - 1;
    if (m_axis_tdata != word || m_axis_tlast != last || m_axis_tuser != user) begin
      fail($sformatf("output block %0d (entry %0d%s) word %0d of %0d: expected %016h tlast %0b tuser %02h, seen %016h tlast %0b tuser %02h",
                     checked_blocks, entry, forced ? ", raw-only" : "", out_word, length, word, last, user,
                     m_axis_tdata, m_axis_tlast, m_axis_tuser));
    end
    checked_words++;
    last_word_edge = edge_number;
    out_word++;
    if (!last && !m_axis_tlast) return;
    out_word = 0;
    void'(expect_entry.pop_front());
    void'(expect_flags.pop_front());
    checked_blocks++;
    if (flags[FLAG_CLOSES]) record_close(edge_number, 1'b1);
    if (flags[FLAG_SOF] && !flags[FLAG_CLOSES]) begin
      for (int count = 0; count < 3; count++) out_counts[count] = 0;
    end
    out_counts[mode]++;
    if (flags[FLAG_EOF]) record_close(edge_number, 1'b0);
  endtask

  // COUNT TRANSFER

  task automatic count_close(input logic [71:0] counts);
    frames_counted = (frames_counted + 1) % 65536;
    closes_counted++;
    if (transfer_pending) begin
      fail("a frame closes while the previous close is still crossing, which legal frame sizes never do");
      core_bits |= COUNT_OVERRUN;
      return;
    end
    transfer_pending = 1'b1;
    transfer_landed = 1'b0;
    transfer_ring_left = 3;
    transfer_start_ns = $realtime;
    transfer_frames = 16'(frames_counted);
    transfer_counts = counts;
    transfer_bits = core_bits;
    core_bits = 4'b0;
  endtask

  task automatic count_closes(input longint unsigned edge_number);
    bit in_reset;
    in_reset = rst_core || ring_rst_core;
    if (ring_rst_core) frames_counted = 0;
    while (close_edge.size() > 0 && close_edge[0] <= edge_number) begin
      void'(close_edge.pop_front());
      if (in_reset) void'(close_counts.pop_front());
      else count_close(close_counts.pop_front());
    end
    if (transfer_pending && transfer_landed && $realtime > transfer_land_ns) begin
      transfer_ack_left--;
      if (transfer_ack_left == 0) begin
        transfer_pending = 1'b0;
        ack_edge = edge_number;
      end
    end
  endtask

  // The registers change at the third ring_clk edge after the core counts the close, counting
  // only edges at which the ring side is out of reset, and the transfer stays pending to the
  // second clk edge after that.
  task automatic land_transfer();
    if (!transfer_pending || transfer_landed || rst_ring || ring_rst_ring || $realtime <= transfer_start_ns) return;
    transfer_ring_left--;
    if (transfer_ring_left > 0) return;
    transfer_landed = 1'b1;
    transfer_land_ns = $realtime;
    transfer_ack_left = 2;
    ack_edge = cycle + 2;
    ring_frames = transfer_frames;
    ring_counts = transfer_counts;
    ring_status |= transfer_bits;
    closes_landed++;
  endtask

  // S_AXIS_TREADY RULES

  // After a core reset the ready rises at the fourth clk edge after the first one at which the
  // core, out of reset, can see the ring side's resend.
  task automatic check_ready_release(input longint unsigned edge_number);
    if (ready_watch == 2 && !rst_core && !ring_rst_core) begin
      ready_rise_edge = edge_number + 4;
      ready_watch = 3;
    end
    if (ready_watch < 3 || edge_number < ready_rise_edge) begin
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high after a core reset, %s", ready_watch < 3 ? "before the resend can have arrived"
                       : $sformatf("%0d clk edges early", ready_rise_edge - edge_number)));
        ready_watch = 0;
      end
      return;
    end
    if (s_axis_tready != resend_enable) begin
      fail($sformatf("s_axis_tready %0b at the fourth clk edge after the resend, with ENABLE %0b", s_axis_tready, resend_enable));
    end else if (resend_enable) begin
      ready_rises++;
    end
    ready_watch = 0;
  endtask

  task automatic check_ready(input longint unsigned edge_number);
    if (rst_core) return;
    if (ready_watch != 0) begin
      check_ready_release(edge_number);
      return;
    end
    if (!in_waiting && in_pixel != 0) begin
      if (!s_axis_tready) fail($sformatf("s_axis_tready low in mid-block at pixel %0d", in_pixel));
      return;
    end
    if ($realtime < enable_sure_ns) return;
    if (!enable_shadow && s_axis_tready) fail("s_axis_tready high with ENABLE clear");
    if (enable_shadow && in_waiting && expect_entry.size() == 0 && !s_axis_tready) begin
      fail("s_axis_tready low while the enabled input waits for a frame start");
    end
  endtask

  // CORE CLOCK EDGE

  always @(posedge clk) begin
    longint unsigned edge_number;
    edge_number = cycle + 1;

    if (checking) begin
      if (rst_core && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("in core reset: s_axis_tready %0b, m_axis_tvalid %0b", s_axis_tready, m_axis_tvalid));
      end
      if (!m_axis_tvalid && !(rst_core && !rst_core_before) && (m_axis_tlast || m_axis_tuser != 8'h0)) begin
        fail($sformatf("m_axis_tlast %0b and m_axis_tuser %02h with m_axis_tvalid low", m_axis_tlast, m_axis_tuser));
      end
      check_ready(edge_number);
    end
    if (rst_core) m_hold = 1'b0;

    if (checking && !rst_core) begin
      if (m_hold && (!m_axis_tvalid || m_axis_tdata != m_held_data || m_axis_tlast != m_held_last || m_axis_tuser != m_held_user)) begin
        fail($sformatf("m_axis changed while stalled: was %016h/%0b/%02h, now valid %0b %016h/%0b/%02h",
                       m_held_data, m_held_last, m_held_user, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end
      if (!m_axis_tvalid && word_known && m_axis_tdata != last_word) begin
        fail($sformatf("m_axis_tdata %016h with m_axis_tvalid low, not the last word sent (%016h)", m_axis_tdata, last_word));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_word(edge_number);
        last_word = m_axis_tdata;
        word_known = 1'b1;
      end
      m_hold = m_axis_tvalid && !m_axis_tready;
      m_held_data = m_axis_tdata;
      m_held_last = m_axis_tlast;
      m_held_user = m_axis_tuser;

      if (s_axis_tvalid && s_axis_tready) accept_beat(edge_number);
    end

    count_closes(edge_number);
    step_core_resets();
  end

  task automatic step_core_resets();
    rst_core_before = rst_core;
    if (rst_core_left > 0) begin
      rst_core_left--;
      if (rst_core_left == 0) rst_core = 1'b0;
    end
    if (ring_rst_core_left > 0) begin
      ring_rst_core_left--;
      if (ring_rst_core_left == 0) ring_rst_core = 1'b0;
    end
  endtask

  // PIXEL AND DMA DRIVERS

  always @(negedge clk) begin
    if (beat_data.size() > 0 && cycle + 1 >= beat_offer[0]) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beat_data[0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end

    if (dma_hold) begin
      m_axis_tready <= 1'b0;
    end else if (stall_left > 0 && m_axis_tvalid && checked_blocks == stall_block && out_word == stall_word) begin
      m_axis_tready <= 1'b0;
      stall_left--;
    end else if (dma_chance > 0) begin
      m_axis_tready <= random_range(0, 255) >= dma_chance;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  task automatic push_beat(input logic [33:0] beat, input longint unsigned offer_edge);
    beat_data.push_back(beat);
    beat_offer.push_back(offer_edge);
  endtask

  function automatic logic [33:0] pixel_beat(input int entry, input int pixel, input bit sof);
    return {sof, pixel == 31, 8'(random_next()), entry_pixel(entry, pixel)};
  endfunction

  task automatic push_pixels(input int entry, input int first, input int count, input bit sof, input longint unsigned offer_edge);
    for (int pixel = first; pixel < first + count; pixel++) push_beat(pixel_beat(entry, pixel, sof && pixel == 0), offer_edge);
  endtask

  task automatic push_block(input int entry, input bit sof, input longint unsigned offer_edge);
    push_pixels(entry, 0, 32, sof, offer_edge);
  endtask

  task automatic push_frame(input int tiles, input longint unsigned offer_edge, input bit coded_only = 1'b0);
    for (int tile = 0; tile < tiles; tile++) push_block(coded_only ? coded_entry() : any_entry(), tile == 0, offer_edge);
  endtask

  // A beat without a frame start, which an input that waits for one takes and discards.
  task automatic push_stray(input longint unsigned offer_edge);
    push_beat({1'b0, 1'b0, 32'(random_next())}, offer_edge);
  endtask

  // Wait until the beats queued so far are taken, and give the edge of the first.
  task automatic wait_taken(input longint unsigned count, output longint unsigned first_edge, input string where);
    longint unsigned start;
    longint unsigned limit;
    start = accepted_beats;
    first_edge = 0;
    limit = cycle + 20000;
    while (accepted_beats < start + count) begin
      @(posedge clk);
      #0.01;
      if (accepted_beats > start && first_edge == 0) first_edge = last_accept_edge;
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d beats taken in 20000 cycles", where, accepted_beats - start, count));
        return;
      end
    end
  endtask

  // Wait for the first beat in the queue and check that it is taken at the given edge.
  task automatic expect_take_at(input longint unsigned edge_number, input string where);
    longint unsigned start;
    start = accepted_beats;
    while (cycle < edge_number + 1 && accepted_beats == start) begin
      @(posedge clk);
      #0.01;
    end
    if (accepted_beats == start) begin
      fail($sformatf("%s: beat offered from clk edge %0d not taken there (s_axis_tready low)", where, edge_number));
    end else if (last_accept_edge != edge_number) begin
      fail($sformatf("%s: beat offered from clk edge %0d taken at edge %0d", where, edge_number, last_accept_edge));
    end
  endtask

  // RING MASTER

  function automatic logic [43:0] ring_packet(input bit response, input bit write, input int hop, input int address,
                                              input logic [31:0] data);
    return {response, write, 4'(hop), 6'(address), data};
  endfunction

  function automatic logic [31:0] register_value(input int address);
    case (address)
      CONTROL: return {30'b0, force_shadow, enable_shadow};
      FRAME_SIZE: return size_shadow;
      STATUS: return {28'b0, ring_status};
      FRAMES_CLOSED: return {16'h0, ring_frames};
      COUNT_RAW: return {8'h0, ring_counts[23:0]};
      COUNT_DPCM: return {8'h0, ring_counts[47:24]};
      COUNT_PALETTE: return {8'h0, ring_counts[71:48]};
      default: return 32'h0;
    endcase
  endfunction

  task automatic register_written(input int address, input logic [31:0] data);
    logic [31:0] size;
    case (address)
      CONTROL: begin
        if (data[1] != force_shadow) begin
          force_sure_ns = $realtime + SETTLE_NS;
          transfer_write_ns = $realtime;
        end
        if (data[0] != enable_shadow) begin
          enable_sure_ns = $realtime + enable_bound_ns() + clk_period;
          transfer_write_ns = $realtime;
          if (!data[0]) enable_cleared();
        end
        force_shadow = data[1];
        enable_shadow = data[0];
      end
      FRAME_SIZE: begin
        size = data & 32'h0FFF_0FFF;
        if (size != size_shadow) begin
          size_before = size_shadow;
          size_sure_ns = $realtime + SETTLE_NS;
          transfer_write_ns = $realtime;
        end
        size_shadow = size;
      end
      STATUS: ring_status &= ~data[3:0];
      default: ;
    endcase
  endtask

  function automatic logic [43:0] response_of(input logic [43:0] packet);
    if (packet[43]) return packet;
    if (packet[41:38] != 4'd0) return {packet[43:42], packet[41:38] - 4'd1, packet[37:0]};
    if (packet[42]) return {2'b11, packet[41:0]};
    return {2'b10, packet[41:32], register_value(int'(packet[37:32]))};
  endfunction

  function automatic int ring_issue(input logic [43:0] packet);
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % SEQ_SLOTS;
    result_state[seq] = 0;
    take_ns[seq] = -1.0;
    request_packet.push_back(packet);
    request_seq.push_back(seq);
    return seq;
  endfunction

  task automatic ring_wait(input int seq, output logic [31:0] data);
    real limit;
    limit = $realtime + 5000.0;
    while (result_state[seq] == 0) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("ring request %0d got no response in 5 us", seq));
        data = 32'h0;
        return;
      end
    end
    if (result_state[seq] == 2) fail($sformatf("ring request %0d lost", seq));
    data = result_data[seq];
  endtask

  task automatic wait_ring_taken(input int seq);
    while (result_state[seq] == 0 && take_ns[seq] < 0.0) @(posedge ring_clk);
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [31:0] echo;
    ring_wait(ring_issue(ring_packet(1'b0, 1'b1, 0, address, data)), echo);
  endtask

  // Read data is compared with the bench's copy at the edge where the slice takes the read.
  task automatic ring_read(input int address, output logic [31:0] data);
    ring_wait(ring_issue(ring_packet(1'b0, 1'b0, 0, address, 32'h0)), data);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    ring_read(address, data);
    if (data != expected) fail($sformatf("%s: register %0d reads %08h, expected %08h", where, address, data, expected));
  endtask

  // Both writes, then time for both transfers to reach the core.
  task automatic configure(input int across, input int down, input logic [31:0] control);
    ring_write(FRAME_SIZE, 32'((down << 16) | across));
    ring_write(CONTROL, control);
    #(SETTLE_NS);
  endtask

  // RING CLOCK EDGE

  always @(posedge ring_clk) begin
    longint unsigned edge_number;
    logic [43:0] packet;
    logic [43:0] expected;
    int seq;
    edge_number = ring_cycle + 1;

    // the resend after a core reset goes at the ring side's first edge out of reset
    if (ready_watch == 1 && !rst_ring && !ring_rst_ring) begin
      resend_enable = enable_shadow;
      ready_watch = 2;
    end

    if (ring_rst_ring) begin
      if (checking && (ring_in_ready || ring_out_valid)) begin
        fail($sformatf("in ring reset: ring_in_ready %0b, ring_out_valid %0b", ring_in_ready, ring_out_valid));
      end
      if (checking && ring_rst_ring_before && ring_out_data != 44'h0) fail($sformatf("ring_out_data %011h in ring reset", ring_out_data));
    end else if (checking) begin
      if (ring_rst_ring_before && !ring_in_ready) fail("ring_in_ready low at the first ring_clk edge after the ring reset ends");

      // responses, one ring_clk cycle after the request was taken
      if (!ring_out_valid && ring_out_data != last_packet) begin
        fail($sformatf("ring_out_data %011h with ring_out_valid low, not the last packet sent (%011h)", ring_out_data, last_packet));
      end
      if (ring_out_valid && ring_out_ready) begin
        last_packet = ring_out_data;
        if (flight_expect.size() == 0) begin
          fail($sformatf("ring packet %011h out with none in flight", ring_out_data));
        end else begin
          expected = flight_expect.pop_front();
          seq = flight_seq.pop_front();
          if (ring_out_data != expected) fail($sformatf("ring packet out %011h, expected %011h", ring_out_data, expected));
          if (edge_number != flight_edge[0] + 1) begin
            fail($sformatf("ring packet taken at ring_clk edge %0d left at edge %0d", flight_edge[0], edge_number));
          end
          void'(flight_edge.pop_front());
          result_data[seq] = ring_out_data[31:0];
          result_state[seq] = 1;
          checked_packets++;
        end
      end else if (flight_edge.size() > 0 && edge_number > flight_edge[0] + 1) begin
        fail($sformatf("ring packet taken at ring_clk edge %0d not sent with ring_out_ready high", flight_edge[0]));
        void'(flight_edge.pop_front());
        seq = flight_seq.pop_front();
        void'(flight_expect.pop_front());
        result_state[seq] = 2;
      end

      // requests taken
      if (ring_in_valid && ring_in_ready) begin
        if (request_packet.size() == 0) begin
          fail("ring_in taken with no request offered");
        end else begin
          packet = request_packet.pop_front();
          seq = request_seq.pop_front();
          if (ring_in_data != packet) fail("ring_in_data differs from the driver's request");
          if (!packet[43] && packet[41:38] == 4'd0 && packet[42]) register_written(int'(packet[37:32]), packet[31:0]);
          flight_expect.push_back(response_of(packet));
          flight_seq.push_back(seq);
          flight_edge.push_back(edge_number);
          take_cycle[seq] = cycle;
          take_ns[seq] = $realtime;
          if (first_take_edge == 0) first_take_edge = edge_number;
        end
      end
    end

    land_transfer();
    step_ring_resets();
  end

  task automatic step_ring_resets();
    ring_rst_ring_before = ring_rst_ring;
    if (rst_ring_left > 0) begin
      rst_ring_left--;
      if (rst_ring_left == 0) rst_ring = 1'b0;
    end
    if (ring_rst_ring_left > 0) begin
      ring_rst_ring_left--;
      if (ring_rst_ring_left == 0) ring_rst_ring = 1'b0;
    end
  endtask

  always @(negedge ring_clk) begin
    if (request_packet.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= request_packet[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
    ring_out_ready <= 1'b1;
  end

  // RESETS

  // Either reset abandons the count transfer in flight.
  always @(negedge rst_n) begin
    rst_core = 1'b1;
    rst_core_left = 0;
    rst_ring = 1'b1;
    rst_ring_left = 0;
    transfer_pending = 1'b0;
    word_known = 1'b0;
    ready_watch = 0;
  end

  always @(posedge rst_n) begin
    rst_core_left = 2;
    rst_ring_left = 2;
    ready_watch = 1;
  end

  always @(negedge ring_rst_n) begin
    ring_rst_core = 1'b1;
    ring_rst_core_left = 0;
    ring_rst_ring = 1'b1;
    ring_rst_ring_left = 0;
    transfer_pending = 1'b0;
    ready_watch = 0;
  end

  always @(posedge ring_rst_n) begin
    ring_rst_core_left = 2;
    ring_rst_ring_left = 2;
  end

  task automatic ring_reset_acts();
    while (flight_seq.size() > 0) begin
      result_state[flight_seq.pop_front()] = 2;
      void'(flight_expect.pop_front());
      void'(flight_edge.pop_front());
    end
    enable_shadow = 1'b0;
    force_shadow = 1'b0;
    size_before = size_shadow;
    size_shadow = 32'h0;
    enable_sure_ns = $realtime + 3.0 * clk_period;
    force_sure_ns = $realtime + 2.0 * clk_period;
    size_sure_ns = $realtime + 2.0 * clk_period;
    ring_status = 4'b0;
    ring_frames = 16'h0;
    ring_counts = 72'h0;
    core_bits = 4'b0;
    last_packet = 44'h0;
    if (in_pixel == 0) in_waiting = 1'b1;
  endtask

  // Asserted a quarter period after an edge, held for the given count of its own clock's edges.
  task automatic core_reset(input int cycles);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    tracker_core_reset();
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
    ring_reset_acts();
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_cycle;
    first_take_edge = 0;
  endtask

  // WAITS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Nothing offered, nothing left to send, no transfer under way in either direction.
  task automatic wait_quiet(input string where);
    longint unsigned limit;
    limit = cycle + 30000;
    while (beat_data.size() > 0 || expect_entry.size() > 0 || close_edge.size() > 0 || transfer_pending
           || request_packet.size() > 0 || flight_seq.size() > 0 || $realtime < transfer_write_ns + SETTLE_NS) begin
      @(posedge clk);
      if (cycle > limit && !dma_hold) begin
        fail($sformatf("%s: not quiet after 30000 cycles (%0d beats offered, %0d blocks expected, transfer %0b)",
                       where, beat_data.size(), expect_entry.size(), transfer_pending));
        beat_data.delete();
        beat_offer.delete();
        expect_entry.delete();
        expect_flags.delete();
        return;
      end
    end
  endtask

  // Quiet, then long enough for the core to stop its clock.
  task automatic wait_asleep(input string where);
    wait_quiet(where);
    wait_cycles(ASLEEP_CYCLES);
  endtask

  // Every register against the bench's copy, once nothing is moving.
  task automatic check_registers(input string where);
    logic [31:0] data;
    wait_quiet(where);
    for (int address = 0; address < REGISTER_COUNT; address++) ring_read(address, data);
    if (ring_status & COUNT_OVERRUN) fail({where, ": COUNT_OVERRUN set"});
  endtask

  task automatic check_frames_closed(input int expected, input string where);
    expect_register(FRAMES_CLOSED, 32'(expected), where);
  endtask

  // HOLD-OFF RUN

  // Polled just after each clk edge, so a frame start can still be offered at the second edge
  // after the landing, the one that ends the transfer.
  task automatic wait_landed(input int count, output bit landed);
    longint unsigned limit;
    limit = cycle + 20000;
    landed = 1'b1;
    while (closes_landed < count) begin
      @(posedge clk);
      #0.01;
      if (cycle > limit) begin
        fail($sformatf("close %0d never reached the ring registers", count));
        landed = 1'b0;
        return;
      end
    end
  endtask

  // A frame start offered around the end of the hold-off after the count transfer of a close,
  // the last work of the core once the frame's words have left.
  task automatic holdoff_after_close();
    int offsets [9] = '{-3, -2, -1, 0, 1, 2, 3, 5, 12};
    int base;
    longint unsigned stop_edge;
    longint unsigned offer_edge;
    longint unsigned first_edge;
    bit landed;
    configure(2, 2, ENABLE);
    wait_asleep("hold-off setup");
    base = closes_landed;
    push_frame(4, 0);
    for (int step = 0; step < 9; step++) begin
      wait_landed(base + step + 1, landed);
      if (!landed) break;
      stop_edge = ack_edge + HOLD_OFF + 1;
      offer_edge = stop_edge + longint'(offsets[step]);
      note($sformatf("last word at clk edge %0d, count transfer pending to edge %0d, frame start offered at edge %0d",
                     last_word_edge, ack_edge, offer_edge));
      if (offer_edge <= cycle) fail("bench timing: the hold-off sweep fell behind");
      push_frame(4, offer_edge);
      expect_take_at(offer_edge, $sformatf("frame start %0d clk edges from the first edge without work", offsets[step]));
      wait_taken(beat_data.size(), first_edge, "hold-off frame");
    end
    wait_asleep("hold-off after a close");
    check_registers("hold-off after a close");
  endtask

  // A beat without a frame start wakes the core and is discarded. The frame start follows after
  // a gap of 0 to 7 cycles, so it meets the end of that wake.
  task automatic holdoff_after_stray();
    longint unsigned stray_edge;
    for (int gap = 0; gap < 8; gap++) begin
      wait_asleep("stray beat");
      stray_edge = cycle + 4;
      push_stray(stray_edge);
      push_frame(4, stray_edge + 1 + gap);
      expect_take_at(stray_edge, "stray beat");
      expect_take_at(stray_edge + 1 + gap, $sformatf("frame start %0d cycles after a stray beat", gap));
    end
    if (discarded_beats != 8) fail($sformatf("%0d stray beats discarded, expected 8", discarded_beats));
    check_registers("hold-off after a stray beat");
  endtask

  // FRAME_SIZE switched between two shapes of six tiles while the core sleeps, and a frame start
  // offered from a few edges before the write is taken to past the longest transfer, so that it
  // meets the end of the hold-off after the capture wherever the transfer puts it.
  task automatic holdoff_after_capture();
    logic [31:0] sizes [2] = '{32'h0003_0002, 32'h0002_0003};
    int seq;
    int steps;
    longint unsigned offer_edge;
    longint unsigned first_edge;
    longint signed lead;
    longint signed lead_low;
    longint signed lead_high;
    configure(3, 2, ENABLE);
    steps = int'($ceil(enable_bound_ns() / clk_period)) + 14;
    lead_low = 1000;
    lead_high = -1000;
    for (int step = 0; step < steps; step++) begin
      wait_asleep("capture sweep");
      @(posedge ring_clk);
      #0.01;
      seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, sizes[step % 2]));
      offer_edge = cycle + 2 + longint'(step);
      push_frame(6, offer_edge);
      expect_take_at(offer_edge, $sformatf("frame start %0d clk edges after a FRAME_SIZE write was issued", step + 2));
      wait_ring_taken(seq);
      lead = longint'(offer_edge) - longint'(take_cycle[seq]);
      if (lead < lead_low) lead_low = lead;
      if (lead > lead_high) lead_high = lead;
      wait_taken(beat_data.size(), first_edge, "capture sweep frame");
    end
    note($sformatf("capture sweep: frame starts offered from %0d to %0d clk edges after the FRAME_SIZE write was taken",
                   lead_low, lead_high));
    check_registers("hold-off after a capture");
  endtask

  task automatic test_holdoff();
    holdoff_after_close();
    holdoff_after_stray();
    holdoff_after_capture();
    check_frames_closed(frames_counted, "hold-off run");
  endtask

  // SILENCE RUN

  task automatic silent_after_block(input int tiles, input int leading, input string where);
    longint unsigned first_edge;
    longint unsigned taken_edge;
    for (int tile = 0; tile < leading; tile++) push_block(any_entry(), tile == 0, cycle + 2);
    wait_taken(32 * leading, first_edge, where);
    taken_edge = cycle;
    wait_cycles(SILENCE_CYCLES);
    if (expect_entry.size() != 0) begin
      fail($sformatf("%s: %0d blocks still not sent %0d cycles after their last pixel", where, expect_entry.size(), SILENCE_CYCLES));
    end else begin
      note($sformatf("%s: last word left %0d cycles after the last pixel", where, last_word_edge - taken_edge));
    end
    if (m_axis_tvalid) fail($sformatf("%s: m_axis_tvalid high at the end of the silence", where));
    for (int tile = leading; tile < tiles; tile++) push_block(any_entry(), tile == 0, cycle + 2);
    wait_quiet(where);
    if (frame_open) fail($sformatf("%s: the frame is still open", where));
  endtask

  // Pauses inside a block: the input must keep its ready high and take the rest.
  task automatic pause_in_block(input int pixel, input int pause, input string where);
    int entry;
    longint unsigned first_edge;
    entry = any_entry();
    push_pixels(entry, 0, pixel, 1'b1, cycle + 2);
    wait_taken(pixel, first_edge, where);
    push_pixels(entry, pixel, 32 - pixel, 1'b0, cycle + longint'(pause));
    for (int tile = 1; tile < 4; tile++) push_block(any_entry(), 1'b0, 0);
    wait_quiet(where);
  endtask

  task automatic test_silence();
    int pauses [7] = '{1, 2, 3, 4, 5, 40, SILENCE_CYCLES};
    configure(3, 2, ENABLE);
    wait_asleep("silence setup");
    silent_after_block(6, 1, "silence after a frame's first block");
    check_registers("silence after the first block");
    silent_after_block(6, 2, "silence after a frame's second block");
    silent_after_block(6, 5, "silence before a frame's last block");
    check_registers("silence in mid-frame");

    configure(2, 2, ENABLE);
    for (int step = 0; step < 7; step++) begin
      pause_in_block(random_range(1, 31), pauses[step], $sformatf("pause of %0d cycles inside a block", pauses[step]));
    end
    check_registers("pauses inside blocks");
    check_frames_closed(frames_counted, "silence run");
  endtask

  // STALL RUN

  // Output held low from before the frame until every block has been taken and the core has
  // had more than its hold-off with nothing new, then released.
  task automatic stall_whole_frames(input int frames);
    longint unsigned first_edge;
    longint unsigned words;
    dma_hold = 1'b1;
    for (int frame = 0; frame < frames; frame++) push_frame(4, 0);
    wait_taken(beat_data.size(), first_edge, "stalled output");
    words = checked_words;
    wait_cycles(LONG_STALL);
    if (!m_axis_tvalid) fail("m_axis_tvalid low with blocks waiting behind a stall");
    if (checked_words != words) fail("words left with m_axis_tready low");
    dma_hold = 1'b0;
    wait_quiet("stalled output released");
  endtask

  // A stall of the given length on one word of a frame.
  task automatic stall_on_word(input int block, input int word, input int length, input bit last_word_of_frame);
    int entries [4];
    int stalled_word;
    for (int tile = 0; tile < 4; tile++) entries[tile] = any_entry();
    stalled_word = last_word_of_frame ? entry_length(entries[3], 1'b0) - 1 : word % entry_length(entries[block], 1'b0);
    stall_block = checked_blocks + longint'(last_word_of_frame ? 3 : block);
    stall_word = stalled_word;
    stall_left = length;
    for (int tile = 0; tile < 4; tile++) push_block(entries[tile], tile == 0, 0);
    wait_quiet($sformatf("stall of %0d cycles on block %0d word %0d", length, last_word_of_frame ? 3 : block, stalled_word));
    if (stall_left != 0) fail($sformatf("planned stall of %0d cycles not applied", length));
    stall_left = 0;
  endtask

  task automatic test_stall();
    int lengths [8] = '{1, 2, 3, 4, 5, 8, 40, LONG_STALL};
    configure(2, 2, ENABLE);
    wait_asleep("stall setup");
    stall_whole_frames(1);
    check_registers("one frame behind a stall");
    stall_whole_frames(3);
    check_registers("three frames behind a stall");

    for (int step = 0; step < 8; step++) begin
      stall_on_word(random_range(0, 3), random_range(0, 11), lengths[step], 1'b0);
      wait_asleep("stall in a block");
    end
    for (int step = 0; step < 8; step++) begin
      stall_on_word(0, 0, lengths[step], 1'b1);
      check_registers($sformatf("stall of %0d cycles on a frame's last word", lengths[step]));
    end

    dma_chance = 96;
    for (int frame = 0; frame < 4; frame++) push_frame(4, 0);
    wait_quiet("random stalls");
    dma_chance = 0;
    check_registers("random stalls");
    check_frames_closed(frames_counted, "stall run");
  endtask

  // ENABLE RUN

  // The clk edge after which s_axis_tready is first seen at the given level, up to a limit.
  task automatic wait_ready(input bit level, input real limit_ns, output real seen_ns);
    seen_ns = -1.0;
    while ($realtime < limit_ns) begin
      @(posedge clk);
      #0.01;
      if (s_axis_tready == level) begin
        seen_ns = $realtime;
        return;
      end
    end
  endtask

  task automatic write_enable(input logic [31:0] control, output real taken_ns);
    int seq;
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, control));
    wait_ring_taken(seq);
    taken_ns = take_ns[seq];
  endtask

  task automatic check_ready_within(input bit level, input real taken_ns, input string where);
    real seen_ns;
    wait_ready(level, taken_ns + enable_bound_ns() + 0.5 * clk_period, seen_ns);
    if (seen_ns < 0.0) begin
      fail($sformatf("%s: s_axis_tready not %0b within %0.2f ns of the CONTROL write", where, level, enable_bound_ns()));
    end else begin
      note($sformatf("%s: s_axis_tready %0b %0.2f ns after the CONTROL write (bound %0.2f ns)", where, level,
                     seen_ns - taken_ns, enable_bound_ns()));
    end
  endtask

  task automatic test_enable();
    real taken_ns;
    longint unsigned start;
    longint unsigned first_edge;
    longint unsigned offer_edge;
    int counted;

    configure(2, 2, ENABLE);
    push_frame(4, 0);
    wait_asleep("enable setup");

    // cleared while asleep: a frame start must wait
    write_enable(32'h0, taken_ns);
    check_ready_within(1'b0, taken_ns, "ENABLE cleared while asleep");
    wait_asleep("ENABLE clear");
    start = accepted_beats;
    push_frame(4, 0);
    wait_cycles(LONG_STALL);
    if (accepted_beats != start) fail("a frame start was taken with ENABLE clear");

    // set with the frame start waiting
    write_enable(ENABLE, taken_ns);
    check_ready_within(1'b1, taken_ns, "ENABLE set with a frame start offered");
    wait_quiet("frame after ENABLE set");
    if (accepted_beats != start + 128) fail("the waiting frame was not taken whole");

    // cleared and set while asleep, nothing offered
    write_enable(32'h0, taken_ns);
    wait_asleep("ENABLE clear");
    write_enable(ENABLE, taken_ns);
    check_ready_within(1'b1, taken_ns, "ENABLE set while asleep");
    offer_edge = cycle + 2;
    push_frame(4, offer_edge);
    expect_take_at(offer_edge, "frame start right after ENABLE set while asleep");
    wait_quiet("frame after ENABLE set while asleep");

    // cleared and set while a frame is open between blocks: the input waits for a frame start,
    // discards the rest of the old frame, and the new frame's first block closes the old frame
    push_block(any_entry(), 1'b1, 0);
    push_block(any_entry(), 1'b0, 0);
    wait_asleep("frame left open");
    write_enable(32'h0, taken_ns);
    check_ready_within(1'b0, taken_ns, "ENABLE cleared in an open frame");
    wait_asleep("ENABLE clear in an open frame");
    write_enable(ENABLE, taken_ns);
    check_ready_within(1'b1, taken_ns, "ENABLE set in an open frame");
    wait_asleep("ENABLE set in an open frame");
    start = discarded_beats;
    push_block(any_entry(), 1'b0, 0);
    push_block(any_entry(), 1'b0, 0);
    wait_taken(64, first_edge, "rest of the open frame");
    if (discarded_beats != start + 64) fail($sformatf("%0d beats of the abandoned frame discarded, expected 64", discarded_beats - start));
    push_block(any_entry(), 1'b1, 0);
    wait_asleep("first block of the next frame");
    check_registers("frame closed by the next frame's first block");
    counted = int'(ring_counts[23:0]) + int'(ring_counts[47:24]) + int'(ring_counts[71:48]);
    if (counted != 2) fail($sformatf("the frame closed by the next frame's first block counts %0d blocks, not 2", counted));
    for (int tile = 1; tile < 4; tile++) push_block(any_entry(), 1'b0, 0);
    check_registers("frame after an abandoned one");
    check_frames_closed(frames_counted, "enable run");
  endtask

  // RING RUN

  task automatic test_ring();
    logic [31:0] data;
    int seqs [8];

    configure(2, 2, ENABLE);
    push_frame(4, 0);
    wait_asleep("ring setup");

    // writes and reads while asleep, with packets for other slices passing
    for (int step = 0; step < 8; step++) begin
      ring_write(FRAME_SIZE, random_next());
      expect_register(FRAME_SIZE, size_shadow, "FRAME_SIZE read back while asleep");
      wait_asleep("ring writes");
    end
    ring_write(40, 32'hFFFF_FFFF);
    expect_register(40, 32'h0, "unused address while asleep");
    for (int hop = 1; hop < 8; hop++) seqs[hop] = ring_issue(ring_packet(1'b0, hop % 2 == 1, hop, CONTROL, random_next()));
    seqs[0] = ring_issue(ring_packet(1'b1, 1'b1, 0, FRAME_SIZE, 32'h0001_0001));
    for (int hop = 0; hop < 8; hop++) ring_wait(seqs[hop], data);
    expect_register(CONTROL, ENABLE, "CONTROL after packets for other slices");
    ring_write(STATUS, 32'hF);
    expect_register(STATUS, 32'h0, "STATUS after a clear while asleep");
    configure(2, 2, ENABLE);
    wait_asleep("ring writes");
    push_frame(4, 0);
    check_registers("frame after ring writes while asleep");

    // closes whose counts cross and are acknowledged, read while asleep
    for (int frame = 0; frame < 4; frame++) begin
      push_frame(4, 0);
      wait_asleep("close crossing");
      check_registers($sformatf("counts of close %0d read while asleep", frame));
    end

    // closes back to back, as close together as legal frames come
    for (int frame = 0; frame < 6; frame++) push_frame(4, 0);
    wait_asleep("closes back to back");
    check_registers("closes back to back");

    // a status bit that crosses with a close, read and cleared while asleep
    ring_write(FRAME_SIZE, 32'h0001_0002);
    wait_asleep("SIZE_ERROR setup");
    push_frame(4, 0);
    wait_asleep("SIZE_ERROR frame");
    expect_register(STATUS, {28'h0, SIZE_ERROR}, "STATUS after a frame size below two");
    wait_asleep("STATUS read");
    ring_write(STATUS, {28'h0, SIZE_ERROR});
    expect_register(STATUS, 32'h0, "STATUS cleared while asleep");
    ring_write(FRAME_SIZE, 32'h0002_0002);
    wait_asleep("legal size");
    push_frame(4, 0);
    check_registers("frame after the clear");
    expect_register(STATUS, 32'h0, "STATUS after a legal frame");
    check_frames_closed(frames_counted, "ring run");
  endtask

  // RESET RUN

  // Core reset alone while asleep, released at the given clk edge after a ring_clk edge, with a
  // frame start offered from the release. The registers keep their values.
  task automatic core_reset_asleep(input int phase);
    longint unsigned release_edge;
    string where;
    where = $sformatf("core reset released %0d clk edges after a ring_clk edge", phase);
    wait_asleep(where);
    @(posedge ring_clk);
    repeat (phase + 1) @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    release_edge = cycle + 1;
    push_frame(tiles_of(size_shadow), release_edge);
    while (ready_watch != 3 && cycle < release_edge + 40) @(posedge clk);
    if (ready_watch != 3) begin
      fail({where, ": the resend was never seen"});
    end else begin
      expect_take_at(ready_rise_edge, where);
    end
    wait_quiet(where);
    expect_register(CONTROL, ENABLE, {where, ", CONTROL"});
    expect_register(FRAME_SIZE, size_shadow, {where, ", FRAME_SIZE"});
    check_registers(where);
  endtask

  // Ring reset alone while asleep, with a read offered from the release. The input closes, the
  // registers read 0, and the frame count starts again. Each step starts three ring_clk cycles
  // later than the one before, which moves the reset by 15 ns modulo the clk period: about a fifth
  // of a period at the default period, a quarter at 0.8 ns.
  task automatic ring_reset_asleep(input int phase);
    int seq;
    logic [31:0] data;
    longint unsigned start;
    string where;
    where = $sformatf("ring reset at phase step %0d", phase);
    wait_asleep(where);
    repeat (3 * phase) @(posedge ring_clk);
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        wait (!ring_rst_n);
        wait_cycles(4);
        if (s_axis_tready) fail({where, ": s_axis_tready high four clk edges into the ring reset"});
      end
    join
    seq = ring_issue(ring_packet(1'b0, 1'b0, 0, CONTROL, 32'h0));
    ring_wait(seq, data);
    if (first_take_edge - ring_release_edge != 3) begin
      fail($sformatf("%s: packet offered at the release taken at ring_clk edge %0d after it, not the third", where,
                     first_take_edge - ring_release_edge));
    end
    wait_asleep(where);
    for (int address = 0; address < REGISTER_COUNT; address++) expect_register(address, 32'h0, {where, ", register"});
    start = accepted_beats;
    push_frame(4, 0);
    wait_cycles(LONG_STALL);
    if (accepted_beats != start) fail({where, ": a frame start was taken before ENABLE"});
    configure(2, 2, ENABLE);
    wait_quiet(where);
    check_frames_closed(1, where);
    check_registers(where);
  endtask

  task automatic test_resets();
    configure(3, 2, ENABLE);
    push_frame(6, 0);
    for (int phase = 0; phase < reset_phases; phase++) core_reset_asleep(phase);
    if (ready_rises < reset_phases) fail($sformatf("%0d of %0d core resets checked the rise of s_axis_tready", ready_rises, reset_phases));
    check_frames_closed(frames_counted, "core resets");
    for (int phase = 0; phase < reset_phases; phase++) ring_reset_asleep(phase);
  endtask

  // SETTINGS RUN

  task automatic test_settings();
    logic [31:0] data;
    int seq;
    longint unsigned start;

    configure(2, 2, ENABLE);
    push_frame(4, 0, 1'b1);
    wait_asleep("settings setup");

    // raw-only mode and a new size set while asleep
    ring_write(FRAME_SIZE, 32'h0002_0003);
    ring_write(CONTROL, ENABLE | FORCE_RAW);
    wait_asleep("FORCE_RAW set");
    push_frame(6, 0, 1'b1);
    check_registers("raw-only frame of 3 x 2");
    if (ring_counts[23:0] != 24'd6) fail($sformatf("COUNT_RAW %0d after a raw-only frame of six tiles", ring_counts[23:0]));

    // both back while asleep
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, ENABLE));
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0003_0002));
    ring_wait(seq, data);
    wait_asleep("FORCE_RAW cleared");
    push_frame(6, 0, 1'b1);
    check_registers("coded frame of 2 x 3");

    // FORCE_RAW set with ENABLE clear, and a size below two, then ENABLE set: the input stays
    // closed until then, and the frame is raw-only with the clamped size
    ring_write(CONTROL, FORCE_RAW);
    ring_write(FRAME_SIZE, 32'h0005_0001);
    wait_asleep("ENABLE clear with FORCE_RAW");
    start = accepted_beats;
    push_frame(10, 0, 1'b1);
    wait_cycles(LONG_STALL);
    if (accepted_beats != start) fail("a frame start was taken with ENABLE clear");
    ring_write(CONTROL, ENABLE | FORCE_RAW);
    check_registers("raw-only frame of 2 x 5 after a size below two");
    expect_register(STATUS, {28'h0, SIZE_ERROR}, "STATUS after a frame size below two");
    ring_write(STATUS, 32'hF);

    // changed while a frame is open between blocks: the open frame keeps its coding and size
    ring_write(CONTROL, ENABLE);
    ring_write(FRAME_SIZE, 32'h0002_0002);
    wait_asleep("open frame setup");
    push_block(coded_entry(), 1'b1, 0);
    push_block(coded_entry(), 1'b0, 0);
    wait_asleep("open frame");
    ring_write(CONTROL, ENABLE | FORCE_RAW);
    ring_write(FRAME_SIZE, 32'h0003_0003);
    wait_asleep("settings changed in an open frame");
    push_block(coded_entry(), 1'b0, 0);
    push_block(coded_entry(), 1'b0, 0);
    check_registers("open frame finished with its own settings");
    if (ring_counts[23:0] != 24'd0) fail("a block of the open frame was sent raw");
    push_frame(9, 0, 1'b1);
    check_registers("raw-only frame of 3 x 3");
    if (ring_counts[23:0] != 24'd9) fail($sformatf("COUNT_RAW %0d after a raw-only frame of nine tiles", ring_counts[23:0]));

    // ENABLE and FORCE_RAW cleared in one packet while asleep
    ring_write(CONTROL, 32'h0);
    wait_asleep("everything cleared");
    start = accepted_beats;
    push_frame(9, 0, 1'b1);
    wait_cycles(LONG_STALL);
    if (accepted_beats != start) fail("a frame start was taken with ENABLE clear");
    ring_write(CONTROL, ENABLE);
    check_registers("coded frame of 3 x 3");
    check_frames_closed(frames_counted, "settings run");
  endtask

  // WATCHDOG

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // MAIN

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 17'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 44'h0;
    ring_out_ready = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
    for (int pixel = 0; pixel < 32; pixel++) in_pixels[pixel] = 24'h0;
    for (int slot = 0; slot < SEQ_SLOTS; slot++) begin
      result_state[slot] = 0;
      result_data[slot] = 32'h0;
      take_cycle[slot] = 0;
      take_ns[slot] = -1.0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "holdoff";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("period_ns=%f", clk_period));
    reset_phases = int'($ceil(RING_PERIOD / clk_period - 1.0e-9));
    prng_state = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15;
    void'(random_next());

    for (int line = 0; line < TABLE_LINES; line++) table_mem[line] = 64'h0;
    $readmemh("tests/cases/wake/encodings.hex", table_mem);
    table_entries = int'(table_mem[0]);
    if (table_entries == 0 || table_entries > MAX_ENTRIES) begin
      $display("BENCH FAIL %s: no vectors in tests/cases/wake", test_name);
      $error("wake bench has no vectors");
      $finish;
    end

    case (test_name)
      "holdoff": watchdog_ns = 300000.0;
      "silence": watchdog_ns = 200000.0;
      "stall": watchdog_ns = 300000.0;
      "enable": watchdog_ns = 200000.0;
      "ring": watchdog_ns = 300000.0;
      "resets": watchdog_ns = 300000.0;
      "settings": watchdog_ns = 300000.0;
      default: begin
        $display("BENCH FAIL %s: unknown test", test_name);
        $error("wake bench test unknown");
        $finish;
      end
    endcase
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);

    // both resets at their minimum length from whatever state the design starts in
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;
    wait_ring_cycles(6);

    case (test_name)
      "holdoff": test_holdoff();
      "silence": test_silence();
      "stall": test_stall();
      "enable": test_enable();
      "ring": test_ring();
      "resets": test_resets();
      "settings": test_settings();
      default: ;
    endcase

    // nothing more may come out
    wait_quiet("end of run");
    wait_cycles(300);
    if (request_packet.size() > 0 || flight_seq.size() > 0) fail("ring packets still outstanding at the end");
    if (expect_entry.size() > 0) fail($sformatf("%0d blocks never left", expect_entry.size()));
    $display("checked %0d blocks (%0d words), %0d frames started, %0d closes seen, %0d counted, %0d ring packets, %0d beats discarded",
             checked_blocks, checked_words, frames_started, closes_seen, closes_counted, checked_packets, discarded_beats);
    $display("%s", clock_edges_text());
    finish_run();
  end

endmodule
