// Unit testbench of the palette engine: five engines on one pixel stream, records against the reference.
module fbc_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 5;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_DIVISIONS = 140000;
  localparam int LATENCY = 140;          // pixel 31 on the load port to beat 0
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_CYCLE = 8;

  // SETTINGS

  string test_name;
  string cases;
  int    seed;
  int    block_count;
  real   period_ns;
  int    errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "cadence";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/engine/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8417;
    end
  end

  // CLOCK

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ENGINES

  logic [ENGINES-1:0] wake;
  logic [ENGINES-1:0] gate_enable;
  logic [ENGINES-1:0] engine_clk;
  logic [ENGINES-1:0] ready;
  logic [ENGINES-1:0] active;
  logic [ENGINES-1:0] result_valid;
  logic [ENGINES-1:0] result_last;
  logic [63:0]        result_data [ENGINES];
  logic               pixel_valid;
  int                 pixel_engine;
  logic [4:0]         pixel_index;
  logic [23:0]        pixel_data;
  logic [3:0]         pixel_slot;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // Latch-based gate as in the top: the enable is taken while the clock is low.
    always_latch begin
      if (!clk) begin
        gate_enable[e] = wake[e] || active[e] || rst;
      end
    end

    assign engine_clk[e] = clk && gate_enable[e];

    fbc_engine u_engine (
      .clk          (engine_clk[e]),
      .rst          (rst),
      .load_valid   (pixel_valid && pixel_engine == e),
      .load_index   (pixel_index),
      .load_pixel   (pixel_data),
      .load_slot    (pixel_slot),
      .ready        (ready[e]),
      .active       (active[e]),
      .result_valid (result_valid[e]),
      .result_last  (result_last[e]),
      .result_data  (result_data[e])
    );
  end

  // DIVIDER

  logic        divide_load;
  logic        divide_run;
  logic [12:0] divide_sum;
  logic [5:0]  divide_count;
  logic [7:0]  divide_quotient;

  fbc_engine_divider u_divider (
    .clk      (clk),
    .load     (divide_load),
    .run      (divide_run),
    .sum      (divide_sum),
    .count    (divide_count),
    .quotient (divide_quotient)
  );

  // CASES

  logic [23:0]  pixels [MAX_BLOCKS*32];
  logic [319:0] expected [MAX_BLOCKS];
  logic [26:0]  divisions [MAX_DIVISIONS];

  int block_engine [MAX_BLOCKS];
  int pixel_cycle [MAX_BLOCKS][32];
  int wake_cycle [MAX_BLOCKS];
  int reset_cycle;
  int reset_block;
  string reset_place;
  int last_cycle;

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  task automatic read_cases();
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      expected[b] = '1;
    end
    $readmemh({cases, "/pixels.hex"}, pixels);
    $readmemh({cases, "/records.hex"}, expected);
    block_count = 0;
    while (block_count < MAX_BLOCKS && expected[block_count][319:296] == 24'd0) begin
      block_count++;
    end
    if (block_count == 0) begin
      $error("no cases in %s", cases);
    end
  endtask

  // Pixel and wake cycles of every block. Stalls come between pixels and between blocks. A reset
  // lands in the middle of a record, of processing or of a load, and the blocks after it start
  // again from engine 0, as the input stage does.
  task automatic schedule(input int first, input int cycle_from, input bit stalls);
    int t;
    int gap;
    t = cycle_from;
    for (int b = first; b < block_count; b++) begin
      if (stalls && b != first && pick(0, 1) == 1) begin
        gap = pick(0, 40);
        t += gap;
      end
      block_engine[b] = (b - first) % ENGINES;
      wake_cycle[b] = t - 2 - (stalls ? pick(0, 3) : 0);
      for (int p = 0; p < 32; p++) begin
        pixel_cycle[b][p] = t;
        t += 1;
        if (stalls && pick(0, 3) == 0) begin
          t += pick(1, 6);
        end
      end
    end
    last_cycle = t + LATENCY + 40;
  endtask

  task automatic plan(input bit stalls, input bit with_reset);
    int middle;
    schedule(0, FIRST_CYCLE + 2, stalls);
    reset_cycle = -1;
    reset_block = block_count;
    if (with_reset) begin
      middle = block_count / 2;
      case (pick(0, 2))
        0: begin
          reset_cycle = pixel_cycle[middle][31] + LATENCY + pick(0, 4);
          reset_place = "record";
        end
        1: begin
          reset_cycle = pixel_cycle[middle][31] + pick(1, LATENCY - 1);
          reset_place = "processing";
        end
        default: begin
          reset_cycle = pixel_cycle[middle][pick(1, 31)];
          reset_place = "load";
        end
      endcase
      reset_block = middle;
      while (reset_block < block_count && pixel_cycle[reset_block][0] < reset_cycle) begin
        reset_block++;
      end
      schedule(reset_block, reset_cycle + RESET_CYCLES + 2, stalls);
    end
  endtask

  // DRIVER AND CHECKER

  int           cycle;
  int           next_block;
  int           next_pixel;
  int           next_record;
  int           beats;
  int           first_beat_cycle;
  logic [319:0] record;
  int           records_checked;
  int           records_dropped;

  task automatic drive();
    pixel_valid = 1'b0;
    pixel_engine = 0;
    pixel_index = 5'd0;
    pixel_data = 24'd0;
    pixel_slot = 4'd0;
    if (next_block < block_count && pixel_cycle[next_block][next_pixel] == cycle) begin
      if (next_pixel == 0 && !ready[block_engine[next_block]]) begin
        $error("engine %0d not ready for block %0d", block_engine[next_block], next_block);
        errors++;
      end
      pixel_valid = 1'b1;
      pixel_engine = block_engine[next_block];
      pixel_index = 5'(next_pixel);
      pixel_data = pixels[next_block * 32 + next_pixel];
      pixel_slot = next_pixel == 0 ? expected[next_block][295:292] : 4'd0;
      if (next_pixel == 31) begin
        next_pixel = 0;
        next_block++;
      end else begin
        next_pixel++;
      end
    end
    wake = '0;
    for (int b = next_block - 2; b <= next_block + 2; b++) begin
      if (b >= 0 && b < block_count && wake_cycle[b] <= cycle && cycle <= pixel_cycle[b][31]) begin
        wake[block_engine[b]] = 1'b1;
      end
    end
  endtask

  // An engine is active from the cycle after its pixel 0 to the last beat of its record.
  function automatic bit active_expected(int engine);
    int last_beat;
    for (int b = next_block - 12; b <= next_block; b++) begin
      if (b >= 0 && b < block_count && block_engine[b] == engine) begin
        last_beat = pixel_cycle[b][31] + LATENCY + 4;
        if (b < reset_block && reset_cycle >= 0 && last_beat > reset_cycle) begin
          last_beat = reset_cycle;
        end
        if (pixel_cycle[b][0] < cycle && cycle <= last_beat) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic check();
    int holders;
    logic [63:0] bus;
    logic last;
    holders = 0;
    bus = 64'd0;
    last = 1'b0;
    if ($isunknown({ready, active, result_valid, result_last})) begin
      $error("unknown control output at cycle %0d", cycle);
      errors++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (active[e] != active_expected(e)) begin
        $error("engine %0d active %0b at cycle %0d", e, active[e], cycle);
        errors++;
      end
      if (result_valid[e]) begin
        holders++;
      end else if (result_data[e] !== 64'd0 || result_last[e] !== 1'b0) begin
        $error("engine %0d drives its bus while idle", e);
        errors++;
      end
      bus = bus | result_data[e];
      last = last || result_last[e];
    end
    if (holders > 1) begin
      $error("records overlap at cycle %0d", cycle);
      errors++;
    end
    if (holders == 0) begin
      if (beats != 0) begin
        $error("record of block %0d stops after %0d beats", next_record, beats);
        errors++;
        beats = 0;
      end
      return;
    end
    if (next_record >= block_count) begin
      $error("record with no block at cycle %0d", cycle);
      errors++;
      return;
    end
    if (!result_valid[block_engine[next_record]]) begin
      $error("record of block %0d from the wrong engine", next_record);
      errors++;
    end
    if (beats == 0) begin
      first_beat_cycle = cycle;
    end
    record[64*beats +: 64] = bus;
    beats++;
    if (last != (beats == 5)) begin
      $error("last on beat %0d of block %0d", beats - 1, next_record);
      errors++;
    end
    if (beats == 5) begin
      if (record !== expected[next_record]) begin
        $error("block %0d record %h, expected %h", next_record, record, expected[next_record]);
        errors++;
      end
      if (first_beat_cycle - pixel_cycle[next_record][31] != LATENCY) begin
        $error("block %0d latency %0d", next_record, first_beat_cycle - pixel_cycle[next_record][31]);
        errors++;
      end
      records_checked++;
      next_record++;
      beats = 0;
    end
  endtask

  task automatic run_blocks(input bit stalls, input bit with_reset);
    read_cases();
    plan(stalls, with_reset);
    next_block = 0;
    next_pixel = 0;
    next_record = 0;
    beats = 0;
    records_checked = 0;
    records_dropped = 0;
    for (cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      if (cycle == FIRST_CYCLE) begin
        rst = 1'b0;
      end
      if (cycle == reset_cycle) begin
        rst = 1'b1;
        beats = 0;
        records_dropped = reset_block - next_record;
        next_record = reset_block;
        next_block = reset_block;
        next_pixel = 0;
      end
      if (reset_cycle >= 0 && cycle == reset_cycle + RESET_CYCLES) begin
        rst = 1'b0;
        if (ready !== '1 || active !== '0 || result_valid !== '0) begin
          $error("engines not idle after reset");
          errors++;
        end
      end
      if (!rst) begin
        check();
      end
      drive();
    end
    if (next_record != block_count) begin
      $error("%0d of %0d records arrived", next_record, block_count);
      errors++;
    end
    if (active !== '0 || ready !== '1) begin
      $error("engines not idle at the end");
      errors++;
    end
    $display("blocks %0d, records checked %0d, latency %0d", block_count, records_checked, LATENCY);
    if (reset_cycle >= 0) begin
      $display("reset during the %s at cycle %0d, records dropped %0d", reset_place, reset_cycle, records_dropped);
    end
  endtask

  // Every (sum, count) that a cluster can reach.
  task automatic run_divisions();
    int total;
    for (int i = 0; i < MAX_DIVISIONS; i++) begin
      divisions[i] = '1;
    end
    $readmemh({cases, "/divisions.hex"}, divisions);
    total = 0;
    divide_load = 1'b0;
    divide_run = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst = 1'b0;
    while (total < MAX_DIVISIONS && divisions[total] != '1) begin
      @(negedge clk);
      divide_load = 1'b1;
      divide_run = 1'b0;
      divide_sum = divisions[total][26:14];
      divide_count = divisions[total][13:8];
      @(negedge clk);
      divide_load = 1'b0;
      divide_run = 1'b1;
      repeat (4) begin
        @(negedge clk);
      end
      divide_run = 1'b0;
      if (divide_quotient != divisions[total][7:0]) begin
        $error("sum %0d count %0d gives %0d, expected %0d", divide_sum, divide_count,
               divide_quotient, divisions[total][7:0]);
        errors++;
      end
      total++;
    end
    if (total != 134672) begin
      $error("%0d divisions read", total);
      errors++;
    end
    $display("divisions checked %0d", total);
  endtask

  // MAIN

  initial begin
    errors = 0;
    wake = '0;
    pixel_valid = 1'b0;
    pixel_engine = 0;
    pixel_index = 5'd0;
    pixel_data = 24'd0;
    pixel_slot = 4'd0;
    divide_load = 1'b0;
    divide_run = 1'b0;
    divide_sum = 13'd0;
    divide_count = 6'd0;
    #0;
    random_state = 32'h9e37_79b9 ^ seed;
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "cadence": run_blocks(1'b0, 1'b0);
      "stalls": run_blocks(1'b1, 1'b0);
      "reset": run_blocks(1'b1, 1'b1);
      "divider": run_divisions();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
