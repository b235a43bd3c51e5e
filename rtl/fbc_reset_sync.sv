// Reset synchronizer with asynchronous assertion and synchronous release.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_seen   // reset as sampled by clk, released with it
);

  logic meta_n;
  logic held_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      held_n <= meta_n;
    end
  end

  // The reset is asserted at no clock edge. A load of a register that it
  // leaves alone takes reset_seen instead, which rises at the first edge after
  // the pin falls and falls at the edge at which the reset ends.
  always_ff @(posedge clk) begin
    reset_seen <= !meta_n;
  end

  // Scan capture drives the reset straight from the pin. The select is one
  // kit cell, because synthesis otherwise adds a consensus term that lets the
  // raw reset reach the flops with scan_mode at 0.
  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (!rst_n),
    .B1 (!scan_mode),
    .B2 (!held_n),
    .Y  (reset)
  );

endmodule
