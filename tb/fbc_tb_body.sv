module fbc_tb_body (
  output logic        clk,
  output logic        rst_n,
  output logic        ring_clk,
  output logic        ring_rst_n,
  output logic        scan_en,
  output logic        scan_mode,
  output logic [16:0] scan_in,
  input  logic [16:0] scan_out,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  output logic        s_axis_tlast,
  output logic [0:0]  s_axis_tuser,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  input  logic        m_axis_tlast,
  input  logic [7:0]  m_axis_tuser,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [43:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [43:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES

  localparam int TABLE_HEADER = 2;
  localparam int ENTRY_LINES = 48;
  localparam int MAX_ENTRIES = 1024;
  localparam int TABLE_LINES = TABLE_HEADER + ENTRY_LINES * MAX_ENTRIES;
  localparam int MAX_SCRIPT = 32768;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_CLOSES = 512;
  localparam int BEAT_SLOTS = 32768;
  localparam int EXPECT_SLOTS = 512;
  localparam int CLOSE_SLOTS = 16;
  localparam int RING_SLOTS = 1024;
  localparam int SEQ_SLOTS = 4096;
  localparam int MAX_ERRORS = 10;

  localparam real RING_PERIOD = 5.0;
  localparam real SETTLE_NS = 50.0;        // two back-to-back transfers to the core
  localparam real LAND_NS = 40.0;          // close to ring registers, 4 ring_clk plus 4 clk with margin
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PHASE_NS = 1.7;     // ring_clk's offset, moved at a period where its edges would meet clk's
  localparam int HELD_AT = 24;                  // pixel that carries the held frame start; its padded block is in the table
  localparam int RACE_AT = 1;                   // the same for a frame start whose padding races a FORCE_RAW write
  localparam int FRAME_SLOTS = 256;

  // frame coding as the core reads FORCE_RAW at a frame start
  localparam int CODED = 0;
  localparam int RAW_ONLY = 1;
  localparam int EITHER = 2;               // a change may still be crossing; the first coded block decides
  localparam int AFTER_PADDING = 3;        // a held frame start reads the bit once its padding is over

  // register addresses
  localparam int CONTROL = 0;
  localparam int FRAME_SIZE = 1;
  localparam int STATUS = 2;
  localparam int FRAMES_CLOSED = 3;
  localparam int COUNT_RAW = 4;
  localparam int COUNT_DPCM = 5;
  localparam int COUNT_PALETTE = 6;

  // status bits
  localparam logic [3:0] TLAST_ERROR = 4'b0001;
  localparam logic [3:0] SOF_ERROR = 4'b0010;
  localparam logic [3:0] SIZE_ERROR = 4'b0100;
  localparam logic [3:0] COUNT_OVERRUN = 4'b1000;

  // script op codes, as written by the generator
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_SIZE = 8'h10;
  localparam logic [7:0] OP_ENABLE = 8'h11;
  localparam logic [7:0] OP_SETTLE = 8'h12;
  localparam logic [7:0] OP_WAIT_PENDING = 8'h13;
  localparam logic [7:0] OP_DRAIN = 8'h14;
  localparam logic [7:0] OP_CHECK = 8'h20;
  localparam logic [7:0] OP_CLEAR = 8'h21;
  localparam logic [7:0] OP_GAPS = 8'h30;
  localparam logic [7:0] OP_DMA = 8'h31;
  localparam logic [7:0] OP_STOPPED = 8'h32;
  localparam logic [7:0] OP_MODEL_END = 8'h3F;
  localparam logic [7:0] OP_IDLE = 8'h40;
  localparam logic [7:0] OP_READER = 8'h41;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int DMA_READY = 0;
  localparam int DMA_RANDOM = 1;
  localparam int DMA_HELD = 2;
  localparam int DMA_LAST = 3;             // hold a frame's last word until dma_edge

  // RUN STATE

  // Loop bounds are variables so that the simulator keeps these loops rolled.
  int block_pixels = 32;
  int address_count = 64;
  int hop_count = 16;
  int mid_traffic_rounds = 3;
  int size_sweep_steps = 32;
  int close_sweep_steps = 24;
  int ring_sweep_steps = 30;
  int both_rounds = 2;
  // Counts of clk cycles that stand for ring_clk time are set from the clk period at the start
  // (set_period_counts); the values in brackets are those at the default period, 0.8417 ns.
  int release_phases = 6;                  // clk cycles in a ring_clk period, rounded up [6]
  int release_holds = 24;                  // clk periods of hold, four ring_clk periods rounded up [24], beyond three
  int ring_reset_clk_cycles = 24;          // ring_rst_n timed in clk cycles, RING_RESET_CYCLES of ring_clk rounded up [24]
  int close_offsets = 5;
  int boundary_leads = 4;
  real boundary_lead [4] = '{0.5, 1.25, 2.0, 3.0};

  string test_name = "";
  string case_folder = "tests/cases/bench/";
  int raw_sweep_steps = 48;
  int raw_release_phases = 6;              // clk cycles in a ring_clk period, rounded up [6]
  int unsigned seed = 0;
  real clk_period = 0.8417;
  real watchdog_ns = 0.0;
  int errors = 0;
  bit checking = 1'b0;                     // set once the first reset has acted
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  int unsigned prng_state [4];

  int checked_blocks = 0;
  int checked_words = 0;
  int checked_closes = 0;
  int checked_packets = 0;
  int count_reads = 0;

  // VECTORS

  logic [63:0] table_mem [TABLE_LINES];
  logic [63:0] script_mem [MAX_SCRIPT];
  logic [63:0] model_blocks [MAX_BLOCKS];
  logic [63:0] model_closes [2 * MAX_CLOSES];
  int table_entries = 0;
  int pool_entries = 0;
  int model_block_count = 0;
  int model_close_count = 0;
  bit modelling = 1'b0;
  int lookup_hint = 0;

  // PIXEL DRIVER

  logic [33:0] beat_queue [BEAT_SLOTS];    // {tuser, tlast, tdata}
  int beat_head = 0;
  int beat_tail = 0;
  int gap_chance = 0;                      // out of 256
  int gap_longest = 1;
  int gap_left = 0;
  longint unsigned accepted_beats = 0;
  longint unsigned first_accept_cycle = 0;
  longint unsigned last_accept_cycle = 0;
  real first_accept_ns = 0.0;
  real last_accept_ns = 0.0;

  // DMA SIDE

  int dma_mode = DMA_READY;
  int dma_chance = 0;                      // stall chance out of 256
  longint unsigned dma_edge = 0;           // clk edge at which a held last word may leave

  // INPUT TRACKER

  bit in_waiting = 1'b1;
  int in_pixel = 0;
  logic [23:0] in_pixels [32];
  bit in_first_block = 1'b0;
  bit frame_open = 1'b0;
  bit close_at_next_block = 1'b0;
  int frame_tiles = 0;
  int frame_taken = 0;
  int pad_left = 0;
  bit holding_block = 1'b0;                // the bench keeps back the rest of an open block
  int pad_length = 0;
  longint unsigned pad_end_cycle = 0;
  logic [3:0] core_pending = 4'b0;         // sticky bits that the core has not sent yet
  logic [3:0] core_maybe = 4'b0;           // raised near a reset, which may have dropped them
  logic [3:0] ring_maybe = 4'b0;           // sent in a transfer that may carry them
  longint unsigned status_settle_edge = 0; // bits raised before this clk edge may be lost to a reset
  logic [3:0] ring_status = 4'b0;          // STATUS as the ring should hold it
  int tracker_pushed = 0;
  int frame_serial = 0;
  int frame_coding [FRAME_SLOTS];
  int frames_decided_raw = 0;              // EITHER frames that the output showed raw-only
  int frames_decided_coded = 0;

  // expected output blocks
  int expect_entry [EXPECT_SLOTS];
  logic [2:0] expect_flags [EXPECT_SLOTS]; // {closes previous, eof, sof}
  int expect_frame [EXPECT_SLOTS];
  int expect_head = 0;
  int expect_tail = 0;
  int out_word = 0;
  int out_counts [3];

  // frame closes seen at the output, each waiting for the clk edge at which the core counts it
  int closes_total = 0;                    // since the start of the run
  longint unsigned close_edge [CLOSE_SLOTS];
  logic [71:0] close_counts [CLOSE_SLOTS]; // {palette, dpcm, raw}
  int close_head = 0;
  int close_tail = 0;
  event close_event;

  // COUNT TRANSFER

  // The core's frame count and the ring's copy of it, edge by edge
  int frames_counted = 0;                  // closes the core has counted since the last ring reset
  int closes_counted = 0;                  // since the start of the run
  int closes_dropped = 0;                  // lost to a reset before the core counted them
  bit transfer_pending = 1'b0;
  bit transfer_landed = 1'b0;
  int transfer_ring_left = 0;              // ring_clk edges out of reset until the registers change
  int transfer_ack_left = 0;               // clk edges from then until a close may start a transfer
  logic [15:0] transfer_frames;
  logic [71:0] transfer_counts;
  logic [3:0] transfer_bits;
  logic [3:0] transfer_maybe;              // bits that may travel with it, raised near a reset
  int overruns = 0;                        // closes that found a transfer pending
  int lands = 0;
  logic [31:0] landed_before [3];          // CONTROL, STATUS and FRAMES_CLOSED around the last landing
  logic [31:0] landed_after [3];
  event transfer_started;
  logic [15:0] ring_frames = 16'h0;        // FRAMES_CLOSED as the ring holds it
  logic [71:0] ring_counts = 72'h0;        // {COUNT_PALETTE, COUNT_DPCM, COUNT_RAW}
  longint unsigned landed_ring_cycle = 0;   // ring_clk edge of the last change
  longint unsigned status_write_edge = 0;

  // REGISTER SHADOWS

  logic control_shadow = 1'b0;
  logic stop_shadow = 1'b0;                // STOP_ON_ERROR
  bit stop_landing = 1'b0;                 // a transfer lands at this ring_clk edge and clears ENABLE
  int stops = 0;
  logic [3:0] stop_bits = 4'b0;            // what the last stopping transfer brought
  real stop_ns = 0.0;
  longint unsigned control_write_edge = 0;
  logic [31:0] size_shadow = 32'h0;
  real size_change_ns = -1000.0;
  bit size_safe = 1'b1;
  bit size_pinned = 1'b0;                  // the next frame start takes pinned_size
  logic [31:0] pinned_size;

  // FORCE_RAW on the ring, and the window in which the core's copy may still hold the value before
  logic force_shadow = 1'b0;
  int force_before = CODED;
  real force_sure_ns = -1000.0;
  real transfer_write_ns = -1000.0;        // last write that changed the word sent to the core

  // RING MASTER

  logic [43:0] request_packet [RING_SLOTS];
  int request_seq [RING_SLOTS];
  int request_head = 0;
  int request_tail = 0;
  logic [43:0] flight_expect [RING_SLOTS];
  bit flight_dynamic [RING_SLOTS];
  int flight_seq [RING_SLOTS];
  longint unsigned flight_edge [RING_SLOTS];
  int flight_head = 0;
  int flight_tail = 0;
  logic [31:0] result_data [SEQ_SLOTS];
  int result_state [SEQ_SLOTS];            // 0 pending, 1 done, 2 lost in a ring reset
  longint unsigned result_edge [SEQ_SLOTS]; // ring_clk edge at which the slice took the request
  int next_seq = 0;
  int ring_ready_chance = 256;
  longint unsigned ring_taken = 0;
  longint unsigned ring_release_cycle = 0;
  longint unsigned ring_release_edge = 0;  // clk edge after which ring_rst_n rises
  longint unsigned first_take_after_release = 0;
  int requests_at_release = 0;

  bit reader_on = 1'b0;
  int reader_checked = 0;
  bit first_take_reported = 1'b0;

  // previous edge, for the stability rules
  bit m_hold = 1'b0;
  logic [63:0] m_held_data;
  logic m_held_last;
  logic [7:0] m_held_user;
  bit ring_hold = 1'b0;
  logic [43:0] ring_held_data;

  // last transfers, which the data outputs hold while not valid
  bit word_known = 1'b0;                   // a word has left since the last core reset
  logic [63:0] last_word;
  logic [43:0] last_packet = 44'h0;

  // RESETS AS THE DESIGN SEES THEM

  // A domain sees a reset from the pin's fall through the second edge of its clock after the pin rises.
  bit rst_core = 1'b1;                     // rst_n at clk edges
  bit ring_rst_core = 1'b1;                // ring_rst_n at clk edges
  bit rst_ring = 1'b1;                     // rst_n at ring_clk edges
  bit ring_rst_ring = 1'b1;                // ring_rst_n at ring_clk edges
  int rst_core_left = 0;                   // release edges still to come
  int ring_rst_core_left = 0;
  int rst_ring_left = 0;
  int ring_rst_ring_left = 0;
  bit rst_core_before = 1'b1;              // as seen at the previous edge
  bit ring_rst_ring_before = 1'b1;

  // s_axis_tready after a core reset
  int ready_watch = 0;                     // 1 before the ring side's resend, 2 before the core takes it, 3 counting
  bit resend_enable = 1'b0;
  longint unsigned ready_rise_edge = 0;
  int ready_rises = 0;

  // REPORTING

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %s: %s", test_name, now_text(), message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("note %s at %s: %s", test_name, now_text(), message);
  endtask

  function automatic int unsigned random_next(input int stream);
    int unsigned value;
    value = prng_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    prng_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % unsigned'(high - low + 1));
  endfunction

  // TABLE ACCESS

  function automatic int entry_base(input int entry);
    return TABLE_HEADER + entry * ENTRY_LINES;
  endfunction

  function automatic logic [63:0] entry_info(input int entry);
    return table_mem[entry_base(entry) + 32];
  endfunction

  function automatic int entry_mode(input int entry);
    logic [63:0] info;
    info = entry_info(entry);
    return int'(info[1:0]);
  endfunction

  function automatic int entry_length(input int entry);
    logic [63:0] info;
    info = entry_info(entry);
    return int'(info[6:2]);
  endfunction

  function automatic logic [23:0] entry_pixel(input int entry, input int pixel);
    logic [63:0] line;
    line = table_mem[entry_base(entry) + pixel];
    return line[23:0];
  endfunction

  function automatic logic [63:0] entry_word(input int entry, input int word);
    return table_mem[entry_base(entry) + 33 + word];
  endfunction

  // Raw coding from the pixels, for blocks of raw-only frames.
  function automatic logic [63:0] raw_word(input int entry, input int word);
    logic [767:0] stream;
    for (int pixel = 0; pixel < 32; pixel++) stream[24 * pixel +: 24] = entry_pixel(entry, pixel);
    return stream[64 * word +: 64];
  endfunction

  function automatic int lookup_block();
    int entry;
    int pixel;
    for (int step = 0; step < table_entries; step++) begin
      entry = (lookup_hint + step) % table_entries;
      for (pixel = 0; pixel < block_pixels; pixel++) begin
        if (entry_pixel(entry, pixel) != in_pixels[pixel]) break;
      end
      if (pixel == block_pixels) begin
        lookup_hint = (entry + 1) % table_entries;
        return entry;
      end
    end
    return -1;
  endfunction

  // CLOCKS

  // A held clock stays low and skips its edges, so that the edges after it keep their phase.
  bit clk_held = 1'b0;
  bit ring_clk_held = 1'b0;

  initial begin
    real period;
    bit high;
    clk = 1'b0;
    high = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    forever begin
      #(clk_period / 2.0);
      high = !high;
      clk = high && !clk_held;
    end
  end

  initial begin
    bit high;
    real period;
    ring_clk = 1'b0;
    high = 1'b0;
    period = clk_period;
    void'($value$plusargs("period_ns=%f", period));
    #(ring_phase_ns(period));
    forever begin
      #(RING_PERIOD / 2.0);
      high = !high;
      ring_clk = high && !ring_clk_held;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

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

  // The smallest whole count of clk periods that spans the given time.
  function automatic int clk_cycles_spanning(input real span_ns);
    return int'($ceil(span_ns / clk_period - 1.0e-9));
  endfunction

  // Counts of clk cycles that stand for ring_clk time, from the clk period: 6, 6, 24 and 24 at the
  // default period, 7, 7, 25 and 25 at 0.8 ns.
  task automatic set_period_counts();
    release_phases = clk_cycles_spanning(RING_PERIOD);
    raw_release_phases = clk_cycles_spanning(RING_PERIOD);
    release_holds = clk_cycles_spanning(4.0 * RING_PERIOD);
    ring_reset_clk_cycles = clk_cycles_spanning(RING_RESET_CYCLES * RING_PERIOD);
  endtask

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

  // INPUT TRACKER

  task automatic push_expected(input bit eof);
    int entry;
    logic [2:0] flags;
    logic [63:0] model_entry;
    logic [7:0] user;
    bit raw_only;
    entry = lookup_block();
    if (entry < 0) begin
      fail($sformatf("bench has no coding for the block formed from accepted beats (pixel 0 %06h, pixel 31 %06h)",
                     in_pixels[0], in_pixels[31]));
      return;
    end
    flags = {close_at_next_block, eof, in_first_block};
    in_first_block = 1'b0;
    close_at_next_block = 1'b0;
    raw_only = frame_coding[frame_serial % FRAME_SLOTS] == RAW_ONLY;

    // the bench's framing against the model's where the run is modelled
    if (modelling) begin
      if (tracker_pushed >= model_block_count) begin
        fail($sformatf("bench framing formed block %0d, past the model's %0d blocks", tracker_pushed, model_block_count));
      end else begin
        model_entry = model_blocks[tracker_pushed];
        user = {flags[0], raw_only ? 5'd12 : 5'(entry_length(entry)), raw_only ? 2'd0 : 2'(entry_mode(entry))};
        if (model_entry[15:0] != 16'(entry) || model_entry[23:16] != user || model_entry[25:24] != flags[2:1]
            || model_entry[26] != raw_only) begin
          fail($sformatf("bench framing differs from the model at block %0d: entry %0d user %02h eof/close %b raw-only %0b, model entry %0d user %02h eof/close %b raw-only %0b",
                         tracker_pushed, entry, user, flags[2:1], raw_only, model_entry[15:0], model_entry[23:16], model_entry[25:24], model_entry[26]));
        end
      end
    end
    tracker_pushed++;

    if (expect_tail - expect_head >= EXPECT_SLOTS) begin
      fail("expected-block queue overflow");
      return;
    end
    expect_entry[expect_tail % EXPECT_SLOTS] = entry;
    expect_flags[expect_tail % EXPECT_SLOTS] = flags;
    expect_frame[expect_tail % EXPECT_SLOTS] = frame_serial;
    expect_tail++;
  endtask

  task automatic finish_block(input int taken, input bit eof);
    for (int pixel = taken; pixel < block_pixels; pixel++) in_pixels[pixel] = 24'h0;
    push_expected(eof);
    in_pixel = 0;
    if (eof) begin
      frame_open = 1'b0;
      in_waiting = 1'b1;
    end
  endtask

  task automatic start_frame(input bit held);
    int across;
    int down;
    across = int'(size_shadow[11:0]);
    down = int'(size_shadow[27:16]);
    if (size_pinned) begin
      across = int'(pinned_size[11:0]);
      down = int'(pinned_size[27:16]);
      size_pinned = 1'b0;
    end else if (!size_safe && $realtime - size_change_ns < SETTLE_NS) begin
      fail($sformatf("bench timing: a frame starts %0.1f ns after a FRAME_SIZE change", $realtime - size_change_ns));
    end
    frame_serial++;
    frame_coding[frame_serial % FRAME_SLOTS] = held ? AFTER_PADDING : force_now();
    if (!held) check_decided("a frame starts");
    if (across < 2 || down < 2) raise_status(SIZE_ERROR);
    frame_tiles = (across < 2 ? 2 : across) * (down < 2 ? 2 : down);
    frame_taken = 0;
    in_waiting = 1'b0;
    in_first_block = 1'b1;
    close_at_next_block = frame_open;
    frame_open = 1'b1;
  endtask

  task automatic take_pixel(input logic [31:0] tdata, input bit tlast);
    int position;
    position = in_pixel;
    in_pixels[position] = tdata[23:0];
    in_pixel = position + 1;

    if (tlast != (position == 31)) begin
      raise_status(TLAST_ERROR);
      pad_left = 31 - position;
      pad_length = pad_left;
      finish_block(position + 1, 1'b1);
      return;
    end

    if (position == 31) begin
      frame_taken++;
      finish_block(32, frame_taken == frame_tiles);
    end
  endtask

  task automatic accept_beat(input logic [33:0] beat);
    logic [31:0] tdata;
    bit tlast;
    bit tuser;
    bit tlast_wrong;
    tdata = beat[31:0];
    tlast = beat[32];
    tuser = beat[33];

    if (in_waiting) begin
      if (!tuser) return;
      start_frame(1'b0);
      take_pixel(tdata, tlast);
      return;
    end

    if (tuser) begin
      tlast_wrong = tlast != (in_pixel == 31);
      raise_status(SOF_ERROR);
      if (tlast_wrong) raise_status(TLAST_ERROR);
      if (in_pixel != 0) begin
        pad_left = 32 - in_pixel;
        pad_length = pad_left;
        finish_block(in_pixel, 1'b1);
      end
      start_frame(pad_left > 0);
      in_pixels[0] = tdata[23:0];
      in_pixel = 1;
      return;
    end

    take_pixel(tdata, tlast);
  endtask

  // FORCE_RAW as the core reads it now. A change reaches the core within one transfer, or two
  // when another was under way, so until then either value may be read.
  function automatic int force_now();
    if ($realtime >= force_sure_ns || force_before == int'(force_shadow)) return int'(force_shadow);
    return EITHER;
  endfunction

  function automatic real transfer_ns();
    return 4.0 * RING_PERIOD + 4.0 * clk_period;
  endfunction

  // An input that is closed opens only with a later transfer, or the same one, so no frame can
  // read the old value after a write made while ENABLE is clear or the core is in reset.
  task automatic force_written(input logic value);
    real window;
    if (value == force_shadow) return;
    window = $realtime - transfer_write_ns < transfer_ns() ? SETTLE_NS : transfer_ns();
    force_before = force_now();
    force_sure_ns = (!control_shadow || rst_core) ? $realtime : $realtime + window;
    force_shadow = value;
  endtask

  // In a modelled run the script places every change well clear of a frame start.
  task automatic check_decided(input string what);
    if (modelling && frame_coding[frame_serial % FRAME_SLOTS] == EITHER) begin
      fail($sformatf("bench timing: %s %0.1f ns before the FORCE_RAW change has surely reached the core",
                     what, force_sure_ns - $realtime));
    end
  endtask

  // A status bit reaches the core's sticky bits a few cycles after the beat that raises it, and
  // a reset drops it until the core is out of reset. Near a reset the outcome is left open.
  task automatic raise_status(input logic [3:0] bits);
    if (rst_core || ring_rst_core || cycle < status_settle_edge) core_maybe |= bits;
    else core_pending |= bits;
  endtask

  // The core's copy of ENABLE went low and comes back now. An input that stopped at a block boundary
  // waits for a frame start. A block that the bench holds open goes on, and its frame with it.
  task automatic enable_returns();
    if (in_pixel != 0 && !holding_block) begin
      fail($sformatf("input accepted beats while disabled: block stopped at pixel %0d", in_pixel));
    end
    if (in_pixel == 0) in_waiting = 1'b1;
  endtask

  task automatic tracker_core_reset();
    in_waiting = 1'b1;
    in_pixel = 0;
    in_first_block = 1'b0;
    frame_open = 1'b0;
    close_at_next_block = 1'b0;
    pad_left = 0;
    core_pending = 4'b0;
    core_maybe = 4'b0;
    expect_head = expect_tail;
    out_word = 0;
    for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
    size_safe = 1'b1;
    force_sure_ns = $realtime;
  endtask

  // OUTPUT SIDE

  // Called at the clk edge where the frame's last word leaves. The core counts a close at the
  // second edge after that, or at the first for a frame closed by the next frame's first block.
  task automatic record_close(input bit by_start);
    int slot;
    if (close_tail - close_head >= CLOSE_SLOTS) begin
      fail("close queue overflow");
      return;
    end
    slot = close_tail % CLOSE_SLOTS;
    close_edge[slot] = cycle + (by_start ? 2 : 3);
    close_counts[slot] = {24'(out_counts[2]), 24'(out_counts[1]), 24'(out_counts[0])};
    close_tail++;
    closes_total++;
    checked_closes++;
    for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
    -> close_event;
  endtask

  task automatic block_left(input int mode, input logic [2:0] flags);
    if (flags[2]) record_close(1'b1);
    if (flags[0] && !flags[2]) begin
      for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
    end
    out_counts[mode]++;
    if (flags[1]) record_close(1'b0);
  endtask

  // A counted close starts a transfer of its counts unless the last one is still pending.
  task automatic count_close(input logic [71:0] counts);
    logic [63:0] first;
    logic [63:0] second;
    bit lost;
    frames_counted = (frames_counted + 1) % 65536;
    lost = transfer_pending;
    if (closes_counted < model_close_count) begin
      first = model_closes[2 * closes_counted];
      second = model_closes[2 * closes_counted + 1];
      if (first[15:0] != 16'(frames_counted) || first[39:16] != counts[23:0] || first[63:40] != counts[47:24]
          || second[23:0] != counts[71:48] || second[28] == lost) begin
        fail($sformatf("bench close %0d (raw %0d, DPCM %0d, palette %0d%s) differs from the model's (%0d: raw %0d, DPCM %0d, palette %0d%s)",
                       frames_counted, counts[23:0], counts[47:24], counts[71:48], lost ? ", overrun" : "",
                       first[15:0], first[39:16], first[63:40], second[23:0], second[28] ? "" : ", overrun"));
      end
    end
    closes_counted++;
    if (lost) begin
      core_pending |= COUNT_OVERRUN;
      overruns++;
      return;
    end
    transfer_pending = 1'b1;
    transfer_landed = 1'b0;
    transfer_ring_left = 3;
    transfer_frames = 16'(frames_counted);
    transfer_counts = counts;
    transfer_bits = core_pending;
    transfer_maybe = core_maybe;
    core_pending = 4'b0;
    ring_maybe |= core_maybe;
    core_maybe = 4'b0;
    -> transfer_started;
  endtask

  // Closes due at this clk edge, and the acknowledge of a transfer that has landed.
  task automatic count_closes(input longint unsigned edge_number);
    int slot;
    bit in_reset;
    in_reset = rst_core || ring_rst_core;
    if (ring_rst_core) frames_counted = 0;
    while (close_head != close_tail && close_edge[close_head % CLOSE_SLOTS] <= edge_number) begin
      slot = close_head % CLOSE_SLOTS;
      close_head++;
      if (in_reset) closes_dropped++;
      else count_close(close_counts[slot]);
    end
    if (transfer_pending && transfer_landed) begin
      transfer_ack_left--;
      if (transfer_ack_left == 0) transfer_pending = 1'b0;
    end
  endtask

  task automatic check_word();
    int entry;
    logic [2:0] flags;
    int length;
    logic [7:0] user;
    logic [63:0] word;
    bit last;
    int frame;
    int mode;
    bit raw_only;
    if (expect_head == expect_tail) begin
      fail($sformatf("m_axis word %016h (tlast %0b, tuser %02h) with no block expected", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end
    entry = expect_entry[expect_head % EXPECT_SLOTS];
    flags = expect_flags[expect_head % EXPECT_SLOTS];
    frame = expect_frame[expect_head % EXPECT_SLOTS] % FRAME_SLOTS;
    if (frame_coding[frame] == EITHER && out_word == 0 && entry_mode(entry) != 0) begin
      if (m_axis_tuser[1:0] == 2'd0 && m_axis_tuser[6:2] == 5'd12) begin
        frame_coding[frame] = RAW_ONLY;
        frames_decided_raw++;
      end else begin
        frame_coding[frame] = CODED;
        frames_decided_coded++;
      end
    end
    raw_only = frame_coding[frame] == RAW_ONLY;
    length = raw_only ? 12 : entry_length(entry);
    mode = raw_only ? 0 : entry_mode(entry);
    user = {flags[0], 5'(length), 2'(mode)};
    word = raw_only ? raw_word(entry, out_word) : entry_word(entry, out_word);
    last = out_word == length - 1;
    if (m_axis_tdata != word || m_axis_tlast != last || m_axis_tuser != user) begin
      fail($sformatf("output block %0d (table entry %0d) word %0d of %0d: expected data %016h tlast %0b tuser %02h, seen data %016h tlast %0b tuser %02h",
                     checked_blocks, entry, out_word, length, word, last, user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
    end
    checked_words++;
    out_word++;
    if (last || m_axis_tlast) begin
      out_word = 0;
      expect_head++;
      checked_blocks++;
      block_left(mode, flags);
    end
  endtask

  // s_axis_tready stays low after a core reset and rises at the fourth clk edge after the first one
  // at which the core, out of reset, can see the ring side's resend.
  task automatic check_ready_release(input longint unsigned edge_number);
    if (ready_watch == 0) return;
    if (ready_watch == 2 && !rst_core && !ring_rst_core) begin
      ready_rise_edge = edge_number + 4;
      ready_watch = 3;
    end
    if (ready_watch < 3 || edge_number < ready_rise_edge) begin
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high after a core reset, %0s", ready_watch < 3 ? "before the ring side's resend can have arrived"
                       : $sformatf("%0d clk edges before the edge that the resend sets", ready_rise_edge - edge_number)));
        ready_watch = 0;
      end
      return;
    end
    if (s_axis_tready != resend_enable) begin
      fail($sformatf("s_axis_tready %0b at the fourth clk edge after the resend after a core reset, with ENABLE %0b",
                     s_axis_tready, resend_enable));
    end else if (resend_enable) begin
      ready_rises++;
    end
    ready_watch = 0;
  endtask

  // Outputs that the specification fixes while their valid is low.
  task automatic check_idle_output();
    if (!m_axis_tvalid && !(rst_core && !rst_core_before) && (m_axis_tlast || m_axis_tuser != 8'h0)) begin
      fail($sformatf("m_axis_tlast %0b and m_axis_tuser %02h with m_axis_tvalid low", m_axis_tlast, m_axis_tuser));
    end
    if (!rst_core && !m_axis_tvalid && word_known && m_axis_tdata != last_word) begin
      fail($sformatf("m_axis_tdata %016h with m_axis_tvalid low, not the last word sent (%016h)", m_axis_tdata, last_word));
    end
  endtask

  task automatic step_core_resets();
    bit in_reset;
    in_reset = rst_core || ring_rst_core;
    rst_core_before = rst_core;
    if (rst_core_left > 0) begin
      rst_core_left--;
      if (rst_core_left == 0) rst_core = 1'b0;
    end
    if (ring_rst_core_left > 0) begin
      ring_rst_core_left--;
      if (ring_rst_core_left == 0) ring_rst_core = 1'b0;
    end
    if (in_reset && !rst_core && !ring_rst_core) status_settle_edge = cycle + 64;
  endtask

  // CORE CLOCK EDGE

  always @(posedge clk) begin
    longint unsigned edge_number;
    edge_number = cycle + 1;

    // reset rules
    if (checking) begin
      if (rst_core && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("in core reset: s_axis_tready %0b, m_axis_tvalid %0b", s_axis_tready, m_axis_tvalid));
      end
      check_ready_release(edge_number);
      check_idle_output();
    end
    if (rst_core) m_hold = 1'b0;

    if (!rst_core && checking) begin
      // output stability and check
      if (m_hold && (!m_axis_tvalid || m_axis_tdata != m_held_data || m_axis_tlast != m_held_last || m_axis_tuser != m_held_user)) begin
        fail($sformatf("m_axis changed while stalled: was %016h/%0b/%02h, now valid %0b %016h/%0b/%02h",
                       m_held_data, m_held_last, m_held_user, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_word();
        last_word = m_axis_tdata;
        word_known = 1'b1;
      end
      m_hold = m_axis_tvalid && !m_axis_tready;
      m_held_data = m_axis_tdata;
      m_held_last = m_axis_tlast;
      m_held_user = m_axis_tuser;

      // input rules
      if (pad_left > 0) begin
        if (s_axis_tready) fail($sformatf("s_axis_tready high during padding, %0d padded pixels still to go", pad_left));
        pad_left--;
        if (pad_left == 0) begin
          pad_end_cycle = cycle;
          if (frame_coding[frame_serial % FRAME_SLOTS] == AFTER_PADDING) begin
            frame_coding[frame_serial % FRAME_SLOTS] = force_now();
            check_decided("a held frame start ends its padding");
          end
        end
      end else if (!in_waiting && in_pixel != 0 && !s_axis_tready) begin
        fail($sformatf("s_axis_tready low in mid-block at pixel %0d%s", in_pixel,
                       cycle - pad_end_cycle < 64 ? $sformatf(", %0d cycles after %0d cycles of padding", cycle - pad_end_cycle, pad_length) : ""));
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (accepted_beats == 0) begin
          first_accept_cycle = cycle;
          first_accept_ns = $realtime;
        end
        accepted_beats++;
        last_accept_cycle = cycle;
        last_accept_ns = $realtime;
        accept_beat(beat_queue[beat_head % BEAT_SLOTS]);
        beat_head++;
        if (gap_chance > 0 && random_range(0, 0, 255) < gap_chance) gap_left = random_range(0, 1, gap_longest);
      end
    end

    count_closes(edge_number);
    step_core_resets();
  end

  // PIXEL AND DMA DRIVERS

  always @(negedge clk) begin
    if (beat_head != beat_tail && gap_left == 0) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beat_queue[beat_head % BEAT_SLOTS];
    end else begin
      s_axis_tvalid <= 1'b0;
      if (gap_left > 0) gap_left--;
    end

    case (dma_mode)
      DMA_READY: m_axis_tready <= 1'b1;
      DMA_HELD: m_axis_tready <= 1'b0;
      DMA_LAST: m_axis_tready <= !(m_axis_tvalid && frame_last_word()) || cycle + 1 == dma_edge;
      default: m_axis_tready <= random_range(1, 0, 255) >= dma_chance;
    endcase
  end

  function automatic bit frame_last_word();
    int entry;
    if (expect_head == expect_tail) return 1'b0;
    entry = expect_entry[expect_head % EXPECT_SLOTS];
    if (frame_coding[expect_frame[expect_head % EXPECT_SLOTS] % FRAME_SLOTS] == RAW_ONLY) begin
      return expect_flags[expect_head % EXPECT_SLOTS][1] && out_word == 11;
    end
    return expect_flags[expect_head % EXPECT_SLOTS][1] && out_word == entry_length(entry) - 1;
  endfunction

  task automatic push_beat(input logic [33:0] beat);
    if (beat_tail - beat_head >= BEAT_SLOTS) begin
      fail("beat queue overflow");
      return;
    end
    beat_queue[beat_tail % BEAT_SLOTS] = beat;
    beat_tail++;
  endtask

  task automatic push_block(input int entry, input bit sof);
    logic [31:0] tdata;
    for (int pixel = 0; pixel < block_pixels; pixel++) begin
      tdata = {8'(random_next(3)), entry_pixel(entry, pixel)};
      push_beat({sof && pixel == 0, pixel == 31, tdata});
    end
  endtask

  task automatic push_pixels(input int entry, input int first, input int count, input bit sof);
    logic [31:0] tdata;
    for (int pixel = first; pixel < first + count; pixel++) begin
      tdata = {8'(random_next(3)), entry_pixel(entry, pixel)};
      push_beat({sof && pixel == first, pixel == 31, tdata});
    end
  endtask

  task automatic push_frame(input int tiles);
    for (int tile = 0; tile < tiles; tile++) push_block(random_range(3, 0, pool_entries - 1), tile == 0);
  endtask

  function automatic int pending_beats();
    return beat_tail - beat_head;
  endfunction

  // Drop queued beats up to the next frame start, so a frame start is offered at once.
  task automatic skip_to_frame_start();
    while (beat_head != beat_tail && !beat_queue[beat_head % BEAT_SLOTS][33]) beat_head++;
  endtask

  // RING MASTER

  function automatic logic [43:0] ring_packet(input bit response, input bit write, input int hop, input int address,
                                              input logic [31:0] data);
    return {response, write, 4'(hop), 6'(address), data};
  endfunction

  function automatic logic [31:0] register_value(input int address);
    case (address)
      CONTROL: return {29'b0, stop_shadow, force_shadow, control_shadow};
      FRAME_SIZE: return size_shadow;
      FRAMES_CLOSED: return {16'h0, ring_frames};
      COUNT_RAW: return {8'h0, ring_counts[23:0]};
      COUNT_DPCM: return {8'h0, ring_counts[47:24]};
      COUNT_PALETTE: return {8'h0, ring_counts[71:48]};
      default: return 32'h0;
    endcase
  endfunction

  // Status bits raised near a close may travel with it or with the next one, so reads of STATUS
  // are judged where the bench knows the outcome.
  function automatic bit register_dynamic(input int address);
    return address == STATUS;
  endfunction

  // A CONTROL write taken at the edge where a stop lands loses its ENABLE and keeps the rest.
  task automatic register_written(input int address, input logic [31:0] data);
    logic [31:0] size;
    bit changed;
    logic enable;
    case (address)
      CONTROL: begin
        enable = data[0] && !stop_landing;
        changed = {data[1], enable} != {force_shadow, control_shadow};
        force_written(data[1]);
        if (changed) transfer_write_ns = $realtime;
        if (enable && !control_shadow) enable_returns();
        control_shadow = enable;
        stop_shadow = data[2];
        ready_watch = 0;
      end
      FRAME_SIZE: begin
        size = data & 32'h0FFF_0FFF;
        if (size != size_shadow) begin
          size_change_ns = $realtime;
          size_safe = !control_shadow || !rst_n;
          transfer_write_ns = $realtime;
        end
        size_shadow = size;
      end
      STATUS: begin
        ring_status &= ~data[3:0];
        if (!transfer_pending || transfer_landed) ring_maybe &= ~data[3:0];
      end
      default: ;
    endcase
  endtask

  function automatic int ring_issue(input logic [43:0] packet);
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % SEQ_SLOTS;
    result_state[seq] = 0;
    request_packet[request_tail % RING_SLOTS] = packet;
    request_seq[request_tail % RING_SLOTS] = seq;
    request_tail++;
    return seq;
  endfunction

  task automatic ring_wait(input int seq, output logic [31:0] data, output bit lost);
    real limit;
    limit = $realtime + 20000.0;
    while (result_state[seq] == 0) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("ring request %0d got no response in 20 us", seq));
        data = 32'h0;
        lost = 1'b1;
        return;
      end
    end
    data = result_data[seq];
    lost = result_state[seq] == 2;
  endtask

  task automatic ring_read(input int address, output logic [31:0] data);
    int seq;
    bit lost;
    seq = ring_issue(ring_packet(1'b0, 1'b0, 0, address, 32'h0));
    ring_wait(seq, data, lost);
    if (lost) fail($sformatf("read of register %0d lost", address));
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    int seq;
    bit lost;
    logic [31:0] echo;
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, address, data));
    ring_wait(seq, echo, lost);
    if (lost) fail($sformatf("write of register %0d lost", address));
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    ring_read(address, data);
    if (data != expected) fail($sformatf("%s: register %0d read %08h, expected %08h", where, address, data, expected));
  endtask

  function automatic logic [43:0] transform(input logic [43:0] packet, output bit dynamic);
    dynamic = 1'b0;
    if (packet[43]) return packet;
    if (packet[41:38] != 4'd0) return {packet[43:42], packet[41:38] - 4'd1, packet[37:0]};
    if (packet[42]) return {2'b11, packet[41:0]};
    dynamic = register_dynamic(int'(packet[37:32]));
    return {2'b10, packet[41:32], register_value(int'(packet[37:32]))};
  endfunction

  // The registers change at the third ring_clk edge after the core counts the close, counting
  // only edges at which the ring side is out of reset.
  function automatic bit transfer_lands_now();
    return transfer_pending && !transfer_landed && !rst_ring && !ring_rst_ring && transfer_ring_left == 1;
  endfunction

  // At the landing edge, ENABLE clears if STOP_ON_ERROR was set before the edge and the transfer
  // brings any status bit (stop_landing, decided before the edge's write).
  task automatic land_transfer();
    if (!transfer_pending || transfer_landed || rst_ring || ring_rst_ring) return;
    transfer_ring_left--;
    if (transfer_ring_left > 0) return;
    landed_before[0] = register_value(CONTROL);
    landed_before[1] = {28'h0, ring_status};
    landed_before[2] = {16'h0, ring_frames};
    transfer_landed = 1'b1;
    transfer_ack_left = 2;
    ring_frames = transfer_frames;
    ring_counts = transfer_counts;
    ring_status |= transfer_bits;
    landed_ring_cycle = ring_cycle + 1;
    if (stop_landing) begin
      if (control_shadow) transfer_write_ns = $realtime;
      control_shadow = 1'b0;
      stops++;
      stop_bits = transfer_bits;
      stop_ns = $realtime;
    end
    landed_after[0] = register_value(CONTROL);
    landed_after[1] = {28'h0, ring_status};
    landed_after[2] = {16'h0, ring_frames};
    lands++;
  endtask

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

  always @(posedge ring_clk) begin
    logic [43:0] packet;
    logic [43:0] expected;
    bit dynamic;
    int slot;
    ring_cycle <= ring_cycle + 1;

    // stop decided on the register values before this edge
    stop_landing = transfer_lands_now() && stop_shadow && transfer_bits != 4'b0;
    if (checking && transfer_lands_now() && stop_shadow && transfer_bits == 4'b0 && transfer_maybe != 4'b0) begin
      fail($sformatf("bench timing: a count transfer that may bring %04b lands with STOP_ON_ERROR set", transfer_maybe));
    end

    // the resend after a core reset goes at the ring side's first edge out of reset
    if (ready_watch == 1 && !rst_ring && !ring_rst_ring) begin
      resend_enable = control_shadow;
      ready_watch = 2;
    end

    if (ring_rst_ring) begin
      if (checking && (ring_in_ready || ring_out_valid)) begin
        fail($sformatf("in ring reset: ring_in_ready %0b, ring_out_valid %0b", ring_in_ready, ring_out_valid));
      end
      if (checking && ring_rst_ring_before && ring_out_data != 44'h0) begin
        fail($sformatf("ring_out_data %011h in ring reset", ring_out_data));
      end
      ring_hold = 1'b0;
    end else if (checking) begin
      if (ring_rst_ring_before && !ring_in_ready) fail("ring_in_ready low at the first ring_clk edge after the ring reset ends");

      // packets leaving
      if (ring_hold && (!ring_out_valid || ring_out_data != ring_held_data)) begin
        fail($sformatf("ring_out changed while stalled: was %011h, now valid %0b %011h", ring_held_data, ring_out_valid, ring_out_data));
      end
      if (!ring_out_valid && ring_out_data != last_packet) begin
        fail($sformatf("ring_out_data %011h with ring_out_valid low, not the last packet sent (%011h)", ring_out_data, last_packet));
      end
      if (ring_out_valid && ring_out_ready) begin
        last_packet = ring_out_data;
        if (flight_head == flight_tail) begin
          fail($sformatf("ring packet %011h out with none in flight", ring_out_data));
        end else begin
          slot = flight_head % RING_SLOTS;
          expected = flight_expect[slot];
          if (flight_dynamic[slot] ? ring_out_data[43:32] != expected[43:32] : ring_out_data != expected) begin
            fail($sformatf("ring packet out %011h, expected %011h%s", ring_out_data, expected, flight_dynamic[slot] ? " (data not compared)" : ""));
          end
          result_data[flight_seq[slot]] = ring_out_data[31:0];
          result_state[flight_seq[slot]] = 1;
          flight_head++;
          checked_packets++;
        end
      end else if (ring_out_ready && flight_head != flight_tail && flight_edge[flight_head % RING_SLOTS] < ring_cycle) begin
        fail($sformatf("ring packet taken at ring cycle %0d not sent at ring cycle %0d with ring_out_ready high",
                       flight_edge[flight_head % RING_SLOTS], ring_cycle));
      end
      ring_hold = ring_out_valid && !ring_out_ready;
      ring_held_data = ring_out_data;

      // packets taken
      if (ring_in_valid && ring_in_ready) begin
        packet = request_packet[request_head % RING_SLOTS];
        expected = transform(packet, dynamic);
        if (!packet[43] && packet[41:38] == 4'd0 && packet[42]) begin
          register_written(int'(packet[37:32]), packet[31:0]);
          if (packet[37:32] == 6'(STATUS)) status_write_edge = ring_cycle + 1;
          if (packet[37:32] == 6'(CONTROL)) control_write_edge = ring_cycle + 1;
        end
        slot = flight_tail % RING_SLOTS;
        flight_expect[slot] = expected;
        flight_dynamic[slot] = dynamic;
        flight_seq[slot] = request_seq[request_head % RING_SLOTS];
        flight_edge[slot] = ring_cycle;
        result_edge[flight_seq[slot]] = ring_cycle + 1;
        flight_tail++;
        request_head++;
        ring_taken++;
        if (first_take_after_release == 0) first_take_after_release = ring_cycle + 1;
      end
    end

    land_transfer();
    step_ring_resets();
  end

  always @(negedge ring_clk) begin
    if (request_head != request_tail) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= request_packet[request_head % RING_SLOTS];
    end else begin
      ring_in_valid <= 1'b0;
    end
    ring_out_ready <= ring_ready_chance >= 256 || random_range(2, 0, 255) < ring_ready_chance;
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
    ring_frames = 16'h0;
    ring_counts = 72'h0;
    last_packet = 44'h0;
    ready_watch = 0;
  end

  always @(posedge ring_rst_n) begin
    ring_rst_core_left = 2;
    ring_rst_ring_left = 2;
  end

  // RING RESET LENGTH

  // The minimum length of ring_rst_n is RING_RESET_CYCLES ring_clk cycles. Each ring reset that the
  // bench drives is judged at its release: ring_clk must have risen RING_RESET_CYCLES times strictly
  // inside it, and one timed in clk cycles (ring_release), whose ring_clk edges depend on the phase
  // at which it falls, must also last RING_RESET_CYCLES ring_clk periods, which holds that many
  // edges at any phase.
  bit ring_reset_by_clk = 1'b0;            // set by ring_release for the reset that it drives
  bit ring_reset_timed = 1'b0;
  longint ring_reset_fall_ps = -1;
  longint ring_reset_edge_ps = -1;
  int ring_reset_edges = 0;
  int ring_resets_judged = 0;
  int ring_resets_by_clk = 0;
  longint ring_reset_shortest_ps = 0;
  int ring_reset_shortest_edges = 0;
  longint ring_reset_by_clk_shortest_ps = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_fall_ps = now_ps();
    ring_reset_timed = ring_reset_by_clk;
    ring_reset_by_clk = 1'b0;
    ring_reset_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_reset_fall_ps >= 0 && now_ps() > ring_reset_fall_ps) begin
      ring_reset_edges++;
      ring_reset_edge_ps = now_ps();
    end
  end

  always @(posedge ring_rst_n) begin
    longint length_ps;
    int edges;
    if (ring_reset_fall_ps >= 0) begin
      length_ps = now_ps() - ring_reset_fall_ps;
      edges = ring_reset_edges - (ring_reset_edge_ps == now_ps() ? 1 : 0);
      if (edges < RING_RESET_CYCLES) begin
        fail($sformatf("ring reset held %0d ps across %0d rising ring_clk edges, fewer than %0d", length_ps, edges,
                       RING_RESET_CYCLES));
      end
      if (ring_reset_timed && length_ps < longint'(RING_RESET_CYCLES * RING_PERIOD * 1000.0)) begin
        fail($sformatf("ring reset held %0d ps, timed in clk cycles, shorter than %0d ring_clk periods (%0.1f ns)", length_ps,
                       RING_RESET_CYCLES, RING_RESET_CYCLES * RING_PERIOD));
      end
      if (ring_resets_judged == 0 || length_ps < ring_reset_shortest_ps) begin
        ring_reset_shortest_ps = length_ps;
        ring_reset_shortest_edges = edges;
      end
      if (ring_reset_timed && (ring_resets_by_clk == 0 || length_ps < ring_reset_by_clk_shortest_ps)) begin
        ring_reset_by_clk_shortest_ps = length_ps;
      end
      ring_resets_judged++;
      if (ring_reset_timed) ring_resets_by_clk++;
      ring_reset_fall_ps = -1;
    end
  end

  function automatic string ring_resets_text();
    return $sformatf("ring resets: %0d judged, the shortest held %0d ps across %0d rising ring_clk edges; %0d timed in clk cycles (%0d each), the shortest %0d ps",
                     ring_resets_judged, ring_reset_shortest_ps, ring_reset_shortest_edges, ring_resets_by_clk,
                     ring_reset_clk_cycles, ring_reset_by_clk_shortest_ps);
  endfunction

  // The slice drops what it holds, so every packet in flight is lost and its requester told.
  task automatic ring_reset_acts();
    while (flight_head != flight_tail) begin
      result_state[flight_seq[flight_head % RING_SLOTS]] = 2;
      flight_head++;
    end
    ring_hold = 1'b0;
    control_shadow = 1'b0;
    stop_shadow = 1'b0;
    if (force_shadow) begin
      force_before = force_now();
      force_sure_ns = $realtime + clk_period;
      force_shadow = 1'b0;
    end
    if (size_shadow != 32'h0) begin
      size_change_ns = $realtime;
      size_safe = 1'b1;
    end
    size_shadow = 32'h0;
    ring_status = 4'b0;
    core_pending = 4'b0;
    core_maybe = 4'b0;
    ring_maybe = 4'b0;
  endtask

  // Assert between edges and release a quarter period after an edge.
  task automatic core_reset(input int cycles);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    tracker_core_reset();
    skip_to_frame_start();
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    #(RING_PERIOD / 4.0);
    ring_reset_now(cycles);
  endtask

  task automatic ring_reset_now(input int cycles);
    ring_rst_n = 1'b0;
    ring_reset_acts();
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    first_take_after_release = 0;
    requests_at_release = request_tail - request_head;
  endtask

  // A packet offered across the release must be taken within the reset synchronizer's delay.
  task automatic check_first_take(input string where);
    longint unsigned edges;
    if (requests_at_release == 0) return;
    if (first_take_after_release == 0) begin
      fail($sformatf("%s: packet offered at the ring reset release not taken", where));
      return;
    end
    edges = first_take_after_release - ring_release_cycle;
    if (edges != 3) fail($sformatf("%s: packet offered at the release taken at ring_clk edge %0d after it, not the third", where, edges));
    if (!first_take_reported) note($sformatf("%s: packet offered at the release taken at ring_clk edge %0d after it", where, edges));
    first_take_reported = 1'b1;
  endtask

  task automatic both_resets();
    real core_end;
    real ring_end;
    #(clk_period / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tracker_core_reset();
    ring_reset_acts();
    skip_to_frame_start();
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
        ring_release_cycle = ring_cycle;
        first_take_after_release = 0;
        requests_at_release = request_tail - request_head;
      end
    join
  endtask

  // WAITS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_input_drained(input string where);
    longint unsigned limit;
    limit = cycle + 50000;
    while (beat_head != beat_tail) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: input did not take its %0d queued beats", where, pending_beats()));
        return;
      end
    end
  endtask

  task automatic wait_output_drained(input string where);
    longint unsigned limit;
    limit = cycle + 20000;
    while (expect_head != expect_tail) begin
      @(posedge clk);
      if (cycle > limit && m_axis_tready) begin
        fail($sformatf("%s: %0d expected blocks never left m_axis (next is table entry %0d)",
                       where, expect_tail - expect_head, expect_entry[expect_head % EXPECT_SLOTS]));
        expect_head = expect_tail;
        return;
      end
      if (dma_mode == DMA_HELD) limit = cycle + 20000;
    end
  endtask

  task automatic wait_quiet(input string where);
    wait_input_drained(where);
    wait_output_drained(where);
    #(LAND_NS + 2.0 * RING_PERIOD);
  endtask

  // Wait until the input has taken no beat for a whole window while beats are pending.
  task automatic expect_stopped(input int window, input int limit, input string where);
    longint unsigned quiet_from;
    longint unsigned give_up;
    longint unsigned seen;
    give_up = cycle + longint'(limit);
    quiet_from = cycle;
    seen = accepted_beats;
    while (cycle < quiet_from + longint'(window)) begin
      @(posedge clk);
      if (accepted_beats != seen || beat_head == beat_tail) begin
        seen = accepted_beats;
        quiet_from = cycle;
      end
      if (cycle > give_up) begin
        fail($sformatf("%s: input never stopped for %0d cycles (%0d beats pending)", where, window, pending_beats()));
        return;
      end
    end
  endtask

  // COUNTS ON THE RING

  task automatic read_counts(output logic [31:0] closed_first, output logic [31:0] raw, output logic [31:0] dpcm,
                             output logic [31:0] palette, output logic [31:0] closed_last);
    int seqs [5];
    bit lost;
    seqs[0] = ring_issue(ring_packet(1'b0, 1'b0, 0, FRAMES_CLOSED, 32'h0));
    seqs[1] = ring_issue(ring_packet(1'b0, 1'b0, 0, COUNT_RAW, 32'h0));
    seqs[2] = ring_issue(ring_packet(1'b0, 1'b0, 0, COUNT_DPCM, 32'h0));
    seqs[3] = ring_issue(ring_packet(1'b0, 1'b0, 0, COUNT_PALETTE, 32'h0));
    seqs[4] = ring_issue(ring_packet(1'b0, 1'b0, 0, FRAMES_CLOSED, 32'h0));
    ring_wait(seqs[0], closed_first, lost);
    ring_wait(seqs[1], raw, lost);
    ring_wait(seqs[2], dpcm, lost);
    ring_wait(seqs[3], palette, lost);
    ring_wait(seqs[4], closed_last, lost);
  endtask

  // Count registers after every close, while frames keep flowing. Every read of them is compared
  // with the ring's copy at the edge where the slice takes it.
  initial begin
    logic [31:0] closed_first;
    logic [31:0] raw;
    logic [31:0] dpcm;
    logic [31:0] palette;
    logic [31:0] closed_last;
    forever begin
      @(close_event);
      if (!reader_on) continue;
      #(LAND_NS);
      read_counts(closed_first, raw, dpcm, palette, closed_last);
      reader_checked++;
    end
  end

  task automatic check_status(input logic [3:0] seen, input logic [3:0] sure, input logic [3:0] maybe, input string where);
    if ((seen & sure) != sure || (seen & ~(sure | maybe)) != 4'b0) begin
      fail($sformatf("%s: STATUS %04b, expected %04b%s", where, seen, sure,
                     maybe != 0 ? $sformatf(" with %04b allowed", maybe) : ""));
    end
  endtask

  // Counts, FRAMES_CLOSED and STATUS once everything has drained.
  task automatic check_quiet(input string where, input logic [63:0] model_words [3], input bit use_model);
    logic [31:0] closed_first;
    logic [31:0] raw;
    logic [31:0] dpcm;
    logic [31:0] palette;
    logic [31:0] closed_last;
    logic [31:0] status;
    wait_quiet(where);
    read_counts(closed_first, raw, dpcm, palette, closed_last);
    ring_read(STATUS, status);
    count_reads++;
    if (transfer_pending && !transfer_landed) fail($sformatf("%s: a count transfer is still crossing with nothing flowing", where));
    if (status[31:4] != 0) fail($sformatf("%s: unused STATUS bits set (%08h)", where, status));
    check_status(status[3:0], ring_status, core_pending | core_maybe | ring_maybe, where);

    if (use_model) begin
      if (closed_last[15:0] != model_words[0][15:0]) fail($sformatf("%s: FRAMES_CLOSED %0d, model %0d", where, closed_last[15:0], model_words[0][15:0]));
      if (raw != 32'(model_words[1][23:0]) || dpcm != 32'(model_words[1][47:24]) || palette != 32'(model_words[2][23:0])) begin
        fail($sformatf("%s: counts raw %0d DPCM %0d palette %0d, model %0d %0d %0d", where, raw, dpcm, palette,
                       model_words[1][23:0], model_words[1][47:24], model_words[2][23:0]));
      end
      check_status(status[3:0], model_words[0][19:16], model_words[0][23:20], {where, " (model)"});
    end
  endtask

  task automatic check_now(input string where);
    logic [63:0] none [3];
    none[0] = 64'h0;
    none[1] = 64'h0;
    none[2] = 64'h0;
    check_quiet(where, none, 1'b0);
  endtask

  // SCRIPTED RUNS

  task automatic load_script(input string name);
    string path;
    for (int line = 0; line < MAX_BLOCKS; line++) model_blocks[line] = '1;
    for (int line = 0; line < 2 * MAX_CLOSES; line++) model_closes[line] = '1;
    path = {case_folder, name};
    $readmemh({path, ".hex"}, script_mem);
    $readmemh({path, "_blocks.hex"}, model_blocks);
    $readmemh({path, "_closes.hex"}, model_closes);
    model_block_count = 0;
    while (model_block_count < MAX_BLOCKS && model_blocks[model_block_count] != '1) model_block_count++;
    model_close_count = 0;
    while (model_close_count < MAX_CLOSES && model_closes[2 * model_close_count] != '1) model_close_count++;
    modelling = 1'b1;
  endtask

  task automatic register_op(input int address, input logic [63:0] op, input string where);
    int seq;
    if (op[40]) begin
      seq = ring_issue(ring_packet(1'b0, 1'b1, 0, address, op[31:0]));
      return;
    end
    wait_input_drained(where);
    ring_write(address, op[31:0]);
    expect_register(address, register_value(address), {where, " read-back"});
  endtask

  task automatic run_script(input string name);
    int pc;
    logic [63:0] op;
    logic [63:0] check_words [3];
    string where;
    load_script(name);
    pc = 0;
    forever begin
      op = script_mem[pc];
      where = $sformatf("script %s op %0d", name, pc);
      case (op[63:56])
        OP_BEAT: push_beat(op[33:0]);
        OP_SIZE: register_op(FRAME_SIZE, op, where);
        OP_ENABLE: register_op(CONTROL, op, where);
        OP_SETTLE: wait_ring_cycles(int'(op[31:0]));
        OP_WAIT_PENDING: begin
          while (pending_beats() > int'(op[31:0])) @(posedge clk);
        end
        OP_DRAIN: begin
          wait_input_drained(where);
          wait_cycles(4);
        end
        OP_CHECK: begin
          check_words[0] = op;
          check_words[1] = script_mem[pc + 1];
          check_words[2] = script_mem[pc + 2];
          pc += 2;
          check_quiet(where, check_words, op[24]);
        end
        OP_CLEAR: begin
          wait_quiet(where);
          ring_write(STATUS, op[31:0]);
          expect_register(STATUS, {28'h0, ring_status}, {where, " STATUS after the clear"});
        end
        OP_GAPS: begin
          gap_chance = int'(op[7:0]);
          gap_longest = op[15:8] == 0 ? 1 : int'(op[15:8]);
        end
        OP_DMA: begin
          dma_mode = int'(op[1:0]);
          dma_chance = int'(op[15:8]);
        end
        OP_STOPPED: stalled_input(int'(op[31:0]), where);
        OP_MODEL_END: begin
          wait_input_drained(where);
          wait_cycles(4);
          if (tracker_pushed != model_block_count) begin
            fail($sformatf("%s: bench framing formed %0d blocks, the model %0d", where, tracker_pushed, model_block_count));
          end
          modelling = 1'b0;
        end
        OP_IDLE: idle_window(int'(op[31:0]), where);
        OP_READER: reader_on = op[0];
        OP_END: break;
        default: begin
          fail($sformatf("%s: unknown op %016h", where, op));
          break;
        end
      endcase
      pc++;
    end

    check_now({name, " end"});
    if (modelling && tracker_pushed != model_block_count) begin
      fail($sformatf("bench framing formed %0d blocks, the model %0d", tracker_pushed, model_block_count));
    end
    if (closes_total < model_close_count) begin
      fail($sformatf("%0d frames closed at the output, the model closes %0d", closes_total, model_close_count));
    end
  endtask

  task automatic stalled_input(input int window, input string where);
    longint unsigned taken;
    taken = accepted_beats;
    expect_stopped(window, window + 8000, where);
    if (dma_mode == DMA_HELD) begin
      note($sformatf("%s: %0d blocks taken while m_axis_tready was held low", where, (accepted_beats - taken) / 32));
    end
  endtask

  // Sustained-rate and idle figures for the workload.
  task automatic idle_window(input int cycles, input string where);
    longint unsigned span;
    longint unsigned pixels;
    real start_ns;
    wait_input_drained(where);
    span = last_accept_cycle - first_accept_cycle + 1;
    pixels = accepted_beats;
    if (pixels == span) begin
      $display("FIGURE pixels_per_cycle 1.0");
    end else begin
      $display("FIGURE pixels_per_cycle %0.6f", real'(pixels) / real'(span));
      fail($sformatf("%0d pixels in %0d cycles with m_axis_tready high, below one a cycle", pixels, span));
    end
    $display("FIGURE busy_start_ns %0.3f", first_accept_ns);
    $display("FIGURE busy_end_ns %0.3f", last_accept_ns);

    wait_quiet(where);
    reader_on = 1'b0;
    wait_cycles(50);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    for (int count = 0; count < cycles; count++) begin
      @(posedge clk);
      if (m_axis_tvalid || s_axis_tvalid) fail("traffic during the idle window");
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // PROCEDURAL HELPERS

  task automatic configure(input int across, input int down);
    configure_control(across, down, 32'h1);
  endtask

  task automatic configure_control(input int across, input int down, input logic [31:0] control);
    ring_write(FRAME_SIZE, 32'((down << 16) | across));
    ring_write(CONTROL, control);
  endtask

  function automatic int tiles_of(input logic [31:0] size);
    int across;
    int down;
    across = int'(size[11:0]);
    down = int'(size[27:16]);
    return (across < 2 ? 2 : across) * (down < 2 ? 2 : down);
  endfunction

  // Hold the last write's take time, so a reset can be placed against it.
  task automatic write_and_time(input int address, input logic [31:0] data, output real taken_ns);
    int seq;
    longint unsigned count;
    count = ring_taken;
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, address, data));
    while (ring_taken == count) @(posedge ring_clk);
    taken_ns = $realtime;
  endtask

  // RESET RUN

  task automatic test_resets();
    real taken_ns;
    real close_ns;
    int closes_before;
    logic [31:0] sizes [3];
    logic [31:0] data;
    int seq;
    bit lost;

    sizes[0] = 32'h0002_0003;
    sizes[1] = 32'h0003_0002;
    sizes[2] = 32'h0002_0002;

    // core reset alone in mid-traffic, a frame start offered at release
    configure(3, 2);
    wait_ring_cycles(12);
    for (int round = 0; round < mid_traffic_rounds; round++) begin
      for (int frame = 0; frame < 4; frame++) push_frame(6);
      wait_cycles(random_range(3, 100, 700));
      core_reset(CORE_RESET_CYCLES);
      seq = ring_issue(ring_packet(1'b0, 1'b0, 0, FRAME_SIZE, 32'h0));
      ring_wait(seq, data, lost);
      if (data != size_shadow) fail($sformatf("FRAME_SIZE read %08h after a core reset, expected %08h", data, size_shadow));
      check_now($sformatf("core reset %0d", round));
      push_frame(6);
      check_now($sformatf("core reset %0d, next frame", round));
    end

    // core reset at each cycle of a FRAME_SIZE transfer, with writes before, during and after it
    for (int step = 0; step < size_sweep_steps; step++) begin
      write_and_time(FRAME_SIZE, sizes[step % 3], taken_ns);
      while ($realtime < taken_ns + step * clk_period) @(posedge clk);
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          if (step % 4 == 1) begin
            wait_cycles(4);
            ring_write(FRAME_SIZE, sizes[(step + 1) % 3]);
          end
        end
      join
      if (step % 4 == 2) begin
        ring_write(FRAME_SIZE, sizes[(step + 2) % 3]);
        wait_ring_cycles(12);
      end
      push_frame(tiles_of(size_shadow));
      check_now($sformatf("core reset %0d cycles into a FRAME_SIZE transfer", step));
      if (step % 8 == 7) begin
        push_frame(tiles_of(size_shadow));
        check_now($sformatf("core reset %0d cycles into a FRAME_SIZE transfer, second frame", step));
      end
    end

    // core reset at each cycle of a count transfer
    ring_write(FRAME_SIZE, sizes[2]);
    wait_ring_cycles(12);
    for (int step = 0; step < close_sweep_steps; step++) begin
      closes_before = closes_total;
      push_frame(4);
      while (closes_total == closes_before) @(posedge clk);
      close_ns = $realtime;
      while ($realtime < close_ns + step * clk_period) @(posedge clk);
      core_reset(CORE_RESET_CYCLES);
      push_frame(4);
      check_now($sformatf("core reset %0d cycles after a close", step));
    end

    // ring reset alone in mid-traffic, with requests for this slice and for later ones
    for (int round = 0; round < mid_traffic_rounds; round++) begin
      configure(3, 2);
      wait_ring_cycles(12);
      for (int frame = 0; frame < 3; frame++) push_frame(6);
      fork
        begin
          for (int packet = 0; packet < 40 + round * 7; packet++) begin
            seq = ring_issue(ring_packet(1'b0, random_range(3, 0, 1) == 1, random_range(3, 0, 15),
                                         random_range(3, 7, 63), random_next(3)));
            if (random_range(3, 0, 3) == 0) wait_ring_cycles(1);
          end
        end
        begin
          wait_ring_cycles(random_range(3, 8, 30));
          ring_reset(RING_RESET_CYCLES);
        end
      join
      wait_ring_cycles(4);
      check_first_take($sformatf("ring reset %0d", round));
      expect_stopped(40, 200, "input after a ring reset");
      expect_register(CONTROL, 32'h0, "CONTROL after a ring reset");
      expect_register(FRAME_SIZE, 32'h0, "FRAME_SIZE after a ring reset");
      configure(3, 2);
      wait_ring_cycles(12);
      check_now($sformatf("ring reset %0d", round));
      push_frame(6);
      check_now($sformatf("ring reset %0d, next frame", round));
    end

    // ring reset at each cycle of a transfer to the core
    for (int step = 0; step < ring_sweep_steps; step++) begin
      write_and_time(FRAME_SIZE, sizes[step % 3], taken_ns);
      while ($realtime < taken_ns + step * clk_period) @(posedge clk);
      ring_reset(RING_RESET_CYCLES);
      configure(int'(sizes[(step + 1) % 3][11:0]), int'(sizes[(step + 1) % 3][27:16]));
      wait_ring_cycles(12);
      push_frame(tiles_of(size_shadow));
      check_now($sformatf("ring reset %0d cycles into a FRAME_SIZE transfer", step));
    end

    // ring reset at each cycle of a count transfer
    for (int step = 0; step < ring_sweep_steps; step++) begin
      closes_before = closes_total;
      push_frame(tiles_of(size_shadow));
      while (closes_total == closes_before) @(posedge clk);
      close_ns = $realtime;
      while ($realtime < close_ns + step * clk_period) @(posedge clk);
      ring_reset(RING_RESET_CYCLES);
      wait_ring_cycles(4);
      configure(2, 2);
      wait_ring_cycles(12);
      push_frame(4);
      check_now($sformatf("ring reset %0d cycles after a close", step));
    end

    // ring reset a fraction of a cycle up to three cycles before the last pixel of a block
    for (int step = 0; step < boundary_leads; step++) begin
      ring_reset_before_boundary(boundary_lead[step]);
    end

    // both resets in mid-traffic, then everything from its reset state
    for (int round = 0; round < both_rounds; round++) begin
      for (int frame = 0; frame < 3; frame++) push_frame(4);
      wait_cycles(random_range(3, 150, 500));
      seq = ring_issue(ring_packet(1'b0, 1'b0, 2, FRAME_SIZE, 32'h1234));
      both_resets();
      beat_head = beat_tail;
      push_frame(4);
      seq = ring_issue(ring_packet(1'b0, 1'b0, 0, CONTROL, 32'h0));
      ring_wait(seq, data, lost);
      wait_ring_cycles(2);
      check_first_take($sformatf("both resets %0d", round));
      for (int address = 0; address < address_count / 8; address++) expect_register(address, 32'h0, "register after both resets");
      configure(2, 2);
      check_now($sformatf("both resets %0d", round));
      expect_register(FRAMES_CLOSED, 32'h1, "FRAMES_CLOSED after both resets and one frame");
    end

    stop_resets();
  endtask

  // The core's copy of ENABLE is a register, so the ring reset reaches the input decision at the next clk edge.
  // Asserted more than a cycle before the last pixel of a block, it must stop the input at that boundary.
  task automatic ring_reset_before_boundary(input real lead);
    longint unsigned start;
    longint unsigned taken;
    string where;
    where = $sformatf("ring reset %0.2f cycles before a block boundary", lead);
    configure(2, 2);
    wait_ring_cycles(12);
    start = accepted_beats;
    push_frame(4);
    push_frame(4);
    do @(negedge clk); while (!(accepted_beats >= start + 40 && in_pixel == 28));
    #((3.5 - lead) * clk_period);
    fork
      ring_reset_now(RING_RESET_CYCLES);
      begin
        while (in_pixel != 0) @(negedge clk);
        taken = accepted_beats;
        wait_cycles(60);
        if (accepted_beats != taken && lead > 1.0) begin
          fail($sformatf("%s: input took %0d more pixels after the boundary", where, accepted_beats - taken));
        end
        if (accepted_beats != taken && lead <= 1.0) begin
          note($sformatf("%s: one more block taken, the reset being in the boundary's own cycle", where));
        end
      end
    join
    expect_register(CONTROL, 32'h0, {where, ", CONTROL"});
    configure(2, 2);
    check_now(where);
  endtask

  // RELEASE RUN

  // rst_n at its minimum length, released a quarter cycle after the given clk edge past a ring_clk
  // edge, then clk held for the given number of periods. A frame start waits from the release on.
  task automatic core_release(input int phase, input int hold);
    @(posedge ring_clk);
    repeat (phase + 1) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    tracker_core_reset();
    skip_to_frame_start();
    push_frame(tiles_of(size_shadow));
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    if (hold > 0) begin
      clk_held = 1'b1;
      #(hold * clk_period);
      clk_held = 1'b0;
    end
  endtask

  // ring_rst_n at its minimum length, asserted and released a quarter cycle after clk edges, and
  // released after the clk edge that makes the length ring_reset_clk_cycles plus phase.
  task automatic ring_release(input int phase, input int hold);
    @(posedge clk);
    #(clk_period / 4.0);
    ring_reset_by_clk = 1'b1;
    ring_rst_n = 1'b0;
    ring_reset_acts();
    ring_release_edge = cycle + ring_reset_clk_cycles + phase;
    repeat (ring_reset_clk_cycles + phase) @(posedge clk);
    #(clk_period / 4.0);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    first_take_after_release = 0;
    requests_at_release = request_tail - request_head;
    if (hold > 0) begin
      ring_clk_held = 1'b1;
      #(hold * RING_PERIOD);
      ring_clk_held = 1'b0;
    end
  endtask

  task automatic test_release();
    int offset;
    int seq;
    logic [31:0] data;
    bit lost;

    // core reset alone, released in each clk cycle of a ring_clk period, then with clk held after
    // the release until the core's end of reset falls after the ring side's resend
    configure(3, 2);
    wait_ring_cycles(12);
    for (int step = 0; step < release_phases + release_holds; step++) begin
      core_release(step % release_phases, step < release_phases ? 0 : step - release_phases + 1);
      check_now($sformatf("core reset released in phase %0d, clk held %0d cycles", step % release_phases,
                          step < release_phases ? 0 : step - release_phases + 1));
    end
    if (ready_rises < release_phases + release_holds) begin
      fail($sformatf("%0d of %0d core resets checked the rise of s_axis_tready", ready_rises, release_phases + release_holds));
    end

    // ring reset alone in mid-frame, released in each clk cycle of a ring_clk period, with a packet
    // offered from the release on
    for (int step = 0; step < release_phases; step++) begin
      configure(3, 2);
      wait_ring_cycles(12);
      push_frame(6);
      wait_cycles(random_range(3, 20, 150));
      fork
        ring_release(step, 0);
        begin
          wait_cycles(8);
          seq = ring_issue(ring_packet(1'b0, 1'b0, 0, FRAME_SIZE, 32'h0));
        end
      join
      ring_wait(seq, data, lost);
      if (data != 32'h0) fail($sformatf("FRAME_SIZE read %08h after a ring reset", data));
      check_first_take($sformatf("ring reset released in phase %0d", step));
      expect_stopped(40, 400, "input after a ring reset");
      configure(3, 2);
      wait_ring_cycles(12);
      check_now($sformatf("ring reset released in phase %0d", step));
    end

    // a frame's last word leaving at each clk edge around the end of a ring reset in the core, with
    // ring_clk running and held after the release
    for (int step = 0; step < 2 * close_offsets; step++) begin
      offset = 1 + step % close_offsets;
      configure(2, 2);
      wait_ring_cycles(12);
      dma_mode = DMA_LAST;
      dma_edge = 0;
      push_frame(4);
      do @(negedge clk); while (!(m_axis_tvalid && frame_last_word()));
      wait_cycles(4);
      fork
        ring_release(step % release_phases, step < close_offsets ? 0 : 2);
        begin
          wait (!ring_rst_n);
          wait_cycles(1);
          dma_edge = ring_release_edge + offset - 2;
        end
      join
      while (cycle < dma_edge + 8) @(posedge clk);
      dma_mode = DMA_READY;
      wait_ring_cycles(12);
      expect_register(FRAMES_CLOSED, offset >= 3 ? 32'h1 : 32'h0,
                      $sformatf("FRAMES_CLOSED after a close counted %0d clk edges after a ring reset release", offset));
      configure(2, 2);
      wait_ring_cycles(12);
      push_frame(4);
      check_now($sformatf("close %0d clk edges after a ring reset release", offset));
    end

    held_start_in_ring_reset(32'h1);
  endtask

  // A frame start in mid-block during a ring reset starts a frame with the core's cleared frame
  // size, 2 x 2. Its first block is kept open until ENABLE is back, so the frame goes on and
  // closes after four tiles.
  task automatic held_start_in_ring_reset(input logic [31:0] control);
    configure_control(3, 2, control);
    wait_ring_cycles(12);
    push_pixels(0, 0, HELD_AT, 1'b1);
    wait_input_drained("held frame start");
    wait_cycles(4);
    holding_block = 1'b1;
    fork
      ring_release(0, 0);
      begin
        wait_cycles(2);
        push_pixels(1, 0, 1, 1'b1);
      end
    join
    expect_register(CONTROL, 32'h0, "CONTROL after a ring reset with a block held open");
    configure(3, 2);
    #(SETTLE_NS);
    if (in_pixel != 1) fail($sformatf("held frame start: the open block has %0d pixels, expected 1", in_pixel));
    holding_block = 1'b0;
    push_pixels(1, 1, 31, 1'b0);
    for (int tile = 1; tile < 4; tile++) push_block(random_range(3, 0, pool_entries - 1), 1'b0);
    push_block(random_range(3, 0, pool_entries - 1), 1'b0);
    push_frame(6);
    check_now("frame started by a frame start in mid-block during a ring reset");
  endtask

  // RING RUN

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] expected;
    int seq;
    int seqs [64];
    bit lost;
    logic [43:0] packet;
    longint unsigned start;
    longint unsigned taken;

    // every address reads 0 after reset
    for (int address = 0; address < address_count; address++) seqs[address] = ring_issue(ring_packet(1'b0, 1'b0, 0, address, 32'hDEAD_BEEF));
    for (int address = 0; address < address_count; address++) begin
      ring_wait(seqs[address], data, lost);
      if (data != 0) fail($sformatf("register %0d reads %08h after reset", address, data));
    end

    // all ones everywhere, then the masks read back; read-only and unused addresses ignore writes
    for (int address = 0; address < address_count; address++) seqs[address] = ring_issue(ring_packet(1'b0, 1'b1, 0, address, 32'hFFFF_FFFF));
    for (int address = 0; address < address_count; address++) ring_wait(seqs[address], data, lost);
    for (int address = 0; address < address_count; address++) begin
      case (address)
        CONTROL: expected = 32'h7;
        FRAME_SIZE: expected = 32'h0FFF_0FFF;
        default: expected = 32'h0;
      endcase
      expect_register(address, expected, "after writing all ones");
    end
    configure(0, 0);
    ring_write(CONTROL, 32'h0);
    expect_control(32'h4, 32'h4);
    expect_control(32'hFFFF_FFFB, 32'h3);
    expect_control(32'hFFFF_FFF8, 32'h0);

    // a write followed at once by a read of the same register
    for (int round = 0; round < hop_count / 2; round++) begin
      expected = random_next(3);
      seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, expected));
      seqs[0] = ring_issue(ring_packet(1'b0, 1'b0, 0, FRAME_SIZE, 32'h0));
      ring_wait(seqs[0], data, lost);
      if (data != (expected & 32'h0FFF_0FFF)) fail($sformatf("read right behind a write returned %08h, expected %08h", data, expected & 32'h0FFF_0FFF));
    end

    // requests for later slices and responses pass, and touch no register
    ring_write(FRAME_SIZE, 32'h0005_0007);
    for (int hop = 1; hop < hop_count; hop++) begin
      seq = ring_issue(ring_packet(1'b0, 1'b1, hop, CONTROL, 32'h1));
      seq = ring_issue(ring_packet(1'b0, 1'b1, hop, FRAME_SIZE, random_next(3)));
      seq = ring_issue(ring_packet(1'b0, 1'b0, hop, random_range(3, 0, 63), random_next(3)));
      seq = ring_issue(ring_packet(1'b1, 1'b1, hop, FRAME_SIZE, random_next(3)));
    end
    seq = ring_issue(ring_packet(1'b1, 1'b1, 0, CONTROL, 32'h1));
    seq = ring_issue(ring_packet(1'b1, 1'b1, 0, FRAME_SIZE, 32'h0009_0009));
    seq = ring_issue(ring_packet(1'b1, 1'b0, 0, STATUS, 32'hFFFF_FFFF));
    wait_ring_cycles(80);
    expect_register(CONTROL, 32'h0, "CONTROL after passing packets");
    expect_register(FRAME_SIZE, 32'h0005_0007, "FRAME_SIZE after passing packets");

    // one packet a cycle with ring_out_ready held high
    ring_write(FRAME_SIZE, 32'h0);
    @(negedge ring_clk);
    start = ring_taken;
    for (int packet_number = 0; packet_number < 3 * hop_count; packet_number++) begin
      seq = ring_issue(ring_packet(1'b0, 1'b0, packet_number % 16, packet_number % 8, 32'(packet_number)));
    end
    wait_ring_cycles(49);
    taken = ring_taken - start;
    if (taken < 48) fail($sformatf("%0d of 48 back-to-back packets taken in 49 ring cycles", taken));
    wait_ring_cycles(8);

    // back-to-back FRAME_SIZE writes: only the last reaches the core
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0004));
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0003_0002));
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h1));
    ring_wait(seq, data, lost);
    expect_register(FRAME_SIZE, 32'h0003_0002, "FRAME_SIZE after back-to-back writes");
    wait_ring_cycles(12);
    push_frame(6);
    check_now("frame after back-to-back writes");
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0003));
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0002));
    ring_wait(seq, data, lost);
    wait_ring_cycles(12);
    push_frame(4);
    check_now("frame after a second pair of writes");

    // stalls on ring_out_ready with random traffic
    ring_ready_chance = 96;
    for (int packet_number = 0; packet_number < 400; packet_number++) begin
      packet = ring_packet(random_range(3, 0, 7) == 0, random_range(3, 0, 1) == 1, random_range(3, 0, 3) == 0 ? 0 : random_range(3, 1, 15),
                           random_range(3, 0, 1) == 0 ? random_range(3, 7, 63) : random_range(3, 0, 63), random_next(3));
      // keep this slice's registers as they are
      if (!packet[43] && packet[41:38] == 0 && packet[42] && packet[37:32] < 7) packet[42] = 1'b0;
      seq = ring_issue(packet);
      if (random_range(3, 0, 2) == 0) wait_ring_cycles(random_range(3, 1, 3));
    end
    ring_wait(seq, data, lost);
    ring_ready_chance = 256;
    expect_register(FRAME_SIZE, 32'h0002_0002, "FRAME_SIZE after random traffic");

    // STATUS bits are set by the core and cleared by writing ones
    push_block(random_range(3, 0, pool_entries - 1), 1'b1);
    push_block(random_range(3, 0, pool_entries - 1), 1'b0);
    push_block(random_range(3, 0, pool_entries - 1), 1'b1);
    for (int tile = 1; tile < 4; tile++) push_block(random_range(3, 0, pool_entries - 1), 1'b0);
    check_now("SOF_ERROR frame");
    expect_register(STATUS, 32'h2, "STATUS after a frame cut by a frame start");

    push_block(random_range(3, 0, pool_entries - 1), 1'b1);
    for (int pixel = 0; pixel < block_pixels; pixel++) push_beat({1'b0, 1'b0, 8'h55, entry_pixel(3, pixel)});
    push_frame(4);
    check_now("TLAST_ERROR frame");
    expect_register(STATUS, 32'h3, "STATUS after a missing TLAST");
    expect_register(CONTROL, 32'h1, "CONTROL after errors with STOP_ON_ERROR clear");

    ring_write(FRAME_SIZE, 32'h0000_0001);
    wait_ring_cycles(12);
    push_frame(4);
    check_now("SIZE_ERROR frame");
    expect_register(STATUS, 32'h7, "STATUS after a frame size below two");

    ring_write(STATUS, 32'h0000_0008);
    expect_register(STATUS, 32'h7, "STATUS after clearing a clear bit");
    ring_write(STATUS, 32'h0000_0000);
    expect_register(STATUS, 32'h7, "STATUS after writing zeros");
    ring_write(STATUS, 32'h0000_0002);
    expect_register(STATUS, 32'h5, "STATUS after clearing SOF_ERROR");
    ring_write(STATUS, 32'hFFFF_FFF0);
    expect_register(STATUS, 32'h5, "STATUS after writing upper bits");
    ring_write(STATUS, 32'h0000_0005);
    expect_register(STATUS, 32'h0, "STATUS after clearing the rest");

    // a clear of SIZE_ERROR taken in the ring_clk cycle before, in and after the one where a close sets it
    for (int lead = -1; lead <= 1; lead++) clear_meets_close(lead);

    stop_cases();
  endtask

  // The clear is queued after the edge before the one that it aims at, so the slice takes it there.
  task automatic clear_meets_close(input int lead);
    int closes_before;
    int seq;
    logic [31:0] data;
    bit lost;
    string where;
    where = $sformatf("STATUS clear taken %0d ring_clk cycles after a close sets SIZE_ERROR", lead);
    closes_before = closes_counted;
    push_frame(4);
    while (closes_counted == closes_before) @(posedge clk);
    do begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
    end while ((transfer_landed ? 0 : transfer_ring_left) != 1 - lead);
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, STATUS, 32'(SIZE_ERROR)));
    ring_wait(seq, data, lost);
    while (!transfer_landed) @(posedge ring_clk);
    if (longint'(status_write_edge) - longint'(landed_ring_cycle) != longint'(lead)) begin
      fail($sformatf("%s: bench timing, the clear was taken at ring_clk edge %0d and the close landed at %0d",
                     where, status_write_edge, landed_ring_cycle));
    end
    ring_read(STATUS, data);
    if (data != (lead <= 0 ? 32'(SIZE_ERROR) : 32'h0)) fail($sformatf("%s: STATUS reads %08h", where, data));
    check_now(where);
    ring_write(STATUS, 32'h0000_000F);
  endtask

  // STOP ON ERROR RUNS

  // Reads around the landing of the next count transfer, one a ring_clk cycle, CONTROL alternating
  // with STATUS (first two probes of a pair) or FRAMES_CLOSED. A read taken at the landing edge sees
  // the registers before it, so each read is judged by the edge at which the slice took it. The
  // first read is taken at the next ring_clk edge if ring_clk is high now, so the landing edge, the
  // third, takes read 2, else read 1. Probes alternate which register is read at that edge.
  bit probe_armed = 1'b0;
  bit probe_busy = 1'b0;
  int probes = 0;
  bit [2:0] pinned_old = 3'b0;             // CONTROL, STATUS, FRAMES_CLOSED read at the landing edge
  bit [2:0] pinned_new = 3'b0;             // and at the edge after it, where the landing changed them

  function automatic string register_name(input int address);
    case (address)
      CONTROL: return "CONTROL";
      STATUS: return "STATUS";
      default: return "FRAMES_CLOSED";
    endcase
  endfunction

  initial begin
    int seqs [8];
    int addresses [8];
    logic [31:0] values [8];
    int other;
    int at_landing;
    int lands_before;
    int slot;
    longint unsigned edge_number;
    logic [31:0] expected;
    bit lost;
    forever begin
      @(transfer_started);
      if (!probe_armed) continue;
      probe_armed = 1'b0;
      probe_busy = 1'b1;
      lands_before = lands;
      other = (probes / 2) % 2 == 0 ? STATUS : FRAMES_CLOSED;
      at_landing = ring_clk ? 2 : 1;
      for (int read = 0; read < 8; read++) begin
        addresses[read] = (((read - at_landing) % 2 == 0) == (probes % 2 == 0)) ? CONTROL : other;
        seqs[read] = ring_issue(ring_packet(1'b0, 1'b0, 0, addresses[read], 32'h0));
      end
      for (int read = 0; read < 8; read++) ring_wait(seqs[read], values[read], lost);
      if (lands != lands_before + 1) begin
        note("stop probe: the count transfer did not land during the reads");
      end else begin
        for (int read = 0; read < 8; read++) begin
          slot = addresses[read] == CONTROL ? 0 : addresses[read] == STATUS ? 1 : 2;
          if (slot == 1 && ring_maybe != 4'b0) continue;
          edge_number = result_edge[seqs[read]];
          expected = edge_number <= landed_ring_cycle ? landed_before[slot] : landed_after[slot];
          if (values[read] != expected) begin
            fail($sformatf("%s read %08h at ring_clk edge %0d, expected %08h: the count transfer landed at edge %0d (%s %08h before, %08h after)",
                           register_name(addresses[read]), values[read], edge_number, expected, landed_ring_cycle,
                           register_name(addresses[read]), landed_before[slot], landed_after[slot]));
          end
          if (landed_before[slot] != landed_after[slot]) begin
            if (edge_number == landed_ring_cycle) pinned_old[slot] = 1'b1;
            if (edge_number == landed_ring_cycle + 1) pinned_new[slot] = 1'b1;
          end
        end
      end
      probes++;
      probe_busy = 1'b0;
    end
  end

  // A one-tile frame whose pixel 31 lacks s_axis_tlast, so it closes with TLAST_ERROR alone.
  task automatic push_tlast_frame();
    int entry;
    entry = random_range(3, 0, pool_entries - 1);
    for (int pixel = 0; pixel < block_pixels; pixel++) push_beat({pixel == 0, 1'b0, 8'h55, entry_pixel(entry, pixel)});
  endtask

  task automatic wait_stop(input int stops_before, input string where);
    longint unsigned limit;
    limit = cycle + 20000;
    while (stops == stops_before) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: no count transfer stopped the block", where));
        return;
      end
    end
    wait (!probe_busy);
  endtask

  // The cleared ENABLE crosses as a software clear does: once it has reached the core, the input
  // finishes the block that it has started and then holds s_axis_tready low.
  task automatic input_closes(input string where);
    longint unsigned taken;
    int left;
    while ($realtime < stop_ns + SETTLE_NS) @(posedge clk);
    if (pending_beats() == 0 || pad_left > 0) begin
      fail($sformatf("%s: bench timing, %0d beats offered and %0d padded pixels to go when the stop reached the core",
                     where, pending_beats(), pad_left));
      return;
    end
    taken = accepted_beats;
    left = in_pixel == 0 ? 0 : block_pixels - in_pixel;
    wait_cycles(150);
    if (accepted_beats - taken > longint'(left) || in_pixel != 0) begin
      fail($sformatf("%s: input took %0d beats after the stop reached the core, %0d left in the open block, now at pixel %0d",
                     where, accepted_beats - taken, left, in_pixel));
    end
    if (pending_beats() == 0) fail($sformatf("%s: bench timing, every beat taken after the stop", where));
    if (s_axis_tready) fail($sformatf("%s: s_axis_tready high after the stop", where));
  endtask

  // Everything taken before the stop has left and every close has landed.
  task automatic wait_stop_settled(input string where);
    wait_output_drained(where);
    #(LAND_NS + 2.0 * RING_PERIOD);
    wait (!probe_busy);
  endtask

  // The given bit as the only cause, with frames offered across the stop. The frame open at the
  // stop stays open and is closed by the first frame after ENABLE returns.
  task automatic stop_by(input logic [3:0] cause, input string where);
    int stops_before;
    logic [31:0] status;
    stops_before = stops;
    probe_armed = 1'b1;
    case (cause)
      TLAST_ERROR: push_tlast_frame();
      SOF_ERROR: push_block(random_range(3, 0, pool_entries - 1), 1'b1);
      default: ;
    endcase
    for (int frame = 0; frame < 3; frame++) push_frame(tiles_of(size_shadow));
    wait_stop(stops_before, where);
    if (stop_bits != cause) fail($sformatf("%s: the stopping transfer brought %04b, expected %04b", where, stop_bits, cause));
    input_closes(where);
    wait_stop_settled(where);
    expect_register(CONTROL, {29'b0, 1'b1, force_shadow, 1'b0}, {where, ", CONTROL"});
    ring_read(STATUS, status);
    check_status(status[3:0], ring_status, ring_maybe, {where, ", STATUS"});
  endtask

  // ENABLE back after a stop. The input waits for a frame start, and the frame open at the stop is
  // closed by the first frame after it.
  task automatic resume(input logic [31:0] control, input string where);
    ring_write(CONTROL, control);
    push_frame(tiles_of(size_shadow));
    check_now(where);
  endtask

  // From a quiet input with STATUS clear: FRAME_SIZE written while disabled, then CONTROL.
  task automatic stop_setup(input logic [31:0] size, input logic [31:0] control);
    ring_write(CONTROL, 32'h0);
    ring_write(FRAME_SIZE, size);
    ring_write(STATUS, 32'hF);
    ring_write(CONTROL, control);
    wait_ring_cycles(12);
  endtask

  // A one-tile frame cut by a frame start on the next tile, whose own pixel 31 lacks s_axis_tlast.
  // That block closes both frames, at consecutive clk edges, so the second close finds the first
  // transfer pending. The first brings SOF_ERROR and TLAST_ERROR, and the next close brings
  // COUNT_OVERRUN alone. STOP_ON_ERROR is set once the first has landed.
  task automatic stop_by_overrun();
    int overruns_before;
    int closes_before;
    int seq;
    logic [31:0] data;
    bit lost;
    string where;
    where = "stop by COUNT_OVERRUN";
    stop_setup(32'h0002_0002, 32'h1);
    overruns_before = overruns;
    closes_before = closes_counted;
    push_block(random_range(3, 0, pool_entries - 1), 1'b1);
    push_tlast_frame();
    while (closes_counted < closes_before + 2) @(posedge clk);
    do begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
    end while (!transfer_landed);
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h5));
    ring_wait(seq, data, lost);
    if (longint'(control_write_edge) != longint'(landed_ring_cycle) + 1) begin
      fail($sformatf("%s: bench timing, CONTROL taken at ring_clk edge %0d, the first close landed at %0d", where,
                     control_write_edge, landed_ring_cycle));
    end
    if (overruns != overruns_before + 1) fail($sformatf("%s: bench timing, %0d closes found a transfer pending", where,
                                                        overruns - overruns_before));
    wait_stop_settled(where);
    if (ring_status != (SOF_ERROR | TLAST_ERROR)) fail($sformatf("%s: bench STATUS %04b before the stop", where, ring_status));
    stop_by(COUNT_OVERRUN, where);
    resume(32'h1, {where, ", frames after"});
  endtask

  // A CONTROL write taken lead ring_clk cycles after the edge where a SIZE_ERROR close lands.
  task automatic control_meets_stop(input int lead, input logic [31:0] control_before, input logic [31:0] data,
                                    input logic [31:0] expected);
    int closes_before;
    int seq;
    logic [31:0] value;
    bit lost;
    string where;
    where = $sformatf("CONTROL %08h written over %08h, taken %0d ring_clk cycles after a close with SIZE_ERROR lands",
                      data, control_before, lead);
    stop_setup(32'h0002_0001, control_before);
    if (frame_open) fail($sformatf("%s: bench timing, a frame is still open", where));
    closes_before = closes_counted;
    push_frame(4);
    while (closes_counted == closes_before) @(posedge clk);
    do begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
    end while ((transfer_landed ? 0 : transfer_ring_left) != 1 - lead);
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, data));
    ring_wait(seq, value, lost);
    while (!transfer_landed) @(posedge ring_clk);
    if (longint'(control_write_edge) - longint'(landed_ring_cycle) != longint'(lead)) begin
      fail($sformatf("%s: bench timing, the write was taken at ring_clk edge %0d and the close landed at %0d",
                     where, control_write_edge, landed_ring_cycle));
    end
    ring_read(CONTROL, value);
    if (value != expected) fail($sformatf("%s: CONTROL reads %08h, expected %08h", where, value, expected));
    if (!expected[0]) begin
      push_frame(4);
      expect_stopped(40, 400, where);
    end
    ring_write(STATUS, 32'hF);
    ring_write(CONTROL, 32'h1);
    check_now(where);
  endtask

  task automatic stop_cases();
    // each status bit as the only cause; bits already in STATUS and transfers that bring none
    // do not stop the block once ENABLE is back
    stop_setup(32'h0002_0001, 32'h5);
    stop_by(SIZE_ERROR, "stop by SIZE_ERROR");
    resume(32'h1, "frames after a stop by SIZE_ERROR");

    stop_setup(32'h0002_0002, 32'h5);
    stop_by(TLAST_ERROR, "stop by TLAST_ERROR");
    probe_armed = 1'b1;
    resume(32'h5, "frames after a stop by TLAST_ERROR, TLAST_ERROR still in STATUS");
    expect_register(CONTROL, 32'h5, "CONTROL after closes that bring no status bit");

    ring_write(STATUS, 32'hF);
    wait_ring_cycles(4);
    stop_by(SOF_ERROR, "stop by SOF_ERROR");
    probe_armed = 1'b1;
    resume(32'h5, "frames after a stop by SOF_ERROR, SOF_ERROR still in STATUS");
    expect_register(CONTROL, 32'h5, "CONTROL after closes that bring no status bit");

    // STATUS cleared with the bit set: a close that brings nothing leaves ENABLE set
    ring_write(STATUS, 32'hF);
    probe_armed = 1'b1;
    push_frame(4);
    check_now("close with no status bit and STOP_ON_ERROR set");
    expect_register(CONTROL, 32'h5, "CONTROL after a close with no status bit");

    stop_by_overrun();

    // a CONTROL write at the edge where a stop lands loses ENABLE and keeps its other bits
    control_meets_stop(-1, 32'h1, 32'h5, 32'h4);
    control_meets_stop(0, 32'h5, 32'h7, 32'h6);
    control_meets_stop(0, 32'h5, 32'h3, 32'h2);
    control_meets_stop(0, 32'h1, 32'h5, 32'h5);
    control_meets_stop(1, 32'h5, 32'h5, 32'h5);

    // the core asleep when the bit is written and when the cleared ENABLE reaches it
    stop_setup(32'h0002_0002, 32'h1);
    wait_quiet("stop with the core asleep");
    wait_cycles(50);
    ring_write(CONTROL, 32'h5);
    wait_cycles(50);
    probe_armed = 1'b1;
    push_tlast_frame();
    wait_stop(stops, "stop with the core asleep");
    wait_stop_settled("stop with the core asleep");
    wait_cycles(50);
    push_frame(4);
    expect_stopped(40, 400, "input after a stop with the core asleep");
    expect_register(CONTROL, 32'h4, "CONTROL after a stop with the core asleep");
    ring_write(CONTROL, 32'h5);
    check_now("frame after a stop with the core asleep");
    ring_write(STATUS, 32'hF);
    ring_write(CONTROL, 32'h1);

    // every register whose value a landing changed was read at the landing edge and the one after
    if (pinned_old != 3'b111 || pinned_new != 3'b111) begin
      fail($sformatf("stop probes: CONTROL, STATUS, FRAMES_CLOSED read at the landing edge %03b, at the edge after %03b",
                     {pinned_old[0], pinned_old[1], pinned_old[2]}, {pinned_new[0], pinned_new[1], pinned_new[2]}));
    end
    note($sformatf("%0d stops, %0d probes, %0d closes found a transfer pending", stops, probes, overruns));
  endtask

  // The bit and a stop across each reset. A core reset keeps the ring registers, so the resend
  // carries the cleared ENABLE, and abandons a transfer that has not landed. A ring reset clears
  // the bit.
  task automatic stop_resets();
    int stops_before;
    int closes_before;
    string where;

    stop_setup(32'h0002_0002, 32'h5);
    stop_by(TLAST_ERROR, "stop before a core reset");
    core_reset(CORE_RESET_CYCLES);
    expect_register(CONTROL, 32'h4, "CONTROL after a core reset that follows a stop");
    push_frame(4);
    expect_stopped(40, 400, "input after a core reset that follows a stop");
    resume(32'h5, "frames after a stop and a core reset");

    for (int step = 0; step < 3; step++) begin
      where = $sformatf("core reset %0d clk cycles after a close with TLAST_ERROR", 4 * step);
      ring_write(STATUS, 32'hF);
      stops_before = stops;
      closes_before = closes_counted;
      push_tlast_frame();
      push_frame(4);
      while (closes_counted == closes_before) @(posedge clk);
      wait_cycles(4 * step);
      core_reset(CORE_RESET_CYCLES);
      if (stops != stops_before) fail($sformatf("%s: bench timing, the transfer landed before the reset", where));
      expect_register(CONTROL, 32'h5, {where, ", CONTROL"});
      push_frame(4);
      check_now(where);
    end
    stop_by(TLAST_ERROR, "stop after core resets");

    ring_reset(RING_RESET_CYCLES);
    wait_ring_cycles(4);
    expect_register(CONTROL, 32'h0, "CONTROL after a ring reset that follows a stop");
    configure(2, 2);
    push_tlast_frame();
    push_frame(4);
    check_now("frame with TLAST_ERROR after a ring reset");
    expect_register(CONTROL, 32'h1, "CONTROL after a frame with TLAST_ERROR, the bit cleared by a ring reset");

    where = "ring reset after a close with TLAST_ERROR";
    stop_setup(32'h0002_0002, 32'h5);
    stops_before = stops;
    closes_before = closes_counted;
    push_tlast_frame();
    for (int frame = 0; frame < 3; frame++) push_frame(4);
    while (closes_counted == closes_before) @(posedge clk);
    ring_reset(RING_RESET_CYCLES);
    if (stops != stops_before) fail($sformatf("%s: bench timing, the transfer landed before the reset", where));
    wait_ring_cycles(4);
    expect_stopped(40, 400, where);
    expect_register(CONTROL, 32'h0, {where, ", CONTROL"});
    configure(2, 2);
    push_frame(4);
    check_now(where);
    note($sformatf("%0d stops around resets", stops));
  endtask

  // RAW-ONLY RUN

  // Pool blocks that are not coded raw by their sizes, so the output shows which way a frame went.
  task automatic push_coded_frame(input int tiles);
    int entry;
    for (int tile = 0; tile < tiles; tile++) begin
      do entry = random_range(3, 0, pool_entries - 1); while (entry_mode(entry) == 0);
      push_block(entry, tile == 0);
    end
  endtask

  task automatic expect_control(input logic [31:0] data, input logic [31:0] expected);
    ring_write(CONTROL, data);
    expect_register(CONTROL, expected, $sformatf("CONTROL after writing %08h", data));
  endtask

  task automatic raw_read_back();
    expect_control(32'h2, 32'h2);
    expect_control(32'hFFFF_FFFE, 32'h6);
    expect_control(32'hFFFF_FFFD, 32'h5);
    expect_control(32'hFFFF_FFFF, 32'h7);
    expect_control(32'hFFFF_FFFC, 32'h4);
    expect_control(32'hFFFF_FFF8, 32'h0);
  endtask

  // A CONTROL write taken from 40 clk cycles before a frame start to 8 after it. The frame
  // before is coded as it started, the one after reads the new value, and the frame in between
  // reads either value but keeps it for every block.
  task automatic raw_sweep();
    longint unsigned start;
    int seq;
    logic force_next;
    force_next = 1'b0;
    configure(2, 2);
    wait_ring_cycles(12);
    for (int step = 0; step < raw_sweep_steps; step++) begin
      start = accepted_beats;
      push_coded_frame(4);
      push_coded_frame(4);
      push_coded_frame(4);
      while (accepted_beats < start + 128 - 40 + step) @(posedge clk);
      force_next = !force_next;
      seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, {30'b0, force_next, 1'b1}));
      wait_input_drained("FORCE_RAW sweep");
    end
    check_now("FORCE_RAW written around a frame start");
    ring_write(CONTROL, 32'h1);
  endtask

  // Output held until every slot is full, then the bit set and cleared while the input waits.
  task automatic raw_stall();
    configure(2, 2);
    wait_ring_cycles(12);
    dma_mode = DMA_HELD;
    for (int frame = 0; frame < 6; frame++) push_coded_frame(4);
    expect_stopped(100, 4000, "input with the output held");
    ring_write(CONTROL, 32'h3);
    wait_ring_cycles(12);
    ring_write(CONTROL, 32'h1);
    wait_ring_cycles(12);
    ring_write(CONTROL, 32'h3);
    wait_ring_cycles(12);
    dma_mode = DMA_READY;
    check_now("FORCE_RAW set while the output was held");
    push_coded_frame(4);
    check_now("frame after the held output");
    ring_write(CONTROL, 32'h1);
  endtask

  // A frame start waits at a closed input. ENABLE and FORCE_RAW open it together, so the
  // frame reads whichever FRAME_SIZE travelled with them.
  task automatic raw_transfers();
    real taken_ns;
    int seq;
    configure_control(2, 2, 32'h0);
    wait_ring_cycles(12);

    // FRAME_SIZE, CONTROL and FRAME_SIZE back to back: the first transfer is under way when the
    // other two are taken, so they travel together in the second
    push_coded_frame(6);
    push_coded_frame(6);
    size_pinned = 1'b1;
    pinned_size = 32'h0002_0003;
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0004_0002));
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h3));
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0003));
    wait_input_drained("CONTROL between two FRAME_SIZE writes");
    if (size_pinned) fail("CONTROL between two FRAME_SIZE writes: no frame started");
    check_now("CONTROL between two FRAME_SIZE writes");

    // CONTROL, then FRAME_SIZE once its transfer has started: the frame takes the old size
    ring_write(CONTROL, 32'h0);
    wait_ring_cycles(12);
    push_coded_frame(6);
    push_coded_frame(4);
    size_pinned = 1'b1;
    pinned_size = size_shadow;
    write_and_time(CONTROL, 32'h3, taken_ns);
    wait_ring_cycles(1);
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0002));
    wait_input_drained("FRAME_SIZE one ring_clk cycle after CONTROL");
    check_now("FRAME_SIZE one ring_clk cycle after CONTROL");

    // FRAME_SIZE, then CONTROL a cycle later: the frame takes both
    ring_write(CONTROL, 32'h0);
    wait_ring_cycles(12);
    push_coded_frame(6);
    write_and_time(FRAME_SIZE, 32'h0002_0003, taken_ns);
    wait_ring_cycles(1);
    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h3));
    wait_input_drained("CONTROL one ring_clk cycle after FRAME_SIZE");
    check_now("CONTROL one ring_clk cycle after FRAME_SIZE");
    ring_write(CONTROL, 32'h1);
  endtask

  // A frame start on pixel RACE_AT pads for 31 cycles, longer than one transfer, so a write
  // taken before the frame start is read by the new frame after the padding.
  task automatic raw_held_race(input logic [31:0] control);
    real taken_ns;
    push_coded_frame(1);
    push_pixels(0, 0, RACE_AT, 1'b0);
    wait_input_drained("frame start racing a CONTROL write");
    wait_cycles(4);
    write_and_time(CONTROL, control, taken_ns);
    push_coded_frame(4);
    wait_input_drained("frame start racing a CONTROL write");
    if (frame_coding[frame_serial % FRAME_SLOTS] != int'(control[1])) begin
      fail($sformatf("bench timing: the frame start after the CONTROL write %08h was not decided after its padding", control));
    end
    check_now($sformatf("frame start racing a CONTROL write of %08h", control));
  endtask

  // Core reset with the bit set, released in each clk cycle of a ring_clk period. The frame
  // offered from the release is raw-only, and CONTROL keeps its value.
  task automatic raw_core_resets();
    int seq;
    configure_control(3, 2, 32'h3);
    wait_ring_cycles(12);
    for (int step = 0; step < raw_release_phases; step++) begin
      core_release(step, 0);
      check_now($sformatf("core reset with FORCE_RAW set, released in phase %0d", step));
      expect_register(CONTROL, 32'h3, "CONTROL after a core reset");
    end

    // in mid-traffic, with raw-only frames in flight
    for (int frame = 0; frame < 3; frame++) push_coded_frame(6);
    wait_cycles(random_range(3, 100, 500));
    core_reset(CORE_RESET_CYCLES);
    check_now("core reset with raw-only frames in flight");
    push_coded_frame(6);
    check_now("raw-only frame after a core reset");

    // cleared while the core is in reset, set again in the next one
    for (int frame = 0; frame < 2; frame++) push_coded_frame(6);
    wait_cycles(random_range(3, 100, 300));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(2);
        seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h1));
      end
    join
    push_coded_frame(6);
    check_now("FORCE_RAW cleared during a core reset");
    for (int frame = 0; frame < 2; frame++) push_coded_frame(6);
    wait_cycles(random_range(3, 100, 300));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(2);
        seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h3));
      end
    join
    push_coded_frame(6);
    check_now("FORCE_RAW set during a core reset");
    ring_write(CONTROL, 32'h1);
  endtask

  // Ring reset with the bit set, in mid-frame, with a CONTROL read offered from the release. Blocks
  // already taken keep their frame's coding, and frames after are coded.
  task automatic raw_ring_resets();
    int seq;
    logic [31:0] data;
    bit lost;
    for (int step = 0; step < raw_release_phases; step++) begin
      configure_control(3, 2, 32'h3);
      wait_ring_cycles(12);
      push_coded_frame(6);
      push_coded_frame(6);
      wait_cycles(random_range(3, 20, 250));
      fork
        ring_release(step, 0);
        begin
          wait_cycles(8);
          seq = ring_issue(ring_packet(1'b0, 1'b0, 0, CONTROL, 32'h0));
        end
      join
      ring_wait(seq, data, lost);
      if (data != 32'h0) fail($sformatf("CONTROL read %08h after a ring reset with FORCE_RAW set", data));
      check_first_take($sformatf("ring reset with FORCE_RAW set, released in phase %0d", step));
      expect_stopped(40, 400, "input after a ring reset");
      configure(3, 2);
      wait_ring_cycles(12);
      push_coded_frame(6);
      check_now($sformatf("ring reset with FORCE_RAW set, released in phase %0d", step));
    end

    // a frame start in mid-block during the reset reads the cleared copy
    held_start_in_ring_reset(32'h3);
  endtask

  task automatic test_raw_mode();
    raw_read_back();
    raw_sweep();
    raw_stall();
    raw_transfers();
    configure(2, 2);
    wait_ring_cycles(12);
    raw_held_race(32'h3);
    raw_held_race(32'h1);
    raw_core_resets();
    raw_ring_resets();
  endtask


  // WATCHDOG

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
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
    for (int slot = 0; slot < SEQ_SLOTS; slot++) begin
      result_state[slot] = 0;
      result_edge[slot] = 0;
      result_data[slot] = 32'h0;
    end
    for (int pixel = 0; pixel < 32; pixel++) in_pixels[pixel] = 24'h0;
    for (int frame = 0; frame < FRAME_SLOTS; frame++) frame_coding[frame] = CODED;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("period_ns=%f", clk_period));
    set_period_counts();
    for (int stream = 0; stream < 4; stream++) prng_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
    for (int stream = 0; stream < 4; stream++) void'(random_next(stream));

    for (int line = 0; line < TABLE_LINES; line++) table_mem[line] = 64'h0;
    if (test_name == "raw_frames" || test_name == "raw_mode") case_folder = "tests/cases/force_raw/";
    $readmemh({case_folder, "encodings.hex"}, table_mem);
    table_entries = int'(table_mem[0]);
    pool_entries = int'(table_mem[1]);
    if (table_entries == 0 || pool_entries == 0) begin
      $display("BENCH FAIL %s: no vectors in %s", test_name, case_folder);
      $finish;
    end
    for (int entry = 0; entry < table_entries; entry++) begin
      if (entry_mode(entry) != 0) continue;
      for (int word = 0; word < 12; word++) begin
        if (raw_word(entry, word) != entry_word(entry, word)) begin
          $display("BENCH FAIL %s: the bench's raw coding of table entry %0d differs from the vectors at word %0d", test_name, entry, word);
          $finish;
        end
      end
    end

    case (test_name)
      "workload": watchdog_ns = 200000.0;
      "stalls": watchdog_ns = 400000.0;
      "frame": watchdog_ns = 400000.0;
      "corner": watchdog_ns = 200000.0;
      "resets": watchdog_ns = 1000000.0;
      "release": watchdog_ns = 400000.0;
      "ring": watchdog_ns = 300000.0;
      "raw_frames": watchdog_ns = 300000.0;
      "raw_mode": watchdog_ns = 600000.0;
      default: begin
        $display("BENCH FAIL %s: unknown test", test_name);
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

    case (test_name)
      "workload", "stalls", "frame", "corner", "raw_frames": run_script(test_name);
      "raw_mode": test_raw_mode();
      "resets": test_resets();
      "release": test_release();
      "ring": test_ring();
      default: ;
    endcase

    // nothing more may come out
    wait_quiet("end of run");
    wait_cycles(300);
    if (request_head != request_tail || flight_head != flight_tail) fail("ring packets still outstanding at the end");

    $display("checked %0d blocks (%0d words), %0d frame closes (%0d counted, %0d lost to a reset), %0d ring packets, %0d count reads (%0d after closes), %0d s_axis_tready rises after a core reset",
             checked_blocks, checked_words, checked_closes, closes_counted, closes_dropped, checked_packets, count_reads, reader_checked, ready_rises);
    $display("%s", ring_resets_text());
    $display("%s", clock_edges_text());
    if (frames_decided_raw + frames_decided_coded > 0) begin
      note($sformatf("%0d frames started while a FORCE_RAW change was crossing: %0d read the new value, %0d the old one",
                     frames_decided_raw + frames_decided_coded, frames_decided_raw, frames_decided_coded));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  end

endmodule
