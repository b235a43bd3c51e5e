// PROBES
// The checker reads no design signal by its path. Probes bound to the kit's
// gate cells and to the store macro report to it under their instance names,
// which are the same in the RTL and in both netlists.

package fbc_tb_gate_probes;

  localparam int MAX_GATES = 64;
  localparam int MAX_STORES = 4;

  int gate_count = 0;
  string gate_name [MAX_GATES];
  logic gate_enable [MAX_GATES];
  logic gate_test [MAX_GATES];
  longint unsigned gate_edges [MAX_GATES];

  int store_count = 0;
  string store_name [MAX_STORES];
  logic store_enable [MAX_STORES];
  logic store_write [MAX_STORES];
  logic [5:0] store_address [MAX_STORES];

  function automatic int add_gate(input string name);
    if (gate_count == MAX_GATES) return -1;
    gate_name[gate_count] = name;
    gate_edges[gate_count] = 0;
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic int add_store(input string name);
    if (store_count == MAX_STORES) return -1;
    store_name[store_count] = name;
    store_count++;
    return store_count - 1;
  endfunction

endpackage

module fbc_tb_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  int id = -1;

  initial begin
    id = fbc_tb_gate_probes::add_gate($sformatf("%m"));
    if (id >= 0) begin
      fbc_tb_gate_probes::gate_enable[id] = ENA;
      fbc_tb_gate_probes::gate_test[id] = SE;
    end
  end

  always @(ENA, SE) begin
    if (id >= 0) begin
      fbc_tb_gate_probes::gate_enable[id] = ENA;
      fbc_tb_gate_probes::gate_test[id] = SE;
    end
  end

  always @(posedge GCLK) begin
    if (id >= 0) fbc_tb_gate_probes::gate_edges[id]++;
  end

endmodule

module fbc_tb_store_probe (
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  int id = -1;

  initial begin
    id = fbc_tb_gate_probes::add_store($sformatf("%m"));
  end

  always @(ce_in, we_in, addr_in, id) begin
    if (id >= 0) begin
      fbc_tb_gate_probes::store_enable[id] = ce_in;
      fbc_tb_gate_probes::store_write[id] = we_in;
      fbc_tb_gate_probes::store_address[id] = addr_in;
    end
  end

endmodule

// The layout resizes gates and changes their threshold voltage, so every gate
// cell of the kit gets a probe. A bind to a cell that the design does not use
// binds nothing.
`define FBC_TB_GATE_PROBES(size) \
  bind ICG``size``_ASAP7_75t_L fbc_tb_gate_probe gate_probe (.*); \
  bind ICG``size``_ASAP7_75t_R fbc_tb_gate_probe gate_probe (.*); \
  bind ICG``size``_ASAP7_75t_SL fbc_tb_gate_probe gate_probe (.*);

`FBC_TB_GATE_PROBES(x1)
`FBC_TB_GATE_PROBES(x2)
`FBC_TB_GATE_PROBES(x2p67DC)
`FBC_TB_GATE_PROBES(x3)
`FBC_TB_GATE_PROBES(x4)
`FBC_TB_GATE_PROBES(x4DC)
`FBC_TB_GATE_PROBES(x5)
`FBC_TB_GATE_PROBES(x5p33DC)
`FBC_TB_GATE_PROBES(x6p67DC)
`FBC_TB_GATE_PROBES(x8DC)

bind fakeram7_64x256 fbc_tb_store_probe store_probe (.*);

// CHECKER

module fbc_tb_gates (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tlast
);

  import fbc_tb_gate_probes::*;

  localparam int MAX_ENGINES = 8;
  localparam int IDLE_CYCLES = 2000;
  localparam int MAX_REPORTS = 10;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    longint first;
    longint last;                                // NEVER while still open
  } window_t;

  string test_name = "";
  int breaches = 0;

  // GATES BY NAME

  int engine_count = 0;
  int engine_gate [MAX_ENGINES];
  int dpcm_gate = -1;
  int packer_gate = -1;
  int buffer_gate = -1;
  int raw_macro_gate = -1;
  int assembly_gate = -1;
  int candidate_macro_gate = -1;
  int raw_store = -1;
  int candidate_store = -1;
  int root_gates [$];
  bit found = 1'b0;

  // Path below the design's top, without the probe's own name.
  function automatic string design_path(input string name);
    int start;
    int stop;
    start = 0;
    stop = name.len();
    for (int i = 0; i + 4 < name.len(); i++) begin
      if (name.substr(i, i + 4) == ".dut.") start = i + 5;
    end
    for (int i = name.len() - 1; i > start; i--) begin
      if (name[i] == ".") begin
        stop = i;
        break;
      end
    end
    return name.substr(start, stop - 1);
  endfunction

  task automatic breach(input string message);
    breaches++;
    if (breaches <= MAX_REPORTS) $display("BENCH FAIL %s at %0.3f ns: clock gates: %s", test_name, $realtime, message);
    if (breaches == MAX_REPORTS) $error("clock gate rules broken %0d times", breaches);
  endtask

  task automatic find_probes();
    string path;
    int engine;
    for (int e = 0; e < MAX_ENGINES; e++) engine_gate[e] = -1;
    for (int g = 0; g < gate_count; g++) begin
      path = design_path(gate_name[g]);
      if ($sscanf(path, "g_engine[%d].u_gate.u_icg", engine) == 1 && path == $sformatf("g_engine[%0d].u_gate.u_icg", engine)) begin
        if (engine >= 0 && engine < MAX_ENGINES) engine_gate[engine] = g;
      end else if (path == "u_dpcm_gate.u_icg") begin
        dpcm_gate = g;
      end else if (path == "u_packer_gate.u_icg") begin
        packer_gate = g;
      end else if (path == "u_raw_store.u_buffer_gate.u_icg") begin
        buffer_gate = g;
      end else if (path == "u_raw_store.u_sram.u_gate.u_icg") begin
        raw_macro_gate = g;
      end else if (path == "u_candidates.u_assembly_gate.u_icg") begin
        assembly_gate = g;
      end else if (path == "u_candidates.u_sram.u_gate.u_icg") begin
        candidate_macro_gate = g;
      end
    end
    for (int s = 0; s < store_count; s++) begin
      path = design_path(store_name[s]);
      if (path == "u_raw_store.u_sram.u_macro") raw_store = s;
      if (path == "u_candidates.u_sram.u_macro") candidate_store = s;
    end

    while (engine_count < MAX_ENGINES && engine_gate[engine_count] >= 0) engine_count++;
    for (int e = 0; e < engine_count; e++) root_gates.push_back(engine_gate[e]);
    root_gates.push_back(dpcm_gate);
    root_gates.push_back(packer_gate);
    root_gates.push_back(buffer_gate);
    root_gates.push_back(raw_macro_gate);
    root_gates.push_back(assembly_gate);
    root_gates.push_back(candidate_macro_gate);

    found = engine_count >= 5 && dpcm_gate >= 0 && packer_gate >= 0 && buffer_gate >= 0 && raw_macro_gate >= 0
            && assembly_gate >= 0 && candidate_macro_gate >= 0 && raw_store >= 0 && candidate_store >= 0;
    if (!found) begin
      breach($sformatf("found %0d engine gates, %0d other gates and %0d stores, not the design's root gates and two stores",
                       engine_count, gate_count - engine_count, store_count));
    end else begin
      $display("clock gates: checking %0d engine gates, the DPCM and packer gates and the stores' four gates", engine_count);
    end
  endtask

  // SAMPLES AT THE RISING EDGE
  // Levels just before edge n describe cycle n - 1: a transfer at edge n, a
  // gate enable that lets edge n through, a store access taken at edge n.

  logic sample_rst_n;
  logic sample_scan_en;
  bit   sample_accept;
  bit   sample_word_last;
  bit   sample_transfer_last;
  bit   sample_output_valid;
  logic sample_enable [MAX_GATES];
  logic sample_test [MAX_GATES];
  logic sample_store_enable [MAX_STORES];
  logic sample_store_write [MAX_STORES];
  logic [5:0] sample_store_address [MAX_STORES];

  always @(posedge clk) begin
    sample_rst_n = rst_n;
    sample_scan_en = scan_en;
    sample_accept = s_axis_tvalid && s_axis_tready;
    sample_output_valid = m_axis_tvalid === 1'b1;
    sample_word_last = m_axis_tvalid && m_axis_tlast;
    sample_transfer_last = m_axis_tvalid && m_axis_tready && m_axis_tlast;
    for (int g = 0; g < gate_count; g++) begin
      sample_enable[g] = gate_enable[g];
      sample_test[g] = gate_test[g];
    end
    for (int s = 0; s < store_count; s++) begin
      sample_store_enable[s] = store_enable[s];
      sample_store_write[s] = store_write[s];
      sample_store_address[s] = store_address[s];
    end
  end

  // RUN STATE

  longint step = 0;                              // index of the last rising edge
  longint rules_from = NEVER;                    // first edge after a reset that the rules cover
  longint unsigned edges_seen [MAX_GATES];
  bit edge_at [MAX_GATES][4];                    // edges of the last four steps, by step mod 4

  int position = 0;                              // index of the next pixel on the bus within its block
  longint blocks_begun = 0;
  longint records = 0;
  longint blocks_out = 0;
  bit last_word_seen = 1'b0;
  bit accept_at [4];                             // accepted beats of the last four steps, by step mod 4
  longint dpcm_last = -NEVER;                    // last edge that the DPCM coder may take after its block
  window_t engine_windows [MAX_ENGINES][$];
  window_t packer_windows [$];
  longint packer_first = 0;                      // block number of packer_windows[0]
  bit record_now = 1'b0;
  int assembly_run = 0;
  longint idle_run = 0;
  longint idle_longest = 0;

  function automatic bit in_windows(input window_t windows [$], input longint edge_index);
    foreach (windows[i]) begin
      if (windows[i].first <= edge_index && edge_index <= windows[i].last) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_state();
    position = 0;
    blocks_begun = 0;
    records = 0;
    blocks_out = 0;
    last_word_seen = 1'b0;
    for (int i = 0; i < 4; i++) accept_at[i] = 1'b0;
    dpcm_last = -NEVER;
    for (int e = 0; e < MAX_ENGINES; e++) engine_windows[e].delete();
    packer_windows.delete();
    packer_first = 0;
    assembly_run = 0;
    idle_run = 0;
  endtask

  // BLOCKS AND RECORDS

  task automatic follow_design(input longint n);
    bit pixel;
    bit row_write;
    bit palette_write;
    int engine;
    int index;

    // pixel bus, which the row buffer's gate enable follows exactly
    pixel = sample_enable[buffer_gate] === 1'b1;
    row_write = sample_store_enable[raw_store] === 1'b1 && sample_store_write[raw_store] === 1'b1;
    if (row_write != (pixel && position % 8 == 7)) begin
      breach($sformatf("raw row write %0b with pixel %0b at position %0d of block %0d", row_write, pixel, position, blocks_begun));
    end else if (row_write && sample_store_address[raw_store][1:0] != 2'(position / 8)) begin
      breach($sformatf("raw row %0d written at position %0d", sample_store_address[raw_store][1:0], position));
    end
    if (pixel) begin
      if (position == 0) begin
        engine = int'(blocks_begun % engine_count);
        engine_windows[engine].push_back('{first: n - 2, last: NEVER});
        blocks_begun++;
      end
      position++;
      if (position == 32) begin
        position = 0;
        dpcm_last = n + 5;
      end
    end

    // record handed on: the candidate store writes its palette row
    palette_write = sample_store_enable[candidate_store] === 1'b1 && sample_store_write[candidate_store] === 1'b1
                    && sample_store_address[candidate_store][0] == 1'b0;
    record_now = palette_write;
    if (palette_write) begin
      engine = int'(records % engine_count);
      index = -1;
      foreach (engine_windows[engine][i]) begin
        if (engine_windows[engine][i].last == NEVER) begin
          index = i;
          break;
        end
      end
      if (index < 0) breach($sformatf("record %0d from engine %0d, which holds no block", records, engine));
      else engine_windows[engine][index].last = n;
      packer_windows.push_back('{first: n + 4, last: NEVER});
      records++;
    end

    // The packer's last edge is the one at which the output stage takes the
    // block's last word. The bench sees that word on m_axis at the same edge,
    // or later while m_axis_tready holds the skid buffer full.
    if (sample_word_last && !last_word_seen) begin
      index = int'(blocks_out - packer_first);
      if (index >= packer_windows.size()) breach($sformatf("block %0d left before its record", blocks_out));
      else packer_windows[index].last = n - 1;
      last_word_seen = 1'b1;
    end
    if (sample_transfer_last) begin
      blocks_out++;
      last_word_seen = 1'b0;
    end
    accept_at[n % 4] = sample_accept;
  endtask

  // RULES

  // Engines, DPCM coder and packer are judged two edges late, because their
  // gates open two edges before the pixel that the rule keys on.
  task automatic judge_late(input longint m);
    bit clock_edge;
    bit allowed;
    bit required;

    for (int e = 0; e < engine_count; e++) begin
      clock_edge = edge_at[engine_gate[e]][m % 4];
      allowed = in_windows(engine_windows[e], m);
      if (clock_edge && !allowed) breach($sformatf("engine %0d clock ran at edge %0d with no block in hand", e, m));
      if (!clock_edge && allowed) breach($sformatf("engine %0d clock stopped at edge %0d with a block in hand", e, m));
      while (engine_windows[e].size() > 0 && engine_windows[e][0].last < m) void'(engine_windows[e].pop_front());
    end

    clock_edge = edge_at[dpcm_gate][m % 4];
    allowed = position != 0 || m <= dpcm_last;
    if (clock_edge && !allowed) breach($sformatf("DPCM clock ran at edge %0d, more than 6 edges after its last pixel", m));
    if (!clock_edge && allowed) breach($sformatf("DPCM clock stopped at edge %0d while a block was coded", m));

    clock_edge = edge_at[packer_gate][m % 4];
    allowed = in_windows(packer_windows, m);
    required = 1'b0;
    foreach (packer_windows[i]) begin
      if (packer_windows[i].first <= m && m <= packer_windows[i].first + 4) required = 1'b1;
    end
    if (clock_edge && !allowed) breach($sformatf("packer clock ran at edge %0d with no job", m));
    if (!clock_edge && required) breach($sformatf("packer clock stopped at edge %0d after a record", m));
    while (packer_windows.size() > 0 && packer_windows[0].last < m) begin
      void'(packer_windows.pop_front());
      packer_first++;
    end
  endtask

  task automatic judge_now(input longint n);
    bit clock_edge;
    bit access;
    bit idle;

    clock_edge = edge_at[buffer_gate][n % 4];
    if (clock_edge != (sample_enable[buffer_gate] === 1'b1)) breach($sformatf("row buffer clock %0b without a pixel at edge %0d", clock_edge, n));

    access = sample_store_enable[raw_store] === 1'b1;
    clock_edge = edge_at[raw_macro_gate][n % 4];
    if (clock_edge != access) breach($sformatf("raw store macro clock %0b with chip enable %0b at edge %0d", clock_edge, access, n));

    access = sample_store_enable[candidate_store] === 1'b1;
    clock_edge = edge_at[candidate_macro_gate][n % 4];
    if (clock_edge != access) breach($sformatf("candidate store macro clock %0b with chip enable %0b at edge %0d", clock_edge, access, n));

    // Assembly takes the five beats of each record, the last at the palette write.
    clock_edge = edge_at[assembly_gate][n % 4];
    if (clock_edge) assembly_run++;
    if (record_now) begin
      if (assembly_run != 5) breach($sformatf("record assembled in %0d edges, not 5, up to edge %0d", assembly_run, n));
      assembly_run = 0;
    end else if (assembly_run > 5 || (!clock_edge && assembly_run != 0)) begin
      breach($sformatf("assembly clock ran %0d edges without a record, up to edge %0d", assembly_run, n));
      assembly_run = 0;
    end

    foreach (root_gates[i]) begin
      if (sample_test[root_gates[i]] !== 1'b0) begin
        breach($sformatf("test enable of %s is %b in a function run", design_path(gate_name[root_gates[i]]), sample_test[root_gates[i]]));
      end
    end

    // Every block out and no beat taken: every root-gated clock is stopped. A
    // beat may restart them from the second edge after it, and it reaches the
    // pixel bus two edges after that.
    idle = position == 0 && blocks_out == blocks_begun && !sample_output_valid && !accept_at[(n - 2) % 4] && !accept_at[(n - 3) % 4];
    if (idle) begin
      foreach (root_gates[i]) begin
        if (edge_at[root_gates[i]][n % 4]) begin
          breach($sformatf("%s clock ran at edge %0d while the block was idle", design_path(gate_name[root_gates[i]]), n));
        end
      end
      idle_run++;
      if (idle_run > idle_longest) idle_longest = idle_run;
      if (idle_run == IDLE_CYCLES) $display("clock gates: %0d idle edges with every root-gated clock stopped", IDLE_CYCLES);
    end else begin
      idle_run = 0;
    end
  endtask

  // STEP AT THE FALLING EDGE

  always @(negedge clk) begin
    step++;
    if (step == 1) begin
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      find_probes();
    end
    if (found) begin
      for (int g = 0; g < gate_count; g++) begin
        edge_at[g][step % 4] = gate_edges[g] != edges_seen[g];
        edges_seen[g] = gate_edges[g];
      end

      // The gates open for the synchronized reset, which ends at the second
      // edge after the pin is released.
      if (sample_rst_n === 1'b0) begin
        clear_state();
        rules_from = step + 3;
      end else if (sample_rst_n === 1'b1 && rules_from != NEVER) begin
        follow_design(step);
        if (step - 2 >= rules_from) judge_late(step - 2);
        if (step >= rules_from) judge_now(step);
        if (sample_scan_en !== 1'b0) breach($sformatf("scan_en is %b in a function run", sample_scan_en));
      end
    end
  end

  final begin
    if (found && test_name == "workload" && idle_longest < IDLE_CYCLES) begin
      breach($sformatf("the workload's longest idle stretch is %0d edges, not the %0d that the rule is held over", idle_longest, IDLE_CYCLES));
    end
    if (breaches > 0 && breaches < MAX_REPORTS) $error("clock gate rules broken %0d times", breaches);
  end

`ifdef FBC_TB_GATE_FAULT
  // Bad input for the checker itself: one gate enable held high.
  initial force `FBC_TB_GATE_FAULT = 1'b1;
`endif

endmodule
