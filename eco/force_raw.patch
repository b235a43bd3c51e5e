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
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,7 +55,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/bench"
+      "tests/cases/bench",
+      "tests/cases/force_raw"
     ],
     "seconds": 40,
     "plusargs": [
@@ -67,7 +68,10 @@
       "+test=release",
       "+test=ring",
       "+test=stalls +seed=2",
-      "+test=ring +seed=2"
+      "+test=ring +seed=2",
+      "+test=raw_frames",
+      "+test=raw_mode",
+      "+test=raw_mode +seed=2"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/fbc_tb_body.sv b/tb/fbc_tb_body.sv
--- a/tb/fbc_tb_body.sv
+++ b/tb/fbc_tb_body.sv
@@ -51,6 +51,14 @@
   localparam int RING_RESET_CYCLES = 4;
   localparam int RING_RESET_CLK_CYCLES = 24;    // at least RING_RESET_CYCLES of ring_clk
   localparam int HELD_AT = 24;                  // pixel that carries the held frame start; its padded block is in the table
+  localparam int RACE_AT = 1;                   // the same for a frame start whose padding races a FORCE_RAW write
+  localparam int FRAME_SLOTS = 256;
+
+  // frame coding as the core reads FORCE_RAW at a frame start
+  localparam int CODED = 0;
+  localparam int RAW_ONLY = 1;
+  localparam int EITHER = 2;               // a change may still be crossing; the first coded block decides
+  localparam int AFTER_PADDING = 3;        // a held frame start reads the bit once its padding is over
 
   // register addresses
   localparam int CONTROL = 0;
@@ -107,6 +115,9 @@
   real boundary_lead [4] = '{0.5, 1.25, 2.0, 3.0};
 
   string test_name = "";
+  string case_folder = "tests/cases/bench/";
+  int raw_sweep_steps = 48;
+  int raw_release_phases = 6;
   int unsigned seed = 0;
   real clk_period = 0.8417;
   real watchdog_ns = 0.0;
@@ -175,10 +186,15 @@
   longint unsigned status_settle_edge = 0; // bits raised before this clk edge may be lost to a reset
   logic [3:0] ring_status = 4'b0;          // STATUS as the ring should hold it
   int tracker_pushed = 0;
+  int frame_serial = 0;
+  int frame_coding [FRAME_SLOTS];
+  int frames_decided_raw = 0;              // EITHER frames that the output showed raw-only
+  int frames_decided_coded = 0;
 
   // expected output blocks
   int expect_entry [EXPECT_SLOTS];
   logic [2:0] expect_flags [EXPECT_SLOTS]; // {closes previous, eof, sof}
+  int expect_frame [EXPECT_SLOTS];
   int expect_head = 0;
   int expect_tail = 0;
   int out_word = 0;
@@ -216,6 +232,14 @@
   logic [31:0] size_shadow = 32'h0;
   real size_change_ns = -1000.0;
   bit size_safe = 1'b1;
+  bit size_pinned = 1'b0;                  // the next frame start takes pinned_size
+  logic [31:0] pinned_size;
+
+  // FORCE_RAW on the ring, and the window in which the core's copy may still hold the value before
+  logic force_shadow = 1'b0;
+  int force_before = CODED;
+  real force_sure_ns = -1000.0;
+  real transfer_write_ns = -1000.0;        // last write that changed the word sent to the core
 
   // RING MASTER
 
@@ -341,6 +365,13 @@
     return table_mem[entry_base(entry) + 33 + word];
   endfunction
 
+  // Raw coding from the pixels, for blocks of raw-only frames.
+  function automatic logic [63:0] raw_word(input int entry, input int word);
+    logic [767:0] stream;
+    for (int pixel = 0; pixel < 32; pixel++) stream[24 * pixel +: 24] = entry_pixel(entry, pixel);
+    return stream[64 * word +: 64];
+  endfunction
+
   function automatic int lookup_block();
     int entry;
     int pixel;
@@ -397,6 +428,7 @@
     logic [2:0] flags;
     logic [63:0] model_entry;
     logic [7:0] user;
+    bit raw_only;
     entry = lookup_block();
     if (entry < 0) begin
       fail($sformatf("bench has no coding for the block formed from accepted beats (pixel 0 %06h, pixel 31 %06h)",
@@ -406,6 +438,7 @@
     flags = {close_at_next_block, eof, in_first_block};
     in_first_block = 1'b0;
     close_at_next_block = 1'b0;
+    raw_only = frame_coding[frame_serial % FRAME_SLOTS] == RAW_ONLY;
 
     // the bench's framing against the model's where the run is modelled
     if (modelling) begin
@@ -413,10 +446,11 @@
         fail($sformatf("bench framing formed block %0d, past the model's %0d blocks", tracker_pushed, model_block_count));
       end else begin
         model_entry = model_blocks[tracker_pushed];
-        user = {flags[0], 5'(entry_length(entry)), 2'(entry_mode(entry))};
-        if (model_entry[15:0] != 16'(entry) || model_entry[23:16] != user || model_entry[25:24] != flags[2:1]) begin
-          fail($sformatf("bench framing differs from the model at block %0d: entry %0d user %02h eof/close %b, model entry %0d user %02h eof/close %b",
-                         tracker_pushed, entry, user, flags[2:1], model_entry[15:0], model_entry[23:16], model_entry[25:24]));
+        user = {flags[0], raw_only ? 5'd12 : 5'(entry_length(entry)), raw_only ? 2'd0 : 2'(entry_mode(entry))};
+        if (model_entry[15:0] != 16'(entry) || model_entry[23:16] != user || model_entry[25:24] != flags[2:1]
+            || model_entry[26] != raw_only) begin
+          fail($sformatf("bench framing differs from the model at block %0d: entry %0d user %02h eof/close %b raw-only %0b, model entry %0d user %02h eof/close %b raw-only %0b",
+                         tracker_pushed, entry, user, flags[2:1], raw_only, model_entry[15:0], model_entry[23:16], model_entry[25:24], model_entry[26]));
         end
       end
     end
@@ -428,6 +462,7 @@
     end
     expect_entry[expect_tail % EXPECT_SLOTS] = entry;
     expect_flags[expect_tail % EXPECT_SLOTS] = flags;
+    expect_frame[expect_tail % EXPECT_SLOTS] = frame_serial;
     expect_tail++;
   endtask
 
@@ -441,14 +476,21 @@
     end
   endtask
 
-  task automatic start_frame();
+  task automatic start_frame(input bit held);
     int across;
     int down;
     across = int'(size_shadow[11:0]);
     down = int'(size_shadow[27:16]);
-    if (!size_safe && $realtime - size_change_ns < SETTLE_NS) begin
+    if (size_pinned) begin
+      across = int'(pinned_size[11:0]);
+      down = int'(pinned_size[27:16]);
+      size_pinned = 1'b0;
+    end else if (!size_safe && $realtime - size_change_ns < SETTLE_NS) begin
       fail($sformatf("bench timing: a frame starts %0.1f ns after a FRAME_SIZE change", $realtime - size_change_ns));
     end
+    frame_serial++;
+    frame_coding[frame_serial % FRAME_SLOTS] = held ? AFTER_PADDING : force_now();
+    if (!held) check_decided("a frame starts");
     if (across < 2 || down < 2) raise_status(SIZE_ERROR);
     frame_tiles = (across < 2 ? 2 : across) * (down < 2 ? 2 : down);
     frame_taken = 0;
@@ -489,7 +531,7 @@
 
     if (in_waiting) begin
       if (!tuser) return;
-      start_frame();
+      start_frame(1'b0);
       take_pixel(tdata, tlast);
       return;
     end
@@ -503,7 +545,7 @@
         pad_length = pad_left;
         finish_block(in_pixel, 1'b1);
       end
-      start_frame();
+      start_frame(pad_left > 0);
       in_pixels[0] = tdata[23:0];
       in_pixel = 1;
       return;
@@ -512,6 +554,36 @@
     take_pixel(tdata, tlast);
   endtask
 
+  // FORCE_RAW as the core reads it now. A change reaches the core within one transfer, or two
+  // when another was under way, so until then either value may be read.
+  function automatic int force_now();
+    if ($realtime >= force_sure_ns || force_before == int'(force_shadow)) return int'(force_shadow);
+    return EITHER;
+  endfunction
+
+  function automatic real transfer_ns();
+    return 4.0 * RING_PERIOD + 4.0 * clk_period;
+  endfunction
+
+  // An input that is closed opens only with a later transfer, or the same one, so no frame can
+  // read the old value after a write made while ENABLE is clear or the core is in reset.
+  task automatic force_written(input logic value);
+    real window;
+    if (value == force_shadow) return;
+    window = $realtime - transfer_write_ns < transfer_ns() ? SETTLE_NS : transfer_ns();
+    force_before = force_now();
+    force_sure_ns = (!control_shadow || rst_core) ? $realtime : $realtime + window;
+    force_shadow = value;
+  endtask
+
+  // In a modelled run the script places every change well clear of a frame start.
+  task automatic check_decided(input string what);
+    if (modelling && frame_coding[frame_serial % FRAME_SLOTS] == EITHER) begin
+      fail($sformatf("bench timing: %s %0.1f ns before the FORCE_RAW change has surely reached the core",
+                     what, force_sure_ns - $realtime));
+    end
+  endtask
+
   // A status bit reaches the core's sticky bits a few cycles after the beat that raises it, and
   // a reset drops it until the core is out of reset. Near a reset the outcome is left open.
   task automatic raise_status(input logic [3:0] bits);
@@ -541,6 +613,7 @@
     out_word = 0;
     for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
     size_safe = 1'b1;
+    force_sure_ns = $realtime;
   endtask
 
   // OUTPUT SIDE
@@ -563,12 +636,12 @@
     -> close_event;
   endtask
 
-  task automatic block_left(input int entry, input logic [2:0] flags);
+  task automatic block_left(input int mode, input logic [2:0] flags);
     if (flags[2]) record_close(1'b1);
     if (flags[0] && !flags[2]) begin
       for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
     end
-    out_counts[entry_mode(entry)]++;
+    out_counts[mode]++;
     if (flags[1]) record_close(1'b0);
   endtask
 
@@ -630,15 +703,30 @@
     logic [7:0] user;
     logic [63:0] word;
     bit last;
+    int frame;
+    int mode;
+    bit raw_only;
     if (expect_head == expect_tail) begin
       fail($sformatf("m_axis word %016h (tlast %0b, tuser %02h) with no block expected", m_axis_tdata, m_axis_tlast, m_axis_tuser));
       return;
     end
     entry = expect_entry[expect_head % EXPECT_SLOTS];
     flags = expect_flags[expect_head % EXPECT_SLOTS];
-    length = entry_length(entry);
-    user = {flags[0], 5'(length), 2'(entry_mode(entry))};
-    word = entry_word(entry, out_word);
+    frame = expect_frame[expect_head % EXPECT_SLOTS] % FRAME_SLOTS;
+    if (frame_coding[frame] == EITHER && out_word == 0 && entry_mode(entry) != 0) begin
+      if (m_axis_tuser[1:0] == 2'd0 && m_axis_tuser[6:2] == 5'd12) begin
+        frame_coding[frame] = RAW_ONLY;
+        frames_decided_raw++;
+      end else begin
+        frame_coding[frame] = CODED;
+        frames_decided_coded++;
+      end
+    end
+    raw_only = frame_coding[frame] == RAW_ONLY;
+    length = raw_only ? 12 : entry_length(entry);
+    mode = raw_only ? 0 : entry_mode(entry);
+    user = {flags[0], 5'(length), 2'(mode)};
+    word = raw_only ? raw_word(entry, out_word) : entry_word(entry, out_word);
     last = out_word == length - 1;
     if (m_axis_tdata != word || m_axis_tlast != last || m_axis_tuser != user) begin
       fail($sformatf("output block %0d (table entry %0d) word %0d of %0d: expected data %016h tlast %0b tuser %02h, seen data %016h tlast %0b tuser %02h",
@@ -650,7 +738,7 @@
       out_word = 0;
       expect_head++;
       checked_blocks++;
-      block_left(entry, flags);
+      block_left(mode, flags);
     end
   endtask
 
@@ -740,7 +828,13 @@
       if (pad_left > 0) begin
         if (s_axis_tready) fail($sformatf("s_axis_tready high during padding, %0d padded pixels still to go", pad_left));
         pad_left--;
-        if (pad_left == 0) pad_end_cycle = cycle;
+        if (pad_left == 0) begin
+          pad_end_cycle = cycle;
+          if (frame_coding[frame_serial % FRAME_SLOTS] == AFTER_PADDING) begin
+            frame_coding[frame_serial % FRAME_SLOTS] = force_now();
+            check_decided("a held frame start ends its padding");
+          end
+        end
       end else if (!in_waiting && in_pixel != 0 && !s_axis_tready) begin
         fail($sformatf("s_axis_tready low in mid-block at pixel %0d%s", in_pixel,
                        cycle - pad_end_cycle < 64 ? $sformatf(", %0d cycles after %0d cycles of padding", cycle - pad_end_cycle, pad_length) : ""));
@@ -786,6 +880,9 @@
     int entry;
     if (expect_head == expect_tail) return 1'b0;
     entry = expect_entry[expect_head % EXPECT_SLOTS];
+    if (frame_coding[expect_frame[expect_head % EXPECT_SLOTS] % FRAME_SLOTS] == RAW_ONLY) begin
+      return expect_flags[expect_head % EXPECT_SLOTS][1] && out_word == 11;
+    end
     return expect_flags[expect_head % EXPECT_SLOTS][1] && out_word == entry_length(entry) - 1;
   endfunction
 
@@ -836,7 +933,7 @@
 
   function automatic logic [31:0] register_value(input int address);
     case (address)
-      CONTROL: return {31'b0, control_shadow};
+      CONTROL: return {30'b0, force_shadow, control_shadow};
       FRAME_SIZE: return size_shadow;
       FRAMES_CLOSED: return {16'h0, ring_frames};
       COUNT_RAW: return {8'h0, ring_counts[23:0]};
@@ -854,8 +951,12 @@
 
   task automatic register_written(input int address, input logic [31:0] data);
     logic [31:0] size;
+    bit changed;
     case (address)
       CONTROL: begin
+        changed = data[1:0] != {force_shadow, control_shadow};
+        force_written(data[1]);
+        if (changed) transfer_write_ns = $realtime;
         if (data[0] && !control_shadow) enable_returns();
         control_shadow = data[0];
         ready_watch = 0;
@@ -865,6 +966,7 @@
         if (size != size_shadow) begin
           size_change_ns = $realtime;
           size_safe = !control_shadow || !rst_n;
+          transfer_write_ns = $realtime;
         end
         size_shadow = size;
       end
@@ -1092,6 +1194,11 @@
     end
     ring_hold = 1'b0;
     control_shadow = 1'b0;
+    if (force_shadow) begin
+      force_before = force_now();
+      force_sure_ns = $realtime + clk_period;
+      force_shadow = 1'b0;
+    end
     if (size_shadow != 32'h0) begin
       size_change_ns = $realtime;
       size_safe = 1'b1;
@@ -1316,7 +1423,7 @@
     string path;
     for (int line = 0; line < MAX_BLOCKS; line++) model_blocks[line] = '1;
     for (int line = 0; line < 2 * MAX_CLOSES; line++) model_closes[line] = '1;
-    path = {"tests/cases/bench/", name};
+    path = {case_folder, name};
     $readmemh({path, ".hex"}, script_mem);
     $readmemh({path, "_blocks.hex"}, model_blocks);
     $readmemh({path, "_closes.hex"}, model_closes);
@@ -1450,8 +1557,12 @@
   // PROCEDURAL HELPERS
 
   task automatic configure(input int across, input int down);
+    configure_control(across, down, 32'h1);
+  endtask
+
+  task automatic configure_control(input int across, input int down, input logic [31:0] control);
     ring_write(FRAME_SIZE, 32'((down << 16) | across));
-    ring_write(CONTROL, 32'h1);
+    ring_write(CONTROL, control);
   endtask
 
   function automatic int tiles_of(input logic [31:0] size);
@@ -1769,14 +1880,14 @@
       check_now($sformatf("close %0d clk edges after a ring reset release", offset));
     end
 
-    held_start_in_ring_reset();
+    held_start_in_ring_reset(32'h1);
   endtask
 
   // A frame start in mid-block during a ring reset starts a frame with the core's cleared frame
   // size, 2 x 2. Its first block is kept open until ENABLE is back, so the frame goes on and
   // closes after four tiles.
-  task automatic held_start_in_ring_reset();
-    configure(3, 2);
+  task automatic held_start_in_ring_reset(input logic [31:0] control);
+    configure_control(3, 2, control);
     wait_ring_cycles(12);
     push_pixels(0, 0, HELD_AT, 1'b1);
     wait_input_drained("held frame start");
@@ -1825,7 +1936,7 @@
     for (int address = 0; address < address_count; address++) ring_wait(seqs[address], data, lost);
     for (int address = 0; address < address_count; address++) begin
       case (address)
-        CONTROL: expected = 32'h1;
+        CONTROL: expected = 32'h3;
         FRAME_SIZE: expected = 32'h0FFF_0FFF;
         default: expected = 32'h0;
       endcase
@@ -1963,6 +2074,230 @@
     ring_write(STATUS, 32'h0000_000F);
   endtask
 
+  // RAW-ONLY RUN
+
+  // Pool blocks that are not coded raw by their sizes, so the output shows which way a frame went.
+  task automatic push_coded_frame(input int tiles);
+    int entry;
+    for (int tile = 0; tile < tiles; tile++) begin
+      do entry = random_range(3, 0, pool_entries - 1); while (entry_mode(entry) == 0);
+      push_block(entry, tile == 0);
+    end
+  endtask
+
+  task automatic expect_control(input logic [31:0] data, input logic [31:0] expected);
+    ring_write(CONTROL, data);
+    expect_register(CONTROL, expected, $sformatf("CONTROL after writing %08h", data));
+  endtask
+
+  task automatic raw_read_back();
+    expect_control(32'h2, 32'h2);
+    expect_control(32'hFFFF_FFFE, 32'h2);
+    expect_control(32'hFFFF_FFFD, 32'h1);
+    expect_control(32'hFFFF_FFFF, 32'h3);
+    expect_control(32'hFFFF_FFFC, 32'h0);
+  endtask
+
+  // A CONTROL write taken from 40 clk cycles before a frame start to 8 after it. The frame
+  // before is coded as it started, the one after reads the new value, and the frame in between
+  // reads either value but keeps it for every block.
+  task automatic raw_sweep();
+    longint unsigned start;
+    int seq;
+    logic force_next;
+    force_next = 1'b0;
+    configure(2, 2);
+    wait_ring_cycles(12);
+    for (int step = 0; step < raw_sweep_steps; step++) begin
+      start = accepted_beats;
+      push_coded_frame(4);
+      push_coded_frame(4);
+      push_coded_frame(4);
+      while (accepted_beats < start + 128 - 40 + step) @(posedge clk);
+      force_next = !force_next;
+      seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, {30'b0, force_next, 1'b1}));
+      wait_input_drained("FORCE_RAW sweep");
+    end
+    check_now("FORCE_RAW written around a frame start");
+    ring_write(CONTROL, 32'h1);
+  endtask
+
+  // Output held until every slot is full, then the bit set and cleared while the input waits.
+  task automatic raw_stall();
+    configure(2, 2);
+    wait_ring_cycles(12);
+    dma_mode = DMA_HELD;
+    for (int frame = 0; frame < 6; frame++) push_coded_frame(4);
+    expect_stopped(100, 4000, "input with the output held");
+    ring_write(CONTROL, 32'h3);
+    wait_ring_cycles(12);
+    ring_write(CONTROL, 32'h1);
+    wait_ring_cycles(12);
+    ring_write(CONTROL, 32'h3);
+    wait_ring_cycles(12);
+    dma_mode = DMA_READY;
+    check_now("FORCE_RAW set while the output was held");
+    push_coded_frame(4);
+    check_now("frame after the held output");
+    ring_write(CONTROL, 32'h1);
+  endtask
+
+  // A frame start waits at a closed input. ENABLE and FORCE_RAW open it together, so the
+  // frame reads whichever FRAME_SIZE travelled with them.
+  task automatic raw_transfers();
+    real taken_ns;
+    int seq;
+    configure_control(2, 2, 32'h0);
+    wait_ring_cycles(12);
+
+    // FRAME_SIZE, CONTROL and FRAME_SIZE back to back: the first transfer is under way when the
+    // other two are taken, so they travel together in the second
+    push_coded_frame(6);
+    push_coded_frame(6);
+    size_pinned = 1'b1;
+    pinned_size = 32'h0002_0003;
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0004_0002));
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h3));
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0003));
+    wait_input_drained("CONTROL between two FRAME_SIZE writes");
+    if (size_pinned) fail("CONTROL between two FRAME_SIZE writes: no frame started");
+    check_now("CONTROL between two FRAME_SIZE writes");
+
+    // CONTROL, then FRAME_SIZE once its transfer has started: the frame takes the old size
+    ring_write(CONTROL, 32'h0);
+    wait_ring_cycles(12);
+    push_coded_frame(6);
+    push_coded_frame(4);
+    size_pinned = 1'b1;
+    pinned_size = size_shadow;
+    write_and_time(CONTROL, 32'h3, taken_ns);
+    wait_ring_cycles(1);
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, FRAME_SIZE, 32'h0002_0002));
+    wait_input_drained("FRAME_SIZE one ring_clk cycle after CONTROL");
+    check_now("FRAME_SIZE one ring_clk cycle after CONTROL");
+
+    // FRAME_SIZE, then CONTROL a cycle later: the frame takes both
+    ring_write(CONTROL, 32'h0);
+    wait_ring_cycles(12);
+    push_coded_frame(6);
+    write_and_time(FRAME_SIZE, 32'h0002_0003, taken_ns);
+    wait_ring_cycles(1);
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h3));
+    wait_input_drained("CONTROL one ring_clk cycle after FRAME_SIZE");
+    check_now("CONTROL one ring_clk cycle after FRAME_SIZE");
+    ring_write(CONTROL, 32'h1);
+  endtask
+
+  // A frame start on pixel RACE_AT pads for 31 cycles, longer than one transfer, so a write
+  // taken before the frame start is read by the new frame after the padding.
+  task automatic raw_held_race(input logic [31:0] control);
+    real taken_ns;
+    push_coded_frame(1);
+    push_pixels(0, 0, RACE_AT, 1'b0);
+    wait_input_drained("frame start racing a CONTROL write");
+    wait_cycles(4);
+    write_and_time(CONTROL, control, taken_ns);
+    push_coded_frame(4);
+    wait_input_drained("frame start racing a CONTROL write");
+    if (frame_coding[frame_serial % FRAME_SLOTS] != int'(control[1])) begin
+      fail($sformatf("bench timing: the frame start after the CONTROL write %08h was not decided after its padding", control));
+    end
+    check_now($sformatf("frame start racing a CONTROL write of %08h", control));
+  endtask
+
+  // Core reset with the bit set, released in each clk cycle of a ring_clk period. The frame
+  // offered from the release is raw-only, and CONTROL keeps its value.
+  task automatic raw_core_resets();
+    int seq;
+    configure_control(3, 2, 32'h3);
+    wait_ring_cycles(12);
+    for (int step = 0; step < raw_release_phases; step++) begin
+      core_release(step, 0);
+      check_now($sformatf("core reset with FORCE_RAW set, released in phase %0d", step));
+      expect_register(CONTROL, 32'h3, "CONTROL after a core reset");
+    end
+
+    // in mid-traffic, with raw-only frames in flight
+    for (int frame = 0; frame < 3; frame++) push_coded_frame(6);
+    wait_cycles(random_range(3, 100, 500));
+    core_reset(CORE_RESET_CYCLES);
+    check_now("core reset with raw-only frames in flight");
+    push_coded_frame(6);
+    check_now("raw-only frame after a core reset");
+
+    // cleared while the core is in reset, set again in the next one
+    for (int frame = 0; frame < 2; frame++) push_coded_frame(6);
+    wait_cycles(random_range(3, 100, 300));
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        wait_cycles(2);
+        seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h1));
+      end
+    join
+    push_coded_frame(6);
+    check_now("FORCE_RAW cleared during a core reset");
+    for (int frame = 0; frame < 2; frame++) push_coded_frame(6);
+    wait_cycles(random_range(3, 100, 300));
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        wait_cycles(2);
+        seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h3));
+      end
+    join
+    push_coded_frame(6);
+    check_now("FORCE_RAW set during a core reset");
+    ring_write(CONTROL, 32'h1);
+  endtask
+
+  // Ring reset with the bit set, in mid-frame, with a CONTROL read offered from the release. Blocks
+  // already taken keep their frame's coding, and frames after are coded.
+  task automatic raw_ring_resets();
+    int seq;
+    logic [31:0] data;
+    bit lost;
+    for (int step = 0; step < raw_release_phases; step++) begin
+      configure_control(3, 2, 32'h3);
+      wait_ring_cycles(12);
+      push_coded_frame(6);
+      push_coded_frame(6);
+      wait_cycles(random_range(3, 20, 250));
+      fork
+        ring_release(step, 0);
+        begin
+          wait_cycles(8);
+          seq = ring_issue(ring_packet(1'b0, 1'b0, 0, CONTROL, 32'h0));
+        end
+      join
+      ring_wait(seq, data, lost);
+      if (data != 32'h0) fail($sformatf("CONTROL read %08h after a ring reset with FORCE_RAW set", data));
+      check_first_take($sformatf("ring reset with FORCE_RAW set, released in phase %0d", step));
+      expect_stopped(40, 400, "input after a ring reset");
+      configure(3, 2);
+      wait_ring_cycles(12);
+      push_coded_frame(6);
+      check_now($sformatf("ring reset with FORCE_RAW set, released in phase %0d", step));
+    end
+
+    // a frame start in mid-block during the reset reads the cleared copy
+    held_start_in_ring_reset(32'h3);
+  endtask
+
+  task automatic test_raw_mode();
+    raw_read_back();
+    raw_sweep();
+    raw_stall();
+    raw_transfers();
+    configure(2, 2);
+    wait_ring_cycles(12);
+    raw_held_race(32'h3);
+    raw_held_race(32'h1);
+    raw_core_resets();
+    raw_ring_resets();
+  endtask
+
+
   // WATCHDOG
 
   initial begin
@@ -1995,6 +2330,7 @@
       result_data[slot] = 32'h0;
     end
     for (int pixel = 0; pixel < 32; pixel++) in_pixels[pixel] = 24'h0;
+    for (int frame = 0; frame < FRAME_SLOTS; frame++) frame_coding[frame] = CODED;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2002,13 +2338,23 @@
     for (int stream = 0; stream < 4; stream++) void'(random_next(stream));
 
     for (int line = 0; line < TABLE_LINES; line++) table_mem[line] = 64'h0;
-    $readmemh("tests/cases/bench/encodings.hex", table_mem);
+    if (test_name == "raw_frames" || test_name == "raw_mode") case_folder = "tests/cases/force_raw/";
+    $readmemh({case_folder, "encodings.hex"}, table_mem);
     table_entries = int'(table_mem[0]);
     pool_entries = int'(table_mem[1]);
     if (table_entries == 0 || pool_entries == 0) begin
-      $display("BENCH FAIL %s: no vectors in tests/cases/bench", test_name);
+      $display("BENCH FAIL %s: no vectors in %s", test_name, case_folder);
       $finish;
     end
+    for (int entry = 0; entry < table_entries; entry++) begin
+      if (entry_mode(entry) != 0) continue;
+      for (int word = 0; word < 12; word++) begin
+        if (raw_word(entry, word) != entry_word(entry, word)) begin
+          $display("BENCH FAIL %s: the bench's raw coding of table entry %0d differs from the vectors at word %0d", test_name, entry, word);
+          $finish;
+        end
+      end
+    end
 
     case (test_name)
       "workload": watchdog_ns = 200000.0;
@@ -2018,6 +2364,8 @@
       "resets": watchdog_ns = 1000000.0;
       "release": watchdog_ns = 400000.0;
       "ring": watchdog_ns = 300000.0;
+      "raw_frames": watchdog_ns = 300000.0;
+      "raw_mode": watchdog_ns = 600000.0;
       default: begin
         $display("BENCH FAIL %s: unknown test", test_name);
         $finish;
@@ -2045,7 +2393,8 @@
     checking = 1'b1;
 
     case (test_name)
-      "workload", "stalls", "frame", "corner": run_script(test_name);
+      "workload", "stalls", "frame", "corner", "raw_frames": run_script(test_name);
+      "raw_mode": test_raw_mode();
       "resets": test_resets();
       "release": test_release();
       "ring": test_ring();
@@ -2059,6 +2408,10 @@
 
     $display("checked %0d blocks (%0d words), %0d frame closes (%0d counted, %0d lost to a reset), %0d ring packets, %0d count reads (%0d after closes), %0d s_axis_tready rises after a core reset",
              checked_blocks, checked_words, checked_closes, closes_counted, closes_dropped, checked_packets, count_reads, reader_checked, ready_rises);
+    if (frames_decided_raw + frames_decided_coded > 0) begin
+      note($sformatf("%0d frames started while a FORCE_RAW change was crossing: %0d read the new value, %0d the old one",
+                     frames_decided_raw + frames_decided_coded, frames_decided_raw, frames_decided_coded));
+    end
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, errors);
