// Rounded mean of one centroid channel, floor((2s + c) / (2c)), two quotient bits a cycle.
module fbc_engine_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        run,
  input  logic [12:0] sum,
  input  logic [5:0]  count,
  output logic [7:0]  quotient
);

  logic [13:0] partial;    // remainder [13:8], dividend bits then quotient bits [7:0]
  logic [13:0] first_step;
  logic [13:0] second_step;
  logic [6:0]  divisor;

  // One restoring step. The remainder stays below the divisor (at most 64), so it fits in six
  // bits, and it starts below it because the quotient never exceeds 255 when s <= 255c.
  function automatic logic [13:0] restore(input logic [13:0] value, input logic [6:0] denominator);
    logic [6:0] trial;
    logic [7:0] difference;
    logic       take;
    trial = {value[13:8], value[7]};
    difference = {1'b0, trial} - {1'b0, denominator};
    take = !difference[7];
    restore = {take ? difference[5:0] : trial[5:0], value[6:0], take};
  endfunction

  assign divisor = {count, 1'b0};
  assign first_step = restore(partial, divisor);
  assign second_step = restore(first_step, divisor);
  assign quotient = partial[7:0];

  // 2s + c is {s + c[5:1], c[0]}
  always_ff @(posedge clk) begin
    if (load) begin
      partial <= {sum + 13'(count[5:1]), count[0]};
    end else if (run) begin
      partial <= second_step;
    end
  end

endmodule
