// Raw store that holds each block as four rows of eight pixels until the packer reads it.
module fbc_raw_store (
  input  logic         clk,
  input  logic         control_clk,        // gated with the core
  input  logic         rst,
  input  logic         test_enable,
  input  logic         pixel_valid,
  input  logic [4:0]   pixel_index,
  input  logic [23:0]  pixel_data,
  input  logic [3:0]   pixel_slot,
  input  logic         read_valid,
  input  logic [5:0]   read_address,       // {slot, row}
  output logic         read_ready,         // a row write takes the macro first
  output logic         read_data_valid,    // the cycle after the read is taken
  output logic [191:0] read_data,          // holds until the next read is taken
  output logic         busy
);

  // ROW BUFFER

  logic         buffer_clk;
  logic [167:0] row_buffer;                // pixels 0 to 6 of the row

  fbc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (pixel_index[2:0] == 3'(i)) begin
        row_buffer[24*i +: 24] <= pixel_data;
      end
    end
  end

  // MACRO ACCESS

  // The eighth pixel goes straight into the write, so a row needs no second register.
  logic         row_write;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic [255:0] macro_data;

  assign row_write = pixel_valid & (pixel_index[2:0] == 3'd7);
  assign read_ready = read_valid & ~row_write;
  assign address = row_write ? {pixel_slot, pixel_index[4:3]} : read_address;
  assign write_data = {64'd0, pixel_data, row_buffer};

  fbc_sram_1p64x256 u_sram (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .enable      (row_write | read_ready),
    .write       (row_write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data)
  );

  assign read_data = macro_data[191:0];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_ready;
    end
  end

  assign busy = read_valid | read_data_valid;

endmodule
