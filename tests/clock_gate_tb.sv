// -----------------------------------------------------------------------------
// clock_gate_tb.sv : gated clocks of disabled channels and idle units
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Each clock gate cell gets one probe, which finds its role from its own path.
// The path reads the same in the RTL and in a flattened netlist, where the
// instance names hold the dots of the hierarchy.
module gate_probe (
  input wire gclk
);

  int    role = -1;
  string path;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    if (contains(path, "g_channel[0].u_sample_gate.u_cell"))
      role = 0;
    else if (contains(path, "g_channel[1].u_sample_gate.u_cell"))
      role = 1;
    else if (contains(path, "g_unit[0].u_fb.u_datapath_gate.u_cell"))
      role = 2;
    if (role >= 0)
      clock_gate_tb.probe_found(role, path);
  end

  always @(posedge gclk)
    if (role >= 0)
      clock_gate_tb.gated_edge(role);

endmodule

module clock_gate_tb;

  bind sg13g2_slgcp_1 gate_probe u_probe (.gclk(GCLK));

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int ROLES         = 3;
  localparam int DATAPATH      = 2;
  localparam int MAX_ERRORS    = 20;
  localparam int SYMBOL_CYCLES = 7;
  localparam int SECOND_AT     = 3;
  localparam int SPAN_LAST     = 111;
  localparam int WINDOW        = 64;

  // A write acts at the channel's next beat, and the stop event that it makes
  // leaves the sample path 8 edges later, as a symbol's word does. The gate
  // may therefore pass edges up to the 9th after the one that takes the
  // disabling packet, and none after it until the next enable.
  localparam int SAMPLE_LAST_EDGE = 9;

  // A new epoch takes samples at most 200 cycles after its enable
  localparam int ENABLE_WAIT = 210;

  localparam int QUIET_LIMIT = 20000;

  localparam logic [3:0] REG_CTRL    = 4'h0;
  localparam logic [3:0] REG_SYMBOLS = 4'h4;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_dec    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dec_n  = 1'b0;

  real core_period = 7.142;
  real dec_period  = 8.0;
  int  seed        = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(1.3 + 0.7 * (seed % 7));
    forever #(dec_period / 2.0) clk_dec = ~clk_dec;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        in_valid [2] = '{1'b0, 1'b0};
  logic        in_type  [2] = '{1'b0, 1'b0};
  logic        in_sym   [2] = '{1'b0, 1'b0};
  logic        in_idx   [2] = '{1'b0, 1'b0};
  logic [9:0]  in_i     [2] = '{10'h0, 10'h0};
  logic [9:0]  in_q     [2] = '{10'h0, 10'h0};
  logic        llr_valid;
  logic [11:0] llr_data;
  logic        llr_chan;
  logic        llr_type;
  logic        llr_first;
  logic [7:0]  scan_out;

  demod dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .rst_core_n (rst_core_n),
    .rst_dec_n  (rst_dec_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .ddc0_valid (in_valid[0]),
    .ddc0_type  (in_type[0]),
    .ddc0_i     (in_i[0]),
    .ddc0_q     (in_q[0]),
    .ddc0_sym   (in_sym[0]),
    .ddc0_idx   (in_idx[0]),
    .ddc1_valid (in_valid[1]),
    .ddc1_type  (in_type[1]),
    .ddc1_i     (in_i[1]),
    .ddc1_q     (in_q[1]),
    .ddc1_sym   (in_sym[1]),
    .ddc1_idx   (in_idx[1]),
    .llr_valid  (llr_valid),
    .llr_ready  (1'b1),
    .llr_data   (llr_data),
    .llr_chan   (llr_chan),
    .llr_type   (llr_type),
    .llr_first  (llr_first)
  );

  // ---------------------------------------------------------------------------
  // Errors and the verdict
  // ---------------------------------------------------------------------------
  int    errors = 0;
  string first_error = "";

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("%s at %0.1f ns", message, $realtime);
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  logic [31:0] random_state = 32'h6a09e667;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Gated clock edges
  // ---------------------------------------------------------------------------
  string role_name [ROLES] = '{"channel 0 sample clock", "channel 1 sample clock", "unit 0 datapath clock"};

  int      probes        [ROLES] = '{0, 0, 0};
  int      edges         [ROLES] = '{0, 0, 0};
  int      release_edges [ROLES] = '{0, 0, 0};
  realtime last_edge     [ROLES] = '{0.0, 0.0, 0.0};
  bit      checking      = 1'b0;

  // Sample clocks: the edge from which a channel's clock must stay stopped,
  // or -1 while it may run
  realtime stop_from    [2] = '{-1.0, -1.0};
  realtime disable_edge [2] = '{-1.0, -1.0};
  int      closings     [2] = '{0, 0};
  int      latest_close [2] = '{-1, -1};

  // Datapath clock: a unit offers a window to the merge only once its last
  // LLR pair is written, and no window starts before its span completes. The
  // unit is therefore idle while every window whose span has completed has
  // shown its first beat at the port.
  int spans_done   = 0;
  int windows_seen = 0;
  int idle_cycles  = 0;

  function automatic bit unit_idle();
    return windows_seen == spans_done;
  endfunction

  function automatic int edges_after(input realtime from, input realtime t);
    return int'((t - from) / core_period);
  endfunction

  task automatic probe_found(input int role, input string path);
    probes[role]++;
    note($sformatf("probe on %s at %s", role_name[role], path));
  endtask

  task automatic gated_edge(input int role);
    edges[role]++;
    last_edge[role] = $realtime;
    if (!checking)
      return;
    if (role < 2) begin
      if (stop_from[role] >= 0.0 && $realtime >= stop_from[role] - 0.25 * core_period) begin
        if (disable_edge[role] >= 0.0)
          error($sformatf("%s rises %0d edges after the disabling packet", role_name[role],
                          edges_after(disable_edge[role], $realtime)));
        else
          error($sformatf("%s rises on a channel kept disabled since the reset", role_name[role]));
      end
    end else if (unit_idle()) begin
      error($sformatf("%s rises with the unit idle (%0d spans complete, %0d windows at the port)",
                      role_name[role], spans_done, windows_seen));
    end
  endtask

  always @(posedge clk_core)
    if (checking && unit_idle())
      idle_cycles++;

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  int responses = 0;
  int stop_lead = -1;

  always @(posedge clk_dec) begin
    if (rst_dec_n && llr_valid === 1'b1) begin
      if (llr_first && !llr_type) begin
        windows_seen++;
        if (unit_idle() && (stop_lead < 0 || edges_after(last_edge[DATAPATH], $realtime) < stop_lead))
          stop_lead = edges_after(last_edge[DATAPATH], $realtime);
      end else if (llr_type && !llr_first) begin
        responses++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input beats
  // ---------------------------------------------------------------------------
  // Each beat is driven at a falling edge, and the call returns at the rising
  // edge that takes it.
  task automatic drive(input int c, input bit valid, input bit is_packet, input bit sym, input bit idx,
                       input logic [9:0] i, input logic [9:0] q);
    @(negedge clk_core);
    in_valid[c] = valid;
    in_type[c]  = is_packet;
    in_sym[c]   = sym;
    in_idx[c]   = idx;
    in_i[c]     = i;
    in_q[c]     = q;
    @(posedge clk_core);
  endtask

  task automatic idle_beat(input int c);
    drive(c, 1'b0, 1'b0, 1'b0, 1'b0, 10'h0, 10'h0);
  endtask

  task automatic idle_beats(input int c, input int n);
    repeat (n) idle_beat(c);
  endtask

  task automatic packet(input int c, input bit write, input logic [3:0] address, input int data);
    drive(c, 1'b1, 1'b1, 1'b0, 1'b0, {write, 5'b0, address}, 10'(data));
  endtask

  task automatic random_sample(input int c, input bit sym);
    drive(c, 1'b1, 1'b0, sym, 1'(random_below(2)), 10'(random_below(1024)), 10'(random_below(1024)));
  endtask

  // ---------------------------------------------------------------------------
  // Channel control
  // ---------------------------------------------------------------------------
  int slot [2] = '{0, 0};

  task automatic enable_channel(input int c);
    packet(c, 1'b1, REG_CTRL, 1);
    stop_from[c] = -1.0;
    disable_edge[c] = -1.0;
    slot[c] = 0;
  endtask

  // The packet is taken at the edge that ends this call
  task automatic disable_channel(input int c);
    packet(c, 1'b1, REG_CTRL, 0);
    disable_edge[c] = $realtime;
    stop_from[c] = $realtime + (SAMPLE_LAST_EDGE + 1) * core_period;
    closings[c]++;
  endtask

  task automatic report_close(input int c);
    int offset;
    offset = edges_after(disable_edge[c], last_edge[c]);
    if (last_edge[c] < disable_edge[c])
      offset = 0;
    if (offset > latest_close[c])
      latest_close[c] = offset;
    note($sformatf("%s: last edge %0d edges after the disabling packet", role_name[c], offset));
  endtask

  // One symbol of slot n: idx carries the index on the first sample and the
  // pair bit on the second
  task automatic symbol(input int c, input int gap);
    int n;
    n = slot[c];
    drive(c, 1'b1, 1'b0, 1'b1, 1'(n % 2), 10'(random_below(1024)), 10'(random_below(1024)));
    idle_beats(c, gap);
    drive(c, 1'b1, 1'b0, 1'b0, 1'((n / 2) % 2), 10'(random_below(1024)), 10'(random_below(1024)));
    if (n >= SPAN_LAST && (n - SPAN_LAST) % WINDOW == 0)
      spans_done++;
    slot[c]++;
  endtask

  // Symbols at 20 Msym/s, one every 7 cycles
  task automatic paced(input int c, input int count);
    repeat (count) begin
      symbol(c, SECOND_AT - 1);
      idle_beats(c, SYMBOL_CYCLES - SECOND_AT - 1);
    end
  endtask

  // Symbols on every other cycle, the most the input takes
  task automatic full_rate(input int c, input int count);
    repeat (count)
      symbol(c, 0);
  endtask

  // Samples and reads on a disabled channel, which change nothing behind the
  // packet decoder
  task automatic ignored_beats(input int c, input int cycles);
    for (int k = 0; k < cycles; k++) begin
      if (k % 50 == 17)
        packet(c, 1'b0, REG_SYMBOLS, 0);
      else if (k % 3 != 2)
        random_sample(c, 1'(random_below(2)));
      else
        idle_beat(c);
    end
    idle_beat(c);
  endtask

  task automatic wait_windows();
    int limit;
    limit = QUIET_LIMIT;
    while (!unit_idle() && limit > 0) begin
      @(posedge clk_core);
      limit--;
    end
    if (limit == 0)
      error($sformatf("only %0d of %0d windows reached the port", windows_seen, spans_done));
  endtask

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  // Each channel has a process of its own, and the two meet between steps.
  // A channel with nothing to do sends ignored beats while the other is busy.
  int skew = 0;
  bit busy [2] = '{1'b0, 1'b0};
  int meet_count = 0;
  int meet_round = 0;
  int scripts_done = 0;

  task automatic meet();
    int round;
    round = meet_round;
    meet_count++;
    if (meet_count == 2) begin
      meet_count = 0;
      meet_round++;
    end else begin
      wait (meet_round != round);
    end
  endtask

  task automatic ignored_while_busy(input int c);
    while (busy[1 - c])
      ignored_beats(c, 10);
  endtask

  // One channel alone, while the other sends ignored beats. Channel 0 is
  // disabled in mid-window, channel 1 between the two samples of a symbol.
  task automatic alone(input int c, input int active);
    if (c == active) begin
      busy[c] = 1'b1;
      enable_channel(c);
      if (c == 0) begin
        paced(0, SPAN_LAST + 1 + 2 * WINDOW + 20 + 4 * skew);
      end else begin
        paced(1, SPAN_LAST + 1 + WINDOW + 30 + 3 * skew);
        drive(1, 1'b1, 1'b0, 1'b1, 1'(slot[1] % 2), 10'(random_below(1024)), 10'(random_below(1024)));
      end
      disable_channel(c);
      ignored_beats(c, 200);
      busy[c] = 1'b0;
    end else begin
      ignored_while_busy(c);
    end
    meet();
    if (c == active) begin
      report_close(c);
      wait_windows();
    end
    meet();
  endtask

  // Both channels, disabled right behind symbols at the full input rate
  task automatic both_full_rate(input int c);
    idle_beats(c, c * (3 + skew));
    enable_channel(c);
    idle_beats(c, ENABLE_WAIT);
    paced(c, SPAN_LAST + 1 + 30);
    full_rate(c, 24 + c * skew);
    disable_channel(c);
    ignored_beats(c, 150);
    meet();
    report_close(c);
    if (c == 0)
      wait_windows();
    meet();
  endtask

  // Enabled channels without symbols, disabled later
  task automatic without_symbols(input int c);
    enable_channel(c);
    idle_beats(c, 100 + c);
    disable_channel(c);
    ignored_beats(c, 100);
    meet();
    report_close(c);
  endtask

  task automatic channel_script(input int c);
    wait (checking);
    idle_beats(c, 6);

    // Both channels disabled after reset, with beats arriving
    ignored_beats(c, 300);
    meet();
    if (c == 0)
      note($sformatf("after reset: %0d, %0d and %0d gated edges since the release", edges[0] - release_edges[0],
                     edges[1] - release_edges[1], edges[DATAPATH] - release_edges[DATAPATH]));

    alone(c, 0);
    alone(c, 1);
    both_full_rate(c);
    without_symbols(c);

    // Quiet block
    if (c == 0)
      wait_windows();
    meet();
    ignored_beats(c, 200);
    scripts_done++;
  endtask

  initial channel_script(0);
  initial channel_script(1);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    skew = seed % 4;
    random_state ^= 32'(seed * 32'h9e3779b9);

    // Reset
    repeat (6) @(posedge clk_core);
    rst_dec_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    stop_from[0] = $realtime;
    stop_from[1] = $realtime;
    release_edges = edges;
    checking = 1'b1;

    wait (scripts_done == 2);

    // Verdict
    for (int r = 0; r < ROLES; r++)
      if (probes[r] != 1)
        error($sformatf("%0d probes found the %s", probes[r], role_name[r]));
    for (int r = 0; r < ROLES; r++)
      if (edges[r] == 0)
        error($sformatf("the %s never rose", role_name[r]));
    if (windows_seen != spans_done)
      error($sformatf("%0d windows reached the port, %0d spans completed", windows_seen, spans_done));
    if (closings[0] != 3 || closings[1] != 3)
      error("a disable was not judged");
    note($sformatf("%0d windows, %0d responses, %0d cycles with the unit idle", windows_seen, responses, idle_cycles));
    note($sformatf("datapath clock stopped at least %0d cycles ahead of a first beat at the port", stop_lead));
    note($sformatf("gated edges: %0d, %0d and %0d; latest sample clock edge %0d and %0d edges after a disable",
                   edges[0], edges[1], edges[DATAPATH], latest_close[0], latest_close[1]));
    finish_run();
  end

  // Watchdog
  initial begin
    #(2.0e5);
    error("watchdog");
    finish_run();
  end

endmodule
