// Transfer of the programmed enable, raw-only flag and frame size from the ring clock to the core clock.
module fbc_ring_control_transfer (
  input  logic        ring_clk,
  input  logic        ring_reset,        // ring reset or core reset, seen in ring_clk
  input  logic        program_enable,
  input  logic        program_force_raw,
  input  logic [11:0] program_across,
  input  logic [11:0] program_down,
  input  logic        clk,
  input  logic        core_reset,        // core reset or ring reset, seen in clk
  output logic        capture,           // the core takes a new held word
  output logic        enable,
  output logic        force_raw,
  output logic [11:0] tiles_across,
  output logic [11:0] tiles_down
);

  // A transfer is one toggle of request answered by one toggle of the
  // acknowledge, and the held pair stays still while the two differ.
  //
  // Either reset is asserted in both domains at once and clears the toggles
  // and synchronizers on both sides, so the handshake restarts from zero
  // wherever the transfer was. The holding register has no reset and only a
  // start loads it, which the reset blocks, so a capture never sees it move.
  // Both minimum reset lengths span an edge of either clock, so the side that
  // leaves reset first sees only the cleared toggle of the other. A start made
  // while the core side is still in reset stays on request and is taken at its
  // release. The restart flag resends the programmed pair after every reset,
  // which refills the core copy that either reset clears.

  // RING SIDE
  logic        request;
  logic        acknowledge_sync;
  logic        restart;
  logic        hold_enable;
  logic        hold_force_raw;
  logic [11:0] hold_across;
  logic [11:0] hold_down;
  logic        pending;
  logic        changed;
  logic        load;
  logic        start;

  assign pending = request ^ acknowledge_sync;
  assign changed = {program_force_raw, program_enable, program_down, program_across}
                != {hold_force_raw, hold_enable, hold_down, hold_across};
  assign load = !pending & (restart | changed);
  assign start = !ring_reset & load;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      restart <= 1'b1;
    end else if (start) begin
      request <= !request;
      restart <= 1'b0;
    end
  end

  // The reset is asserted at no clock edge and leaves the held word alone, so
  // it stays out of the load, which repeats the start's without the reset.
  always_ff @(posedge ring_clk) begin
    if (load) begin
      hold_enable <= program_enable;
      hold_force_raw <= program_force_raw;
      hold_across <= program_across;
      hold_down <= program_down;
    end
  end

  // CORE SIDE
  logic request_sync;
  logic request_seen;

  fbc_sync u_request_sync (
    .clk (clk),
    .rst (core_reset),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync ^ request_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      enable <= 1'b0;
      force_raw <= 1'b0;
      tiles_across <= 12'd0;
      tiles_down <= 12'd0;
    end else if (capture) begin
      request_seen <= request_sync;
      enable <= hold_enable;
      force_raw <= hold_force_raw;
      tiles_across <= hold_across;
      tiles_down <= hold_down;
    end
  end

  // ACKNOWLEDGE
  fbc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_reset),
    .d   (request_seen),
    .q   (acknowledge_sync)
  );

endmodule
