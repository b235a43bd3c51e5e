// Palette engine: clusters a 32-pixel block into eight colours and hands on its record.
module fbc_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        load_valid,
  input  logic [4:0]  load_index,
  input  logic [23:0] load_pixel,
  input  logic [3:0]  load_slot,
  output logic        ready,
  output logic        active,
  output logic        result_valid,
  output logic        result_last,
  output logic [63:0] result_data
);

  localparam int OCCUPANCY_LIMIT = 160;
  localparam int TURNAROUND_LIMIT = 26;
  localparam logic [63:0] WORD_MASK = 64'h0000_0000_07ff_ffff;

  // LOAD

  logic        load_valid_q;
  logic [4:0]  load_index_q;
  logic [23:0] load_pixel_q;
  logic [3:0]  load_slot_q;
  logic        load_done;
  logic        loading;
  logic        loading_next;
  logic        load_half;
  logic        load_half_next;
  logic [23:0] seed [8];
  logic [3:0]  slot_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_index_q <= load_index;
      load_pixel_q <= load_pixel;
      load_slot_q <= load_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid_q && load_index_q[1:0] == 2'd0) begin
      seed[load_index_q[4:2]] <= load_pixel_q;
    end
    if (load_valid_q && load_index_q == 5'd0) begin
      slot_load <= load_slot_q;
    end
  end

  assign load_done = load_valid_q && load_index_q == 5'd31;
  assign load_half_next = load_half ^ load_done;
  assign loading_next = load_valid ? load_index != 5'd31 : loading;

  // BLOCK BOOKKEEPING

  logic [1:0] full;        // half holds a block that is not finished
  logic [1:0] full_next;
  logic       work_half;
  logic       busy;
  logic       busy_next;
  logic       start;
  logic       closing;
  logic [3:0] slot_work;

  assign start = !busy && full[work_half];
  assign busy_next = start || (busy && !closing);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      full_next[h] = (full[h] && !(closing && work_half == 1'(h))) || (load_done && load_half == 1'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      load_half <= 1'b0;
      work_half <= 1'b0;
      busy <= 1'b0;
      loading <= 1'b0;
      ready <= 1'b1;
      active <= 1'b0;
    end else begin
      full <= full_next;
      load_half <= load_half_next;
      work_half <= work_half ^ closing;
      busy <= busy_next;
      loading <= loading_next;
      ready <= !full_next[load_half_next];
      active <= load_valid || loading_next || full_next != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_work <= slot_load;
    end
  end

  // READ

  logic        reading;
  logic [4:0]  read_count;
  logic [1:0]  pass;       // 0 and 1 assign, 2 codes
  logic        read_begin;
  logic        divide_read;
  logic [63:0] read_data;

  assign read_begin = start || divide_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_count <= 5'd0;
      pass <= 2'd0;
    end else begin
      if (read_begin) begin
        reading <= 1'b1;
      end else if (read_count == 5'd31) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_count <= read_count + 5'd1;
      end
      if (start) begin
        pass <= 2'd0;
      end else if (divide_read) begin
        pass <= pass + 2'd1;
      end
    end
  end

  // PIPELINE TAGS

  logic valid_m;
  logic valid_p;
  logic valid_a;
  logic valid_s;
  logic code_m;
  logic code_p;
  logic code_a;
  logic code_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_m <= 1'b0;
      valid_p <= 1'b0;
      valid_a <= 1'b0;
      valid_s <= 1'b0;
      code_m <= 1'b0;
      code_p <= 1'b0;
      code_a <= 1'b0;
      code_s <= 1'b0;
    end else begin
      valid_m <= reading;
      valid_p <= valid_m;
      valid_a <= valid_p;
      valid_s <= valid_a;
      code_m <= pass == 2'd2;
      code_p <= code_m;
      code_a <= code_p;
      code_s <= code_a;
    end
  end

  // DISTANCE

  logic [26:0] word_p;
  logic [23:0] centroid [8];
  logic [9:0]  distance [8];
  logic [9:0]  distance_a [8];
  logic [23:0] pixel_a;
  logic [2:0]  stored_a;

  always_ff @(posedge clk) begin
    word_p <= read_data[26:0];
  end

  for (genvar j = 0; j < 8; j++) begin : g_distance
    fbc_engine_distance u_distance (
      .pixel    (word_p[23:0]),
      .centroid (centroid[j]),
      .distance (distance[j])
    );
  end

  always_ff @(posedge clk) begin
    distance_a <= distance;
    pixel_a <= word_p[23:0];
    stored_a <= word_p[26:24];
  end

  // ARGMIN

  logic       right_1 [4];
  logic [9:0] value_1 [4];
  logic [2:0] index_1 [4];
  logic       right_2 [2];
  logic [9:0] value_2 [2];
  logic [2:0] index_2 [2];
  logic       right_3;
  logic [2:0] winner;

  // A tie keeps the left, lower index.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      right_1[i] = distance_a[2*i+1] < distance_a[2*i];
      value_1[i] = right_1[i] ? distance_a[2*i+1] : distance_a[2*i];
      index_1[i] = {2'(i), right_1[i]};
    end
    for (int i = 0; i < 2; i++) begin
      right_2[i] = value_1[2*i+1] < value_1[2*i];
      value_2[i] = right_2[i] ? value_1[2*i+1] : value_1[2*i];
      index_2[i] = right_2[i] ? index_1[2*i+1] : index_1[2*i];
    end
    right_3 = value_2[1] < value_2[0];
    winner = right_3 ? index_2[1] : index_2[0];
  end

  logic [2:0]  index_s;
  logic [7:0]  select_s;   // one-hot cluster to accumulate, zero outside assignment passes
  logic [23:0] pixel_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_s <= 8'd0;
    end else if (valid_a && !code_a) begin
      select_s <= 8'd1 << winner;
    end else begin
      select_s <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    index_s <= winner;
    pixel_s <= pixel_a;
  end

  // RESIDUAL

  logic [23:0] code_centroid;
  logic [8:0]  residual [3];
  logic [7:0]  folded [3];
  logic [7:0]  magnitude_s;   // OR of the residuals, negative ones inverted
  logic        nonzero_s;
  logic [2:0]  code_index_s;

  always_comb begin
    code_centroid = centroid[stored_a];
    for (int ch = 0; ch < 3; ch++) begin
      residual[ch] = {1'b0, pixel_a[8*ch +: 8]} - {1'b0, code_centroid[8*ch +: 8]};
      folded[ch] = residual[ch][8] ? ~residual[ch][7:0] : residual[ch][7:0];
    end
  end

  always_ff @(posedge clk) begin
    magnitude_s <= folded[0] | folded[1] | folded[2];
    nonzero_s <= residual[0] != 9'd0 || residual[1] != 9'd0 || residual[2] != 9'd0;
    code_index_s <= stored_a;
  end

  // WRITE PORT

  logic [4:0]  finish_count;
  logic        accumulate;
  logic        coding;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  assign accumulate = valid_s && !code_s;
  assign coding = valid_s && code_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_count <= 5'd0;
    end else if (valid_s) begin
      finish_count <= finish_count + 5'd1;
    end
  end

  // Loads and write-backs never meet: the next block for this engine arrives after the
  // assignment passes have ended.
  assign write_enable = load_valid_q || accumulate;
  assign write_address = load_valid_q ? {load_half, load_index_q} : {work_half, finish_count};
  assign write_data = load_valid_q ? {40'd0, load_pixel_q} : {37'd0, index_s, pixel_s};

  fbc_sram_2p64x64 u_regfile (
    .clk           (clk),
    .read_enable   (reading),
    .read_address  ({work_half, read_count}),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (WORD_MASK)
  );

  // CLUSTER SUMS

  logic [12:0] sum [8][3];
  logic [5:0]  count [8];
  logic [12:0] picked [3];
  logic [12:0] total [3];
  logic        clear_sums;

  // The first pixel of a pass is in the argmin stage one cycle before it accumulates.
  assign clear_sums = valid_a && !valid_s && !code_a;

  // Only the index register, the select, the add and the write-back are in this cycle.
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      picked[ch] = 13'd0;
      for (int j = 0; j < 8; j++) begin
        picked[ch] = picked[ch] | ({13{select_s[j]}} & sum[j][ch]);
      end
      total[ch] = picked[ch] + 13'(pixel_s[8*ch +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int ch = 0; ch < 3; ch++) begin
        if (clear_sums) begin
          sum[j][ch] <= 13'd0;
        end else if (select_s[j]) begin
          sum[j][ch] <= total[ch];
        end
      end
      if (clear_sums) begin
        count[j] <= 6'd0;
      end else if (select_s[j]) begin
        count[j] <= count[j] + 6'd1;
      end
    end
  end

  // DIVIDE

  logic       dividing;
  logic [2:0] divide_phase;     // 0 loads a channel and writes the one before, 1 to 4 run
  logic [1:0] divide_channel;   // 0 R, 1 G, 2 B, 3 writes B only
  logic       divide_begin;
  logic       divide_load;
  logic       divide_run;
  logic       divide_write;
  logic [12:0] dividend [8];
  logic [7:0]  quotient [8];

  assign divide_begin = accumulate && finish_count == 5'd31;
  assign divide_load = dividing && divide_phase == 3'd0 && divide_channel != 2'd3;
  assign divide_run = dividing && divide_phase != 3'd0;
  assign divide_write = dividing && divide_phase == 3'd0 && divide_channel != 2'd0;

  // The next pass starts reading two cycles before B is written, so its first pixel reaches
  // the distance units just as the last centroid channel lands.
  assign divide_read = dividing && divide_channel == 2'd2 && divide_phase == 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
      divide_phase <= 3'd0;
      divide_channel <= 2'd0;
    end else if (divide_begin) begin
      dividing <= 1'b1;
      divide_phase <= 3'd0;
      divide_channel <= 2'd0;
    end else if (dividing) begin
      if (divide_channel == 2'd3) begin
        dividing <= 1'b0;
      end else if (divide_phase == 3'd4) begin
        divide_phase <= 3'd0;
        divide_channel <= divide_channel + 2'd1;
      end else begin
        divide_phase <= divide_phase + 3'd1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (divide_channel)
        2'd0: dividend[j] = sum[j][2];
        2'd1: dividend[j] = sum[j][1];
        default: dividend[j] = sum[j][0];
      endcase
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_divider
    fbc_engine_divider u_divider (
      .clk      (clk),
      .load     (divide_load),
      .run      (divide_run),
      .sum      (dividend[j]),
      .count    (count[j]),
      .quotient (quotient[j])
    );
  end

  // CENTROIDS

  // An empty cluster keeps its centroid.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (start) begin
        centroid[j] <= seed[j];
      end else if (divide_write && count[j] != 6'd0) begin
        case (divide_channel)
          2'd1: centroid[j][23:16] <= quotient[j];
          2'd2: centroid[j][15:8] <= quotient[j];
          default: centroid[j][7:0] <= quotient[j];
        endcase
      end
    end
  end

  // CODING

  logic [7:0]  magnitude;
  logic        nonzero;
  logic [95:0] index_map;
  logic        clear_code;
  logic [3:0]  width;

  assign clear_code = valid_a && !valid_s && code_a;

  always_ff @(posedge clk) begin
    if (clear_code) begin
      magnitude <= 8'd0;
      nonzero <= 1'b0;
    end else if (coding) begin
      magnitude <= magnitude | magnitude_s;
      nonzero <= nonzero || nonzero_s;
    end
    if (coding) begin
      index_map <= {code_index_s, index_map[95:3]};
    end
  end

  // A residual needs the bit length of its folded value plus a sign bit, and zero needs none.
  always_comb begin
    width = 4'd1;
    for (int b = 0; b < 8; b++) begin
      if (magnitude[b]) begin
        width = 4'(b + 2);
      end
    end
    if (!nonzero) begin
      width = 4'd0;
    end
  end

  // RECORD

  logic         recording;
  logic [2:0]   beat;
  logic         record_begin;
  logic [191:0] palette;
  logic [63:0]  beat_data;

  assign record_begin = coding && finish_count == 5'd31;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      palette[24*j +: 24] = centroid[j];
    end
    case (beat)
      3'd0: beat_data = palette[63:0];
      3'd1: beat_data = palette[127:64];
      3'd2: beat_data = palette[191:128];
      3'd3: beat_data = index_map[63:0];
      default: beat_data = {24'd0, slot_work, width, index_map[95:64]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recording <= 1'b0;
      beat <= 3'd0;
      closing <= 1'b0;
    end else begin
      if (record_begin) begin
        recording <= 1'b1;
        beat <= 3'd0;
      end else if (recording) begin
        beat <= beat + 3'd1;
        if (beat == 3'd4) begin
          recording <= 1'b0;
        end
      end
      closing <= recording && beat == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_data <= 64'd0;
    end else begin
      result_valid <= recording;
      result_last <= recording && beat == 3'd4;
      result_data <= recording ? beat_data : 64'd0;
    end
  end

  // ASSERTIONS

  logic [7:0] occupancy;   // cycles since the first read of the block
  logic [4:0] quiet;       // cycles since the last accumulate
  bit         reset_seen = 1'b0;

  // The budgets are checked only after a reset has acted, because a random start state breaks them.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      occupancy <= 8'd0;
    end else if (busy && occupancy != 8'hff) begin
      occupancy <= occupancy + 8'd1;
    end
    if (rst || start || valid_s) begin
      quiet <= 5'd0;
    end else if (quiet != 5'h1f) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(load_valid_q && accumulate));
      assert (!(load_valid_q && full[load_half]));
      assert (!(load_done && busy));
      if (result_last) begin
        assert (occupancy < 8'(OCCUPANCY_LIMIT));
      end
      if (valid_s && finish_count == 5'd0) begin
        assert (quiet < 5'(TURNAROUND_LIMIT));
      end
    end
  end

endmodule
