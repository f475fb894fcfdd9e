--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -114,6 +114,7 @@
   logic [1:0]        lt_status_word;
   logic [13:0]       count_pulse;
   logic [13:0][31:0] counter_value;
+  logic              counter_hold;
   logic              drop_seen;
   logic              ring_drop_inc;
 
@@ -199,7 +200,7 @@
     read_value = 32'd0;
     case (read_source)
       5'd16: read_value = ID_VALUE;
-      5'd17: read_value = {22'd0, cfg_pkt_parity_inject, cfg_lrec_parity_inject, 6'd0, cfg_learn_en, cfg_capture_en};
+      5'd17: read_value = {22'd0, cfg_pkt_parity_inject, cfg_lrec_parity_inject, 5'd0, counter_hold, cfg_learn_en, cfg_capture_en};
       5'd18: read_value = {30'd0, fifo_flush, init_busy};
       5'd19: read_value = {16'd0, cfg_age_tick};
       5'd20: read_value = frame_count;
@@ -334,6 +335,7 @@
       cfg_learn_en           <= 1'b1;
       cfg_lrec_parity_inject <= 1'b0;
       cfg_pkt_parity_inject  <= 1'b0;
+      counter_hold           <= 1'b0;
       cfg_age_tick           <= 16'd1000;
       lt_index               <= '0;
       lt_wtag                <= '0;
@@ -347,6 +349,7 @@
             cfg_learn_en           <= command_data[1];
             cfg_lrec_parity_inject <= command_data[8];
             cfg_pkt_parity_inject  <= command_data[9];
+            counter_hold           <= command_data[2];
           end
           16'h0003: cfg_age_tick            <= command_data[15:0];
           16'h0100: lt_index                <= command_data[7:0];
@@ -390,12 +393,12 @@
     end
   end
 
-  // Counter clock, running in a cycle with any count pulse
+  // Counter clock, running in a cycle with any count pulse unless the counters are held
   logic counter_clk;
 
   clock_gate u_gate_counters (
     .clk         (clk),
-    .enable      (|count_pulse || !rst_n),
+    .enable      ((|count_pulse || !rst_n) && !counter_hold),
     .test_enable (1'b0),
     .gated_clk   (counter_clk)
   );
--- a/tb/ble_capture_tb.sv
+++ b/tb/ble_capture_tb.sv
@@ -20,6 +20,7 @@
 
   localparam logic [31:0] IdValue = 32'hB1EC_0001;
   localparam logic [31:0] CtrlDefault = 32'h0000_0003;
+  localparam logic [31:0] CtrlCounterHold = 32'h0000_0004;
   localparam logic [31:0] AgeTickDefault = 32'd1000;
 
   localparam logic [31:0] LtRead = 32'd1;
@@ -915,6 +916,9 @@
         wait_position(150 * 80);
         reset_frame = source.frame_now();
 
+        // The reset clears counter_hold with the rest of CTRL
+        host.write(RegCtrl, CtrlDefault | CtrlCounterHold);
+
         // An LT read is in the core when the reset comes
         host.write(RegLtIndex, 32'd0);
         sent = host.frames_sent;
@@ -935,6 +939,9 @@
         end
 
         after_core_reset();
+        host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
+        host.idle(20);
+        host.expect_read(RegRingDrop, 32'h1, "RING_DROP after a cut frame, the counters count again after the reset");
         frame_offset(offset);
         install_links(offset);
         sink.disturb(reset_frame, source.frame_now());
@@ -1264,7 +1271,10 @@
 
     // Read and write registers
     host.write(RegCtrl, 32'hFFFF_FFFF);
-    host.expect_read(RegCtrl, 32'h0000_0303, "CTRL with every bit written");
+    host.expect_read(RegCtrl, 32'h0000_0307, "CTRL with every bit written");
+    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
+    host.idle(20);
+    host.expect_read(RegRingDrop, 32'h0, "RING_DROP after a cut frame while the counters are held");
     host.write(RegCtrl, 32'h0000_0000);
     host.expect_read(RegCtrl, 32'h0000_0000, "CTRL cleared");
     host.write(RegCtrl, CtrlDefault);
@@ -1372,6 +1382,66 @@
     end
 
     request_toggle_after_resets();
+    counter_hold_with_traffic();
+  endtask
+
+  // Counter hold over the CONNECT_IND of single_connect. RING_DROP takes a cut frame and
+  // DET_COUNT the detection before the hold. The insert at the end of the CONNECT_IND and
+  // another cut frame come while the counters are held and are lost. The record waits behind
+  // rec_ready until the hold is cleared, so REC_SENT counts it.
+  task automatic counter_hold_with_traffic();
+    logic [31:0] held [CounterCount];
+    logic [31:0] again [CounterCount];
+    int adjust [CounterCount] = '{default: 0};
+    logic [31:0] address;
+    logic [31:0] tag;
+    logic [111:0] record;
+    logic [31:0] status;
+    int index;
+
+    reset_all();
+    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
+    host.idle(20);
+    prepare_case("single_connect");
+    address = {sink.expected_words[7][15:0], sink.expected_words[6][31:16]};
+    index = 4 * (address[5:0] ^ address[11:6]);
+    sink.ready_held_low = 1'b1;
+    fork
+      source.play();
+      begin
+        wait_position((sink.expected[0].frame + 8) * 40);
+        host.write(RegCtrl, CtrlDefault | CtrlCounterHold);
+        read_counters(held);
+        host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
+      end
+    join
+
+    // The insert is in the table, so its event came while the counters were held
+    lt_read(index, tag, record, status);
+    if (tag != address || status != 32'h1) begin
+      fail($sformatf("way %0d after the CONNECT_IND reads tag %08h status %0h, expected %08h valid", index, tag,
+                     status, address));
+    end
+    read_counters(again);
+    host.expect_read(RegCtrl, CtrlDefault | CtrlCounterHold, "CTRL while the counters are held");
+    for (int k = 0; k < CounterCount; k++) begin
+      if (again[k] != held[k]) begin
+        fail($sformatf("%s read %0d and then %0d while the counters were held", counter_name(k), held[k], again[k]));
+      end
+      if (held[k] != counters_before[k] + (k == DetCount ? 1 : 0) || (k == RingDrop && held[k] != 1)) begin
+        fail($sformatf("%s reads %0d when held after the detection, %0d before the case", counter_name(k), held[k],
+                       counters_before[k]));
+      end
+    end
+
+    host.write(RegCtrl, CtrlDefault);
+    sink.ready_held_low = 1'b0;
+    adjust[Insert] = -1;
+    conclude_case(1'b1, 1'b0, adjust);
+
+    host.send({OpRead, 6'd0, RegId, 32'h0}, 1'b0, 4);
+    host.idle(20);
+    host.expect_read(RegRingDrop, counters_after[RingDrop] + 32'd1, "RING_DROP after a cut frame once the hold is cleared");
   endtask
 
   // A ring reset clears the node's request toggle but not its command payload. We leave the
--- a/tb/unit/ring_tb.sv
+++ b/tb/unit/ring_tb.sv
@@ -355,6 +355,51 @@
     end
   endtask
 
+  // Counter hold reference
+  // A CTRL write takes effect on the counters from the events of its execute cycle on. An
+  // event is an increment input that is high at a rising edge of core_clk.
+  logic hold_expected = 1'b0;
+  int   pkt_drop_expected = 0;
+  int   det_count_expected = 0;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n !== 1'b1) begin
+      hold_expected = 1'b0;
+      pkt_drop_expected = 0;
+      det_count_expected = 0;
+    end else begin
+      if (u_regs.core_state == 3'd2 && u_regs.command_write && u_regs.command_addr == 16'h0001) begin
+        hold_expected = u_regs.command_data[2];
+      end
+      if (!hold_expected) begin
+        pkt_drop_expected += pkt_drop_inc;
+        det_count_expected += det_count_inc;
+      end
+    end
+  end
+
+  // Events on every cycle for PKT_DROP and on random cycles for DET_COUNT
+  bit event_stream = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (event_stream) begin
+      pkt_drop_inc <= 1'b1;
+      det_count_inc <= 1'($urandom_range(0, 1));
+    end
+  end
+
+  task automatic stop_events();
+    event_stream = 1'b0;
+    pkt_drop_inc <= 1'b0;
+    det_count_inc <= 1'b0;
+    repeat (4) @(posedge core_clk);
+  endtask
+
+  task automatic check_counts();
+    access(1'b0, 16'h0012, 32'h0, 2'd0, 32'(pkt_drop_expected));
+    access(1'b0, 16'h001D, 32'h0, 2'd0, 32'(det_count_expected));
+  endtask
+
   function automatic int count_drops();
     return int'(u_regs.counter_value[11]);
   endfunction
@@ -428,6 +473,20 @@
     access(1'b0, 16'h0012, 32'h0, 2'd0, 32'd5);
     access(1'b0, 16'h001D, 32'h0, 2'd0, 32'd3);
     access(1'b0, 16'h0010, 32'h0, 2'd0, 32'd0);
+    check_counts();
+
+    // Counter hold, with events in every cycle across the writes that set and clear it
+    event_stream = 1'b1;
+    repeat (20) @(posedge core_clk);
+    access(1'b1, 16'h0001, 32'h0000_0306, 2'd0, 32'h0000_0306);
+    access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0306);
+    check_counts();
+    repeat (50) @(posedge core_clk);
+    check_counts();
+    access(1'b1, 16'h0001, 32'h0000_0302, 2'd0, 32'h0000_0302);
+    repeat (30) @(posedge core_clk);
+    stop_events();
+    check_counts();
 
     // Link-table write and read through the staging registers
     access(1'b1, 16'h0100, 32'h0000_00A5, 2'd0, 32'h0000_00A5);
@@ -552,6 +611,7 @@
     // initialization keeps the next command inside it at either synchronizer delay.
     table_delay = 400;
     clear_delay = 300;
+    access(1'b1, 16'h0001, 32'h0000_0007, 2'd0, 32'h0000_0007);
     send_frame(frame_of(2'b01, 6'd0, 16'h0101, 32'h1));
     repeat (10) @(posedge ring_clk);
     #3;
@@ -568,6 +628,12 @@
     clear_delay = 90;
     access(1'b0, 16'h0012, 32'h0, 2'd0, 32'd0);
     access(1'b0, 16'h0001, 32'h0, 2'd0, 32'h0000_0003);
+
+    // The reset cleared counter_hold, so the counters count again
+    event_stream = 1'b1;
+    repeat (40) @(posedge core_clk);
+    stop_events();
+    check_counts();
     repeat (2000) @(posedge core_clk);
     if (lt_req !== 1'b0) begin
       fail("link-table request left over from before the core reset");
