// YCoCg-R DPCM coder that finds the three residual widths of each block.
module fbc_dpcm (
  input  logic        clk,
  input  logic        rst,
  input  logic        pixel_valid,
  input  logic [4:0]  pixel_index,
  input  logic [23:0] pixel_data,
  input  logic [3:0]  pixel_slot,
  output logic        active,
  output logic        result_valid,        // four cycles after pixel 31 is on the bus
  output logic [3:0]  result_slot,
  output logic [3:0]  result_width_y,
  output logic [3:0]  result_width_co,
  output logic [3:0]  result_width_cg
);

  // COLOUR TRANSFORM

  // t and Y are written as floor((R + B) / 2) and floor((G + t) / 2), which equal the lifting steps.
  logic [7:0]        red;
  logic [7:0]        green;
  logic [7:0]        blue;
  logic [8:0]        sum_red_blue;
  logic [7:0]        t;
  logic [8:0]        sum_green_t;
  logic signed [8:0] co;
  logic signed [8:0] cg;
  logic [7:0]        y;

  assign red = pixel_data[23:16];
  assign green = pixel_data[15:8];
  assign blue = pixel_data[7:0];

  assign sum_red_blue = {1'b0, red} + {1'b0, blue};
  assign t = sum_red_blue[8:1];
  assign co = $signed({1'b0, red}) - $signed({1'b0, blue});
  assign cg = $signed({1'b0, green}) - $signed({1'b0, t});
  assign sum_green_t = {1'b0, green} + {1'b0, t};
  assign y = sum_green_t[8:1];

  logic              b_valid;
  logic [4:0]        b_index;
  logic [3:0]        b_slot;
  logic [7:0]        b_y;
  logic signed [8:0] b_co;
  logic signed [8:0] b_cg;
  logic [7:0]        b_predict_y;
  logic signed [8:0] b_predict_co;
  logic signed [8:0] b_predict_cg;

  // PREDICTION

  // The predictor is picked as the pixel enters, so the residual stage only subtracts.
  // The left neighbour may still be in stage B, and the pixel above (p - 8) never is.
  logic [7:0]        left_y;
  logic signed [8:0] left_co;
  logic signed [8:0] left_cg;
  logic [7:0]        above_y;
  logic signed [8:0] above_co;
  logic signed [8:0] above_cg;
  logic [7:0]        recent_y;
  logic signed [8:0] recent_co;
  logic signed [8:0] recent_cg;
  logic              column_zero;

  assign recent_y = b_valid ? b_y : left_y;
  assign recent_co = b_valid ? b_co : left_co;
  assign recent_cg = b_valid ? b_cg : left_cg;
  assign column_zero = pixel_index[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      b_index <= pixel_index;
      b_slot <= pixel_slot;
      b_y <= y;
      b_co <= co;
      b_cg <= cg;
      b_predict_y <= column_zero ? above_y : recent_y;
      b_predict_co <= column_zero ? above_co : recent_co;
      b_predict_cg <= column_zero ? above_cg : recent_cg;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      left_y <= b_y;
      left_co <= b_co;
      left_cg <= b_cg;
      if (b_index[2:0] == 3'd0) begin
        above_y <= b_y;
        above_co <= b_co;
        above_cg <= b_cg;
      end
    end
  end

  // RESIDUALS

  logic signed [9:0] residual_y;
  logic signed [9:0] residual_co;
  logic signed [9:0] residual_cg;

  assign residual_y = $signed({2'b00, b_y}) - $signed({2'b00, b_predict_y});
  assign residual_co = 10'(b_co) - 10'(b_predict_co);
  assign residual_cg = 10'(b_cg) - 10'(b_predict_cg);

  // WIDTH ACCUMULATION

  // A width is one more than the bit length of v (or of ~v when negative), so the block
  // maximum follows from the OR of those magnitudes and a flag for any nonzero residual.
  logic       residual_valid;
  logic       c_valid;
  logic       c_first;
  logic       c_last;
  logic [3:0] c_slot;
  logic [8:0] c_magnitude_y;
  logic [8:0] c_magnitude_co;
  logic [8:0] c_magnitude_cg;
  logic       c_nonzero_y;
  logic       c_nonzero_co;
  logic       c_nonzero_cg;

  assign residual_valid = b_valid & (b_index != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid) begin
      c_first <= b_index == 5'd1;
      c_last <= b_index == 5'd31;
      c_slot <= b_slot;
      c_magnitude_y <= residual_y[8:0] ^ {9{residual_y[9]}};
      c_magnitude_co <= residual_co[8:0] ^ {9{residual_co[9]}};
      c_magnitude_cg <= residual_cg[8:0] ^ {9{residual_cg[9]}};
      c_nonzero_y <= residual_y != 10'sd0;
      c_nonzero_co <= residual_co != 10'sd0;
      c_nonzero_cg <= residual_cg != 10'sd0;
    end
  end

  logic [8:0] or_y;
  logic [8:0] or_co;
  logic [8:0] or_cg;
  logic       nonzero_y;
  logic       nonzero_co;
  logic       nonzero_cg;
  logic       done;
  logic [3:0] done_slot;

  always_ff @(posedge clk) begin
    if (c_valid) begin
      if (c_first) begin
        or_y <= c_magnitude_y;
        or_co <= c_magnitude_co;
        or_cg <= c_magnitude_cg;
        nonzero_y <= c_nonzero_y;
        nonzero_co <= c_nonzero_co;
        nonzero_cg <= c_nonzero_cg;
      end else begin
        or_y <= or_y | c_magnitude_y;
        or_co <= or_co | c_magnitude_co;
        or_cg <= or_cg | c_magnitude_cg;
        nonzero_y <= nonzero_y | c_nonzero_y;
        nonzero_co <= nonzero_co | c_nonzero_co;
        nonzero_cg <= nonzero_cg | c_nonzero_cg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= c_valid & c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid & c_last) begin
      done_slot <= c_slot;
    end
  end

  // RESULT

  function automatic logic [3:0] width_of(input logic [8:0] magnitude, input logic nonzero);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (magnitude[i]) begin
        length = 4'(i + 1);
      end
    end
    return nonzero ? length + 4'd1 : 4'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      result_slot <= done_slot;
      result_width_y <= width_of(or_y, nonzero_y);
      result_width_co <= width_of(or_co, nonzero_co);
      result_width_cg <= width_of(or_cg, nonzero_cg);
    end
  end

  // The gate stays open until the result pulse has been cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= pixel_valid | b_valid | c_valid | done | result_valid;
    end
  end

endmodule
