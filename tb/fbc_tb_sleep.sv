// CORE SLEEP CHECKER
// Holds the core's root gates of release 1.2 (input stage, decision, output
// stage) and the count snapshot's gate to the rules of the specification's
// Power section, in the bench that instantiates it or binds it into its top.
// It reads no design signal by its path: the clock gate checker's probes on
// the kit's gate cells (tb/fbc_tb_gates.sv, which every bench with this
// checker compiles first) give each gate's edges, and probes of its own on the
// wake unit and the count transfer, where the design keeps them, give their
// terms.
//
// Rules, judged at every rising clk edge n, which ends cycle n - 1:
// - tvalid: the three core gates pass the edge that ends every cycle with
//   s_axis_tvalid high, and they pass the same edges.
// - quiet: once the ports and every gate that the engines, the DPCM coder, the
//   packer and the stores clock by their own work have been quiet for
//   QUIET_CYCLES clk cycles and QUIET_RING_EDGES ring_clk edges, with no block
//   open at the port, the four gates pass no edge: the core sleeps.
// - wake: where the wake unit is found, the core gates pass the edge that ends
//   cycle n exactly when awake, s_axis_tvalid or the core reset holds in
//   cycle n, with awake high in the two cycles after a cycle with a wake term
//   or the core reset (the hold-off) and low otherwise; the unit's own awake
//   flop must agree. The checker forms the wake from the unit's term inputs,
//   not from the unit's own sum. The terms that units on the core gates'
//   clocks raise hold only in cycles whose end the gates pass; the terms on
//   the free clock (count snapshot, control capture, ring reset) may rise in
//   a cycle of sleep and open the gates from the next one.
// - snapshot: where the count transfer is found, the snapshot gate passes the
//   edge that ends cycle n exactly when a frame close or a ring reset holds in
//   cycle n.
// A flat design (the mutants' copy of the RTL, a netlist) has no unit
// boundaries, so there only the tvalid and quiet rules apply; the checker says
// so in each run. FBC_TB_SLEEP_UNITS makes the unit probes required. A run
// fails if it never judged a quiet edge.

package fbc_tb_sleep_probes;

  localparam int TERMS = 10;

  int wake_units = 0;
  logic wake_rst;
  logic [TERMS-1:0] wake_terms;
  logic wake_awake;

  int count_units = 0;
  logic count_close;
  logic count_frames_reset;

endpackage

// Terms in the order of the Power section's table.
module fbc_tb_sleep_wake_probe (
  input logic                                  rst,
  input logic [fbc_tb_sleep_probes::TERMS-1:0] terms,
  input logic                                  awake
);

  initial fbc_tb_sleep_probes::wake_units++;

  always @(rst, terms, awake) begin
    fbc_tb_sleep_probes::wake_rst = rst;
    fbc_tb_sleep_probes::wake_terms = terms;
    fbc_tb_sleep_probes::wake_awake = awake;
  end

endmodule

module fbc_tb_sleep_count_probe (
  input logic close_valid,
  input logic frames_reset
);

  initial fbc_tb_sleep_probes::count_units++;

  always @(close_valid, frames_reset) begin
    fbc_tb_sleep_probes::count_close = close_valid;
    fbc_tb_sleep_probes::count_frames_reset = frames_reset;
  end

endmodule

// A bind to a unit that the design does not keep binds nothing.
// FBC_TB_SLEEP_FLAT leaves the units unprobed, so that the rules of a flat
// design can be tried on the RTL.
`ifndef FBC_TB_SLEEP_FLAT
bind fbc_wake fbc_tb_sleep_wake_probe sleep_probe (
  .rst   (rst),
  .terms ({s_axis_tvalid, input_busy, slots_busy, stores_busy, packer_busy, output_busy,
           count_pending, status_update, control_capture, ring_rst_in_core}),
  .awake (awake)
);

bind fbc_ring_count_transfer fbc_tb_sleep_count_probe sleep_probe (
  .close_valid  (close_valid),
  .frames_reset (frames_reset)
);
`endif

// CHECKER

module fbc_tb_sleep (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic scan_en,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic s_axis_tlast,
  input logic m_axis_tvalid,
  input logic ring_in_valid,
  input logic ring_out_valid
);

  import fbc_tb_sleep_probes::*;
  import fbc_tb_gate_probes::MAX_GATES, fbc_tb_gate_probes::gate_count, fbc_tb_gate_probes::gate_name,
         fbc_tb_gate_probes::gate_edges;

  // The longest wake that follows quiet ports and work-gated clocks is the
  // count transfer of the last frame close: the request crosses to ring_clk
  // (up to 3 edges of its 5 ns), the acknowledge comes back through two clk
  // flops (3 edges), and the hold-off adds 2, about 25 clk cycles at 0.84 ns.
  // A close just after a core reset also waits until the ring side sees the
  // reset's release (3 more ring_clk edges), about 43 cycles in all, which the
  // sign-off bench's release run shows. A ring packet reaches the core's
  // control capture within 2 ring_clk edges and 3 clk edges. The windows below
  // cover the longest of these with a margin of half.
  localparam int QUIET_CYCLES = 64;
  localparam int QUIET_RING_EDGES = 8;
  localparam int HOLD_OFF = 2;
  localparam int MAX_REPORTS = 10;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam string TERM_NAMES [TERMS] = '{"input", "block being received", "allocated slot", "store access",
                                           "packer", "output word", "count snapshot", "status update",
                                           "control capture", "ring reset"};

  // input, block being received, allocated slot, store access, packer, output
  // word and status update come from units on the core gates' clocks
  localparam logic [TERMS-1:0] GATED_TERMS = 10'b11_1111_0100;

  string test_name = "";
  int breaches = 0;

  // GATES BY NAME

  localparam int CORE_GATES = 3;
  localparam string CORE_GATE_PATHS [CORE_GATES] = '{"u_input_gate.u_icg", "u_decide_gate.u_icg", "u_output_gate.u_icg"};
  localparam string SNAPSHOT_GATE_PATH = "u_ring.u_count_transfer.u_snapshot_gate.u_icg";

  int core_gate [CORE_GATES];
  int snapshot_gate = -1;
  bit work_gate [MAX_GATES];                    // gates that the 1.0 units open by their own work
  int work_gates = 0;
  bit found = 1'b0;
  bit units = 1'b0;                             // wake unit and count transfer found

  // Whether a gate probe's name is the probe of the gate cell at this path
  // below the design's top. A netlist escapes the flat names, so backslashes
  // and spaces are dropped first.
  function automatic bit probe_at(input string name, input string path);
    string plain;
    string tail;
    plain = "";
    foreach (name[i]) if (name[i] != "\\" && name[i] != " ") plain = {plain, string'(name[i])};
    tail = {".dut.", path, ".gate_probe"};
    return plain.len() >= tail.len() && plain.substr(plain.len() - tail.len(), plain.len() - 1) == tail;
  endfunction

  task automatic breach(input string message);
    breaches++;
    if (breaches <= MAX_REPORTS) $display("BENCH FAIL %s at %0.3f ns: core sleep: %s", test_name, $realtime, message);
    if (breaches == MAX_REPORTS) $error("core sleep rules broken %0d times", breaches);
  endtask

  task automatic find_probes();
    bit known;
    for (int c = 0; c < CORE_GATES; c++) core_gate[c] = -1;
    for (int g = 0; g < gate_count; g++) begin
      known = 1'b0;
      for (int c = 0; c < CORE_GATES; c++) begin
        if (probe_at(gate_name[g], CORE_GATE_PATHS[c])) begin
          if (core_gate[c] >= 0) breach($sformatf("two gate cells at %s", CORE_GATE_PATHS[c]));
          core_gate[c] = g;
          known = 1'b1;
        end
      end
      if (probe_at(gate_name[g], SNAPSHOT_GATE_PATH)) begin
        if (snapshot_gate >= 0) breach($sformatf("two gate cells at %s", SNAPSHOT_GATE_PATH));
        snapshot_gate = g;
        known = 1'b1;
      end
      work_gate[g] = !known;
      if (!known) work_gates++;
    end
    found = snapshot_gate >= 0 && work_gates >= 1;
    for (int c = 0; c < CORE_GATES; c++) found &= core_gate[c] >= 0;
    units = wake_units == 1 && count_units == 1;
    if (!found) begin
      breach($sformatf("found %0d gate cells, not the three core gates, the snapshot gate and the work-gated ones", gate_count));
    end else if (units) begin
      $display("core sleep: checking the three core gates and the snapshot gate against the wake unit's terms, and %0d work-gated clocks", work_gates);
    end else begin
      $display("core sleep: no wake unit or count transfer in this design (found %0d and %0d): the wake and snapshot rules are not judged here, the tvalid and quiet rules are, with %0d work-gated clocks",
               wake_units, count_units, work_gates);
`ifdef FBC_TB_SLEEP_UNITS
      breach("this run must judge the wake and snapshot rules, and their probes are missing");
`endif
    end
  endtask

  // SAMPLES AT THE RISING EDGE
  // Levels just before edge n describe cycle n - 1.

  logic sample_rst_n;
  logic sample_scan_en;
  logic sample_tvalid;
  bit   sample_accept;
  bit   sample_accept_last;
  logic sample_m_valid;
  logic sample_ring_rst_n;
  logic sample_wake_rst;
  logic [TERMS-1:0] sample_terms;
  logic sample_awake;
  logic sample_close;
  logic sample_frames_reset;

  always @(posedge clk) begin
    sample_rst_n = rst_n;
    sample_scan_en = scan_en;
    sample_tvalid = s_axis_tvalid;
    sample_accept = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    sample_accept_last = sample_accept && s_axis_tlast === 1'b1;
    sample_m_valid = m_axis_tvalid;
    sample_ring_rst_n = ring_rst_n;
    sample_wake_rst = wake_rst;
    sample_terms = wake_terms;
    sample_awake = wake_awake;
    sample_close = count_close;
    sample_frames_reset = count_frames_reset;
  end

  // RING ACTIVITY
  // A ring packet moving in either direction, or the ring reset.

  longint unsigned ring_edges = 0;
  longint unsigned ring_last_busy = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_in_valid !== 1'b0 || ring_out_valid !== 1'b0 || ring_rst_n !== 1'b1) ring_last_busy = ring_edges;
  end

  // RUN STATE

  longint step = 0;                             // index of the last rising edge
  longint rules_from = NEVER;                   // first edge judged after the first reset
  longint unsigned edges_seen [MAX_GATES];
  bit edge_now [MAX_GATES];
  bit block_open = 1'b0;                        // an accepted beat since the last one with s_axis_tlast
  longint last_busy = 0;                        // last edge whose cycle had port or work activity
  longint unsigned ring_at_busy = 0;            // ring_clk edges seen at that edge
  bit awake_hold [HOLD_OFF];                    // wake or reset in the last HOLD_OFF cycles, newest first
  longint quiet_judged = 0;
  longint quiet_run = 0;
  longint wake_judged = 0;
  longint quiet_from = NEVER;                   // first edge of the ports' present quiet stretch
  longint settle_longest = 0;                   // edges from the start of the ports' quiet to the core gates' last edge
  longint settle_printed = -1;
  longint unsigned ring_busy_seen = 0;

  task automatic clear_state();
    block_open = 1'b0;
    for (int i = 0; i < HOLD_OFF; i++) awake_hold[i] = 1'b1;
  endtask

  // RULES

  task automatic judge(input longint n);
    bit core_edge [CORE_GATES];
    bit work_edge;
    bit tvalid;
    bit core_reset;
    bit wake;
    bit expected;
    bit awake_expected;
    bit quiet;
    bit ring_busy;

    for (int c = 0; c < CORE_GATES; c++) core_edge[c] = edge_now[core_gate[c]];
    tvalid = sample_tvalid === 1'b1;

    // tvalid: every core gate passes the edge after a cycle with s_axis_tvalid.
    for (int c = 0; c < CORE_GATES; c++) begin
      if (tvalid && !core_edge[c]) breach($sformatf("%s stopped at edge %0d after a cycle with s_axis_tvalid", CORE_GATE_PATHS[c], n));
      if (core_edge[c] != core_edge[0]) breach($sformatf("%s and %s differ at edge %0d", CORE_GATE_PATHS[c], CORE_GATE_PATHS[0], n));
    end

    // quiet: ports, ring and work-gated clocks quiet for the windows, no block open
    work_edge = 1'b0;
    for (int g = 0; g < gate_count; g++) if (work_gate[g] && edge_now[g]) work_edge = 1'b1;
    if (sample_accept) block_open = !sample_accept_last;
    ring_busy = ring_last_busy != ring_busy_seen;
    ring_busy_seen = ring_last_busy;
    if (tvalid || sample_m_valid !== 1'b0 || sample_rst_n !== 1'b1 || sample_ring_rst_n !== 1'b1 || work_edge || block_open || ring_busy) begin
      last_busy = n;
      ring_at_busy = ring_edges;
      quiet_from = NEVER;
    end else if (quiet_from == NEVER) begin
      quiet_from = n;
    end
    if (core_edge[0] && quiet_from != NEVER && n - quiet_from + 1 > settle_longest) settle_longest = n - quiet_from + 1;
    quiet = n - last_busy >= QUIET_CYCLES && ring_edges - ring_at_busy >= QUIET_RING_EDGES
            && ring_edges - ring_last_busy >= QUIET_RING_EDGES;
    if (quiet) begin
      for (int c = 0; c < CORE_GATES; c++) begin
        if (core_edge[c]) breach($sformatf("%s ran at edge %0d with the core quiet for %0d cycles", CORE_GATE_PATHS[c], n, n - last_busy));
      end
      if (edge_now[snapshot_gate]) breach($sformatf("snapshot gate ran at edge %0d with the core quiet for %0d cycles", n, n - last_busy));
      if (units) begin
        if (sample_awake !== 1'b0) breach($sformatf("awake is %b at edge %0d with the core quiet for %0d cycles", sample_awake, n, n - last_busy));
        for (int t = 0; t < TERMS; t++) begin
          if (sample_terms[t] !== 1'b0) breach($sformatf("wake term '%s' is %b at edge %0d with the core quiet for %0d cycles",
                                                         TERM_NAMES[t], sample_terms[t], n, n - last_busy));
        end
      end
      if (quiet_run == 0 && settle_longest != settle_printed) begin
        settle_printed = settle_longest;
        $display("core sleep: at edge %0d, %0d quiet edges judged so far; the core gates ran up to %0d edges after the ports went quiet",
                 n, quiet_judged, settle_longest);
      end
      quiet_judged++;
      quiet_run++;
    end else begin
      quiet_run = 0;
    end

    if (!units) return;

    // wake: awake from the unit's terms and the core reset, with the hold-off
    core_reset = sample_wake_rst === 1'b1;
    wake = 1'b0;
    for (int t = 0; t < TERMS; t++) begin
      if (sample_terms[t] === 1'b1) begin
        wake = 1'b1;
      end else if (sample_terms[t] !== 1'b0) begin
        breach($sformatf("wake term '%s' is %b at edge %0d", TERM_NAMES[t], sample_terms[t], n));
      end
    end
    if (sample_wake_rst !== 1'b0 && sample_wake_rst !== 1'b1) breach($sformatf("core reset is %b at edge %0d", sample_wake_rst, n));
    // Terms that the gated units raise hold only in cycles whose end the core
    // gates pass; the free-clock terms open them from the next cycle.
    if ((sample_terms & GATED_TERMS) != '0 && !core_edge[0]) begin
      breach($sformatf("core gates stopped at edge %0d after a cycle with gated-unit wake terms %b", n, sample_terms & GATED_TERMS));
    end
    awake_expected = 1'b0;
    for (int i = 0; i < HOLD_OFF; i++) awake_expected |= awake_hold[i];
    expected = awake_expected || tvalid || core_reset;
    if (sample_awake !== awake_expected) begin
      breach($sformatf("awake is %b in the cycle ending at edge %0d, and the hold-off gives %0b", sample_awake, n, awake_expected));
    end
    for (int c = 0; c < CORE_GATES; c++) begin
      if (core_edge[c] != expected) begin
        breach($sformatf("%s %s at edge %0d, where awake %0b, s_axis_tvalid %0b and the core reset %0b give %0b", CORE_GATE_PATHS[c],
                         core_edge[c] ? "ran" : "stopped", n, awake_expected, tvalid, core_reset, expected));
      end
    end
    for (int i = HOLD_OFF - 1; i > 0; i--) awake_hold[i] = awake_hold[i - 1];
    awake_hold[0] = wake || core_reset;
    wake_judged++;

    // snapshot: the gate passes the edge after a cycle with a close or a ring reset
    expected = sample_close === 1'b1 || sample_frames_reset === 1'b1;
    if (edge_now[snapshot_gate] != expected) begin
      breach($sformatf("snapshot gate %s at edge %0d, where close %b and ring reset %b", edge_now[snapshot_gate] ? "ran" : "stopped",
                       n, sample_close, sample_frames_reset));
    end
  endtask

  // STEP AT THE FALLING EDGE

  always @(negedge clk) begin
    step++;
    if (step == 1) begin
      if (!$value$plusargs("test=%s", test_name)) test_name = "default";
      find_probes();
    end
    if (found) begin
      for (int g = 0; g < gate_count; g++) begin
        edge_now[g] = gate_edges[g] != edges_seen[g];
        edges_seen[g] = gate_edges[g];
      end
      if (sample_rst_n === 1'b0) begin
        clear_state();
        rules_from = step + 1;
      end else if (step >= rules_from) begin
        judge(step);
        if (sample_scan_en !== 1'b0) breach($sformatf("scan_en is %b in a function run", sample_scan_en));
      end
    end
  end

  // Nothing is printed after the bench's last line, so the figures are printed
  // as they grow, and the final block speaks only of failures.
  final begin
    if (found && quiet_judged == 0) breach("no quiet edge was judged in this run, so it never showed the core asleep");
`ifdef FBC_TB_SLEEP_SUMMARY
    // Only the project's own targets, which read the bench's last line
    // themselves, ask for this line after it.
    $display("core sleep: summary: %0d edges judged by the wake rule, %0d quiet edges judged, core gates ran up to %0d edges after the ports went quiet",
             wake_judged, quiet_judged, settle_longest);
`endif
    if (breaches > 0) begin
      $display("core sleep: %0d edges judged by the wake rule, %0d quiet edges judged", wake_judged, quiet_judged);
      if (breaches < MAX_REPORTS) $error("core sleep rules broken %0d times", breaches);
    end
  end

endmodule
