// Register ring slice with its registers and the crossings to the core clock.
module fbc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_seen_in_ring,
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_in_core,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [43:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [43:0] ring_out_data,
  input  logic        close_valid,
  input  logic [23:0] close_count_raw,
  input  logic [23:0] close_count_dpcm,
  input  logic [23:0] close_count_palette,
  input  logic        status_tlast_error,
  input  logic        status_sof_error,
  input  logic        status_size_error,
  output logic        control_capture,
  output logic        count_pending,
  output logic        enable,
  output logic        force_raw,
  output logic [11:0] tiles_across,
  output logic [11:0] tiles_down
);

  // REGISTER ADDRESSES
  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_FRAME_SIZE = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_FRAMES_CLOSED = 6'h03;
  localparam logic [5:0] ADDRESS_COUNT_RAW = 6'h04;
  localparam logic [5:0] ADDRESS_COUNT_DPCM = 6'h05;
  localparam logic [5:0] ADDRESS_COUNT_PALETTE = 6'h06;

  // HANDSHAKE RESETS
  // Both transfers restart when either domain is reset. The core reset leaves
  // the ring registers alone, so the ring side takes it as sampled by ring_clk.
  logic ring_side_reset;
  logic core_side_reset;

  assign ring_side_reset = ring_rst | core_rst_seen_in_ring;
  assign core_side_reset = rst | ring_rst_in_core;

  // RING NODE
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;

  fbc_ring_node u_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .in_valid       (ring_in_valid),
    .in_ready       (ring_in_ready),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_ready      (ring_out_ready),
    .out_data       (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  // REGISTERS
  logic        control_enable;
  logic        control_force_raw;
  logic        control_stop_on_error;
  logic [11:0] frame_across;
  logic [11:0] frame_down;
  logic [3:0]  status;
  logic [15:0] frames_closed;
  logic [23:0] count_raw;
  logic [23:0] count_dpcm;
  logic [23:0] count_palette;

  logic        write_valid;
  logic [3:0]  status_clear;
  logic [3:0]  status_set;
  logic        update_valid;
  logic [23:0] update_count_raw;
  logic [23:0] update_count_dpcm;
  logic [23:0] update_count_palette;
  logic [15:0] update_frames;
  logic [3:0]  update_status;
  logic        stop_clear;

  assign write_valid = access_valid & access_write;
  assign status_clear = (write_valid && access_address == ADDRESS_STATUS) ? access_data[3:0] : 4'd0;
  assign status_set = update_valid ? update_status : 4'd0;
  // STOP_ON_ERROR: a count transfer that brings any status bit clears ENABLE
  // when the bit was set before its edge. Bits already in STATUS never do, and
  // the clear wins over a CONTROL write at the same edge.
  assign stop_clear = control_stop_on_error & (|status_set);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_enable <= 1'b0;
      control_force_raw <= 1'b0;
      control_stop_on_error <= 1'b0;
      frame_across <= 12'd0;
      frame_down <= 12'd0;
    end else begin
      if (write_valid) begin
        if (access_address == ADDRESS_CONTROL) begin
          control_enable <= access_data[0];
          control_force_raw <= access_data[1];
          control_stop_on_error <= access_data[2];
        end
        if (access_address == ADDRESS_FRAME_SIZE) begin
          frame_across <= access_data[11:0];
          frame_down <= access_data[27:16];
        end
      end
      if (stop_clear) control_enable <= 1'b0;
    end
  end

  // Set wins over a clear in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frames_closed <= 16'd0;
      count_raw <= 24'd0;
      count_dpcm <= 24'd0;
      count_palette <= 24'd0;
    end else if (update_valid) begin
      frames_closed <= update_frames;
      count_raw <= update_count_raw;
      count_dpcm <= update_count_dpcm;
      count_palette <= update_count_palette;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:       read_data = {29'd0, control_stop_on_error, control_force_raw, control_enable};
      ADDRESS_FRAME_SIZE:    read_data = {4'd0, frame_down, 4'd0, frame_across};
      ADDRESS_STATUS:        read_data = {28'd0, status};
      ADDRESS_FRAMES_CLOSED: read_data = {16'd0, frames_closed};
      ADDRESS_COUNT_RAW:     read_data = {8'd0, count_raw};
      ADDRESS_COUNT_DPCM:    read_data = {8'd0, count_dpcm};
      ADDRESS_COUNT_PALETTE: read_data = {8'd0, count_palette};
      default:               read_data = 32'd0;
    endcase
  end

  // ENABLE, RAW-ONLY FLAG AND FRAME SIZE TO THE CORE
  fbc_ring_control_transfer u_control_transfer (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_side_reset),
    .program_enable (control_enable),
    .program_force_raw (control_force_raw),
    .program_across (frame_across),
    .program_down   (frame_down),
    .clk            (clk),
    .core_reset     (core_side_reset),
    .capture        (control_capture),
    .enable         (enable),
    .force_raw      (force_raw),
    .tiles_across   (tiles_across),
    .tiles_down     (tiles_down)
  );

  // COUNTS AND STATUS TO THE RING
  fbc_ring_count_transfer u_count_transfer (
    .clk                  (clk),
    .test_enable          (test_enable),
    .core_reset           (core_side_reset),
    .frames_reset         (ring_rst_in_core),
    .close_valid          (close_valid),
    .close_count_raw      (close_count_raw),
    .close_count_dpcm     (close_count_dpcm),
    .close_count_palette  (close_count_palette),
    .status_tlast_error   (status_tlast_error),
    .status_sof_error     (status_sof_error),
    .status_size_error    (status_size_error),
    .ring_clk             (ring_clk),
    .ring_reset           (ring_side_reset),
    .pending              (count_pending),
    .update_valid         (update_valid),
    .update_count_raw     (update_count_raw),
    .update_count_dpcm    (update_count_dpcm),
    .update_count_palette (update_count_palette),
    .update_frames        (update_frames),
    .update_status        (update_status)
  );

endmodule
