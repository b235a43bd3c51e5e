// Packer that rebuilds the winning payload from the raw block and sends it as 64-bit words.
module fbc_packer (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,            // flop, raised only after job_valid has been seen on a clock edge
  input  logic [3:0]   job_slot,
  input  logic [1:0]   job_mode,
  input  logic [4:0]   job_length,
  input  logic         job_sof,
  input  logic         job_eof,
  input  logic [11:0]  job_widths,

  output logic         raw_read_valid,
  output logic [5:0]   raw_read_address,     // {slot, row}
  input  logic         raw_read_ready,
  input  logic         raw_read_data_valid,  // any fixed latency, reads return in order
  input  logic [191:0] raw_read_data,

  output logic         cand_read_valid,
  output logic [5:0]   cand_read_address,    // {0, slot, row}
  input  logic         cand_read_ready,
  input  logic         cand_read_data_valid,
  input  logic [255:0] cand_read_data,       // must hold until the next read, the palette row is used in place

  output logic         word_valid,
  input  logic         word_ready,
  output logic [63:0]  word_data,
  output logic         word_last,
  output logic [7:0]   word_user,            // {sof, length, mode}
  output logic         word_eof,
  output logic         slot_free_valid,
  output logic [3:0]   slot_free_id,
  output logic         active
);

  localparam logic [1:0] MODE_RAW = 2'd0;
  localparam logic [1:0] MODE_DPCM = 2'd1;

  // A stalled word holds every stage. A job's leftover bits leave as a padded word in a
  // cycle of their own, and the stages before the accumulator wait for it when the next
  // job's first chunk is already in C.
  logic stall;
  logic hold;
  logic flush_pending;
  logic c_valid;

  assign stall = word_valid & !word_ready;
  assign hold = stall | (flush_pending & c_valid);

  // JOB
  logic        accept;
  logic        busy;
  logic [3:0]  slot;
  logic [1:0]  mode;
  logic [4:0]  length;
  logic        sof;
  logic        eof;
  logic [11:0] widths;
  logic        raw_mode;
  logic        dpcm_mode;
  logic        palette_mode;
  logic        job_end;

  assign accept = job_valid & job_ready;
  assign raw_mode = (mode == MODE_RAW);
  assign dpcm_mode = (mode == MODE_DPCM);
  assign palette_mode = mode[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      busy <= accept | (busy & !job_end);
      job_ready <= job_valid & !accept & !(busy & !job_end);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot <= job_slot;
      mode <= job_mode;
      length <= job_length;
      sof <= job_sof;
      eof <= job_eof;
      widths <= job_widths;
    end
  end

  // RAW ROWS
  logic         raw_landing;
  logic         raw_taken;
  logic [191:0] row_buffer;
  logic         row_valid;
  logic         row_pending;
  logic [1:0]   read_row;
  logic         reads_done;
  logic         row_drains;
  logic [1:0]   column;
  logic         column_last;
  logic         header_done;

  assign raw_landing = raw_read_data_valid;
  assign column_last = raw_mode ? (column == 2'd2) : (column == 2'd3);

  // The next row is requested only as the buffered one empties, so a landing never
  // meets a full buffer whatever the read latency.
  assign row_drains = !hold & header_done & column_last;
  assign raw_read_valid = busy & !reads_done & !row_pending & (!row_valid | row_drains);
  assign raw_read_address = {slot, read_row};
  assign raw_taken = raw_read_valid & raw_read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_pending <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      row_pending <= raw_taken | (row_pending & !raw_landing);
      row_valid <= raw_landing | (row_valid & !(busy & row_drains));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_row <= 2'd0;
      reads_done <= 1'b0;
    end else if (raw_taken) begin
      read_row <= read_row + 2'd1;
      reads_done <= (read_row == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (raw_landing) begin
      row_buffer <= raw_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= raw_landing & reads_done;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_landing & reads_done) begin
      slot_free_id <= slot;
    end
  end

  // CANDIDATE ROWS
  logic        a_valid;
  logic        a_pair;
  logic        a_palette;
  logic [1:0]  cand_reads;
  logic        map_valid;
  logic        palette_valid;
  logic [95:0] index_map;

  // Every candidate read replaces the held palette row, so none is made while a
  // palette pair in A still needs it for its residuals.
  assign cand_read_valid = busy & palette_mode & !cand_reads[1] & !(a_valid & a_pair & a_palette);
  assign cand_read_address = {1'b0, slot, (cand_reads == 2'd0)};

  always_ff @(posedge clk) begin
    if (accept) begin
      cand_reads <= 2'd0;
    end else if (cand_read_valid & cand_read_ready) begin
      cand_reads <= cand_reads + 2'd1;
    end
  end

  // index map row first, palette row second
  always_ff @(posedge clk) begin
    if (accept) begin
      map_valid <= 1'b0;
      palette_valid <= 1'b0;
    end else if (cand_read_data_valid) begin
      map_valid <= 1'b1;
      palette_valid <= map_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_read_data_valid & !map_valid) begin
      index_map <= cand_read_data[95:0];
    end
  end

  // ISSUE
  logic         issue;
  logic         chunk_ready;
  logic         row_ready;
  logic         palette_ready;
  logic [2:0]   header_count;
  logic         header_last;
  logic [1:0]   row;
  logic         first_pending;
  logic [63:0]  row_low;
  logic [63:0]  palette_slice;
  logic [63:0]  issue_data;

  assign row_ready = row_valid | raw_landing;
  assign palette_ready = palette_valid | (map_valid & cand_read_data_valid);
  assign chunk_ready = header_done ? row_ready : (palette_mode ? palette_ready : row_ready);
  assign issue = busy & !hold & chunk_ready;
  assign header_last = !palette_mode | (header_count == 3'd4);
  assign job_end = issue & header_done & column_last & (row == 2'd3);

  always_ff @(posedge clk) begin
    if (accept) begin
      header_done <= (job_mode == MODE_RAW);
      header_count <= 3'd0;
      row <= 2'd0;
      column <= 2'd0;
      first_pending <= 1'b1;
    end else if (issue) begin
      first_pending <= 1'b0;
      if (!header_done) begin
        header_count <= header_count + 3'd1;
        header_done <= header_last;
      end else if (column_last) begin
        column <= 2'd0;
        row <= row + 2'd1;
      end else begin
        column <= column + 2'd1;
      end
    end
  end

  // The first chunk of a row may come straight from the landing read data.
  assign row_low = row_valid ? row_buffer[63:0] : raw_read_data[63:0];

  // W, the eight centroids and the index map, 292 bits in five slices
  always_comb begin
    case (header_count)
      3'd0:    palette_slice = {cand_read_data[59:0], cand_read_data[195:192]};
      3'd1:    palette_slice = cand_read_data[123:60];
      3'd2:    palette_slice = cand_read_data[187:124];
      3'd3:    palette_slice = {index_map[59:0], cand_read_data[191:188]};
      default: palette_slice = {28'd0, index_map[95:60]};
    endcase
  end

  always_comb begin
    if (!header_done) begin
      if (palette_mode) begin
        issue_data = palette_slice;
      end else begin
        issue_data = {28'd0, row_low[23:0], widths};
      end
    end else if (raw_mode) begin
      case (column)
        2'd0:    issue_data = row_low;
        2'd1:    issue_data = row_buffer[127:64];
        default: issue_data = row_buffer[191:128];
      endcase
    end else begin
      case (column)
        2'd0:    issue_data = {16'd0, row_low[47:0]};
        2'd1:    issue_data = {16'd0, row_buffer[95:48]};
        2'd2:    issue_data = {16'd0, row_buffer[143:96]};
        default: issue_data = {16'd0, row_buffer[191:144]};
      endcase
    end
  end

  // STAGE A
  logic [63:0] a_data;
  logic [5:0]  a_index;
  logic        a_zero;
  logic        a_column0;
  logic        a_first;
  logic        a_last;
  logic        a_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (!hold) begin
      a_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_data <= issue_data;
      a_index <= index_map[6 * {row, column} +: 6];
      a_pair <= header_done & !raw_mode;
      a_palette <= palette_mode;
      a_zero <= header_done & dpcm_mode & (row == 2'd0) & (column == 2'd0);
      a_column0 <= (column == 2'd0);
      a_first <= first_pending;
      a_last <= job_end;
      a_short <= !header_done & header_last;
    end
  end

  // STAGE B: RESIDUALS
  // t = B + (Co >> 1) and Y = t + (Cg >> 1) are taken as halved sums, which run beside
  // the differences and keep the conversion two adders deep.
  function automatic logic [25:0] ycocg(input logic [23:0] pixel);
    logic [8:0] co;
    logic [7:0] half_sum;
    logic [8:0] cg;
    logic [7:0] y;
    co = {1'b0, pixel[23:16]} - {1'b0, pixel[7:0]};
    half_sum = 8'(({1'b0, pixel[23:16]} + {1'b0, pixel[7:0]}) >> 1);
    cg = {1'b0, pixel[15:8]} - {1'b0, half_sum};
    y = 8'(({1'b0, pixel[15:8]} + {1'b0, half_sum}) >> 1);
    return {cg, co, y};
  endfunction

  // three signed 10-bit lanes, lane 0 coded first
  function automatic logic [29:0] ycocg_lanes(input logic [25:0] value);
    return {value[25], value[25:17], value[16], value[16:8], 2'd0, value[7:0]};
  endfunction

  function automatic logic [29:0] pixel_lanes(input logic [23:0] pixel);
    return {2'd0, pixel[23:16], 2'd0, pixel[15:8], 2'd0, pixel[7:0]};
  endfunction

  logic [23:0] pixel_a;
  logic [23:0] pixel_b;
  logic [25:0] current_a;
  logic [25:0] current_b;
  logic [25:0] previous;
  logic [25:0] row_first;
  logic [23:0] centroid_a;
  logic [23:0] centroid_b;
  logic [29:0] minuend_a;
  logic [29:0] minuend_b;
  logic [29:0] subtrahend_a;
  logic [29:0] subtrahend_b;
  logic [29:0] residual_a;
  logic [29:0] residual_b;

  assign pixel_a = a_data[23:0];
  assign pixel_b = a_data[47:24];
  assign current_a = ycocg(pixel_a);
  assign current_b = ycocg(pixel_b);
  assign centroid_a = cand_read_data[24 * a_index[2:0] +: 24];
  assign centroid_b = cand_read_data[24 * a_index[5:3] +: 24];

  always_comb begin
    if (a_palette) begin
      minuend_a = pixel_lanes(pixel_a);
      minuend_b = pixel_lanes(pixel_b);
      subtrahend_a = pixel_lanes(centroid_a);
      subtrahend_b = pixel_lanes(centroid_b);
    end else begin
      minuend_a = ycocg_lanes(current_a);
      minuend_b = ycocg_lanes(current_b);
      subtrahend_a = ycocg_lanes(a_column0 ? row_first : previous);
      subtrahend_b = ycocg_lanes(current_a);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      residual_a[10 * lane +: 10] = minuend_a[10 * lane +: 10] - subtrahend_a[10 * lane +: 10];
      residual_b[10 * lane +: 10] = minuend_b[10 * lane +: 10] - subtrahend_b[10 * lane +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold & a_valid & a_pair & !a_palette) begin
      previous <= current_b;
      if (a_column0) begin
        row_first <= current_a;
      end
    end
  end

  logic        b_valid;
  logic [63:0] b_data;
  logic        b_pair;
  logic        b_zero;
  logic        b_first;
  logic        b_last;
  logic        b_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (!hold) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold & a_valid) begin
      b_data <= a_pair ? {4'd0, residual_b, residual_a} : a_data;
      b_pair <= a_pair;
      b_zero <= a_zero;
      b_first <= a_first;
      b_last <= a_last;
      b_short <= a_short;
    end
  end

  // Field widths follow the job's first chunk into B, since the next job may
  // already be accepted while this one's last pairs are packed.
  logic [3:0] width_0;
  logic [3:0] width_1;
  logic [3:0] width_2;
  logic [4:0] offset_2;
  logic [4:0] triple_length;
  logic [3:0] next_width_1;
  logic [3:0] next_width_2;

  assign next_width_1 = palette_mode ? widths[3:0] : widths[7:4];
  assign next_width_2 = palette_mode ? widths[3:0] : widths[11:8];

  always_ff @(posedge clk) begin
    if (!hold & a_valid & a_first) begin
      width_0 <= widths[3:0];
      width_1 <= next_width_1;
      width_2 <= next_width_2;
      offset_2 <= {1'b0, widths[3:0]} + {1'b0, next_width_1};
      triple_length <= {1'b0, widths[3:0]} + {1'b0, next_width_1} + {1'b0, next_width_2};
    end
  end

  // STAGE C: PACKING
  function automatic logic [9:0] low_bits(input logic [9:0] value, input logic [3:0] width);
    logic [9:0] mask;
    for (int i = 0; i < 10; i++) begin
      mask[i] = (width > 4'(i));
    end
    return value & mask;
  endfunction

  function automatic logic [28:0] triple(input logic [29:0] lanes, input logic [3:0] lane_0_width,
                                         input logic [3:0] lane_1_width, input logic [3:0] lane_2_width,
                                         input logic [4:0] lane_2_offset);
    logic [28:0] field_0;
    logic [28:0] field_1;
    logic [28:0] field_2;
    field_0 = 29'(low_bits(lanes[9:0], lane_0_width));
    field_1 = 29'(low_bits(lanes[19:10], lane_1_width)) << lane_0_width;
    field_2 = 29'(low_bits(lanes[29:20], lane_2_width)) << lane_2_offset;
    return field_0 | field_1 | field_2;
  endfunction

  logic [28:0] triple_a;
  logic [28:0] triple_b;
  logic [63:0] pair_chunk;
  logic [6:0]  pair_length;

  assign triple_a = triple(b_data[29:0], width_0, width_1, width_2, offset_2);
  assign triple_b = triple(b_data[59:30], width_0, width_1, width_2, offset_2);

  // DPCM pixel 0 travels in the header, so its pair carries pixel 1 alone.
  always_comb begin
    if (b_zero) begin
      pair_chunk = 64'(triple_b);
      pair_length = {2'd0, triple_length};
    end else begin
      pair_chunk = 64'(triple_a) | (64'(triple_b) << triple_length);
      pair_length = {1'b0, triple_length, 1'b0};
    end
  end

  logic [63:0] c_chunk;
  logic [6:0]  c_length;
  logic        c_first;
  logic        c_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else if (!hold) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold & b_valid) begin
      c_chunk <= b_pair ? pair_chunk : b_data;
      c_length <= b_pair ? pair_length : (b_short ? 7'd36 : 7'd64);
      c_first <= b_first;
      c_last <= b_last;
    end
  end

  // ACCUMULATOR
  logic         accumulate;
  logic [63:0]  accumulator;
  logic [5:0]   count;
  logic [63:0]  chunk_in;
  logic [127:0] window;
  logic [6:0]   total;
  logic         emit;

  assign accumulate = !stall & (c_valid | flush_pending);
  assign chunk_in = flush_pending ? 64'd0 : c_chunk;
  assign window = {64'd0, accumulator} | ({64'd0, chunk_in} << count);
  assign total = {1'b0, count} + c_length;
  assign emit = flush_pending | total[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      count <= '0;
      flush_pending <= 1'b0;
    end else if (accumulate) begin
      if (flush_pending) begin
        accumulator <= '0;
        count <= '0;
        flush_pending <= 1'b0;
      end else begin
        accumulator <= total[6] ? window[127:64] : window[63:0];
        count <= total[5:0];
        flush_pending <= c_last & (total[5:0] != 6'd0);
      end
    end
  end

  // OUTPUT WORD
  logic       out_sof;
  logic [4:0] out_length;
  logic [1:0] out_mode;
  logic       out_eof;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (!stall) begin
      word_valid <= accumulate & emit;
      word_last <= flush_pending | (c_valid & c_last & (total == 7'd64));
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate & emit) begin
      word_data <= window[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold & c_valid & c_first) begin
      out_sof <= sof;
      out_length <= length;
      out_mode <= mode;
      out_eof <= eof;
    end
  end

  assign word_user = {out_sof, out_length, out_mode};
  assign word_eof = word_last & out_eof;

  assign active = busy | a_valid | b_valid | c_valid | flush_pending | word_valid | slot_free_valid;

  // CHECKS

  // The check waits for a reset to act, because a random start state breaks it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  landing_expected: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(raw_landing & !row_pending));

endmodule
