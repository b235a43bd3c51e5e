diff -ruN a/rtl/fbc_ring.sv b/rtl/fbc_ring.sv
--- a/rtl/fbc_ring.sv
+++ b/rtl/fbc_ring.sv
@@ -71,6 +71,7 @@
   // REGISTERS
   logic        control_enable;
   logic        control_force_raw;
+  logic        control_stop_on_error;
   logic [11:0] frame_across;
   logic [11:0] frame_down;
   logic [3:0]  status;
@@ -88,26 +89,36 @@
   logic [23:0] update_count_palette;
   logic [15:0] update_frames;
   logic [3:0]  update_status;
+  logic        stop_clear;
 
   assign write_valid = access_valid & access_write;
   assign status_clear = (write_valid && access_address == ADDRESS_STATUS) ? access_data[3:0] : 4'd0;
   assign status_set = update_valid ? update_status : 4'd0;
+  // STOP_ON_ERROR: a count transfer that brings any status bit clears ENABLE
+  // when the bit was set before its edge. Bits already in STATUS never do, and
+  // the clear wins over a CONTROL write at the same edge.
+  assign stop_clear = control_stop_on_error & (|status_set);
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       control_enable <= 1'b0;
       control_force_raw <= 1'b0;
+      control_stop_on_error <= 1'b0;
       frame_across <= 12'd0;
       frame_down <= 12'd0;
-    end else if (write_valid) begin
-      if (access_address == ADDRESS_CONTROL) begin
-        control_enable <= access_data[0];
-        control_force_raw <= access_data[1];
-      end
-      if (access_address == ADDRESS_FRAME_SIZE) begin
-        frame_across <= access_data[11:0];
-        frame_down <= access_data[27:16];
+    end else begin
+      if (write_valid) begin
+        if (access_address == ADDRESS_CONTROL) begin
+          control_enable <= access_data[0];
+          control_force_raw <= access_data[1];
+          control_stop_on_error <= access_data[2];
+        end
+        if (access_address == ADDRESS_FRAME_SIZE) begin
+          frame_across <= access_data[11:0];
+          frame_down <= access_data[27:16];
+        end
       end
+      if (stop_clear) control_enable <= 1'b0;
     end
   end
 
@@ -137,7 +148,7 @@
   // READ MULTIPLEXER
   always_comb begin
     case (access_address)
-      ADDRESS_CONTROL:       read_data = {30'd0, control_force_raw, control_enable};
+      ADDRESS_CONTROL:       read_data = {29'd0, control_stop_on_error, control_force_raw, control_enable};
       ADDRESS_FRAME_SIZE:    read_data = {4'd0, frame_down, 4'd0, frame_across};
       ADDRESS_STATUS:        read_data = {28'd0, status};
       ADDRESS_FRAMES_CLOSED: read_data = {16'd0, frames_closed};
diff -ruN a/tb/fbc_tb_body.sv b/tb/fbc_tb_body.sv
--- a/tb/fbc_tb_body.sv
+++ b/tb/fbc_tb_body.sv
@@ -224,6 +224,12 @@
   logic [15:0] transfer_frames;
   logic [71:0] transfer_counts;
   logic [3:0] transfer_bits;
+  logic [3:0] transfer_maybe;              // bits that may travel with it, raised near a reset
+  int overruns = 0;                        // closes that found a transfer pending
+  int lands = 0;
+  logic [31:0] landed_before [3];          // CONTROL, STATUS and FRAMES_CLOSED around the last landing
+  logic [31:0] landed_after [3];
+  event transfer_started;
   logic [15:0] ring_frames = 16'h0;        // FRAMES_CLOSED as the ring holds it
   logic [71:0] ring_counts = 72'h0;        // {COUNT_PALETTE, COUNT_DPCM, COUNT_RAW}
   longint unsigned landed_ring_cycle = 0;   // ring_clk edge of the last change
@@ -232,6 +238,12 @@
   // REGISTER SHADOWS
 
   logic control_shadow = 1'b0;
+  logic stop_shadow = 1'b0;                // STOP_ON_ERROR
+  bit stop_landing = 1'b0;                 // a transfer lands at this ring_clk edge and clears ENABLE
+  int stops = 0;
+  logic [3:0] stop_bits = 4'b0;            // what the last stopping transfer brought
+  real stop_ns = 0.0;
+  longint unsigned control_write_edge = 0;
   logic [31:0] size_shadow = 32'h0;
   real size_change_ns = -1000.0;
   bit size_safe = 1'b1;
@@ -258,6 +270,7 @@
   int flight_tail = 0;
   logic [31:0] result_data [SEQ_SLOTS];
   int result_state [SEQ_SLOTS];            // 0 pending, 1 done, 2 lost in a ring reset
+  longint unsigned result_edge [SEQ_SLOTS]; // ring_clk edge at which the slice took the request
   int next_seq = 0;
   int ring_ready_chance = 256;
   longint unsigned ring_taken = 0;
@@ -828,6 +841,7 @@
     closes_counted++;
     if (lost) begin
       core_pending |= COUNT_OVERRUN;
+      overruns++;
       return;
     end
     transfer_pending = 1'b1;
@@ -836,9 +850,11 @@
     transfer_frames = 16'(frames_counted);
     transfer_counts = counts;
     transfer_bits = core_pending;
+    transfer_maybe = core_maybe;
     core_pending = 4'b0;
     ring_maybe |= core_maybe;
     core_maybe = 4'b0;
+    -> transfer_started;
   endtask
 
   // Closes due at this clk edge, and the acknowledge of a transfer that has landed.
@@ -1096,7 +1112,7 @@
 
   function automatic logic [31:0] register_value(input int address);
     case (address)
-      CONTROL: return {30'b0, force_shadow, control_shadow};
+      CONTROL: return {29'b0, stop_shadow, force_shadow, control_shadow};
       FRAME_SIZE: return size_shadow;
       FRAMES_CLOSED: return {16'h0, ring_frames};
       COUNT_RAW: return {8'h0, ring_counts[23:0]};
@@ -1112,16 +1128,20 @@
     return address == STATUS;
   endfunction
 
+  // A CONTROL write taken at the edge where a stop lands loses its ENABLE and keeps the rest.
   task automatic register_written(input int address, input logic [31:0] data);
     logic [31:0] size;
     bit changed;
+    logic enable;
     case (address)
       CONTROL: begin
-        changed = data[1:0] != {force_shadow, control_shadow};
+        enable = data[0] && !stop_landing;
+        changed = {data[1], enable} != {force_shadow, control_shadow};
         force_written(data[1]);
         if (changed) transfer_write_ns = $realtime;
-        if (data[0] && !control_shadow) enable_returns();
-        control_shadow = data[0];
+        if (enable && !control_shadow) enable_returns();
+        control_shadow = enable;
+        stop_shadow = data[2];
         ready_watch = 0;
       end
       FRAME_SIZE: begin
@@ -1202,16 +1222,36 @@
 
   // The registers change at the third ring_clk edge after the core counts the close, counting
   // only edges at which the ring side is out of reset.
+  function automatic bit transfer_lands_now();
+    return transfer_pending && !transfer_landed && !rst_ring && !ring_rst_ring && transfer_ring_left == 1;
+  endfunction
+
+  // At the landing edge, ENABLE clears if STOP_ON_ERROR was set before the edge and the transfer
+  // brings any status bit (stop_landing, decided before the edge's write).
   task automatic land_transfer();
     if (!transfer_pending || transfer_landed || rst_ring || ring_rst_ring) return;
     transfer_ring_left--;
     if (transfer_ring_left > 0) return;
+    landed_before[0] = register_value(CONTROL);
+    landed_before[1] = {28'h0, ring_status};
+    landed_before[2] = {16'h0, ring_frames};
     transfer_landed = 1'b1;
     transfer_ack_left = 2;
     ring_frames = transfer_frames;
     ring_counts = transfer_counts;
     ring_status |= transfer_bits;
     landed_ring_cycle = ring_cycle + 1;
+    if (stop_landing) begin
+      if (control_shadow) transfer_write_ns = $realtime;
+      control_shadow = 1'b0;
+      stops++;
+      stop_bits = transfer_bits;
+      stop_ns = $realtime;
+    end
+    landed_after[0] = register_value(CONTROL);
+    landed_after[1] = {28'h0, ring_status};
+    landed_after[2] = {16'h0, ring_frames};
+    lands++;
   endtask
 
   task automatic step_ring_resets();
@@ -1233,6 +1273,12 @@
     int slot;
     ring_cycle <= ring_cycle + 1;
 
+    // stop decided on the register values before this edge
+    stop_landing = transfer_lands_now() && stop_shadow && transfer_bits != 4'b0;
+    if (checking && transfer_lands_now() && stop_shadow && transfer_bits == 4'b0 && transfer_maybe != 4'b0) begin
+      fail($sformatf("bench timing: a count transfer that may bring %04b lands with STOP_ON_ERROR set", transfer_maybe));
+    end
+
     // the resend after a core reset goes at the ring side's first edge out of reset
     if (ready_watch == 1 && !rst_ring && !ring_rst_ring) begin
       resend_enable = control_shadow;
@@ -1286,12 +1332,14 @@
         if (!packet[43] && packet[41:38] == 4'd0 && packet[42]) begin
           register_written(int'(packet[37:32]), packet[31:0]);
           if (packet[37:32] == 6'(STATUS)) status_write_edge = ring_cycle + 1;
+          if (packet[37:32] == 6'(CONTROL)) control_write_edge = ring_cycle + 1;
         end
         slot = flight_tail % RING_SLOTS;
         flight_expect[slot] = expected;
         flight_dynamic[slot] = dynamic;
         flight_seq[slot] = request_seq[request_head % RING_SLOTS];
         flight_edge[slot] = ring_cycle;
+        result_edge[flight_seq[slot]] = ring_cycle + 1;
         flight_tail++;
         request_head++;
         ring_taken++;
@@ -1422,6 +1470,7 @@
     end
     ring_hold = 1'b0;
     control_shadow = 1'b0;
+    stop_shadow = 1'b0;
     if (force_shadow) begin
       force_before = force_now();
       force_sure_ns = $realtime + clk_period;
@@ -1958,6 +2007,8 @@
       check_now($sformatf("both resets %0d", round));
       expect_register(FRAMES_CLOSED, 32'h1, "FRAMES_CLOSED after both resets and one frame");
     end
+
+    stop_resets();
   endtask
 
   // The core's copy of ENABLE is a register, so the ring reset reaches the input decision at the next clk edge.
@@ -2165,7 +2216,7 @@
     for (int address = 0; address < address_count; address++) ring_wait(seqs[address], data, lost);
     for (int address = 0; address < address_count; address++) begin
       case (address)
-        CONTROL: expected = 32'h3;
+        CONTROL: expected = 32'h7;
         FRAME_SIZE: expected = 32'h0FFF_0FFF;
         default: expected = 32'h0;
       endcase
@@ -2173,6 +2224,9 @@
     end
     configure(0, 0);
     ring_write(CONTROL, 32'h0);
+    expect_control(32'h4, 32'h4);
+    expect_control(32'hFFFF_FFFB, 32'h3);
+    expect_control(32'hFFFF_FFF8, 32'h0);
 
     // a write followed at once by a read of the same register
     for (int round = 0; round < hop_count / 2; round++) begin
@@ -2253,6 +2307,7 @@
     push_frame(4);
     check_now("TLAST_ERROR frame");
     expect_register(STATUS, 32'h3, "STATUS after a missing TLAST");
+    expect_register(CONTROL, 32'h1, "CONTROL after errors with STOP_ON_ERROR clear");
 
     ring_write(FRAME_SIZE, 32'h0000_0001);
     wait_ring_cycles(12);
@@ -2273,6 +2328,8 @@
 
     // a clear of SIZE_ERROR taken in the ring_clk cycle before, in and after the one where a close sets it
     for (int lead = -1; lead <= 1; lead++) clear_meets_close(lead);
+
+    stop_cases();
   endtask
 
   // The clear is queued after the edge before the one that it aims at, so the slice takes it there.
@@ -2303,6 +2360,359 @@
     ring_write(STATUS, 32'h0000_000F);
   endtask
 
+  // STOP ON ERROR RUNS
+
+  // Reads around the landing of the next count transfer, one a ring_clk cycle, CONTROL alternating
+  // with STATUS (first two probes of a pair) or FRAMES_CLOSED. A read taken at the landing edge sees
+  // the registers before it, so each read is judged by the edge at which the slice took it. The
+  // first read is taken at the next ring_clk edge if ring_clk is high now, so the landing edge, the
+  // third, takes read 2, else read 1. Probes alternate which register is read at that edge.
+  bit probe_armed = 1'b0;
+  bit probe_busy = 1'b0;
+  int probes = 0;
+  bit [2:0] pinned_old = 3'b0;             // CONTROL, STATUS, FRAMES_CLOSED read at the landing edge
+  bit [2:0] pinned_new = 3'b0;             // and at the edge after it, where the landing changed them
+
+  function automatic string register_name(input int address);
+    case (address)
+      CONTROL: return "CONTROL";
+      STATUS: return "STATUS";
+      default: return "FRAMES_CLOSED";
+    endcase
+  endfunction
+
+  initial begin
+    int seqs [8];
+    int addresses [8];
+    logic [31:0] values [8];
+    int other;
+    int at_landing;
+    int lands_before;
+    int slot;
+    longint unsigned edge_number;
+    logic [31:0] expected;
+    bit lost;
+    forever begin
+      @(transfer_started);
+      if (!probe_armed) continue;
+      probe_armed = 1'b0;
+      probe_busy = 1'b1;
+      lands_before = lands;
+      other = (probes / 2) % 2 == 0 ? STATUS : FRAMES_CLOSED;
+      at_landing = ring_clk ? 2 : 1;
+      for (int read = 0; read < 8; read++) begin
+        addresses[read] = (((read - at_landing) % 2 == 0) == (probes % 2 == 0)) ? CONTROL : other;
+        seqs[read] = ring_issue(ring_packet(1'b0, 1'b0, 0, addresses[read], 32'h0));
+      end
+      for (int read = 0; read < 8; read++) ring_wait(seqs[read], values[read], lost);
+      if (lands != lands_before + 1) begin
+        note("stop probe: the count transfer did not land during the reads");
+      end else begin
+        for (int read = 0; read < 8; read++) begin
+          slot = addresses[read] == CONTROL ? 0 : addresses[read] == STATUS ? 1 : 2;
+          if (slot == 1 && ring_maybe != 4'b0) continue;
+          edge_number = result_edge[seqs[read]];
+          expected = edge_number <= landed_ring_cycle ? landed_before[slot] : landed_after[slot];
+          if (values[read] != expected) begin
+            fail($sformatf("%s read %08h at ring_clk edge %0d, expected %08h: the count transfer landed at edge %0d (%s %08h before, %08h after)",
+                           register_name(addresses[read]), values[read], edge_number, expected, landed_ring_cycle,
+                           register_name(addresses[read]), landed_before[slot], landed_after[slot]));
+          end
+          if (landed_before[slot] != landed_after[slot]) begin
+            if (edge_number == landed_ring_cycle) pinned_old[slot] = 1'b1;
+            if (edge_number == landed_ring_cycle + 1) pinned_new[slot] = 1'b1;
+          end
+        end
+      end
+      probes++;
+      probe_busy = 1'b0;
+    end
+  end
+
+  // A one-tile frame whose pixel 31 lacks s_axis_tlast, so it closes with TLAST_ERROR alone.
+  task automatic push_tlast_frame();
+    int entry;
+    entry = random_range(3, 0, pool_entries - 1);
+    for (int pixel = 0; pixel < block_pixels; pixel++) push_beat({pixel == 0, 1'b0, 8'h55, entry_pixel(entry, pixel)});
+  endtask
+
+  task automatic wait_stop(input int stops_before, input string where);
+    longint unsigned limit;
+    limit = cycle + 20000;
+    while (stops == stops_before) begin
+      @(posedge clk);
+      if (cycle > limit) begin
+        fail($sformatf("%s: no count transfer stopped the block", where));
+        return;
+      end
+    end
+    wait (!probe_busy);
+  endtask
+
+  // The cleared ENABLE crosses as a software clear does: once it has reached the core, the input
+  // finishes the block that it has started and then holds s_axis_tready low.
+  task automatic input_closes(input string where);
+    longint unsigned taken;
+    int left;
+    while ($realtime < stop_ns + SETTLE_NS) @(posedge clk);
+    if (pending_beats() == 0 || pad_left > 0) begin
+      fail($sformatf("%s: bench timing, %0d beats offered and %0d padded pixels to go when the stop reached the core",
+                     where, pending_beats(), pad_left));
+      return;
+    end
+    taken = accepted_beats;
+    left = in_pixel == 0 ? 0 : block_pixels - in_pixel;
+    wait_cycles(150);
+    if (accepted_beats - taken > longint'(left) || in_pixel != 0) begin
+      fail($sformatf("%s: input took %0d beats after the stop reached the core, %0d left in the open block, now at pixel %0d",
+                     where, accepted_beats - taken, left, in_pixel));
+    end
+    if (pending_beats() == 0) fail($sformatf("%s: bench timing, every beat taken after the stop", where));
+    if (s_axis_tready) fail($sformatf("%s: s_axis_tready high after the stop", where));
+  endtask
+
+  // Everything taken before the stop has left and every close has landed.
+  task automatic wait_stop_settled(input string where);
+    wait_output_drained(where);
+    #(LAND_NS + 2.0 * RING_PERIOD);
+    wait (!probe_busy);
+  endtask
+
+  // The given bit as the only cause, with frames offered across the stop. The frame open at the
+  // stop stays open and is closed by the first frame after ENABLE returns.
+  task automatic stop_by(input logic [3:0] cause, input string where);
+    int stops_before;
+    logic [31:0] status;
+    stops_before = stops;
+    probe_armed = 1'b1;
+    case (cause)
+      TLAST_ERROR: push_tlast_frame();
+      SOF_ERROR: push_block(random_range(3, 0, pool_entries - 1), 1'b1);
+      default: ;
+    endcase
+    for (int frame = 0; frame < 3; frame++) push_frame(tiles_of(size_shadow));
+    wait_stop(stops_before, where);
+    if (stop_bits != cause) fail($sformatf("%s: the stopping transfer brought %04b, expected %04b", where, stop_bits, cause));
+    input_closes(where);
+    wait_stop_settled(where);
+    expect_register(CONTROL, {29'b0, 1'b1, force_shadow, 1'b0}, {where, ", CONTROL"});
+    ring_read(STATUS, status);
+    check_status(status[3:0], ring_status, ring_maybe, {where, ", STATUS"});
+  endtask
+
+  // ENABLE back after a stop. The input waits for a frame start, and the frame open at the stop is
+  // closed by the first frame after it.
+  task automatic resume(input logic [31:0] control, input string where);
+    ring_write(CONTROL, control);
+    push_frame(tiles_of(size_shadow));
+    check_now(where);
+  endtask
+
+  // From a quiet input with STATUS clear: FRAME_SIZE written while disabled, then CONTROL.
+  task automatic stop_setup(input logic [31:0] size, input logic [31:0] control);
+    ring_write(CONTROL, 32'h0);
+    ring_write(FRAME_SIZE, size);
+    ring_write(STATUS, 32'hF);
+    ring_write(CONTROL, control);
+    wait_ring_cycles(12);
+  endtask
+
+  // A one-tile frame cut by a frame start on the next tile, whose own pixel 31 lacks s_axis_tlast.
+  // That block closes both frames, at consecutive clk edges, so the second close finds the first
+  // transfer pending. The first brings SOF_ERROR and TLAST_ERROR, and the next close brings
+  // COUNT_OVERRUN alone. STOP_ON_ERROR is set once the first has landed.
+  task automatic stop_by_overrun();
+    int overruns_before;
+    int closes_before;
+    int seq;
+    logic [31:0] data;
+    bit lost;
+    string where;
+    where = "stop by COUNT_OVERRUN";
+    stop_setup(32'h0002_0002, 32'h1);
+    overruns_before = overruns;
+    closes_before = closes_counted;
+    push_block(random_range(3, 0, pool_entries - 1), 1'b1);
+    push_tlast_frame();
+    while (closes_counted < closes_before + 2) @(posedge clk);
+    do begin
+      @(posedge ring_clk);
+      #(RING_PERIOD / 4.0);
+    end while (!transfer_landed);
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, 32'h5));
+    ring_wait(seq, data, lost);
+    if (longint'(control_write_edge) != longint'(landed_ring_cycle) + 1) begin
+      fail($sformatf("%s: bench timing, CONTROL taken at ring_clk edge %0d, the first close landed at %0d", where,
+                     control_write_edge, landed_ring_cycle));
+    end
+    if (overruns != overruns_before + 1) fail($sformatf("%s: bench timing, %0d closes found a transfer pending", where,
+                                                        overruns - overruns_before));
+    wait_stop_settled(where);
+    if (ring_status != (SOF_ERROR | TLAST_ERROR)) fail($sformatf("%s: bench STATUS %04b before the stop", where, ring_status));
+    stop_by(COUNT_OVERRUN, where);
+    resume(32'h1, {where, ", frames after"});
+  endtask
+
+  // A CONTROL write taken lead ring_clk cycles after the edge where a SIZE_ERROR close lands.
+  task automatic control_meets_stop(input int lead, input logic [31:0] control_before, input logic [31:0] data,
+                                    input logic [31:0] expected);
+    int closes_before;
+    int seq;
+    logic [31:0] value;
+    bit lost;
+    string where;
+    where = $sformatf("CONTROL %08h written over %08h, taken %0d ring_clk cycles after a close with SIZE_ERROR lands",
+                      data, control_before, lead);
+    stop_setup(32'h0002_0001, control_before);
+    if (frame_open) fail($sformatf("%s: bench timing, a frame is still open", where));
+    closes_before = closes_counted;
+    push_frame(4);
+    while (closes_counted == closes_before) @(posedge clk);
+    do begin
+      @(posedge ring_clk);
+      #(RING_PERIOD / 4.0);
+    end while ((transfer_landed ? 0 : transfer_ring_left) != 1 - lead);
+    seq = ring_issue(ring_packet(1'b0, 1'b1, 0, CONTROL, data));
+    ring_wait(seq, value, lost);
+    while (!transfer_landed) @(posedge ring_clk);
+    if (longint'(control_write_edge) - longint'(landed_ring_cycle) != longint'(lead)) begin
+      fail($sformatf("%s: bench timing, the write was taken at ring_clk edge %0d and the close landed at %0d",
+                     where, control_write_edge, landed_ring_cycle));
+    end
+    ring_read(CONTROL, value);
+    if (value != expected) fail($sformatf("%s: CONTROL reads %08h, expected %08h", where, value, expected));
+    if (!expected[0]) begin
+      push_frame(4);
+      expect_stopped(40, 400, where);
+    end
+    ring_write(STATUS, 32'hF);
+    ring_write(CONTROL, 32'h1);
+    check_now(where);
+  endtask
+
+  task automatic stop_cases();
+    // each status bit as the only cause; bits already in STATUS and transfers that bring none
+    // do not stop the block once ENABLE is back
+    stop_setup(32'h0002_0001, 32'h5);
+    stop_by(SIZE_ERROR, "stop by SIZE_ERROR");
+    resume(32'h1, "frames after a stop by SIZE_ERROR");
+
+    stop_setup(32'h0002_0002, 32'h5);
+    stop_by(TLAST_ERROR, "stop by TLAST_ERROR");
+    probe_armed = 1'b1;
+    resume(32'h5, "frames after a stop by TLAST_ERROR, TLAST_ERROR still in STATUS");
+    expect_register(CONTROL, 32'h5, "CONTROL after closes that bring no status bit");
+
+    ring_write(STATUS, 32'hF);
+    wait_ring_cycles(4);
+    stop_by(SOF_ERROR, "stop by SOF_ERROR");
+    probe_armed = 1'b1;
+    resume(32'h5, "frames after a stop by SOF_ERROR, SOF_ERROR still in STATUS");
+    expect_register(CONTROL, 32'h5, "CONTROL after closes that bring no status bit");
+
+    // STATUS cleared with the bit set: a close that brings nothing leaves ENABLE set
+    ring_write(STATUS, 32'hF);
+    probe_armed = 1'b1;
+    push_frame(4);
+    check_now("close with no status bit and STOP_ON_ERROR set");
+    expect_register(CONTROL, 32'h5, "CONTROL after a close with no status bit");
+
+    stop_by_overrun();
+
+    // a CONTROL write at the edge where a stop lands loses ENABLE and keeps its other bits
+    control_meets_stop(-1, 32'h1, 32'h5, 32'h4);
+    control_meets_stop(0, 32'h5, 32'h7, 32'h6);
+    control_meets_stop(0, 32'h5, 32'h3, 32'h2);
+    control_meets_stop(0, 32'h1, 32'h5, 32'h5);
+    control_meets_stop(1, 32'h5, 32'h5, 32'h5);
+
+    // the core asleep when the bit is written and when the cleared ENABLE reaches it
+    stop_setup(32'h0002_0002, 32'h1);
+    wait_quiet("stop with the core asleep");
+    wait_cycles(50);
+    ring_write(CONTROL, 32'h5);
+    wait_cycles(50);
+    probe_armed = 1'b1;
+    push_tlast_frame();
+    wait_stop(stops, "stop with the core asleep");
+    wait_stop_settled("stop with the core asleep");
+    wait_cycles(50);
+    push_frame(4);
+    expect_stopped(40, 400, "input after a stop with the core asleep");
+    expect_register(CONTROL, 32'h4, "CONTROL after a stop with the core asleep");
+    ring_write(CONTROL, 32'h5);
+    check_now("frame after a stop with the core asleep");
+    ring_write(STATUS, 32'hF);
+    ring_write(CONTROL, 32'h1);
+
+    // every register whose value a landing changed was read at the landing edge and the one after
+    if (pinned_old != 3'b111 || pinned_new != 3'b111) begin
+      fail($sformatf("stop probes: CONTROL, STATUS, FRAMES_CLOSED read at the landing edge %03b, at the edge after %03b",
+                     {pinned_old[0], pinned_old[1], pinned_old[2]}, {pinned_new[0], pinned_new[1], pinned_new[2]}));
+    end
+    note($sformatf("%0d stops, %0d probes, %0d closes found a transfer pending", stops, probes, overruns));
+  endtask
+
+  // The bit and a stop across each reset. A core reset keeps the ring registers, so the resend
+  // carries the cleared ENABLE, and abandons a transfer that has not landed. A ring reset clears
+  // the bit.
+  task automatic stop_resets();
+    int stops_before;
+    int closes_before;
+    string where;
+
+    stop_setup(32'h0002_0002, 32'h5);
+    stop_by(TLAST_ERROR, "stop before a core reset");
+    core_reset(CORE_RESET_CYCLES);
+    expect_register(CONTROL, 32'h4, "CONTROL after a core reset that follows a stop");
+    push_frame(4);
+    expect_stopped(40, 400, "input after a core reset that follows a stop");
+    resume(32'h5, "frames after a stop and a core reset");
+
+    for (int step = 0; step < 3; step++) begin
+      where = $sformatf("core reset %0d clk cycles after a close with TLAST_ERROR", 4 * step);
+      ring_write(STATUS, 32'hF);
+      stops_before = stops;
+      closes_before = closes_counted;
+      push_tlast_frame();
+      push_frame(4);
+      while (closes_counted == closes_before) @(posedge clk);
+      wait_cycles(4 * step);
+      core_reset(CORE_RESET_CYCLES);
+      if (stops != stops_before) fail($sformatf("%s: bench timing, the transfer landed before the reset", where));
+      expect_register(CONTROL, 32'h5, {where, ", CONTROL"});
+      push_frame(4);
+      check_now(where);
+    end
+    stop_by(TLAST_ERROR, "stop after core resets");
+
+    ring_reset(RING_RESET_CYCLES);
+    wait_ring_cycles(4);
+    expect_register(CONTROL, 32'h0, "CONTROL after a ring reset that follows a stop");
+    configure(2, 2);
+    push_tlast_frame();
+    push_frame(4);
+    check_now("frame with TLAST_ERROR after a ring reset");
+    expect_register(CONTROL, 32'h1, "CONTROL after a frame with TLAST_ERROR, the bit cleared by a ring reset");
+
+    where = "ring reset after a close with TLAST_ERROR";
+    stop_setup(32'h0002_0002, 32'h5);
+    stops_before = stops;
+    closes_before = closes_counted;
+    push_tlast_frame();
+    for (int frame = 0; frame < 3; frame++) push_frame(4);
+    while (closes_counted == closes_before) @(posedge clk);
+    ring_reset(RING_RESET_CYCLES);
+    if (stops != stops_before) fail($sformatf("%s: bench timing, the transfer landed before the reset", where));
+    wait_ring_cycles(4);
+    expect_stopped(40, 400, where);
+    expect_register(CONTROL, 32'h0, {where, ", CONTROL"});
+    configure(2, 2);
+    push_frame(4);
+    check_now(where);
+    note($sformatf("%0d stops around resets", stops));
+  endtask
+
   // RAW-ONLY RUN
 
   // Pool blocks that are not coded raw by their sizes, so the output shows which way a frame went.
@@ -2321,10 +2731,11 @@
 
   task automatic raw_read_back();
     expect_control(32'h2, 32'h2);
-    expect_control(32'hFFFF_FFFE, 32'h2);
-    expect_control(32'hFFFF_FFFD, 32'h1);
-    expect_control(32'hFFFF_FFFF, 32'h3);
-    expect_control(32'hFFFF_FFFC, 32'h0);
+    expect_control(32'hFFFF_FFFE, 32'h6);
+    expect_control(32'hFFFF_FFFD, 32'h5);
+    expect_control(32'hFFFF_FFFF, 32'h7);
+    expect_control(32'hFFFF_FFFC, 32'h4);
+    expect_control(32'hFFFF_FFF8, 32'h0);
   endtask
 
   // A CONTROL write taken from 40 clk cycles before a frame start to 8 after it. The frame
@@ -2556,6 +2967,7 @@
     for (int mode = 0; mode < 3; mode++) out_counts[mode] = 0;
     for (int slot = 0; slot < SEQ_SLOTS; slot++) begin
       result_state[slot] = 0;
+      result_edge[slot] = 0;
       result_data[slot] = 32'h0;
     end
     for (int pixel = 0; pixel < 32; pixel++) in_pixels[pixel] = 24'h0;
