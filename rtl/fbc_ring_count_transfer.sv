// Transfer of the per-frame counts and sticky status from the core clock to the ring clock.
module fbc_ring_count_transfer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        core_reset,             // core reset or ring reset, seen in clk
  input  logic        frames_reset,           // ring reset, seen in clk
  input  logic        close_valid,
  input  logic [23:0] close_count_raw,
  input  logic [23:0] close_count_dpcm,
  input  logic [23:0] close_count_palette,
  input  logic        status_tlast_error,
  input  logic        status_sof_error,
  input  logic        status_size_error,
  input  logic        ring_clk,
  input  logic        ring_reset,             // ring reset or core reset, seen in ring_clk
  output logic        pending,                // clk side, a snapshot is crossing
  output logic        update_valid,           // ring_clk pulse, the snapshot below is stable
  output logic [23:0] update_count_raw,
  output logic [23:0] update_count_dpcm,
  output logic [23:0] update_count_palette,
  output logic [15:0] update_frames,
  output logic [3:0]  update_status           // {overrun, size, sof, tlast}
);

  // A close loads the snapshot and toggles request, and the ring side takes
  // the snapshot once its synchronized request differs from the last one seen.
  // The core side is pending until the acknowledge, which is the ring side's
  // seen toggle, comes back equal to request.
  //
  // Either reset clears the toggles and synchronizers on both sides, the ring
  // side one ring_clk edge after the core reset reaches it, which abandons a
  // transfer at whatever cycle it had reached. The snapshot
  // has no reset and only a close with no transfer pending loads it, so the
  // ring side can never take a snapshot that is changing, even at the edge
  // where the reset arrives. A close made while the ring side is still in reset
  // stays on request and is taken at its release, and the pending core side
  // waits for it.

  // CORE SIDE
  logic        request;
  logic        acknowledge_sync;
  logic        start;
  logic        overrun;
  logic [2:0]  errors;
  logic [15:0] frames;
  logic [15:0] frames_kept;
  logic [15:0] frames_next;
  logic [3:0]  sticky;
  logic        counted_q;
  logic        reset_seen_q;
  logic        withdraw;

  // The frame count and the snapshot are left alone by a core reset, which is
  // asserted at no clk edge, so the reset stays out of their loads. A close
  // at an edge where the core was already in reset is counted there and taken
  // back at the next edge, from the reset as sampled at the first. The
  // toggle's own reset blocks the start.
  always_ff @(posedge clk) begin
    counted_q <= close_valid & !frames_reset;
    reset_seen_q <= core_reset;
  end

  assign withdraw = counted_q & reset_seen_q;
  assign pending = request ^ acknowledge_sync;
  assign start = close_valid & !pending;
  assign overrun = close_valid & pending;
  assign errors = {status_size_error, status_sof_error, status_tlast_error};
  assign frames_kept = frames - 16'(withdraw);
  assign frames_next = frames + 16'(!withdraw);

  // The frame count and the snapshot change only at a close or a ring reset,
  // so their clock stops between frames.
  logic snapshot_clk;

  fbc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (close_valid | frames_reset | withdraw),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  // The frame count belongs to FRAMES_CLOSED, so only a ring reset clears it.
  always_ff @(posedge snapshot_clk) begin
    if (frames_reset) begin
      frames <= 16'd0;
    end else if (close_valid) begin
      frames <= frames_next;
    end else if (withdraw) begin
      frames <= frames_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
      sticky <= 4'd0;
    end else begin
      if (start) begin
        request <= !request;
        sticky <= 4'd0;
      end else begin
        sticky <= sticky | {overrun, errors};
      end
    end
  end

  // SNAPSHOT
  always_ff @(posedge snapshot_clk) begin
    if (start) begin
      update_count_raw <= close_count_raw;
      update_count_dpcm <= close_count_dpcm;
      update_count_palette <= close_count_palette;
      update_frames <= frames_next;
      update_status <= sticky | {1'b0, errors};
    end
  end

  // RING SIDE
  logic request_sync;
  logic request_seen;

  fbc_sync u_request_sync (
    .clk (ring_clk),
    .rst (ring_reset),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign update_valid = !ring_reset & (request_sync ^ request_seen);

  // ACKNOWLEDGE
  fbc_sync u_acknowledge_sync (
    .clk (clk),
    .rst (core_reset),
    .d   (request_seen),
    .q   (acknowledge_sync)
  );

endmodule
