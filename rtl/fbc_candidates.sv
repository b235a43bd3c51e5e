// Candidate store that assembles palette records and keeps two SRAM rows per block slot.
module fbc_candidates (
  input  logic         clk,
  input  logic         control_clk,       // gated with the core
  input  logic         rst,
  input  logic         test_enable,
  input  logic         result_valid,
  input  logic         result_last,
  input  logic [63:0]  result_data,       // OR of the engine buses, zero between records
  input  logic         read_valid,
  input  logic [5:0]   read_address,      // {0, slot, row}
  output logic         cand_valid,
  output logic [3:0]   cand_slot,         // held until the next record starts
  output logic [3:0]   cand_width,
  output logic         read_ready,
  output logic         read_data_valid,   // the cycle after the read is taken
  output logic [255:0] read_data,         // held until the next read is taken, row 1 defined in [95:0] only
  output logic         busy
);

  // ASSEMBLY
  logic        assembly_clk;
  logic [63:0] beat_0;
  logic [63:0] beat_1;
  logic [63:0] beat_2;
  logic [63:0] beat_3;

  fbc_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  // The beats shift through four words. On the last beat the words hold beats 0 to 3
  // for the palette row, and one cycle later beats 1 to 4 for the index map row.
  always_ff @(posedge assembly_clk) begin
    beat_0 <= beat_1;
    beat_1 <= beat_2;
    beat_2 <= beat_3;
    beat_3 <= result_data;
  end

  assign cand_slot = beat_3[39:36];
  assign cand_width = beat_3[35:32];

  // ROW WRITES
  logic palette_write;
  logic map_write;

  assign palette_write = result_valid & result_last;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      map_write <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      map_write <= palette_write;
      cand_valid <= map_write;
    end
  end

  // READ PORT
  logic read_taken;

  assign read_ready = !(palette_write | map_write);
  assign read_taken = read_valid & read_ready;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_taken;
    end
  end

  assign busy = palette_write | map_write | cand_valid | read_valid | read_data_valid;

  // MACRO
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;

  assign sram_enable = palette_write | map_write | read_taken;
  assign sram_write = palette_write | map_write;

  always_comb begin
    if (palette_write) begin
      sram_address = {1'b0, result_data[39:36], 1'b0};
    end else if (map_write) begin
      sram_address = {1'b0, beat_3[39:36], 1'b1};
    end else begin
      sram_address = read_address;
    end
  end

  // Row 1 takes row 0's upper lanes as they are, which saves a mux on them.
  assign sram_write_data[255:196] = '0;
  assign sram_write_data[195:192] = result_data[35:32];
  assign sram_write_data[191:96] = {beat_2, beat_1[63:32]};
  assign sram_write_data[95:0] = map_write ? {beat_3[31:0], beat_2} : {beat_1[31:0], beat_0};

  fbc_sram_1p64x256 u_sram (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (read_data)
  );

endmodule
