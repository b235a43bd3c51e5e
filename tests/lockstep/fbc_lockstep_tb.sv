module fbc_lockstep_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // TIMING
  localparam realtime CLK_HALF = 0.42085;
  localparam realtime RING_HALF = 2.5;
  localparam longint CLK_HALF_FS = 420850;
  localparam longint RING_HALF_FS = 2500000;
  localparam longint EDGE_GUARD_FS = 2000;      // reset pins stay this far from every clock edge
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_LOOKING = 3;              // clk cycles without input or output valid
  localparam int QUIET = 400;                   // idle clk cycles after which no block is left in flight
  localparam int SLOT_LIMIT = 12;               // allocated block slots at which the DMA must take words
  localparam int RESET_HOLD = 64;               // clk cycles of m_axis_tready low before rst_n falls
  localparam int SIZE_QUIET = 128;              // clk cycles without a frame start before a fenced size write
  localparam int SIZE_FENCE = 16;               // ring_clk cycles that the fence lasts after the write is taken
  localparam int ENABLE_SETTLED = 40;           // ring_clk cycles after which a cleared ENABLE has reached the core

  // REGISTERS
  localparam int CONTROL = 0;
  localparam int FRAME_SIZE = 1;
  localparam int STATUS = 2;

  // RANDOM STREAMS
  localparam int PIXELS = 0;
  localparam int DMA = 1;
  localparam int RING = 2;
  localparam int RING_OUT = 3;
  localparam int RESETS = 4;
  localparam int WITHHELD = 5;                  // pin noise while a beat is withheld
  localparam int STREAMS = 6;

  // SHARED INPUTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic [0:0]  s_axis_tuser;
  logic        m_axis_tready;
  logic        ring_in_valid;
  logic [43:0] ring_in_data;
  logic        ring_out_ready;

  // REFERENCE OUTPUTS
  logic [16:0] ref_scan_out;
  logic        ref_s_axis_tready;
  logic [63:0] ref_m_axis_tdata;
  logic        ref_m_axis_tvalid;
  logic        ref_m_axis_tlast;
  logic [7:0]  ref_m_axis_tuser;
  logic        ref_ring_in_ready;
  logic        ref_ring_out_valid;
  logic [43:0] ref_ring_out_data;

  // NEW DESIGN OUTPUTS
  logic [16:0] new_scan_out;
  logic        new_s_axis_tready;
  logic [63:0] new_m_axis_tdata;
  logic        new_m_axis_tvalid;
  logic        new_m_axis_tlast;
  logic [7:0]  new_m_axis_tuser;
  logic        new_ring_in_ready;
  logic        new_ring_out_valid;
  logic [43:0] new_ring_out_data;

  ref_fbc u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (ref_s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (ref_m_axis_tdata),
    .m_axis_tvalid  (ref_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (ref_m_axis_tlast),
    .m_axis_tuser   (ref_m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ref_ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ref_ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ref_ring_out_data)
  );

  fbc u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (new_scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (new_s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (new_m_axis_tdata),
    .m_axis_tvalid  (new_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (new_m_axis_tlast),
    .m_axis_tuser   (new_m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (new_ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (new_ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (new_ring_out_data)
  );

  // RUN STATE

  int unsigned seed = 1;
  longint unsigned run_cycles = 100000;
  string reference_name = "1.1";
  bit no_stop_on_error = 1'b0;                 // CONTROL[2] forced to 0 in every CONTROL write
  bit avoid_fixed_corners = 1'b0;              // stimulus kept clear of the corners fixed after release 1.5
  longint unsigned stream_state [STREAMS];
  longint unsigned ring_phase_fs = 0;

  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit restart_frame = 1'b0;                    // set by a core reset for the pixel source
  bit reprogram = 1'b0;                        // set by a ring reset for the ring master
  bit size_sent = 1'b0;
  int reenable_left = 0;                       // ring_clk cycles until a cleared ENABLE is set again

  // FIXED CORNERS
  // The current RTL differs on purpose from every release up to 1.5 in four
  // corners. Against such a release the stimulus keeps clear of them, and these
  // are no longer exercised:
  // - A stall that fills 15 or 16 block slots. The DMA raises m_axis_tready
  //   whenever SLOT_LIMIT slots are allocated, and the pixel source offers no
  //   beat above that.
  // - A frame start at the edge at which a FRAME_SIZE with a dimension below 2
  //   reaches the core or is replaced there. No frame start is offered from
  //   SIZE_QUIET clk cycles before such a write until SIZE_FENCE ring_clk cycles
  //   after the slice takes it.
  // - A core reset that falls near a close or while its count transfer crosses
  //   to the ring, and with it a close counted at the first edge of a core reset.
  //   m_axis_tready is low for RESET_HOLD clk cycles before rst_n falls, unless
  //   ring_rst_n fell first and holds the ring side in reset.
  bit dma_ready = 1'b1;                        // m_axis_tready as the DMA draws it
  bit reset_hold = 1'b0;                       // m_axis_tready held low for rst_n
  bit size_fence = 1'b0;                       // frame starts withheld for a size write
  bit size_write_offered = 1'b0;               // the packet offered writes this slice's FRAME_SIZE
  bit fenced_offered = 1'b0;                   // the packet offered is a fenced size write
  int fence_left = 0;                          // ring_clk cycles until the fence lifts
  int since_frame_start = SIZE_QUIET;          // clk cycles since a beat with s_axis_tuser[0] was taken
  int enable_clear_cycles = 0;                 // ring_clk cycles that ENABLE has been clear on the ring
  int most_slots = 0;
  longint unsigned ready_raised = 0;
  longint unsigned slot_waits = 0;
  longint unsigned start_waits = 0;
  int reset_holds = 0;
  int fenced_writes = 0;

  // handshakes at the last edge, for the drivers
  bit pixel_taken = 1'b0;
  bit packet_taken = 1'b0;

  // FIGURES
  longint unsigned core_cycles = 0;
  longint unsigned ring_cycles = 0;
  longint unsigned idle_cycles = 0;
  longint unsigned idle_run = 0;
  longint unsigned longest_idle = 0;
  int quiet_stretches = 0;
  int beats_after_quiet = 0;
  longint unsigned beats = 0;
  longint unsigned held_off = 0;
  int frame_starts = 0;
  longint unsigned words = 0;
  int blocks_by_mode [4];
  int packets = 0;
  int packets_in_quiet = 0;
  int control_changes_in_quiet = 0;
  int responses = 0;
  int long_stalls = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int both_resets = 0;
  int resets_in_quiet = 0;
  int enable_changes = 0;
  logic [3:0] status_seen = '0;                // STATUS bits that a read returned
  int word_changes = 0;
  int word_changes_in_quiet = 0;
  logic [25:0] ring_word = '0;                 // ENABLE, FORCE_RAW and FRAME_SIZE as the ring holds them
  int control_writes = 0;
  int stop_bits_cleared = 0;                   // CONTROL writes whose bit 2 the mask cleared

  // frame size most recently written on the ring, which the pixel source follows
  int size_across = 2;
  int size_down = 2;

  // RANDOM NUMBERS

  function automatic longint unsigned mix(input longint unsigned value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int unsigned draw(input int stream);
    longint unsigned value;
    value = stream_state[stream];
    value = value ^ (value >> 12);
    value = value ^ (value << 25);
    value = value ^ (value >> 27);
    stream_state[stream] = value;
    return 32'((value * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  // inclusive range
  function automatic int between(input int stream, input int low, input int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int per_mille);
    return (draw(stream) % 1000) < per_mille;
  endfunction

  // TIME

  function automatic longint unsigned now_fs();
    return longint'($realtime * 1.0e6);
  endfunction

  // Asynchronous pins move only where no clock edge falls, since an edge in the
  // same time step would leave the order of the two designs' flops to the simulator.
  function automatic longint unsigned clear_of_edges(input longint unsigned time_fs);
    longint unsigned clk_offset;
    longint unsigned ring_offset;
    for (int step = 0; step < 1000; step++) begin
      clk_offset = time_fs % CLK_HALF_FS;
      ring_offset = (time_fs + 2 * RING_HALF_FS - ring_phase_fs) % RING_HALF_FS;
      if (clk_offset >= EDGE_GUARD_FS && clk_offset <= CLK_HALF_FS - EDGE_GUARD_FS &&
          ring_offset >= EDGE_GUARD_FS && ring_offset <= RING_HALF_FS - EDGE_GUARD_FS) begin
        return time_fs;
      end
      time_fs += EDGE_GUARD_FS;
    end
    return time_fs;
  endfunction

  task automatic wait_clear(input realtime delay);
    longint unsigned target;
    target = clear_of_edges(now_fs() + longint'(delay * 1.0e6));
    #(real'(target - now_fs()) * 1.0e-6);
  endtask

  function automatic bit quiet();
    return idle_run >= QUIET;
  endfunction

  // COMPARISON

  task automatic compare(input string port, input logic [63:0] earlier, input logic [63:0] later);
    if (earlier !== later) begin
      $display("lockstep: %.4f ns, %s: release %s %0h, new %0h", $realtime, port, reference_name, earlier, later);
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep: seed %0d differs at %s", seed, port);
    end
  endtask

  always @(posedge clk) begin
    if (core_checking) begin
      core_cycles++;
      compare("s_axis_tready", ref_s_axis_tready, new_s_axis_tready);
      compare("m_axis_tdata", ref_m_axis_tdata, new_m_axis_tdata);
      compare("m_axis_tvalid", ref_m_axis_tvalid, new_m_axis_tvalid);
      compare("m_axis_tlast", ref_m_axis_tlast, new_m_axis_tlast);
      compare("m_axis_tuser", ref_m_axis_tuser, new_m_axis_tuser);
      compare("scan_out[15:0]", ref_scan_out[15:0], new_scan_out[15:0]);
    end
  end

  // FIGURES FROM THE PORTS

  always @(posedge clk) begin
    pixel_taken <= s_axis_tvalid && ref_s_axis_tready;
    if (s_axis_tvalid && ref_s_axis_tready && s_axis_tuser[0]) since_frame_start = 0;
    else if (since_frame_start < SIZE_QUIET) since_frame_start++;
    if (core_checking) begin
      if (slots_allocated() > most_slots) most_slots = slots_allocated();
      if (m_axis_tready && !dma_ready) ready_raised++;
      if (s_axis_tvalid && ref_s_axis_tready) begin
        beats++;
        if (s_axis_tuser[0]) frame_starts++;
        if (idle_run >= QUIET) beats_after_quiet++;
      end
      if (s_axis_tvalid && !ref_s_axis_tready) held_off++;
      if (ref_m_axis_tvalid && m_axis_tready) begin
        words++;
        if (ref_m_axis_tlast) blocks_by_mode[ref_m_axis_tuser[1:0]]++;
      end

      // idle as the new design shows it
      if (!s_axis_tvalid && !new_m_axis_tvalid) begin
        idle_run++;
        if (idle_run >= IDLE_LOOKING) idle_cycles++;
        if (idle_run == QUIET) quiet_stretches++;
        if (idle_run > longest_idle) longest_idle = idle_run;
      end else begin
        idle_run = 0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      compare("ring_in_ready", ref_ring_in_ready, new_ring_in_ready);
      compare("ring_out_valid", ref_ring_out_valid, new_ring_out_valid);
      compare("ring_out_data", ref_ring_out_data, new_ring_out_data);
      compare("scan_out[16]", ref_scan_out[16], new_scan_out[16]);
    end
  end

  always @(posedge ring_clk) begin
    logic [25:0] word;
    packet_taken <= ring_in_valid && ref_ring_in_ready;
    if (ring_checking) begin
      if (ring_in_valid && ref_ring_in_ready) begin
        packets++;
        if (quiet()) packets_in_quiet++;

        // changes that start a transfer to the core
        word = ring_word;
        if (ring_in_data[43:38] == 6'b010000 && ring_in_data[37:32] == CONTROL) word[25:24] = ring_in_data[1:0];
        if (ring_in_data[43:38] == 6'b010000 && ring_in_data[37:32] == FRAME_SIZE) begin
          word[23:0] = {ring_in_data[27:16], ring_in_data[11:0]};
        end
        if (word != ring_word) begin
          word_changes++;
          if (quiet()) word_changes_in_quiet++;
        end
        if (word[24] != ring_word[24]) begin
          enable_changes++;
          if (quiet()) control_changes_in_quiet++;
        end
        ring_word = word;
      end
      if (ref_ring_out_valid && ring_out_ready && ref_ring_out_data[43]) begin
        responses++;
        if (ref_ring_out_data[42:32] == {1'b0, 4'h0, 6'(STATUS)}) status_seen |= ref_ring_out_data[3:0];
      end
    end
    if (!ring_rst_n) ring_word = '0;
    enable_clear_cycles = ring_word[24] ? 0 : enable_clear_cycles + 1;
  end

  // CLOCKS

  task automatic run_clk();
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  endtask

  task automatic run_ring_clk();
    ring_clk = 1'b0;
    #(real'(ring_phase_fs) * 1.0e-6);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  endtask

  // PIXEL SOURCE
  // Frames follow the last size written on the ring, with framing errors, stray
  // beats and gaps. While s_axis_tvalid is low the other pins carry noise.

  int tiles_left = 0;
  int tile_pixel = 0;
  bit frame_first = 1'b0;
  bit sof_missing = 1'b0;
  int tlast_at = 31;
  int sof_at = -1;
  int stray_left = 0;
  int tile_style = 0;
  logic [23:0] base_colour;
  logic [23:0] palette [8];
  int palette_size = 1;
  int step_across = 0;
  int step_down = 0;
  int gap_kind = 0;                            // 0 in a tile, 1 after a tile, 2 after a frame
  bit streaming = 1'b0;                        // a frame without gaps inside it
  int busy_frames = 0;                         // frames left that follow each other without gaps
  int runt_frames = 0;                         // frames left that end early in their first tile
  bit staged = 1'b0;                           // the next beat is drawn but not yet offered
  logic [31:0] staged_tdata;
  logic        staged_tlast;
  logic        staged_tuser;

  function automatic logic [7:0] channel(input int value);
    return 8'(value < 0 ? 0 : (value > 255 ? 255 : value));
  endfunction

  function automatic logic [23:0] pixel_value(input int index);
    int column;
    int row;
    int level;
    logic [23:0] colour;
    column = index % 8;
    row = index / 8;
    case (tile_style)
      0: colour = 24'(draw(PIXELS));
      1: begin
        level = column * step_across + row * step_down;
        colour = {channel(int'(base_colour[23:16]) + level + between(PIXELS, -2, 2)),
                  channel(int'(base_colour[15:8]) + level),
                  channel(int'(base_colour[7:0]) - level + between(PIXELS, -1, 1))};
      end
      2: begin
        colour = palette[between(PIXELS, 0, palette_size - 1)];
        if (chance(PIXELS, 200)) colour[7:0] = colour[7:0] ^ 8'(between(PIXELS, 1, 3));
      end
      default: colour = base_colour;
    endcase
    return colour;
  endfunction

  task automatic start_tile();
    tile_style = between(PIXELS, 0, 3);
    base_colour = 24'(draw(PIXELS));
    palette_size = between(PIXELS, 2, 8);
    for (int entry = 0; entry < 8; entry++) palette[entry] = 24'(draw(PIXELS));
    step_across = between(PIXELS, -12, 12);
    step_down = between(PIXELS, -12, 12);
    tlast_at = 31;
    sof_at = -1;
    if (chance(PIXELS, 25)) tlast_at = between(PIXELS, 0, 30);
    else if (chance(PIXELS, 25)) tlast_at = -1;
    if (chance(PIXELS, 25)) sof_at = between(PIXELS, 1, 31);
    if (runt_frames > 0) begin
      tlast_at = between(PIXELS, 0, 7);
      sof_at = -1;
    end
  endtask

  task automatic start_frame();
    int tiles;
    tiles = size_across * size_down;
    if (tiles < 4) tiles = 4;
    if (chance(PIXELS, 100)) tiles = between(PIXELS, 1, tiles);
    else if (chance(PIXELS, 50)) tiles = tiles + between(PIXELS, 1, 3);
    tiles_left = tiles;
    if (runt_frames > 0) runt_frames--;
    if (runt_frames == 0 && chance(PIXELS, 20)) runt_frames = between(PIXELS, 2, 6);
    if (busy_frames == 0 && chance(PIXELS, 100)) busy_frames = between(PIXELS, 3, 12);
    if (busy_frames > 0) busy_frames--;
    streaming = busy_frames > 0 || chance(PIXELS, 500);
    frame_first = 1'b1;
    sof_missing = chance(PIXELS, 20);
    if (chance(PIXELS, 50)) stray_left = between(PIXELS, 1, 40);
  endtask

  task automatic next_beat();
    bit sof;
    bit last;
    if (restart_frame) begin
      restart_frame = 1'b0;
      tiles_left = 0;
      tile_pixel = 0;
    end

    // beats that the input discards while it waits for a frame start
    staged = 1'b1;
    if (tiles_left == 0 && tile_pixel == 0 && stray_left > 0) begin
      stray_left--;
      staged_tdata = draw(PIXELS);
      staged_tlast = chance(PIXELS, 100);
      staged_tuser = 1'b0;
      gap_kind = 0;
      return;
    end

    if (tile_pixel == 0) begin
      if (tiles_left == 0) start_frame();
      start_tile();
    end
    sof = (tile_pixel == 0 && frame_first && !sof_missing) || tile_pixel == sof_at;
    last = tile_pixel == tlast_at;
    staged_tdata = {8'(draw(PIXELS)), pixel_value(tile_pixel)};
    staged_tlast = last;
    staged_tuser = sof;
    gap_kind = 0;
    tile_pixel++;

    // after an early tlast the sender sometimes gives up on the frame
    if (last && tile_pixel < 32 && (runt_frames > 0 || chance(PIXELS, 500))) begin
      tile_pixel = 0;
      tiles_left = 0;
      gap_kind = 2;
    end else if (tile_pixel == 32) begin
      tile_pixel = 0;
      frame_first = 1'b0;
      tiles_left--;
      gap_kind = tiles_left == 0 ? 2 : 1;
    end
  endtask

  function automatic int pixel_gap();
    int roll;
    roll = between(PIXELS, 0, 999);
    if (busy_frames > 0 || (streaming && gap_kind < 2)) return roll < 980 ? 0 : between(PIXELS, 1, 4);
    case (gap_kind)
      0: begin
        if (roll < 900) return 0;
        if (roll < 980) return between(PIXELS, 1, 4);
        if (roll < 997) return between(PIXELS, 5, 100);
        return between(PIXELS, 100, 3000);
      end
      1: begin
        if (roll < 600) return 0;
        if (roll < 800) return between(PIXELS, 1, 20);
        if (roll < 900) return between(PIXELS, 20, 400);
        return between(PIXELS, 400, 3000);
      end
      default: begin
        if (roll < 300) return between(PIXELS, 0, 10);
        if (roll < 600) return between(PIXELS, 10, 500);
        return between(PIXELS, 500, 3000);
      end
    endcase
  endfunction

  // A withheld beat keeps its place in the stream, and the pins carry noise from
  // a stream of their own, so the pixels and gaps drawn stay as without the rule.
  function automatic bit beat_withheld();
    if (!avoid_fixed_corners) return 1'b0;
    if (slots_allocated() > SLOT_LIMIT) begin
      slot_waits++;
      return 1'b1;
    end
    if (size_fence && staged_tuser) begin
      start_waits++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_pixels();
    int gap_left;
    gap_left = pixel_gap();
    forever begin
      @(negedge clk);
      if (s_axis_tvalid && !pixel_taken) continue;
      if (s_axis_tvalid) gap_left = pixel_gap();
      if (gap_left > 0) begin
        gap_left--;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = draw(PIXELS);
        s_axis_tlast = draw(PIXELS) & 1;
        s_axis_tuser = draw(PIXELS) & 1;
        continue;
      end

      if (!staged) next_beat();
      if (beat_withheld()) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = draw(WITHHELD);
        s_axis_tlast = draw(WITHHELD) & 1;
        s_axis_tuser = draw(WITHHELD) & 1;
      end else begin
        staged = 1'b0;
        s_axis_tdata = staged_tdata;
        s_axis_tlast = staged_tlast;
        s_axis_tuser = staged_tuser;
        s_axis_tvalid = 1'b1;
      end
    end
  endtask

  // DMA SIDE

  function automatic int slots_allocated();
    return $countones(u_new.u_input.slot_busy_q);
  endfunction

  function automatic void drive_ready();
    if (avoid_fixed_corners && reset_hold) m_axis_tready = 1'b0;
    else if (avoid_fixed_corners && slots_allocated() >= SLOT_LIMIT) m_axis_tready = 1'b1;
    else m_axis_tready = dma_ready;
  endfunction

  // The pin is driven again at every negedge, since the slots and the reset
  // hold can override the drawn value in any cycle.
  task automatic hold_ready(input int cycles);
    drive_ready();
    repeat (cycles - 1) begin
      @(negedge clk);
      drive_ready();
    end
    @(negedge clk);
  endtask

  task automatic drive_dma();
    int length;
    int roll;
    forever begin
      roll = between(DMA, 0, 999);
      if (roll < 450) begin
        length = between(DMA, 1, 3000);
        dma_ready = 1'b1;
        hold_ready(length);
      end else if (roll < 750) begin
        length = between(DMA, 1, 10);
        dma_ready = 1'b0;
        hold_ready(length);
      end else if (roll < 900) begin
        length = between(DMA, 10, 400);
        repeat (length) begin
          dma_ready = chance(DMA, 500);
          hold_ready(1);
        end
      end else if (roll < 975) begin
        length = between(DMA, 10, 3000);
        dma_ready = 1'b0;
        hold_ready(length);
      end else begin
        length = between(DMA, 3001, 6000);
        long_stalls++;
        dma_ready = 1'b0;
        hold_ready(length);
      end
    end
  endtask

  // RING MASTER

  // Against a release before 1.4, the design under test must never see
  // STOP_ON_ERROR (CONTROL[2]) set. The bit is cleared after the draws, so
  // every other pin is driven as without the mask.
  function automatic logic [43:0] packet(input bit response, input bit write, input int hop, input int address,
                                         input logic [31:0] data);
    if (!response && write && address == CONTROL) begin
      control_writes++;
      if (no_stop_on_error && data[2]) begin
        data[2] = 1'b0;
        stop_bits_cleared++;
      end
    end
    return {response, write, 4'(hop), 6'(address), data};
  endfunction

  function automatic logic [43:0] next_packet();
    int roll;
    int hop;
    logic [31:0] data;
    logic [31:0] noise;
    hop = chance(RING, 150) ? between(RING, 1, 15) : 0;
    noise = chance(RING, 100) ? draw(RING) : 32'h0;
    if (reprogram) begin
      if (!size_sent && chance(RING, 500)) begin
        size_sent = 1'b1;
        size_across = between(RING, 2, 4);
        size_down = between(RING, 2, 3);
        return packet(1'b0, 1'b1, 0, FRAME_SIZE, {4'h0, 12'(size_down), 4'h0, 12'(size_across)});
      end
      reprogram = 1'b0;
      return packet(1'b0, 1'b1, 0, CONTROL, {30'h0, chance(RING, 300), 1'b1});
    end
    roll = between(RING, 0, 999);
    if (roll < 250) begin
      data = noise;
      data[0] = chance(RING, 850);
      data[1] = chance(RING, 300);
      if (hop == 0 && !data[0]) reenable_left = between(RING, 10, 2000);
      return packet(1'b0, 1'b1, hop, CONTROL, data);
    end
    if (roll < 350) begin
      data = noise;
      data[11:0] = chance(RING, 80) ? 12'(between(RING, 0, 1)) : 12'(between(RING, 2, 4));
      data[27:16] = chance(RING, 80) ? 12'(between(RING, 0, 1)) : 12'(between(RING, 2, 3));
      if (hop == 0) begin
        size_across = int'(data[11:0]);
        size_down = int'(data[27:16]);
      end
      return packet(1'b0, 1'b1, hop, FRAME_SIZE, data);
    end
    if (roll < 450) return packet(1'b0, 1'b1, hop, STATUS, noise | 32'(between(RING, 0, 15)));
    if (roll < 520) return packet(1'b0, 1'b1, hop, between(RING, 3, 63), draw(RING));
    if (roll < 900) return packet(1'b0, 1'b0, hop, chance(RING, 900) ? between(RING, 0, 7) : between(RING, 8, 63), noise);
    // Responses of other nodes never carry hop 0, so that every read result here is this slice's.
    return packet(1'b1, chance(RING, 500), between(RING, 1, 15), between(RING, 0, 63), draw(RING));
  endfunction

  function automatic int packet_gap();
    int roll;
    roll = between(RING, 0, 999);
    if (roll < 450) return 0;
    if (roll < 750) return between(RING, 1, 10);
    if (roll < 950) return between(RING, 10, 200);
    return between(RING, 200, 4000);
  endfunction

  // SIZE FENCE

  function automatic bit writes_size(input logic [43:0] data);
    return data[43:38] == 6'b010000 && data[37:32] == FRAME_SIZE;
  endfunction

  function automatic bit size_small(input logic [23:0] size);
    return size[11:0] < 12'd2 || size[23:12] < 12'd2;
  endfunction

  // A frame start offered before the fence was raised must have been taken, and
  // any block that it opened in mid-block issued, before the write goes out. One
  // left waiting at a port that a cleared ENABLE has closed stays there until a
  // later transfer, because the fenced write leaves ENABLE as it is.
  function automatic bit no_frame_start_pending();
    if (since_frame_start < SIZE_QUIET) return 1'b0;
    if (!(s_axis_tvalid && s_axis_tuser[0])) return 1'b1;
    return enable_clear_cycles >= ENABLE_SETTLED;
  endfunction

  task automatic fence_size_write();
    fenced_writes++;
    size_fence = 1'b1;
    fence_left = 0;
    if (!no_frame_start_pending()) begin
      ring_in_valid = 1'b0;
      while (!no_frame_start_pending()) @(negedge ring_clk);
    end
    fenced_offered = 1'b1;
  endtask

  task automatic drive_ring();
    int gap_left;
    logic [43:0] data;
    logic [23:0] size_before;
    gap_left = 0;
    forever begin
      @(negedge ring_clk);
      if (reenable_left > 0) begin
        reenable_left--;
        if (reenable_left == 0) reprogram = 1'b1;
      end
      if (packet_taken) begin
        size_write_offered = 1'b0;
        if (fenced_offered) fence_left = SIZE_FENCE + 1;
        fenced_offered = 1'b0;
      end
      if (fence_left > 0) begin
        fence_left--;
        if (fence_left == 0) size_fence = 1'b0;
      end
      if (ring_in_valid && !packet_taken) continue;
      if (ring_in_valid) gap_left = packet_gap();
      if (reprogram) gap_left = 0;
      if (gap_left > 0) begin
        gap_left--;
        ring_in_valid = 1'b0;
        ring_in_data = {12'(draw(RING)), draw(RING)};
      end else begin
        data = next_packet();
        size_before = ring_rst_n ? ring_word[23:0] : 24'h0;
        if (avoid_fixed_corners && writes_size(data) && (size_small(size_before) || size_small({data[27:16], data[11:0]}))) begin
          fence_size_write();
        end
        size_write_offered = writes_size(data);
        ring_in_data = data;
        ring_in_valid = 1'b1;
      end
    end
  endtask

  task automatic drive_ring_out();
    int length;
    int roll;
    forever begin
      roll = between(RING_OUT, 0, 999);
      if (roll < 600) begin
        length = between(RING_OUT, 1, 200);
        ring_out_ready = 1'b1;
      end else if (roll < 850) begin
        length = between(RING_OUT, 1, 5);
        ring_out_ready = 1'b0;
      end else if (roll < 970) begin
        length = between(RING_OUT, 5, 100);
        ring_out_ready = 1'b0;
      end else begin
        length = between(RING_OUT, 100, 2000);
        ring_out_ready = 1'b0;
      end
      repeat (length) @(negedge ring_clk);
    end
  endtask

  // RESETS
  // Lengths are the specification's minimum plus a random part, and a pin moves
  // at a random point of the cycle.

  function automatic int extra_cycles(input int short_limit, input int long_limit);
    int roll;
    roll = between(RESETS, 0, 999);
    if (roll < 400) return 0;
    if (roll < 700) return between(RESETS, 1, short_limit);
    if (roll < 950) return between(RESETS, short_limit, long_limit);
    return between(RESETS, long_limit, 20 * long_limit);
  endfunction

  task automatic pulse_core_reset(input int cycles);
    if (quiet()) resets_in_quiet++;
    rst_n = 1'b0;
    reset_hold = 1'b0;
    wait_clear(cycles * 2 * CLK_HALF + real'(between(RESETS, 0, 999)) * 1.0e-3 * 2 * CLK_HALF);
    rst_n = 1'b1;
    restart_frame = chance(RESETS, 500);
  endtask

  task automatic pulse_ring_reset(input int cycles);
    if (quiet()) resets_in_quiet++;
    ring_rst_n = 1'b0;
    // A size write waiting at the slice is taken after the reset, over the cleared size.
    if (avoid_fixed_corners && size_write_offered && !fenced_offered) begin
      fenced_writes++;
      size_fence = 1'b1;
      fence_left = 0;
      fenced_offered = 1'b1;
    end
    wait_clear(cycles * 2 * RING_HALF + real'(between(RESETS, 0, 999)) * 1.0e-3 * 2 * RING_HALF);
    ring_rst_n = 1'b1;
    size_sent = 1'b0;
    reprogram = chance(RESETS, 900);
  endtask

  // Of two resets together, the second falls while the first is still asserted.
  // Each reset is drawn whole before its wait, in the order in which the draws
  // were made after it, so a seed's resets stay where they were and the hold
  // before rst_n can start inside the wait.
  task automatic drive_resets();
    int wait_cycles;
    int offset;
    int core_length;
    int ring_length;
    int kind;
    bit core_first;
    realtime lead;
    forever begin
      if (chance(RESETS, 700)) wait_cycles = between(RESETS, 3000, 40000);
      else wait_cycles = between(RESETS, 200, 3000);
      offset = between(RESETS, 0, 999);
      core_length = CORE_RESET_CYCLES + extra_cycles(8, 200);
      ring_length = RING_RESET_CYCLES + extra_cycles(4, 40);
      kind = between(RESETS, 0, 2);
      core_first = kind == 0;
      if (kind == 2) core_first = chance(RESETS, 500);

      if (avoid_fixed_corners && core_first) begin
        repeat (wait_cycles - RESET_HOLD) @(negedge clk);
        reset_holds++;
        reset_hold = 1'b1;
        drive_ready();
        repeat (RESET_HOLD) @(negedge clk);
      end else begin
        repeat (wait_cycles) @(negedge clk);
      end
      wait_clear(real'(offset) * 1.0e-3 * 2 * CLK_HALF);

      case (kind)
        0: begin
          core_resets++;
          pulse_core_reset(core_length);
        end
        1: begin
          ring_resets++;
          pulse_ring_reset(ring_length);
        end
        default: begin
          both_resets++;
          if (core_first) begin
            lead = real'(between(RESETS, 0, 999)) * 1.0e-3 * 2 * CLK_HALF * core_length;
            fork
              pulse_core_reset(core_length);
              begin
                wait_clear(lead);
                pulse_ring_reset(ring_length);
              end
            join
          end else begin
            lead = real'(between(RESETS, 0, 999)) * 1.0e-3 * 2 * RING_HALF * ring_length;
            fork
              pulse_ring_reset(ring_length);
              begin
                wait_clear(lead);
                pulse_core_reset(core_length);
              end
            join
          end
        end
      endcase
    end
  endtask

  // FIRST RESET
  // Both pins fall a little after the start, from an unknown state, and each
  // domain is compared from the edge after the one at which its reset acts.

  task automatic first_reset();
    wait_clear(real'(between(RESETS, 100, 3000)) * 1.0e-3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        core_checking = 1'b1;
      end
      begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_checking = 1'b1;
      end
      begin
        wait_clear((CORE_RESET_CYCLES + between(RESETS, 0, 8)) * 2 * CLK_HALF);
        rst_n = 1'b1;
      end
      begin
        wait_clear((RING_RESET_CYCLES + between(RESETS, 0, 4)) * 2 * RING_HALF + 0.5);
        ring_rst_n = 1'b1;
      end
    join
    reprogram = 1'b1;
  endtask

  // RUN

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 100000;
    if (!$value$plusargs("reference=%s", reference_name)) reference_name = "1.1";
    no_stop_on_error = $test$plusargs("no_stop_on_error");
    avoid_fixed_corners = $test$plusargs("avoid_fixed_corners");
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_state[stream] = mix(mix(64'(seed)) + 64'(stream));
      if (stream_state[stream] == 0) stream_state[stream] = 1;
    end
    ring_phase_fs = longint'(draw(RESETS) % 5000) * 1000 + longint'(draw(RESETS) % 1000);
    $display("lockstep: seed %0d, %0d clk cycles, ring_clk phase %.6f ns", seed, run_cycles,
             real'(ring_phase_fs) * 1.0e-6);

    // pins before the first reset
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    for (int mode = 0; mode < 4; mode++) blocks_by_mode[mode] = 0;

    fork
      run_clk();
      run_ring_clk();
    join_none
    first_reset();
    fork
      drive_pixels();
      drive_dma();
      drive_ring();
      drive_ring_out();
      drive_resets();
    join_none

    wait (core_cycles >= run_cycles);
    @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    $display("lockstep: %0d beats taken, %0d frame starts, %0d beats just after a quiet stretch, %0d cycles held off",
             beats, frame_starts, beats_after_quiet, held_off);
    $display("lockstep: %0d words sent, blocks raw %0d, DPCM %0d, palette %0d, other %0d", words,
             blocks_by_mode[0], blocks_by_mode[1], blocks_by_mode[2], blocks_by_mode[3]);
    $display("lockstep: %0d packets taken (%0d in a quiet stretch), %0d responses, STATUS bits read %b", packets,
             packets_in_quiet, responses, status_seen);
    $display("lockstep: %0d changes of the word sent to the core (%0d in a quiet stretch), %0d of ENABLE (%0d in a quiet stretch)",
             word_changes, word_changes_in_quiet, enable_changes, control_changes_in_quiet);
    $display("lockstep: resets %0d core, %0d ring, %0d both, %0d pins fell in a quiet stretch; %0d DMA stalls over 3000 cycles",
             core_resets, ring_resets, both_resets, resets_in_quiet, long_stalls);
    $display("lockstep: %0d quiet stretches of %0d cycles or more, longest idle %0d cycles", quiet_stretches, QUIET,
             longest_idle);
    if (no_stop_on_error) begin
      $display("lockstep: %0d CONTROL writes offered, bit 2 cleared in %0d of them", control_writes, stop_bits_cleared);
    end
    if (avoid_fixed_corners) begin
      $display("lockstep: at most %0d slots allocated, m_axis_tready raised in %0d cycles, beats withheld in %0d cycles at the slot limit",
               most_slots, ready_raised, slot_waits);
      $display("lockstep: %0d core resets after a hold, %0d FRAME_SIZE writes fenced, frame starts withheld in %0d cycles",
               reset_holds, fenced_writes, start_waits);
    end
    if (beats == 0 || words == 0 || responses == 0 || quiet_stretches == 0) begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep: the stimulus reached too little (beats %0d, words %0d, responses %0d, quiet stretches %0d)",
             beats, words, responses, quiet_stretches);
    end
    $display("LOCKSTEP PASS seed %0d: %0d clk and %0d ring_clk cycles compared, %0d clk cycles idle-looking (%.1f%%)",
             seed, core_cycles, ring_cycles, idle_cycles, 100.0 * real'(idle_cycles) / real'(core_cycles));
    $finish;
  endtask

endmodule
