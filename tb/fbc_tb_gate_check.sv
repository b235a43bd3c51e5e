module fbc_tb_gate_check;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [0:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [43:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [43:0] ring_out_data;

  fbc dut (.*);

  fbc_tb_body body (.*);

  fbc_tb_gates gates (.*);

endmodule
