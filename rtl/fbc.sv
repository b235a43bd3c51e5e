// Top of the frame-buffer block compressor.
module fbc #(
  parameter int NUM_ENGINES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,           // chains are stitched by the flow
  output logic [16:0] scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [0:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [43:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [43:0] ring_out_data
);

  // ENGINE COUNT CHECK

  // The missing module stops elaboration outside the supported range.
  if (NUM_ENGINES < 5 || NUM_ENGINES > 7) begin : g_engine_count_check
    fbc_num_engines_must_be_5_to_7 u_check ();
  end

  // RESETS

  logic rst;
  logic ring_rst;
  logic core_rst_seen_in_ring;
  logic ring_rst_in_core;

  fbc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .reset      (rst),
    .reset_seen ()
  );

  fbc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_rst),
    .reset_seen ()
  );

  fbc_reset_sync u_core_reset_in_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .reset      (),
    .reset_seen (core_rst_seen_in_ring)
  );

  fbc_reset_sync u_ring_reset_in_core (
    .clk        (clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_rst_in_core),
    .reset_seen ()
  );

  // SIGNALS

  logic                   input_clk;
  logic                   decide_clk;
  logic                   output_clk;
  logic                   core_clock_enable;
  logic                   awake;
  logic                   input_busy;
  logic                   slots_busy;
  logic                   raw_store_busy;
  logic                   candidates_busy;
  logic                   output_busy;
  logic                   control_capture;
  logic                   count_pending;

  logic                   s_axis_tready_q;
  logic                   m_axis_tvalid_q;
  logic                   ring_in_ready_q;
  logic                   ring_out_valid_q;

  logic                   enable;
  logic                   force_raw;
  logic [11:0]            tiles_across;
  logic [11:0]            tiles_down;

  logic [NUM_ENGINES-1:0] engine_wake;
  logic                   pixel_valid;
  logic [NUM_ENGINES-1:0] pixel_engine;
  logic [4:0]             pixel_index;
  logic [23:0]            pixel_data;
  logic [3:0]             pixel_slot;
  logic                   block_valid;
  logic [3:0]             block_slot;
  logic                   block_sof;
  logic                   block_eof;
  logic                   block_force_raw;
  logic                   dpcm_wake;
  logic                   status_tlast_error;
  logic                   status_sof_error;
  logic                   status_size_error;

  logic [NUM_ENGINES-1:0] engine_ready;
  logic [NUM_ENGINES-1:0] engine_active;
  logic [NUM_ENGINES-1:0] engine_result_valid;
  logic [NUM_ENGINES-1:0] engine_result_last;
  logic [63:0]            engine_result_data [NUM_ENGINES];
  logic                   result_valid;
  logic                   result_last;
  logic [63:0]            result_data;

  logic                   dpcm_clk;
  logic                   dpcm_active;
  logic                   dpcm_valid;
  logic [3:0]             dpcm_slot;
  logic [3:0]             dpcm_width_y;
  logic [3:0]             dpcm_width_co;
  logic [3:0]             dpcm_width_cg;

  logic                   raw_read_valid;
  logic [5:0]             raw_read_address;
  logic                   raw_read_ready;
  logic                   raw_read_data_valid;
  logic [191:0]           raw_read_data;

  logic                   cand_valid;
  logic [3:0]             cand_slot;
  logic [3:0]             cand_width;
  logic                   cand_read_valid;
  logic [5:0]             cand_read_address;
  logic                   cand_read_ready;
  logic                   cand_read_data_valid;
  logic [255:0]           cand_read_data;

  logic                   job_valid;
  logic                   job_ready;
  logic [3:0]             job_slot;
  logic [1:0]             job_mode;
  logic [4:0]             job_length;
  logic                   job_sof;
  logic                   job_eof;
  logic [11:0]            job_widths;
  logic                   packer_wake;

  logic                   packer_clk;
  logic                   packer_active;
  logic                   word_valid;
  logic                   word_ready;
  logic [63:0]            word_data;
  logic                   word_last;
  logic [7:0]             word_user;
  logic                   word_eof;
  logic                   slot_free_valid;
  logic [3:0]             slot_free_id;

  logic                   close_valid;
  logic [23:0]            close_count_raw;
  logic [23:0]            close_count_dpcm;
  logic [23:0]            close_count_palette;

  // PORT OUTPUTS

  assign s_axis_tready = s_axis_tready_q & ~rst;
  assign m_axis_tvalid = m_axis_tvalid_q & ~rst;
  assign ring_in_ready = ring_in_ready_q & ~ring_rst;
  assign ring_out_valid = ring_out_valid_q & ~ring_rst;
  assign scan_out = '0;

  // CORE WAKE

  // The input stage, the decision, the output stage and the stores' control
  // run only while the core has work. Their gates sit beside the engines',
  // packer's and DPCM coder's gates at the clock root.
  fbc_wake u_wake (
    .clk              (clk),
    .rst              (rst),
    .s_axis_tvalid    (s_axis_tvalid),
    .input_busy       (input_busy),
    .slots_busy       (slots_busy),
    .stores_busy      (raw_store_busy | candidates_busy),
    .packer_busy      (packer_active),
    .output_busy      (output_busy),
    .count_pending    (count_pending),
    .status_update    (status_tlast_error | status_sof_error | status_size_error),
    .control_capture  (control_capture),
    .ring_rst_in_core (ring_rst_in_core),
    .awake            (awake),
    .clock_enable     (core_clock_enable)
  );

  fbc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  fbc_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  fbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // INPUT STAGE

  fbc_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clk                (input_clk),
    .rst                (rst),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready_q),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .enable             (enable),
    .force_raw          (force_raw),
    .tiles_across       (tiles_across),
    .tiles_down         (tiles_down),
    .engine_ready       (engine_ready),
    .slot_free_valid    (slot_free_valid),
    .slot_free_id       (slot_free_id),
    .engine_wake        (engine_wake),
    .pixel_valid        (pixel_valid),
    .pixel_engine       (pixel_engine),
    .pixel_index        (pixel_index),
    .pixel_data         (pixel_data),
    .pixel_slot         (pixel_slot),
    .block_valid        (block_valid),
    .block_slot         (block_slot),
    .block_sof          (block_sof),
    .block_eof          (block_eof),
    .block_force_raw    (block_force_raw),
    .dpcm_wake          (dpcm_wake),
    .busy               (input_busy),
    .slots_busy         (slots_busy),
    .status_tlast_error (status_tlast_error),
    .status_sof_error   (status_sof_error),
    .status_size_error  (status_size_error)
  );

  // PALETTE ENGINES

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic engine_clk;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_wake[e] | engine_active[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (engine_clk)
    );

    fbc_engine u_engine (
      .clk          (engine_clk),
      .rst          (rst),
      .load_valid   (pixel_valid & pixel_engine[e]),
      .load_index   (pixel_index),
      .load_pixel   (pixel_data),
      .load_slot    (pixel_slot),
      .ready        (engine_ready[e]),
      .active       (engine_active[e]),
      .result_valid (engine_result_valid[e]),
      .result_last  (engine_result_last[e]),
      .result_data  (engine_result_data[e])
    );
  end

  // RESULT BUS

  // Idle engines drive zeros, so an OR merges the buses.
  always_comb begin
    result_data = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      result_data = result_data | engine_result_data[e];
    end
  end

  assign result_valid = |engine_result_valid;
  assign result_last = |engine_result_last;

  // DPCM CODER

  fbc_clock_gate u_dpcm_gate (
    .clk         (clk),
    .enable      (dpcm_wake | dpcm_active | rst),
    .test_enable (scan_en),
    .gated_clk   (dpcm_clk)
  );

  fbc_dpcm u_dpcm (
    .clk             (dpcm_clk),
    .rst             (rst),
    .pixel_valid     (pixel_valid),
    .pixel_index     (pixel_index),
    .pixel_data      (pixel_data),
    .pixel_slot      (pixel_slot),
    .active          (dpcm_active),
    .result_valid    (dpcm_valid),
    .result_slot     (dpcm_slot),
    .result_width_y  (dpcm_width_y),
    .result_width_co (dpcm_width_co),
    .result_width_cg (dpcm_width_cg)
  );

  // RAW STORE

  fbc_raw_store u_raw_store (
    .clk             (clk),
    .control_clk     (output_clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .pixel_valid     (pixel_valid),
    .pixel_index     (pixel_index),
    .pixel_data      (pixel_data),
    .pixel_slot      (pixel_slot),
    .read_valid      (raw_read_valid),
    .read_address    (raw_read_address),
    .read_ready      (raw_read_ready),
    .read_data_valid (raw_read_data_valid),
    .read_data       (raw_read_data),
    .busy            (raw_store_busy)
  );

  // CANDIDATE STORE

  fbc_candidates u_candidates (
    .clk             (clk),
    .control_clk     (output_clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_data     (result_data),
    .read_valid      (cand_read_valid),
    .read_address    (cand_read_address),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .cand_width      (cand_width),
    .read_ready      (cand_read_ready),
    .read_data_valid (cand_read_data_valid),
    .read_data       (cand_read_data),
    .busy            (candidates_busy)
  );

  // DECISION

  fbc_decide u_decide (
    .clk           (decide_clk),
    .rst           (rst),
    .block_valid   (block_valid),
    .block_slot    (block_slot),
    .block_sof     (block_sof),
    .block_eof     (block_eof),
    .block_force_raw (block_force_raw),
    .dpcm_valid    (dpcm_valid),
    .dpcm_slot     (dpcm_slot),
    .dpcm_width_y  (dpcm_width_y),
    .dpcm_width_co (dpcm_width_co),
    .dpcm_width_cg (dpcm_width_cg),
    .cand_valid    (cand_valid),
    .cand_slot     (cand_slot),
    .cand_width    (cand_width),
    .job_ready     (job_ready),
    .job_valid     (job_valid),
    .job_slot      (job_slot),
    .job_mode      (job_mode),
    .job_length    (job_length),
    .job_sof       (job_sof),
    .job_eof       (job_eof),
    .job_widths    (job_widths),
    .packer_wake   (packer_wake)
  );

  // PACKER

  fbc_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_wake | packer_active | rst),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  fbc_packer u_packer (
    .clk                  (packer_clk),
    .rst                  (rst),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_slot             (job_slot),
    .job_mode             (job_mode),
    .job_length           (job_length),
    .job_sof              (job_sof),
    .job_eof              (job_eof),
    .job_widths           (job_widths),
    .raw_read_valid       (raw_read_valid),
    .raw_read_address     (raw_read_address),
    .raw_read_ready       (raw_read_ready),
    .raw_read_data_valid  (raw_read_data_valid),
    .raw_read_data        (raw_read_data),
    .cand_read_valid      (cand_read_valid),
    .cand_read_address    (cand_read_address),
    .cand_read_ready      (cand_read_ready),
    .cand_read_data_valid (cand_read_data_valid),
    .cand_read_data       (cand_read_data),
    .word_valid           (word_valid),
    .word_ready           (word_ready),
    .word_data            (word_data),
    .word_last            (word_last),
    .word_user            (word_user),
    .word_eof             (word_eof),
    .slot_free_valid      (slot_free_valid),
    .slot_free_id         (slot_free_id),
    .active               (packer_active)
  );

  // OUTPUT STAGE

  fbc_output u_output (
    .clk                 (output_clk),
    .rst                 (rst),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data),
    .word_last           (word_last),
    .word_user           (word_user),
    .word_eof            (word_eof),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid_q),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .close_valid         (close_valid),
    .close_count_raw     (close_count_raw),
    .close_count_dpcm    (close_count_dpcm),
    .close_count_palette (close_count_palette),
    .busy                (output_busy)
  );

  // RING SLICE

  fbc_ring u_ring (
    .ring_clk              (ring_clk),
    .ring_rst              (ring_rst),
    .core_rst_seen_in_ring (core_rst_seen_in_ring),
    .clk                   (clk),
    .rst                   (rst),
    .ring_rst_in_core      (ring_rst_in_core),
    .test_enable           (scan_en),
    .ring_in_valid         (ring_in_valid),
    .ring_in_ready         (ring_in_ready_q),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid_q),
    .ring_out_ready        (ring_out_ready),
    .ring_out_data         (ring_out_data),
    .close_valid           (close_valid),
    .close_count_raw       (close_count_raw),
    .close_count_dpcm      (close_count_dpcm),
    .close_count_palette   (close_count_palette),
    .status_tlast_error    (status_tlast_error),
    .status_sof_error      (status_sof_error),
    .status_size_error     (status_size_error),
    .control_capture       (control_capture),
    .count_pending         (count_pending),
    .enable                (enable),
    .force_raw             (force_raw),
    .tiles_across          (tiles_across),
    .tiles_down            (tiles_down)
  );

endmodule
