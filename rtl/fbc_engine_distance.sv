// L1 distance from a pixel to one centroid over R, G and B.
module fbc_engine_distance (
  input  logic [23:0] pixel,
  input  logic [23:0] centroid,
  output logic [9:0]  distance
);

  logic [7:0] difference [3];

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      if (pixel[8*ch +: 8] >= centroid[8*ch +: 8]) begin
        difference[ch] = pixel[8*ch +: 8] - centroid[8*ch +: 8];
      end else begin
        difference[ch] = centroid[8*ch +: 8] - pixel[8*ch +: 8];
      end
    end
  end

  assign distance = 10'(difference[0]) + 10'(difference[1]) + 10'(difference[2]);

endmodule
