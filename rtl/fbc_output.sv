// Output stage with the compressed-stream registers and the per-frame mode counts.
module fbc_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic [7:0]  word_user,            // {sof, length, mode}
  input  logic        word_eof,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  output logic        close_valid,          // counts are valid with the pulse
  output logic [23:0] close_count_raw,
  output logic [23:0] close_count_dpcm,
  output logic [23:0] close_count_palette,
  output logic        busy                  // a word is offered or held
);

  // SKID BUFFER

  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic [7:0]  skid_user_q;
  logic        skid_eof_q;
  logic        main_eof_q;

  logic        word_take;
  logic        main_free;
  logic        data_valid_q;              // copy of m_axis_tvalid for the data enables
  logic        data_free;
  logic        skid_next;

  // The ready input reaches the 65 data flops through its own copy of the valid
  // flag, which keeps the control flops off that fanout.
  assign word_take = word_valid & word_ready;
  assign main_free = ~m_axis_tvalid | m_axis_tready;
  assign data_free = ~data_valid_q | m_axis_tready;
  assign skid_next = main_free ? 1'b0 : (skid_valid_q | word_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      data_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      if (main_free) begin
        m_axis_tvalid <= skid_valid_q | word_take;
        data_valid_q <= skid_valid_q | word_take;
      end
      skid_valid_q <= skid_next;
      word_ready <= ~skid_next;
    end
  end

  // The main register loads on every free cycle, even with no word, so that the
  // ready input only selects between holding and loading. TLAST and TUSER are
  // cleared without a word to keep them known while the packer idles.
  always_ff @(posedge clk) begin
    if (data_free) begin
      if (skid_valid_q) begin
        m_axis_tdata <= skid_data_q;
        main_eof_q <= skid_eof_q;
      end else begin
        m_axis_tdata <= word_data;
        main_eof_q <= word_eof;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (main_free) begin
      if (skid_valid_q) begin
        m_axis_tlast <= skid_last_q;
        m_axis_tuser <= skid_user_q;
      end else begin
        m_axis_tlast <= word_last & word_valid;
        m_axis_tuser <= word_user & {8{word_valid}};
      end
    end
  end

  // The skid copies every word taken, whether or not it is needed, to keep the
  // ready input, which arrives late, off its enables.
  always_ff @(posedge clk) begin
    if (word_take) begin
      skid_data_q <= word_data;
      skid_last_q <= word_last;
      skid_user_q <= word_user;
      skid_eof_q <= word_eof;
    end
  end

  // BLOCK DEPARTURES

  // A block is counted the cycle after its last word leaves, to keep the ready input off the counters.
  logic       left_q;
  logic [1:0] left_mode_q;
  logic       left_sof_q;
  logic       left_eof_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_q <= 1'b0;
    end else begin
      left_q <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    left_mode_q <= m_axis_tuser[1:0];
    left_sof_q <= m_axis_tuser[7];
    left_eof_q <= main_eof_q;
  end

  // FRAME COUNTS

  // A frame left open closes in the cycle its successor's first block is counted, with
  // the old counts. An end-of-frame close follows its block a cycle later. The two never
  // meet, because no frame is open after an end-of-frame close.
  logic frame_open_q;
  logic eof_close_q;
  logic sof_close;
  logic keep_counts;
  logic raw_block;
  logic dpcm_block;
  logic palette_block;

  assign sof_close = left_q & left_sof_q & frame_open_q;
  assign keep_counts = frame_open_q & ~left_sof_q;
  assign raw_block = left_mode_q == 2'd0;
  assign dpcm_block = left_mode_q == 2'd1;
  assign palette_block = left_mode_q == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open_q <= 1'b0;
      eof_close_q <= 1'b0;
      close_count_raw <= '0;
      close_count_dpcm <= '0;
      close_count_palette <= '0;
    end else begin
      eof_close_q <= left_q & left_eof_q;
      if (left_q) begin
        frame_open_q <= ~left_eof_q;
        close_count_raw <= keep_counts ? close_count_raw + 24'(raw_block) : 24'(raw_block);
        close_count_dpcm <= keep_counts ? close_count_dpcm + 24'(dpcm_block) : 24'(dpcm_block);
        close_count_palette <= keep_counts ? close_count_palette + 24'(palette_block) : 24'(palette_block);
      end
    end
  end

  assign close_valid = sof_close | eof_close_q;

  assign busy = m_axis_tvalid | skid_valid_q;

endmodule
