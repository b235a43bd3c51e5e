// Reset synchronizer with asynchronous assertion and synchronous release.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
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

  // Scan capture drives the reset straight from the pin.
  assign reset = scan_mode ? !rst_n : !held_n;

endmodule
