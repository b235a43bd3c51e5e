// Mode decision that takes blocks in arrival order and queues one packer job per block.
module fbc_decide (
  input  logic        clk,
  input  logic        rst,
  input  logic        block_valid,
  input  logic [3:0]  block_slot,
  input  logic        block_sof,
  input  logic        block_eof,
  input  logic        block_force_raw,
  input  logic        dpcm_valid,
  input  logic [3:0]  dpcm_slot,
  input  logic [3:0]  dpcm_width_y,
  input  logic [3:0]  dpcm_width_co,
  input  logic [3:0]  dpcm_width_cg,
  input  logic        cand_valid,
  input  logic [3:0]  cand_slot,
  input  logic [3:0]  cand_width,
  input  logic        job_ready,
  output logic        job_valid,
  output logic [3:0]  job_slot,
  output logic [1:0]  job_mode,
  output logic [4:0]  job_length,
  output logic        job_sof,
  output logic        job_eof,
  output logic [11:0] job_widths,       // {wCg, wCo, wY}, W, or zero
  output logic        packer_wake
);

  localparam logic [1:0]  MODE_RAW = 2'd0;
  localparam logic [1:0]  MODE_DPCM = 2'd1;
  localparam logic [1:0]  MODE_PALETTE = 2'd2;
  localparam logic [10:0] RAW_BITS = 11'd768;

  // SLOT TABLE

  // The slot table is the job queue. The input stage hands out slots in rotation and
  // the engines finish in block order, so the head simply steps through the slots.
  logic [15:0] frame_sof_q;
  logic [15:0] frame_eof_q;
  logic [15:0] force_raw_q;               // block is sent raw whatever its sizes
  logic [11:0] dpcm_widths_q [16];
  logic [3:0]  palette_width_q [16];
  logic [15:0] pending_q;                 // palette record in, job not yet taken
  logic [3:0]  head_q;

  logic        busy_q;
  logic        head_ready_q;
  logic        take;
  logic [15:0] pending_set;
  logic [15:0] pending_clear;

  // The head flag is registered, which costs a cycle per job and keeps the 16:1 select off the take.
  assign take = ~busy_q & head_ready_q;
  assign pending_set = cand_valid ? (16'd1 << cand_slot) : 16'd0;
  assign pending_clear = take ? (16'd1 << head_q) : 16'd0;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      frame_sof_q[block_slot] <= block_sof;
      frame_eof_q[block_slot] <= block_eof;
      force_raw_q[block_slot] <= block_force_raw;
    end
    if (dpcm_valid) begin
      dpcm_widths_q[dpcm_slot] <= {dpcm_width_cg, dpcm_width_co, dpcm_width_y};
    end
    if (cand_valid) begin
      palette_width_q[cand_slot] <= cand_width;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      head_q <= '0;
      head_ready_q <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~pending_clear) | pending_set;
      head_ready_q <= pending_q[head_q] & ~take;
      if (take) begin
        head_q <= head_q + 4'd1;
      end
    end
  end

  // TAKE

  logic [11:0] take_widths_q;
  logic [3:0]  take_palette_q;
  logic [5:0]  take_sum_q;
  logic        take_force_raw_q;
  always_ff @(posedge clk) begin
    if (take) begin
      job_slot <= head_q;
      job_sof <= frame_sof_q[head_q];
      job_eof <= frame_eof_q[head_q];
      take_widths_q <= dpcm_widths_q[head_q];
      take_palette_q <= palette_width_q[head_q];
      take_force_raw_q <= force_raw_q[head_q];
    end
  end

  // BIT COUNTS

  logic        sum_step_q;
  logic        size_step_q;
  logic        sized_q;
  logic [10:0] dpcm_bits_q;
  logic [10:0] palette_bits_q;

  always_ff @(posedge clk) begin
    if (sum_step_q) begin
      take_sum_q <= 6'(take_widths_q[3:0]) + 6'(take_widths_q[7:4]) + 6'(take_widths_q[11:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (size_step_q) begin
      dpcm_bits_q <= {take_sum_q, 5'd0} - 11'(take_sum_q) + 11'd36;
      palette_bits_q <= {1'b0, take_palette_q, 6'd0} + {2'b00, take_palette_q, 5'd0} + 11'd292;
    end
  end

  // CHOICE

  logic        raw_wins;
  logic        dpcm_wins;
  logic [10:0] dpcm_rounded;
  logic [10:0] palette_rounded;

  assign raw_wins = take_force_raw_q | ((dpcm_bits_q >= RAW_BITS) & (palette_bits_q >= RAW_BITS));
  assign dpcm_wins = dpcm_bits_q <= palette_bits_q;
  assign dpcm_rounded = dpcm_bits_q + 11'd63;
  assign palette_rounded = palette_bits_q + 11'd63;

  always_ff @(posedge clk) begin
    if (sized_q) begin
      if (raw_wins) begin
        job_mode <= MODE_RAW;
        job_length <= 5'd12;
        job_widths <= '0;
      end else if (dpcm_wins) begin
        job_mode <= MODE_DPCM;
        job_length <= dpcm_rounded[10:6];
        job_widths <= take_widths_q;
      end else begin
        job_mode <= MODE_PALETTE;
        job_length <= palette_rounded[10:6];
        job_widths <= {8'd0, take_palette_q};
      end
    end
  end

  // HANDSHAKE

  // One job is worked at a time, four cycles from take to offer, far inside the block period.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      sum_step_q <= 1'b0;
      size_step_q <= 1'b0;
      sized_q <= 1'b0;
      job_valid <= 1'b0;
      packer_wake <= 1'b0;
    end else begin
      sum_step_q <= take;
      size_step_q <= sum_step_q;
      sized_q <= size_step_q;
      if (take) begin
        busy_q <= 1'b1;
      end else if (job_valid & job_ready) begin
        busy_q <= 1'b0;
      end
      if (sized_q) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      packer_wake <= busy_q | (|pending_q);
    end
  end

endmodule
