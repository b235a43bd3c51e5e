diff -ruN a/rtl/fbc.sv b/rtl/fbc.sv
--- a/rtl/fbc.sv
+++ b/rtl/fbc.sv
@@ -81,6 +81,7 @@
   logic                   ring_out_valid_q;
 
   logic                   enable;
+  logic                   force_raw;
   logic [11:0]            tiles_across;
   logic [11:0]            tiles_down;
 
@@ -94,6 +95,7 @@
   logic [3:0]             block_slot;
   logic                   block_sof;
   logic                   block_eof;
+  logic                   block_force_raw;
   logic                   dpcm_wake;
   logic                   status_tlast_error;
   logic                   status_sof_error;
@@ -178,6 +180,7 @@
     .s_axis_tlast       (s_axis_tlast),
     .s_axis_tuser       (s_axis_tuser),
     .enable             (enable),
+    .force_raw          (force_raw),
     .tiles_across       (tiles_across),
     .tiles_down         (tiles_down),
     .engine_ready       (engine_ready),
@@ -193,6 +196,7 @@
     .block_slot         (block_slot),
     .block_sof          (block_sof),
     .block_eof          (block_eof),
+    .block_force_raw    (block_force_raw),
     .dpcm_wake          (dpcm_wake),
     .status_tlast_error (status_tlast_error),
     .status_sof_error   (status_sof_error),
@@ -308,6 +312,7 @@
     .block_slot    (block_slot),
     .block_sof     (block_sof),
     .block_eof     (block_eof),
+    .block_force_raw (block_force_raw),
     .dpcm_valid    (dpcm_valid),
     .dpcm_slot     (dpcm_slot),
     .dpcm_width_y  (dpcm_width_y),
@@ -413,6 +418,7 @@
     .status_sof_error    (status_sof_error),
     .status_size_error   (status_size_error),
     .enable              (enable),
+    .force_raw           (force_raw),
     .tiles_across        (tiles_across),
     .tiles_down          (tiles_down)
   );
diff -ruN a/rtl/fbc_decide.sv b/rtl/fbc_decide.sv
--- a/rtl/fbc_decide.sv
+++ b/rtl/fbc_decide.sv
@@ -6,6 +6,7 @@
   input  logic [3:0]  block_slot,
   input  logic        block_sof,
   input  logic        block_eof,
+  input  logic        block_force_raw,
   input  logic        dpcm_valid,
   input  logic [3:0]  dpcm_slot,
   input  logic [3:0]  dpcm_width_y,
@@ -36,6 +37,7 @@
   // the engines finish in block order, so the head simply steps through the slots.
   logic [15:0] frame_sof_q;
   logic [15:0] frame_eof_q;
+  logic [15:0] force_raw_q;               // block is sent raw whatever its sizes
   logic [11:0] dpcm_widths_q [16];
   logic [3:0]  palette_width_q [16];
   logic [15:0] pending_q;                 // palette record in, job not yet taken
@@ -56,6 +58,7 @@
     if (block_valid) begin
       frame_sof_q[block_slot] <= block_sof;
       frame_eof_q[block_slot] <= block_eof;
+      force_raw_q[block_slot] <= block_force_raw;
     end
     if (dpcm_valid) begin
       dpcm_widths_q[dpcm_slot] <= {dpcm_width_cg, dpcm_width_co, dpcm_width_y};
@@ -84,6 +87,7 @@
   logic [11:0] take_widths_q;
   logic [3:0]  take_palette_q;
   logic [5:0]  take_sum_q;
+  logic        take_force_raw_q;
   always_ff @(posedge clk) begin
     if (take) begin
       job_slot <= head_q;
@@ -91,6 +95,7 @@
       job_eof <= frame_eof_q[head_q];
       take_widths_q <= dpcm_widths_q[head_q];
       take_palette_q <= palette_width_q[head_q];
+      take_force_raw_q <= force_raw_q[head_q];
     end
   end
 
@@ -122,7 +127,7 @@
   logic [10:0] dpcm_rounded;
   logic [10:0] palette_rounded;
 
-  assign raw_wins = (dpcm_bits_q >= RAW_BITS) & (palette_bits_q >= RAW_BITS);
+  assign raw_wins = take_force_raw_q | ((dpcm_bits_q >= RAW_BITS) & (palette_bits_q >= RAW_BITS));
   assign dpcm_wins = dpcm_bits_q <= palette_bits_q;
   assign dpcm_rounded = dpcm_bits_q + 11'd63;
   assign palette_rounded = palette_bits_q + 11'd63;
diff -ruN a/rtl/fbc_input.sv b/rtl/fbc_input.sv
--- a/rtl/fbc_input.sv
+++ b/rtl/fbc_input.sv
@@ -12,6 +12,7 @@
   input  logic [0:0]             s_axis_tuser,
 
   input  logic                   enable,
+  input  logic                   force_raw,
   input  logic [11:0]            tiles_across,
   input  logic [11:0]            tiles_down,
   input  logic [NUM_ENGINES-1:0] engine_ready,
@@ -28,6 +29,7 @@
   output logic [3:0]             block_slot,
   output logic                   block_sof,
   output logic                   block_eof,
+  output logic                   block_force_raw,
   output logic                   dpcm_wake,
   output logic                   status_tlast_error,
   output logic                   status_sof_error,
@@ -248,6 +250,7 @@
   logic [3:0]             event_slot;
   logic [NUM_ENGINES-1:0] event_engine;
   logic                   block_sof_q;
+  logic                   block_force_raw_q;      // raw-only flag of the frame
   logic [3:0]             block_slot_q;
   logic [NUM_ENGINES-1:0] block_engine_q;
 
@@ -289,6 +292,14 @@
     end
   end
 
+  // The raw-only flag is taken at each frame start, as the frame size is, and
+  // every later block of the frame keeps it.
+  always_ff @(posedge clk) begin
+    if (frame_start) begin
+      block_force_raw_q <= force_raw;
+    end
+  end
+
   // FRAME SIZE
 
   // Tiles are counted along a row and then down the frame, which avoids a multiplier.
@@ -378,6 +389,7 @@
   logic [NUM_ENGINES-1:0] s1_engine;
   logic                   s1_sof;
   logic                   s1_eof;
+  logic                   s1_force_raw;
 
   logic                   s2_valid;
   logic [4:0]             s2_index;
@@ -386,9 +398,11 @@
   logic [NUM_ENGINES-1:0] s2_engine;
   logic                   s2_sof;
   logic                   s2_eof;
+  logic                   s2_force_raw;
 
   logic                   s3_sof;
   logic                   s3_eof;
+  logic                   s3_force_raw;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -410,6 +424,7 @@
       s1_engine <= event_engine;
       s1_sof <= block_sof_q;
       s1_eof <= event_eof;
+      s1_force_raw <= block_force_raw_q;
     end
   end
 
@@ -421,6 +436,7 @@
       s2_engine <= s1_engine;
       s2_sof <= s1_sof;
       s2_eof <= s1_eof;
+      s2_force_raw <= s1_force_raw;
     end
   end
 
@@ -432,6 +448,7 @@
       pixel_engine <= s2_engine;
       s3_sof <= s2_sof;
       s3_eof <= s2_eof;
+      s3_force_raw <= s2_force_raw;
     end
   end
 
@@ -454,6 +471,7 @@
       block_slot <= pixel_slot;
       block_sof <= s3_sof;
       block_eof <= s3_eof;
+      block_force_raw <= s3_force_raw;
     end
   end
 
diff -ruN a/rtl/fbc_ring.sv b/rtl/fbc_ring.sv
--- a/rtl/fbc_ring.sv
+++ b/rtl/fbc_ring.sv
@@ -20,6 +20,7 @@
   input  logic        status_sof_error,
   input  logic        status_size_error,
   output logic        enable,
+  output logic        force_raw,
   output logic [11:0] tiles_across,
   output logic [11:0] tiles_down
 );
@@ -66,6 +67,7 @@
 
   // REGISTERS
   logic        control_enable;
+  logic        control_force_raw;
   logic [11:0] frame_across;
   logic [11:0] frame_down;
   logic [3:0]  status;
@@ -91,11 +93,13 @@
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       control_enable <= 1'b0;
+      control_force_raw <= 1'b0;
       frame_across <= 12'd0;
       frame_down <= 12'd0;
     end else if (write_valid) begin
       if (access_address == ADDRESS_CONTROL) begin
         control_enable <= access_data[0];
+        control_force_raw <= access_data[1];
       end
       if (access_address == ADDRESS_FRAME_SIZE) begin
         frame_across <= access_data[11:0];
@@ -130,7 +134,7 @@
   // READ MULTIPLEXER
   always_comb begin
     case (access_address)
-      ADDRESS_CONTROL:       read_data = {31'd0, control_enable};
+      ADDRESS_CONTROL:       read_data = {30'd0, control_force_raw, control_enable};
       ADDRESS_FRAME_SIZE:    read_data = {4'd0, frame_down, 4'd0, frame_across};
       ADDRESS_STATUS:        read_data = {28'd0, status};
       ADDRESS_FRAMES_CLOSED: read_data = {16'd0, frames_closed};
@@ -141,16 +145,18 @@
     endcase
   end
 
-  // ENABLE AND FRAME SIZE TO THE CORE
+  // ENABLE, RAW-ONLY FLAG AND FRAME SIZE TO THE CORE
   fbc_ring_control_transfer u_control_transfer (
     .ring_clk       (ring_clk),
     .ring_reset     (ring_side_reset),
     .program_enable (control_enable),
+    .program_force_raw (control_force_raw),
     .program_across (frame_across),
     .program_down   (frame_down),
     .clk            (clk),
     .core_reset     (core_side_reset),
     .enable         (enable),
+    .force_raw      (force_raw),
     .tiles_across   (tiles_across),
     .tiles_down     (tiles_down)
   );
diff -ruN a/rtl/fbc_ring_control_transfer.sv b/rtl/fbc_ring_control_transfer.sv
--- a/rtl/fbc_ring_control_transfer.sv
+++ b/rtl/fbc_ring_control_transfer.sv
@@ -1,13 +1,15 @@
-// Transfer of the programmed enable and frame size from the ring clock to the core clock.
+// Transfer of the programmed enable, raw-only flag and frame size from the ring clock to the core clock.
 module fbc_ring_control_transfer (
   input  logic        ring_clk,
   input  logic        ring_reset,        // ring reset or core reset, seen in ring_clk
   input  logic        program_enable,
+  input  logic        program_force_raw,
   input  logic [11:0] program_across,
   input  logic [11:0] program_down,
   input  logic        clk,
   input  logic        core_reset,        // core reset or ring reset, seen in clk
   output logic        enable,
+  output logic        force_raw,
   output logic [11:0] tiles_across,
   output logic [11:0] tiles_down
 );
@@ -30,6 +32,7 @@
   logic        acknowledge_sync;
   logic        restart;
   logic        hold_enable;
+  logic        hold_force_raw;
   logic [11:0] hold_across;
   logic [11:0] hold_down;
   logic        pending;
@@ -37,7 +40,8 @@
   logic        start;
 
   assign pending = request ^ acknowledge_sync;
-  assign changed = {program_enable, program_down, program_across} != {hold_enable, hold_down, hold_across};
+  assign changed = {program_force_raw, program_enable, program_down, program_across}
+                != {hold_force_raw, hold_enable, hold_down, hold_across};
   assign start = !ring_reset & !pending & (restart | changed);
 
   always_ff @(posedge ring_clk) begin
@@ -53,6 +57,7 @@
   always_ff @(posedge ring_clk) begin
     if (start) begin
       hold_enable <= program_enable;
+      hold_force_raw <= program_force_raw;
       hold_across <= program_across;
       hold_down <= program_down;
     end
@@ -76,11 +81,13 @@
     if (core_reset) begin
       request_seen <= 1'b0;
       enable <= 1'b0;
+      force_raw <= 1'b0;
       tiles_across <= 12'd0;
       tiles_down <= 12'd0;
     end else if (capture) begin
       request_seen <= request_sync;
       enable <= hold_enable;
+      force_raw <= hold_force_raw;
       tiles_across <= hold_across;
       tiles_down <= hold_down;
     end
