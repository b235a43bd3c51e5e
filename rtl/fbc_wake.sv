// Wake logic that opens the core's root clock gates while the core has work.
module fbc_wake (
  input  logic clk,
  input  logic rst,
  input  logic s_axis_tvalid,
  input  logic input_busy,
  input  logic slots_busy,
  input  logic stores_busy,
  input  logic packer_busy,
  input  logic output_busy,
  input  logic count_pending,
  input  logic status_update,
  input  logic control_capture,
  input  logic ring_rst_in_core,
  output logic awake,
  output logic clock_enable
);

  // The gated units need the two edges after the last cycle of work: a freed
  // slot reaches s_axis_tready through two registers, and a frame close
  // through left_q and eof_close_q.
  localparam int HOLD_OFF = 2;

  logic       wake;
  logic [1:0] hold_q;

  assign wake = s_axis_tvalid | input_busy | slots_busy | stores_busy | packer_busy | output_busy
              | count_pending | status_update | control_capture | ring_rst_in_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      awake <= 1'b1;
      hold_q <= 2'(HOLD_OFF - 1);
    end else if (wake) begin
      awake <= 1'b1;
      hold_q <= 2'(HOLD_OFF - 1);
    end else if (hold_q != 2'd0) begin
      awake <= 1'b1;
      hold_q <= hold_q - 2'd1;
    end else begin
      awake <= 1'b0;
    end
  end

  // The pixel input enters the enable without a register, so a beat offered
  // while the core sleeps is taken at the same edge as with a free clock.
  assign clock_enable = awake | s_axis_tvalid | rst;

endmodule
