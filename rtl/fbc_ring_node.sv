// Register ring node that forwards, answers or passes ring packets through a two-entry skid buffer.
module fbc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [43:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [43:0] out_data,
  output logic        access_valid,    // request for this node taken this cycle
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data        // register at access_address, combinational
);

  // PACKET FIELDS
  logic        in_response;
  logic        in_write;
  logic [3:0]  in_hop;
  logic        take;
  logic        for_this_node;
  logic [43:0] forward;

  assign in_response = in_data[43];
  assign in_write = in_data[42];
  assign in_hop = in_data[41:38];
  assign take = in_valid & in_ready;
  assign for_this_node = !in_response & (in_hop == 4'd0);

  // REGISTER ACCESS
  assign access_valid = take & for_this_node;
  assign access_write = in_write;
  assign access_address = in_data[37:32];
  assign access_data = in_data[31:0];

  // OUTGOING PACKET
  always_comb begin
    forward = in_data;
    if (!in_response) begin
      if (in_hop != 4'd0) begin
        forward[41:38] = in_hop - 4'd1;
      end else begin
        forward[43] = 1'b1;
        if (!in_write) begin
          forward[31:0] = read_data;
        end
      end
    end
  end

  // SKID BUFFER
  // The input is ready exactly when the skid entry is empty, and a packet only
  // goes into the skid entry while the output register is stalled.
  logic        skid_full;
  logic [43:0] skid_data;
  logic        out_free;

  assign skid_full = !in_ready;
  assign out_free = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (out_free) begin
      out_valid <= skid_full | take;
      in_ready <= 1'b1;
    end else if (take) begin
      in_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= 44'd0;
    end else if (out_free & skid_full) begin
      out_data <= skid_data;
    end else if (out_free & take) begin
      out_data <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (take & !out_free) begin
      skid_data <= forward;
    end
  end

endmodule
