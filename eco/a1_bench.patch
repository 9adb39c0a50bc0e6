diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index 801afa6..8baa614 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -16,7 +16,7 @@ module demod_tb;
   localparam int  SCRIPT_DEPTH = 12;
   localparam int  CLIP_HISTORY = 64;
   localparam int  MAX_ERRORS   = 20;
-  localparam bit  REV_A1       = 1'b0;
+  localparam bit  REV_A1       = 1'b1;
 
   localparam logic [3:0] REG_CTRL      = 4'h0;
   localparam logic [3:0] REG_CLIP      = 4'h1;
@@ -362,6 +362,10 @@ module demod_tb;
   // ---------------------------------------------------------------------------
   int shadow_ctrl [2];
   int shadow_clip [2];
+  int shadow_invert [2];
+
+  // Clip levels met by an LLR below their negative limit, in whole windows
+  bit clip_low_seen [32];
 
   realtime clip_time  [2][CLIP_HISTORY];
   int      clip_value [2][CLIP_HISTORY];
@@ -395,6 +399,7 @@ module demod_tb;
     for (int c = 0; c < 2; c++) begin
       shadow_ctrl[c] = 0;
       shadow_clip[c] = 31;
+      shadow_invert[c] = 0;
       clip_record(c, 31);
       closed_formed[c] = 0;
       closed_framing[c] = 0;
@@ -480,6 +485,7 @@ module demod_tb;
     case (address)
       REG_CTRL: return 12'(shadow_ctrl[c]);
       REG_CLIP: return 12'(shadow_clip[c]);
+      REG_INVERT: return 12'(shadow_invert[c]);
       default:  return 12'h000;
     endcase
   endfunction
@@ -498,6 +504,8 @@ module demod_tb;
             shadow_clip[c] = int'(b.q[4:0]);
             clip_record(c, shadow_clip[c]);
           end
+        REG_INVERT:
+          shadow_invert[c] = int'(b.q[0]);
         default: ;
       endcase
     end else begin
@@ -564,9 +572,18 @@ module demod_tb;
       return;
     end
 
-    // Samples
+    // Samples, and packets in their place among them
     if (slot && play_next[c] < play_stop[c]) begin
       word = case_mem[play_next[c]];
+      if (word[22]) begin
+        b.i = word[19:10];
+        b.q = word[9:0];
+        beat_time[play_next[c]] = $realtime;
+        play_next[c]++;
+        drive = 1'b1;
+        packet_driven(c, b);
+        return;
+      end
       b.is_sample = 1'b1;
       b.idx = word[21];
       b.sym = word[20];
@@ -895,6 +912,13 @@ module demod_tb;
       win_excused[ep_gw[e] + w] = 1'b1;
     else
       win_delivered[ep_gw[e] + w] = 1'b1;
+    if (!partial)
+      for (int j = 0; j < 64; j++) begin
+        logic [11:0] raw;
+        raw = window_raw(e, w, j);
+        if ($signed(raw[11:6]) < -level || $signed(raw[5:0]) < -level)
+          clip_low_seen[level] = 1'b1;
+      end
     matched_epoch = e;
     matched_window = w;
   endtask
@@ -1424,6 +1448,7 @@ module demod_tb;
 
     expect_reg(c, REG_CTRL, shadow_ctrl[c], "CTRL");
     expect_reg(c, REG_CLIP, shadow_clip[c], "CLIP");
+    expect_reg(c, REG_INVERT, shadow_invert[c], "INVERT");
     read_reg(c, REG_SYMBOLS, symbols);
     read_reg(c, REG_DISCARDED, discarded);
     if (discard_unknown[c]) begin
@@ -1526,7 +1551,7 @@ module demod_tb;
     script_beat[0][4] = packet(1'b0, REG_CLIP, 0);
     script_length[0] = 5;
 
-    b = packet(1'b0, REG_CTRL, 0);
+    b = packet(1'b1, REG_INVERT, 1);
     b.ignored = 1'b1;
     script_beat[1][0] = b;
     b = packet(1'b1, REG_CLIP, 9);
@@ -1537,7 +1562,7 @@ module demod_tb;
     b.sym = 1'b1;
     b.ignored = 1'b1;
     script_beat[1][2] = b;
-    script_beat[1][3] = packet(1'b0, REG_CLIP, 0);
+    script_beat[1][3] = packet(1'b0, REG_INVERT, 0);
     script_length[1] = 4;
     if (dec_too)
       for (int c = 0; c < 2; c++) begin
@@ -1552,7 +1577,8 @@ module demod_tb;
   endtask
 
   // After rst_dec_n the core runs on. A read at the first edge may be dropped,
-  // and one at the 11th edge must be answered.
+  // and one at the 11th edge must be answered. Channel 1 sets INVERT at the
+  // first edge and clears it after that read, with no sample in between.
   task automatic arm_dec_script(input realtime release_time);
     beat_t b;
     b = packet(1'b0, REG_CTRL, 0);
@@ -1561,10 +1587,12 @@ module demod_tb;
     script_length[0] = 1;
     b = '0;
     b.idle = 1'b1;
-    for (int k = 0; k < DEC_READ_EDGE - 1; k++)
+    for (int k = 1; k < DEC_READ_EDGE - 1; k++)
       script_beat[1][k] = b;
-    script_beat[1][DEC_READ_EDGE - 1] = packet(1'b0, REG_CLIP, 0);
-    script_length[1] = DEC_READ_EDGE;
+    script_beat[1][0] = packet(1'b1, REG_INVERT, 1);
+    script_beat[1][DEC_READ_EDGE - 1] = packet(1'b0, REG_INVERT, 0);
+    script_beat[1][DEC_READ_EDGE] = packet(1'b1, REG_INVERT, 0);
+    script_length[1] = DEC_READ_EDGE + 1;
     arm_script(release_time);
   endtask
 
@@ -1869,7 +1897,7 @@ module demod_tb;
     wait_window_beat(0, 20);
     post_write(0, REG_CLIP, 3);
     wait_window_beat(1, 20);
-    post_write(1, REG_CLIP, 5);
+    post_write(1, REG_CLIP, 9);
     core_cycles(1500);
     wait_window_beat(0, 40);
     post_write(0, REG_CLIP, 6, 1'b1);
@@ -2006,7 +2034,7 @@ module demod_tb;
     first_discard = 0;
     overflow_epoch(0, -1, first_discard);
     overflow_epoch(0, 74, first_discard);
-    overflow_epoch(0, 40, first_discard);
+    overflow_epoch(0, 40, first_discard, PACE_NOMINAL);
     overflow_epoch(1, 5, first_discard);
 
     // The full rule counts every slot, so the first discarded slot does not
@@ -2455,6 +2483,82 @@ module demod_tb;
                       c, first_discard, stall_slot));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Rev A1
+  // ---------------------------------------------------------------------------
+  task automatic wait_delivered(input int c, input int w);
+    int limit;
+    limit = 20000;
+    while (!win_delivered[ep_gw[chan_live[c]] + w] && limit > 0) begin
+      core_cycles(1);
+      limit--;
+    end
+    if (limit == 0)
+      error($sformatf("channel %0d window %0d was not delivered", c, w));
+  endtask
+
+  // One clip level for each window of full-scale epochs, 1 to 16 on channel 0
+  // and 17 to 31 on channel 1, each written once the window before has left.
+  // Then INVERT set and cleared by packets among one channel's samples, between
+  // symbols and between the two samples of a symbol, while the other runs plain.
+  // Last, channel 0 loses a second sample and meets orphans while inverted, and
+  // writes INVERT ahead of an orphan and after a lone first sample.
+  task automatic run_respin();
+    enable(0);
+    enable(1);
+    start_epoch(0);
+    start_epoch(1);
+    for (int w = 0; w < 16; w++) begin
+      post_write(0, REG_CLIP, w + 1);
+      if (w < 15)
+        post_write(1, REG_CLIP, w + 17);
+      wait_sent(0);
+      wait_sent(1);
+      play_slots(0, 112 + 64 * w, PACE_FULL);
+      if (w < 15)
+        play_slots(1, 112 + 64 * w, PACE_FULL);
+      wait_delivered(0, w);
+      if (w < 15)
+        wait_delivered(1, w);
+    end
+    quiet_point("after the clip levels");
+    for (int level = 1; level < 32; level++)
+      if (!clip_low_seen[level])
+        error($sformatf("no LLR below -%0d met clip level %0d", level, level));
+
+    post_write(0, REG_CLIP, 31);
+    post_write(1, REG_CLIP, 31);
+    restart_channel(0);
+    restart_channel(1);
+    play_part(0, PACE_NOMINAL);
+    play_part(1, PACE_NOMINAL);
+    quiet_point("with channel 0 inverted");
+    play_all(0, PACE_NOMINAL);
+    play_all(1, PACE_NOMINAL);
+    quiet_point("after channel 0 cleared INVERT");
+
+    restart_channel(0);
+    restart_channel(1);
+    play_all(0, PACE_FULL);
+    play_part(1, PACE_FULL);
+    quiet_point("with channel 1 inverted from its first sample");
+    play_all(1, PACE_FULL);
+    quiet_point("with channel 1 inverted from the symbol after a mid-symbol write");
+    post_write(1, REG_INVERT, 0);
+    expect_reg(1, REG_INVERT, 0, "INVERT");
+
+    restart_channel(0);
+    restart_channel(1);
+    play_part(0, PACE_FULL);
+    play_part(1, PACE_NOMINAL);
+    quiet_point("with channel 0 inverted past a lost second sample");
+    play_all(0, PACE_FULL);
+    play_all(1, PACE_NOMINAL);
+    quiet_point("after the orphans and the writes beside framing faults");
+    post_write(0, REG_INVERT, 0);
+    expect_reg(0, REG_INVERT, 0, "INVERT");
+  endtask
+
   // Decoder stalled for 3.6 ms at 20 Msym/s on both channels, first by
   // llr_ready and then by rst_dec_n. The filler in the middle is discarded
   // whole, so that any window read after the stall from overwritten slots
@@ -2586,6 +2690,8 @@ module demod_tb;
       run_hazards();
     else if (test_name == "long_stall")
       run_long_stall();
+    else if (test_name == "respin")
+      run_respin();
     else
       error($sformatf("unknown test %s", test_name));
 
