`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS
  // CHAINS, MAX_LENGTH, LENGTH and INVERTS come from the trace of the netlist.
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;        // both clocks in shift mode
  localparam int PATTERN = 64;              // bits checked beyond the longest chain
  localparam int ERRORS_SHOWN = 20;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 100;         // far beyond the hold-off

  // PORTS
  logic              clk;
  logic              ring_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic [7:0]        m_axis_tuser;
  logic              ring_in_ready;
  logic              ring_out_valid;
  logic [43:0]       ring_out_data;

  fbc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (44'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  // The tester gives both clocks the same edges while it shifts.
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  assign ring_clk = clk;

  // SHIFT
  // The bit driven before edge n leaves the last flop of a chain of length L
  // after edge n + L, so it is compared on the falling edge that follows.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int failures;

  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (cycle < LENGTH[chain]) begin
        continue;
      end
      expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        failures++;
        if (failures <= ERRORS_SHOWN) begin
          $error("chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end
  endtask

  // WAKE LOGIC
  // awake and the enables of the core's root gates, from the netlist.
  `include "wake_probes.svh"

  initial begin
    // Functional reset and idle input first, so that the core's root gates
    // are closed when scan_en rises and only their test enable opens them.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (awake_probe !== 1'b0 || core_gate_enables !== 3'b000) begin
      $error("the core's root gates are not closed before shift: awake %b, enables %b", awake_probe, core_gate_enables);
      failures++;
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;

    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      compare(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back($urandom % 2);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    @(negedge clk);
    compare(MAX_LENGTH + PATTERN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < PATTERN) begin
        $error("chain %0d: only %0d bits compared", chain, checked[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, MAX_LENGTH + PATTERN);
    end else begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", failures);
    end
    $finish;
  end

endmodule
