diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index bb06a86..29c2866 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -12,6 +12,7 @@ module cfg_regs (
 
   output logic        enable,
   output logic [4:0]  clip_level,
+  output logic        invert,
 
   input  logic        symbol_written,
   input  logic        symbol_discarded,
@@ -32,6 +33,7 @@ module cfg_regs (
 
   localparam logic [3:0] ADDR_CTRL              = 4'h0;
   localparam logic [3:0] ADDR_CLIP              = 4'h1;
+  localparam logic [3:0] ADDR_INVERT            = 4'h2;
   localparam logic [3:0] ADDR_SYMBOLS           = 4'h4;
   localparam logic [3:0] ADDR_WINDOWS_DONE      = 4'h5;
   localparam logic [3:0] ADDR_WINDOWS_SKIPPED   = 4'h6;
@@ -63,6 +65,7 @@ module cfg_regs (
     case (packet_address)
       ADDR_CTRL:              read_value = {11'd0, enable};
       ADDR_CLIP:              read_value = {7'd0, clip_level};
+      ADDR_INVERT:            read_value = {11'd0, invert};
       ADDR_SYMBOLS:           read_value = symbols;
       ADDR_WINDOWS_DONE:      read_value = windows_done;
       ADDR_WINDOWS_SKIPPED:   read_value = windows_skipped_count;
@@ -89,6 +92,23 @@ module cfg_regs (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Spectral inversion
+  // ---------------------------------------------------------------------------
+  // Held without an enable and on the ungated clock, so that a spare scan
+  // flop of rev A0 carries it with only its D pin rewired.
+
+  logic invert_next;
+
+  assign invert_next = (write_request & (packet_address == ADDR_INVERT)) ? packet_data[0] : invert;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      invert <= 1'b0;
+    else
+      invert <= invert_next;
+  end
+
   // ---------------------------------------------------------------------------
   // Status counters
   // ---------------------------------------------------------------------------
diff --git a/rtl/demod.sv b/rtl/demod.sv
index c8c83fe..42a25ab 100644
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -129,6 +129,10 @@ module demod #(
     logic [5:0]             sample_slot;
     logic signed [9:0]      sample_i;
     logic signed [9:0]      sample_q;
+    logic                   invert;
+    logic                   invert_held;
+    logic                   invert_used;
+    logic signed [9:0]      filter_q;
     logic                   rx_event_valid;
     logic                   rx_event_first;
     logic                   rx_event_write;
@@ -175,6 +179,19 @@ module demod #(
       .event_slot          (rx_event_slot)
     );
 
+    // Conjugate by the one's complement of Q. A symbol's second sample takes
+    // the inversion of its first, so that a write between them applies from
+    // the next symbol.
+    always_ff @(posedge clk_core or negedge core_rst_n) begin
+      if (!core_rst_n)
+        invert_held <= 1'b0;
+      else if (sample_valid & ~sample_second)
+        invert_held <= invert;
+    end
+
+    assign invert_used = sample_second ? invert_held : invert;
+    assign filter_q    = sample_q ^ {10{invert_used}};
+
     // Sample path after the packet decoder
     clock_gate u_sample_gate (
       .clk         (clk_core),
@@ -192,7 +209,7 @@ module demod #(
       .sample_second   (sample_second),
       .sample_slot     (sample_slot),
       .sample_i        (sample_i),
-      .sample_q        (sample_q),
+      .sample_q        (filter_q),
       .event_in_valid  (rx_event_valid),
       .event_in        ({rx_event_first, rx_event_write, rx_event_gap, rx_event_stop, rx_event_slot}),
       .event_out_valid (event_valid),
@@ -210,6 +227,7 @@ module demod #(
       .packet_data      (packet_data),
       .enable           (enable),
       .clip_level       (clip_level[c]),
+      .invert           (invert),
       .symbol_written   (symbol_written),
       .symbol_discarded (symbol_discarded),
       .framing_error    (framing_error),
@@ -352,6 +370,7 @@ module demod #(
 
   logic        fifo_write;
   logic [14:0] fifo_word;
+  logic [4:0]  fifo_limit;
   logic        fifo_full;
   logic        fifo_down;
   logic        fifo_flush;
@@ -382,6 +401,7 @@ module demod #(
     .marker_value     (start_marker),
     .fifo_write       (fifo_write),
     .fifo_word        (fifo_word),
+    .fifo_limit       (fifo_limit),
     .fifo_full        (fifo_full),
     .fifo_down        (fifo_down),
     .fifo_flush       (fifo_flush)
@@ -392,6 +412,7 @@ module demod #(
     .core_rst_n (core_rst_n),
     .write      (fifo_write),
     .write_word (fifo_word),
+    .write_limit (fifo_limit),
     .full       (fifo_full),
     .down       (fifo_down),
     .flush      (fifo_flush),
diff --git a/rtl/llr_fifo.sv b/rtl/llr_fifo.sv
index d5f795f..f2d1dae 100644
--- a/rtl/llr_fifo.sv
+++ b/rtl/llr_fifo.sv
@@ -6,6 +6,7 @@ module llr_fifo (
   input  logic        core_rst_n,
   input  logic        write,
   input  logic [14:0] write_word,
+  input  logic [4:0]  write_limit,
   output logic        full,
   output logic        down,
   output logic        flush,
@@ -118,9 +119,25 @@ module llr_fifo (
     end
   end
 
+  // Symmetric clip of rev A1: an LLR of a beat at -(L+1) is stored as -L,
+  // by the level that the merge clipped the word with, which write_limit
+  // gives while the word is stored. write_limit comes from a register
+  // without a reset, so that it changes only on clk_core edges like the
+  // memory's other inputs. The correction sits after the write register,
+  // where the path has slack.
+  logic [14:0] store_word;
+
+  always_comb begin
+    store_word = write_data;
+    if (!write_data[14])
+      for (int k = 0; k < 2; k++)
+        if (write_data[6*k +: 6] == ~{1'b0, write_limit})
+          store_word[6*k +: 6] = 6'(-{1'b0, write_limit});
+  end
+
   always_ff @(posedge clk_core) begin
     if (push)
-      memory[write_pointer[3:0]] <= write_data;
+      memory[write_pointer[3:0]] <= store_word;
   end
 
   // ---------------------------------------------------------------------------
diff --git a/rtl/llr_merge.sv b/rtl/llr_merge.sv
index 04e4988..6b254b5 100644
--- a/rtl/llr_merge.sv
+++ b/rtl/llr_merge.sv
@@ -32,6 +32,7 @@ module llr_merge #(
 
   output logic                  fifo_write,
   output logic [14:0]           fifo_word,
+  output logic [4:0]            fifo_limit,
   input  logic                  fifo_full,
   input  logic                  fifo_down,
   input  logic                  fifo_flush
@@ -185,6 +186,25 @@ module llr_merge #(
   // ---------------------------------------------------------------------------
 
   assign beat_limit = in_window ? limit : clip_level[beat_chan];
+
+  // Rev A1 limits each LLR to -L .. L, and the FIFO stores -L in place of
+  // the -(L+1) of the clip below. A beat taken at one edge was clipped with
+  // the level that limit holds after that edge: a window's first beat loads
+  // limit with it, and limit stays for the window's other beats.
+  //
+  // The FIFO's memory has no reset, so what it samples may change only on
+  // clk edges (specification, section 6.1), while rst_n clears limit at
+  // once. The level therefore reaches the FIFO from limit_held_n, a copy of
+  // limit without a reset, which takes limit's next value at every edge and
+  // keeps the level of the last word when rst_n falls. It holds the
+  // complement, as limit's own register does in the netlist, since limit
+  // resets to 31.
+  logic [4:0] limit_held_n;
+
+  always_ff @(posedge clk)
+    limit_held_n <= ~(open_window ? clip_level[beat_chan] : limit);
+
+  assign fifo_limit = ~limit_held_n;
   assign fifo_write = send_response | send_marker | write_beat;
 
   always_comb begin
