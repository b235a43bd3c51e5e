// Input stage that frames the pixel stream into blocks and deals them out to the engines.
module fbc_input #(
  parameter int NUM_ENGINES = 6
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [31:0]            s_axis_tdata,     // X byte unused
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic [0:0]             s_axis_tuser,

  input  logic                   enable,
  input  logic                   force_raw,
  input  logic [11:0]            tiles_across,
  input  logic [11:0]            tiles_down,
  input  logic [NUM_ENGINES-1:0] engine_ready,
  input  logic                   slot_free_valid,
  input  logic [3:0]             slot_free_id,

  output logic [NUM_ENGINES-1:0] engine_wake,
  output logic                   pixel_valid,
  output logic [NUM_ENGINES-1:0] pixel_engine,
  output logic [4:0]             pixel_index,
  output logic [23:0]            pixel_data,
  output logic [3:0]             pixel_slot,
  output logic                   block_valid,      // the cycle after pixel 31 is on the bus
  output logic [3:0]             block_slot,
  output logic                   block_sof,
  output logic                   block_eof,
  output logic                   block_force_raw,
  output logic                   dpcm_wake,
  output logic                   busy,             // a block is being received
  output logic                   slots_busy,       // a block slot is allocated
  output logic                   status_tlast_error,
  output logic                   status_sof_error,
  output logic                   status_size_error
);

  // PORT STAGE

  // Only this stage decodes the port inputs, so few flops depend on s_axis_tvalid,
  // which arrives late in the cycle. The rest works on the registered beat.
  logic       ready_q;
  logic       open_q;                    // block is taking beats
  logic       busy_q;                    // block is being padded or a frame start is held
  logic       hunting_q;                 // waiting for a frame start
  logic [4:0] position_q;                // index of the next beat of the open block
  logic       last_tile_q;
  logic       resources_q;               // next two slots and engines are free
  logic       reserve_q;                 // next slot and engine are free
  logic       release_block;
  logic       reopen_block;

  logic accept;
  logic tuser;
  logic tlast;
  logic position_last;
  logic beat_start;
  logic beat_pixel;
  logic beat_held;
  logic restart;
  logic pad_end;
  logic pixel_end;

  assign accept = s_axis_tvalid & ready_q;
  assign tuser = s_axis_tuser[0];
  assign tlast = s_axis_tlast;
  assign position_last = position_q == 5'd31;

  assign beat_start = accept & ~open_q & (tuser | ~hunting_q);
  assign beat_pixel = accept & open_q & ~tuser;
  assign beat_held = accept & open_q & tuser;

  // A frame start on a tile boundary keeps its block open even with TLAST set.
  assign restart = tuser & ~hunting_q;
  assign pad_end = (beat_start & tlast & ~restart) | (beat_pixel & tlast & ~position_last);
  assign pixel_end = beat_pixel & position_last;

  logic       open_next;
  logic       busy_next;
  logic [4:0] position_next;

  always_comb begin
    open_next = open_q;
    position_next = position_q;
    if (reopen_block) begin
      open_next = 1'b1;
      position_next = 5'd1;
    end else if (beat_start) begin
      open_next = ~pad_end;
      position_next = 5'd1;
    end else if (beat_pixel) begin
      open_next = ~position_last & ~tlast;
      position_next = position_q + 5'd1;
    end else if (beat_held) begin
      open_next = 1'b0;
    end
  end

  assign busy_next = pad_end | beat_held | (busy_q & ~release_block & ~reopen_block);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      busy_q <= 1'b0;
      position_q <= '0;
    end else begin
      ready_q <= open_next | (~busy_next & enable & resources_q);
      open_q <= open_next;
      busy_q <= busy_next;
      position_q <= position_next;
    end
  end

  assign s_axis_tready = ready_q;

  // Clearing the enable at a block boundary leaves the frame open and restarts the hunt.
  always_ff @(posedge clk) begin
    if (rst) begin
      hunting_q <= 1'b1;
    end else if (pad_end | (pixel_end & (~tlast | last_tile_q))) begin
      hunting_q <= 1'b1;
    end else if (beat_start & tuser) begin
      hunting_q <= 1'b0;
    end else if (~open_q & ~busy_q & ~enable & ~accept) begin
      hunting_q <= 1'b1;
    end
  end

  // BEAT REGISTER

  logic        beat_valid_q;
  logic [23:0] beat_data_q;
  logic        beat_tlast_q;
  logic        beat_tuser_q;
  logic        beat_open_q;
  logic        beat_hunting_q;
  logic [4:0]  beat_position_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_start | beat_pixel | beat_held;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_data_q <= s_axis_tdata[23:0];
      beat_tlast_q <= tlast;
      beat_tuser_q <= tuser;
      beat_open_q <= open_q;
      beat_hunting_q <= hunting_q;
      beat_position_q <= position_q;
    end
  end

  // BEAT DECODE

  logic take_start;
  logic take_pixel;
  logic take_held;
  logic take_restart;
  logic take_last;
  logic take_short;
  logic tlast_error;
  logic sof_error;

  assign take_start = beat_valid_q & ~beat_open_q;
  assign take_pixel = beat_valid_q & beat_open_q & ~beat_tuser_q;
  assign take_held = beat_valid_q & beat_open_q & beat_tuser_q;
  assign take_restart = beat_tuser_q & ~beat_hunting_q;
  assign take_last = beat_position_q == 5'd31;
  assign take_short = (take_start & beat_tlast_q & ~take_restart) | (take_pixel & beat_tlast_q & ~take_last);

  assign tlast_error = (take_start & beat_tlast_q) | ((take_pixel | take_held) & (beat_tlast_q != take_last));
  assign sof_error = (take_start & take_restart) | take_held;

  // PADDING AND HELD FRAME START

  // The port is low for exactly one cycle per padded pixel. A held frame start pads
  // its own position at once, the port reopens in the cycle of the last pad, and the
  // held pixel goes out the cycle after, ahead of pixel 1. After an early TLAST the
  // port is released a cycle before the last pad for the same reason.
  logic                   padding_q;
  logic [4:0]             pad_position_q;
  logic                   held_q;
  logic                   held_go_q;
  logic [23:0]            held_data_q;
  logic                   pad_last;
  logic                   pad_final;
  logic                   pad_over;
  logic                   held_pending;
  logic                   held_issue;

  assign pad_last = pad_position_q == 5'd31;
  assign pad_final = (take_held & take_last) | (padding_q & pad_last);
  assign pad_over = pad_final | (~padding_q & ~take_held);
  assign held_pending = take_held | (held_q & ~held_go_q);
  assign held_issue = held_go_q;
  assign reopen_block = held_pending & pad_over & reserve_q;
  assign release_block = ~held_q & ((take_short & ~take_start & (beat_position_q == 5'd30)) | (padding_q & (pad_position_q == 5'd30)));

  always_ff @(posedge clk) begin
    if (rst) begin
      padding_q <= 1'b0;
      held_q <= 1'b0;
      held_go_q <= 1'b0;
    end else begin
      if (take_short | (take_held & ~take_last)) begin
        padding_q <= 1'b1;
      end else if (padding_q & pad_last) begin
        padding_q <= 1'b0;
      end
      if (take_held) begin
        held_q <= 1'b1;
      end else if (held_issue) begin
        held_q <= 1'b0;
      end
      held_go_q <= reopen_block;
    end
  end

  always_ff @(posedge clk) begin
    if (take_short) begin
      pad_position_q <= take_start ? 5'd1 : beat_position_q + 5'd1;
    end else if (take_held) begin
      pad_position_q <= beat_position_q + 5'd1;
    end else if (padding_q) begin
      pad_position_q <= pad_position_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_held) begin
      held_data_q <= beat_data_q;
    end
  end

  // PIXEL EVENT

  logic                   event_valid;
  logic                   event_first;
  logic                   event_last;
  logic                   event_eof;
  logic                   frame_start;
  logic [4:0]             event_index;
  logic [23:0]            event_data;
  logic [3:0]             event_slot;
  logic [NUM_ENGINES-1:0] event_engine;
  logic                   block_sof_q;
  logic                   block_force_raw_q;      // raw-only flag of the frame
  logic [3:0]             block_slot_q;
  logic [NUM_ENGINES-1:0] block_engine_q;

  assign event_valid = take_start | take_pixel | take_held | padding_q | held_issue;
  assign event_first = take_start | held_issue;
  assign event_last = ((take_pixel | take_held) & take_last) | (padding_q & pad_last);
  assign frame_start = (take_start & beat_tuser_q) | held_issue;

  // Padding follows only a framing error, and that block always closes its frame.
  assign event_eof = padding_q | take_held | ~beat_tlast_q | last_tile_q;

  always_comb begin
    if (padding_q) begin
      event_index = pad_position_q;
      event_data = '0;
    end else if (take_held) begin
      event_index = beat_position_q;
      event_data = '0;
    end else if (held_issue) begin
      event_index = 5'd0;
      event_data = held_data_q;
    end else begin
      event_index = take_start ? 5'd0 : beat_position_q;
      event_data = beat_data_q;
    end
  end

  logic [3:0]             slot_pointer_q;        // slot of the next block
  logic [NUM_ENGINES-1:0] engine_pointer_q;      // engine of the next block

  assign event_slot = event_first ? slot_pointer_q : block_slot_q;
  assign event_engine = event_first ? engine_pointer_q : block_engine_q;

  always_ff @(posedge clk) begin
    if (event_first) begin
      block_sof_q <= frame_start;
      block_slot_q <= slot_pointer_q;
      block_engine_q <= engine_pointer_q;
    end
  end

  // The raw-only flag is taken at each frame start, as the frame size is, and
  // every later block of the frame keeps it.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      block_force_raw_q <= force_raw;
    end
  end

  // FRAME SIZE

  // Tiles are counted along a row and then down the frame, which avoids a multiplier.
  logic [11:0] across_last_q;
  logic [11:0] column_left_q;
  logic [11:0] row_left_q;

  // Counters load a cycle after the frame start and step a cycle after each block end.
  // The first block end that reads them comes at least 31 cycles later.
  logic        count_load_q;
  logic        count_step_q;
  logic        row_end_q;
  logic [11:0] across_size_q;
  logic [11:0] down_size_q;
  logic        size_small;

  always_ff @(posedge clk) begin
    across_size_q <= (tiles_across < 12'd2) ? 12'd1 : tiles_across - 12'd1;
    down_size_q <= (tiles_down < 12'd2) ? 12'd1 : tiles_down - 12'd1;
  end

  // SIZE_ERROR is judged at the edge that samples the size for the counters.
  assign size_small = (tiles_across < 12'd2) | (tiles_down < 12'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_load_q <= 1'b0;
      count_step_q <= 1'b0;
    end else begin
      count_load_q <= frame_start;
      count_step_q <= event_last;
    end
  end

  always_ff @(posedge clk) begin
    if (count_load_q) begin
      across_last_q <= across_size_q;
      column_left_q <= across_size_q;
      row_left_q <= down_size_q;
    end else if (count_step_q) begin
      if (row_end_q) begin
        column_left_q <= across_last_q;
        row_left_q <= row_left_q - 12'd1;
      end else begin
        column_left_q <= column_left_q - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_end_q <= column_left_q == 12'd0;
    last_tile_q <= (column_left_q == 12'd0) & (row_left_q == 12'd0);
  end

  // SLOT AND ENGINE ALLOCATION

  // Jobs free slots in block order, so the slot pointer simply rotates. The
  // port opens a block only while the slot and engine after it are free too,
  // because a frame start in mid-block must reopen at once into that pair.
  logic [15:0]            slot_take;
  logic [15:0]            slot_release;
  logic [3:0]             slot_after;
  logic [NUM_ENGINES-1:0] engine_after;
  logic                   next_free;
  logic                   after_free;

  assign slot_take = event_first ? (16'd1 << slot_pointer_q) : 16'd0;
  assign slot_release = slot_free_valid ? (16'd1 << slot_free_id) : 16'd0;

  logic [15:0] slot_busy_q;

  assign slot_after = slot_pointer_q + 4'd1;
  assign engine_after = {engine_pointer_q[NUM_ENGINES-2:0], engine_pointer_q[NUM_ENGINES-1]};
  assign next_free = ~slot_busy_q[slot_pointer_q] & (|(engine_ready & engine_pointer_q));
  assign after_free = ~slot_busy_q[slot_after] & (|(engine_ready & engine_after));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy_q <= '0;
      slot_pointer_q <= '0;
      engine_pointer_q <= NUM_ENGINES'(1);
      resources_q <= 1'b0;
      reserve_q <= 1'b0;
    end else begin
      slot_busy_q <= (slot_busy_q & ~slot_release) | slot_take;
      if (event_first) begin
        slot_pointer_q <= slot_pointer_q + 4'd1;
        engine_pointer_q <= engine_after;
      end
      resources_q <= next_free & after_free;
      reserve_q <= next_free;
    end
  end

  // PIXEL PIPELINE

  // Two stages between the event and the bus give the engine gates their two cycles of warning.
  logic                   s1_valid;
  logic [4:0]             s1_index;
  logic [23:0]            s1_data;
  logic [3:0]             s1_slot;
  logic [NUM_ENGINES-1:0] s1_engine;
  logic                   s1_sof;
  logic                   s1_eof;
  logic                   s1_force_raw;

  logic                   s2_valid;
  logic [4:0]             s2_index;
  logic [23:0]            s2_data;
  logic [3:0]             s2_slot;
  logic [NUM_ENGINES-1:0] s2_engine;
  logic                   s2_sof;
  logic                   s2_eof;
  logic                   s2_force_raw;

  logic                   s3_sof;
  logic                   s3_eof;
  logic                   s3_force_raw;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      s1_valid <= event_valid;
      s2_valid <= s1_valid;
      pixel_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      s1_index <= event_index;
      s1_data <= event_data;
      s1_slot <= event_slot;
      s1_engine <= event_engine;
      s1_sof <= block_sof_q;
      s1_eof <= event_eof;
      s1_force_raw <= block_force_raw_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_data <= s1_data;
      s2_slot <= s1_slot;
      s2_engine <= s1_engine;
      s2_sof <= s1_sof;
      s2_eof <= s1_eof;
      s2_force_raw <= s1_force_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      pixel_index <= s2_index;
      pixel_data <= s2_data;
      pixel_slot <= s2_slot;
      pixel_engine <= s2_engine;
      s3_sof <= s2_sof;
      s3_eof <= s2_eof;
      s3_force_raw <= s2_force_raw;
    end
  end

  // BLOCK REPORT

  logic pixel_last;

  assign pixel_last = pixel_valid & (pixel_index == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= pixel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_last) begin
      block_slot <= pixel_slot;
      block_sof <= s3_sof;
      block_eof <= s3_eof;
      block_force_raw <= s3_force_raw;
    end
  end

  // CORE WAKE

  assign busy = open_q | busy_q | padding_q | held_q | held_go_q | beat_valid_q | s1_valid | s2_valid
              | pixel_valid | block_valid | count_load_q | count_step_q;
  assign slots_busy = |slot_busy_q;

  // WAKE AND STATUS

  logic [NUM_ENGINES-1:0] wake_set;
  logic [NUM_ENGINES-1:0] wake_clear;

  assign wake_set = event_first ? engine_pointer_q : '0;
  assign wake_clear = pixel_last ? pixel_engine : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_wake <= '0;
      dpcm_wake <= 1'b0;
      status_tlast_error <= 1'b0;
      status_sof_error <= 1'b0;
      status_size_error <= 1'b0;
    end else begin
      engine_wake <= (engine_wake & ~wake_clear) | wake_set;
      dpcm_wake <= open_q | beat_valid_q | padding_q | held_issue | s1_valid | s2_valid | pixel_valid;
      status_tlast_error <= tlast_error;
      status_sof_error <= sof_error;
      status_size_error <= frame_start & size_small;
    end
  end

endmodule
