`timescale 1ns/1ps

`ifdef XCHECK_RTL
// The kit's model passes an unknown enable on as an unknown gated clock, and a
// zero-delay run takes 0 to X as a rising edge, which resets the flops behind a
// gate that may never have opened. Here an enable that is not known to be high
// gives no edge, so such flops keep their unknown start value.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & (open_q === 1'b1);

endmodule
`endif

module xcheck_tb;

  // TIMING
  // The core period is the speed grade's, from +period_ns, and that of 1.188 GHz
  // without it. It is set before any process starts.
  function automatic realtime core_period_arg();
    real period;
    if ($value$plusargs("period_ns=%f", period)) return period;
    return 0.8417;
  endfunction
  realtime CORE_PERIOD = core_period_arg();
  localparam realtime RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 16;      // minimum lengths of rst_n and ring_rst_n
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1200;
  localparam int IDLE_CYCLES = 1000;
  localparam int FRAME_TILES = 2;             // frames of 2 x 2 tiles
  localparam int ERRORS_SHOWN = 20;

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

`ifdef XCHECK_ENGINES
  fbc #(
    .NUM_ENGINES (`XCHECK_ENGINES)
  ) dut (
`else
  fbc dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  // The ring clock starts at a drawn phase, since the two clocks are unrelated.
  realtime ring_phase;

  initial begin
    clk = 1'b0;
    $display("clk period %0.4f ns", CORE_PERIOD);
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    ring_phase = ($urandom % 1000) * RING_PERIOD / 1000.0;
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CHECKS
  // Outputs are sampled on falling edges, half a cycle after the registers behind them move.
  bit core_watch;
  bit ring_watch;
  int failures;
  realtime last_unknown;
  int words_out;
  int pixels_in;
  int responses;

  task automatic report_unknown(string name, string value);
    failures++;
    last_unknown = $realtime;
    if (failures <= ERRORS_SHOWN) begin
      $error("%t: %s is unknown (%s)", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report_unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser));
    end
  end

  // WAKE LOGIC
  // awake and the enables of the core's root gates must be known from the
  // first edge after reset, and the run must see the core asleep.
`ifdef XCHECK_RTL
  wire awake_probe = dut.u_wake.awake;
  wire [2:0] core_gate_enables = {dut.u_input_gate.enable, dut.u_decide_gate.enable, dut.u_output_gate.enable};
`else
  `include "wake_probes.svh"
`endif
  int asleep_cycles;

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(awake_probe)) report_unknown("awake", $sformatf("%b", awake_probe));
      if ($isunknown(core_gate_enables)) report_unknown("a core gate enable", $sformatf("%b", core_gate_enables));
      if (awake_probe === 1'b0 && core_gate_enables === 3'b000) asleep_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if ($isunknown(ring_in_ready)) report_unknown("ring_in_ready", $sformatf("%b", ring_in_ready));
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    end
  end

  // RESETS
  // Both resets are asserted from time 0 at power-up, and later a quarter cycle
  // after an edge. Each is held for exactly its minimum length, and checking
  // starts at the first edge after the release.
  bit pixel_restart;

  task automatic core_reset();
    if (rst_n !== 1'b0) begin
      @(posedge clk);
      #(CORE_PERIOD / 4);
      rst_n = 1'b0;
    end
    pixel_restart = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    @(posedge clk);
    core_watch = 1'b1;
  endtask

  task automatic ring_reset();
    if (ring_rst_n !== 1'b0) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      ring_rst_n = 1'b0;
    end
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_watch = 1'b1;
  endtask

  // RING MASTER
  // Packets are {response, write, hop[3:0], address[5:0], data[31:0]}.
  logic [43:0] ring_queue [$];
  bit ring_taken;
  int ring_wait;

  task automatic program_ring();
    ring_queue.push_back({1'b0, 1'b1, 4'd0, 6'h01, 4'd0, 12'(FRAME_TILES), 4'd0, 12'(FRAME_TILES)});
    ring_queue.push_back({1'b0, 1'b1, 4'd0, 6'h00, 32'd1});
    wait (ring_queue.size() == 0);
  endtask

  always @(negedge ring_clk) begin
    if (ring_taken) begin
      void'(ring_queue.pop_front());
      ring_wait = 0;
    end
    if (ring_rst_n !== 1'b1) begin
      ring_wait = 0;
    end else if (ring_queue.size() != 0 && ++ring_wait > 100) begin
      $error("%t: the ring slice took no packet in 100 cycles", $realtime);
      failures++;
      ring_queue.delete();
    end
    if (ring_queue.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue[0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
    end
    ring_out_ready = $urandom % 8 != 0;
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      responses++;
    end
    ring_taken = ring_in_valid && ring_in_ready === 1'b1;
  end

  // PIXEL SOURCE
  // Tiles of random pixels in frames of FRAME_TILES x FRAME_TILES, with gaps.
  // Fields are unknown whenever valid is low.
  bit pixels_on;
  bit pixel_taken;
  bit word_taken;
  int pixel;
  int tile;

  always @(negedge clk) begin
    if (pixel_restart) begin
      pixel_restart = 1'b0;
      pixel_taken = 1'b0;
      pixel = 0;
      tile = 0;
      s_axis_tvalid = 1'b0;
    end
    if (pixel_taken) begin
      pixels_in++;
      pixel++;
      if (pixel == 32) begin
        pixel = 0;
        tile = (tile + 1) % (FRAME_TILES * FRAME_TILES);
      end
    end

    // A beat once offered stays until it is taken.
    if (pixel_taken || s_axis_tvalid !== 1'b1) begin
      if (pixels_on && $urandom % 16 != 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = $urandom;
        s_axis_tlast = pixel == 31;
        s_axis_tuser = pixel == 0 && tile == 0;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tlast = 1'bx;
        s_axis_tuser = 1'bx;
      end
    end
    pixel_taken = s_axis_tvalid && s_axis_tready === 1'b1;

    if (word_taken) begin
      words_out++;
    end
    m_axis_tready = $urandom % 4 != 0;
    word_taken = m_axis_tvalid === 1'b1 && m_axis_tready;
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 1'bx;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    ring_out_ready = 1'b1;

    // Power-up: both resets from an unknown start
    fork
      core_reset();
      ring_reset();
    join
    $display("%t: power-up resets done, checking from here", $realtime);
    program_ring();
    pixels_on = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // Idle input, so that the core sleeps
    pixels_on = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);
    pixels_on = 1'b1;

    // Core reset alone, in mid-traffic
    repeat ($urandom % 32) @(posedge clk);
    core_reset();
    $display("%t: core reset done", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);

    // Ring reset alone, in mid-traffic
    repeat ($urandom % 32) @(posedge clk);
    ring_reset();
    $display("%t: ring reset done", $realtime);
    program_ring();
    repeat (RUN_CYCLES) @(posedge clk);

    // Both resets together
    fork
      core_reset();
      ring_reset();
    join
    $display("%t: both resets done", $realtime);
    program_ring();
    repeat (RUN_CYCLES) @(posedge clk);

    $display("pixels in %0d, words out %0d, ring responses %0d", pixels_in, words_out, responses);
    if (failures != 0) begin
      $display("unknown outputs seen %0d times, the last at %t", failures, last_unknown);
    end
    $display("cycles with the core asleep %0d", asleep_cycles);
    if (asleep_cycles == 0) begin
      $error("the core never slept, so its gate enables were not seen closed");
      failures++;
    end
    if (words_out == 0 || responses == 0) begin
      $error("no traffic passed the block, so the check proves nothing");
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20 * RUN_CYCLES * CORE_PERIOD);
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
