// -----------------------------------------------------------------------------
// fifo_reset_a1_tb.sv : rev A1 merge and LLR FIFO under resets
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module fifo_reset_a1_tb;

  parameter int UNITS = 1;

  localparam int      OWNER_WIDTH = (UNITS > 1) ? $clog2(UNITS) : 1;
  localparam int      ROUNDS      = 400;
  localparam int      DIRECTED    = 4;
  localparam int      WORDS       = 1 << 18;
  localparam int      LATE_EDGES  = 8;
  localparam realtime CORE_PERIOD = 7.142;
  localparam realtime DEC_PERIOD  = 8.0;
  localparam realtime DEC_DELAY   = 1.37;
  localparam realtime TIME_LIMIT  = 2.0e6;

  // Clocks and resets
  logic clk_core   = 1'b0;
  logic clk_dec    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dec_n  = 1'b1;
  logic core_rst_n;
  logic dec_rst_n;

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(DEC_DELAY);
    forever #(DEC_PERIOD / 2) clk_dec = ~clk_dec;
  end

  rst_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_dec_reset (
    .clk       (clk_dec),
    .rst_in_n  (rst_dec_n),
    .test_mode (1'b0),
    .rst_out_n (dec_rst_n)
  );

  // Merge and FIFO, connected as in demod
  logic [UNITS-1:0]        unit_valid  = '0;
  logic [UNITS-1:0]        unit_ready;
  logic [UNITS-1:0][11:0]  unit_data   = '0;
  logic [UNITS-1:0]        unit_first  = '0;
  logic [UNITS-1:0]        unit_last   = '0;
  logic [UNITS-1:0]        unit_chan   = '0;
  logic [UNITS-1:0][2:0]   unit_ticket = '0;
  logic [1:0]              response_valid = '0;
  logic [1:0][11:0]        response_data  = '0;
  logic [1:0]              response_taken;
  logic [1:0]              response_flushed;
  logic [1:0][4:0]         clip_level     = {5'd31, 5'd31};
  logic [1:0]              window_delivered;
  logic [1:0]              window_cut;
  logic                    marker_write   = 1'b0;
  logic [2:0]              marker_ticket  = '0;
  logic                    marker_chan    = 1'b0;
  logic [11:0]             marker_value   = '0;
  logic                    fifo_write;
  logic [14:0]             fifo_word;
  logic [4:0]              fifo_limit;
  logic                    fifo_full;
  logic                    fifo_down;
  logic                    fifo_flush;
  logic                    llr_ready = 1'b1;
  wire                     llr_valid;
  wire  [11:0]             llr_data;
  wire                     llr_chan;
  wire                     llr_type;
  wire                     llr_first;

  llr_merge #(
    .UNITS       (UNITS),
    .OWNER_WIDTH (OWNER_WIDTH)
  ) u_merge (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .unit_valid       (unit_valid),
    .unit_ready       (unit_ready),
    .unit_data        (unit_data),
    .unit_first       (unit_first),
    .unit_last        (unit_last),
    .unit_chan        (unit_chan),
    .unit_ticket      (unit_ticket),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .response_flushed (response_flushed),
    .clip_level       (clip_level),
    .window_delivered (window_delivered),
    .window_cut       (window_cut),
    .marker_write     (marker_write),
    .marker_ticket    (marker_ticket),
    .marker_chan      (marker_chan),
    .marker_value     (marker_value),
    .fifo_write       (fifo_write),
    .fifo_word        (fifo_word),
    .fifo_limit       (fifo_limit),
    .fifo_full        (fifo_full),
    .fifo_down        (fifo_down),
    .fifo_flush       (fifo_flush)
  );

  llr_fifo dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .write       (fifo_write),
    .write_word  (fifo_word),
    .write_limit (fifo_limit),
    .full        (fifo_full),
    .down        (fifo_down),
    .flush       (fifo_flush),
    .clk_dec     (clk_dec),
    .dec_rst_n   (dec_rst_n),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_chan    (llr_chan),
    .llr_type    (llr_type),
    .llr_first   (llr_first)
  );

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int errors     = 0;
  int violations = 0;

  task automatic fail(input string message);
    errors++;
    if (errors + violations <= 12)
      $display("%0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Directed case controls
  // ---------------------------------------------------------------------------

  bit      directed_hold   = 1'b0;
  bit      directed_arm    = 1'b0;
  bit      directed_chan   = 1'b0;
  bit      directed_seen   = 1'b0;
  realtime directed_edge   = 0.0;
  int      directed_number = -1;
  int      directed_cases     = 0;
  int      directed_changes   = 0;
  int      directed_delivered = 0;
  int      directed_wide      = 0;

  // ---------------------------------------------------------------------------
  // Clip levels
  // ---------------------------------------------------------------------------
  // As the CLIP registers, cleared to 31 by the core reset and written at
  // random, inside windows as well as between them.

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clip_level <= {5'd31, 5'd31};
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (directed_hold && c == int'(directed_chan))
          clip_level[c] <= 5'd8;
        else if ($urandom % 48 == 0)
          clip_level[c] <= 5'(1 + $urandom % 31);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read responses
  // ---------------------------------------------------------------------------

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (response_valid[c] && (response_taken[c] || response_flushed[c])) begin
          response_valid[c] <= 1'b0;
        end else if (!response_valid[c] && $urandom % 300 == 0) begin
          response_valid[c] <= 1'b1;
          response_data[c]  <= 12'($urandom);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Units and dispatch
  // ---------------------------------------------------------------------------
  // Windows are dispatched in ticket order to free units, each with its marker
  // entry, and a unit returns 64 beats with random gaps. Most LLRs lie at or
  // beyond a clip limit. A core reset idles the units and restarts the tickets.

  bit         unit_busy     [UNITS];
  bit         unit_directed [UNITS];
  bit         unit_offered  [UNITS];
  int         unit_beat     [UNITS];
  logic [2:0] dispatch_ticket = '0;
  bit   [1:0] epoch_open      = '0;
  bit         dispatched;
  int         first_unit;
  int         unit;
  bit         chan;
  int         duty;
  int         beat_level;
  bit         taking_now;

  function automatic logic [5:0] raw_llr(input int level);
    int value;
    case ($urandom % 10)
      0, 1, 2: value = -(level + 1) - int'($urandom % (32 - level));
      3:       value = -(level + 1);
      4:       value = -level;
      5, 6:    value = level + int'($urandom % (32 - level));
      default: value = int'($urandom % 64) - 32;
    endcase
    return 6'(value);
  endfunction

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_valid      <= '0;
      unit_first      <= '0;
      unit_last       <= '0;
      marker_write    <= 1'b0;
      dispatch_ticket = 3'd0;
      epoch_open      = 2'b00;
      for (int i = 0; i < UNITS; i++) begin
        unit_busy[i]     = 1'b0;
        unit_directed[i] = 1'b0;
      end
    end else begin
      marker_write <= 1'b0;
      taking_now   = fifo_write === 1'b1 && fifo_full === 1'b0 && fifo_down === 1'b0;
      duty         = directed_hold ? 40 : 85;

      // Beats
      for (int i = 0; i < UNITS; i++) begin
        unit_offered[i] = unit_valid[i];
        if (unit_valid[i] && unit_ready[i] === 1'b1) begin
          unit_offered[i] = 1'b0;
          if (unit_beat[i] == 63) begin
            if (unit_directed[i] && taking_now) begin
              directed_edge = $realtime;
              directed_seen = 1'b1;
            end
            unit_busy[i]     = 1'b0;
            unit_directed[i] = 1'b0;
          end else begin
            unit_beat[i]++;
          end
        end
        if (unit_busy[i] && !unit_offered[i] && $urandom % 100 < duty) begin
          beat_level     = clip_level[unit_chan[i]];
          unit_valid[i] <= 1'b1;
          unit_first[i] <= unit_beat[i] == 0;
          unit_last[i]  <= unit_beat[i] == 63;
          if (unit_directed[i] && unit_beat[i] == 63)
            unit_data[i] <= {6'(-20), 6'(-20)};
          else
            unit_data[i] <= {raw_llr(beat_level), raw_llr(beat_level)};
        end else if (!unit_offered[i]) begin
          unit_valid[i] <= 1'b0;
        end
      end

      // Dispatch
      dispatched = 1'b0;
      first_unit = $urandom % UNITS;
      for (int j = 0; j < UNITS; j++) begin
        unit = (first_unit + j) % UNITS;
        if (!dispatched && !unit_busy[unit] && $urandom % 6 == 0) begin
          dispatched            = 1'b1;
          unit_busy[unit]       = 1'b1;
          unit_beat[unit]       = 0;
          unit_directed[unit]   = directed_arm;
          chan                  = directed_arm ? directed_chan : 1'($urandom);
          unit_chan[unit]      <= chan;
          unit_ticket[unit]    <= dispatch_ticket;
          marker_write         <= 1'b1;
          marker_ticket        <= dispatch_ticket;
          marker_chan          <= chan;
          marker_value         <= {!epoch_open[chan], ($urandom % 8 == 0) ? 11'(1 + $urandom % 5) : 11'd0};
          epoch_open[chan]      = 1'b1;
          directed_arm          = 1'b0;
          dispatch_ticket       = dispatch_ticket + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Words taken by the FIFO
  // ---------------------------------------------------------------------------
  // Every word that the FIFO takes gets the next number, with the clip level
  // of its window for an LLR beat (-1 for responses and markers). epoch_start
  // is the first number taken after the last clear of the write pointer.

  bit   [14:0] taken_word  [WORDS];
  byte         taken_level [WORDS];
  int          next_number  = 0;
  int          epoch_start  = 0;
  int          window_level = -1;
  int          llr_value;
  realtime     core_edge    = -100.0;
  bit          clipped_seen = 1'b0;
  realtime     clipped_edge = 0.0;
  wire         taking = fifo_write === 1'b1 && fifo_full === 1'b0 && fifo_down === 1'b0;

  // Words taken after rst_core_n fell may not leave before the next clear
  int fall_limit  = WORDS;
  int fall_number = 0;

  always @(posedge clk_core) begin
    core_edge = $realtime;
    if (dut.write_clear === 1'b1) begin
      epoch_start = next_number;
      fall_limit  = WORDS;
    end
    if (fifo_down === 1'b1)
      window_level = -1;
    if (taking) begin
      if (next_number == WORDS - 1) begin
        fail("word table full");
      end else begin
        if (^fifo_word === 1'bx)
          fail("unknown word taken by the FIFO");
        if (fifo_word[14] == 1'b0) begin
          if (fifo_word[12])
            window_level = clip_level[fifo_word[13]];
          if (window_level < 0)
            fail($sformatf("LLR beat %h taken outside a window", fifo_word));
          for (int k = 0; k < 2; k++) begin
            llr_value = $signed(fifo_word[6*k +: 6]);
            if (window_level >= 0 && (llr_value < -(window_level + 1) || llr_value > window_level))
              fail($sformatf("merge wrote LLR %0d with clip level %0d", llr_value, window_level));
            if (window_level >= 0 && llr_value == -(window_level + 1)) begin
              clipped_edge = $realtime;
              clipped_seen = 1'b1;
            end
          end
          taken_level[next_number] = 8'(window_level);
        end else begin
          taken_level[next_number] = -8'sd1;
        end
        taken_word[next_number] = fifo_word;
        next_number++;
      end
    end
  end

  always @(negedge rst_core_n) begin
    window_level = -1;
    fall_number  = next_number;
    if (fall_limit == WORDS)
      fall_limit = next_number;
  end

  // ---------------------------------------------------------------------------
  // Write side of the memory
  // ---------------------------------------------------------------------------
  // Claystone-DMD Demodulator: Specification, section 6.1. The memory and both
  // pointers have no reset, so every signal that they sample on the write side
  // may change only at a rising clk_core edge, in any delta of that time.

  bit          watching = 1'b0;
  logic        push_seen;
  logic [14:0] store_seen;
  logic [4:0]  pointer_seen;
  logic [4:0]  delayed_seen;
  logic [4:0]  gray_seen;
  logic [4:0]  limit_seen;
  logic [14:0] data_seen;

  task automatic edge_only(input string name, input logic [14:0] old_value, input logic [14:0] new_value);
    if (watching && $realtime != core_edge && old_value !== new_value) begin
      violations++;
      if (errors + violations <= 12)
        $display("%0.3f ns: %s changed from %h to %h between clk_core edges (last edge %0.3f ns, rst_core_n %b)",
                 $realtime, name, old_value, new_value, core_edge, rst_core_n);
    end
  endtask

  always @(dut.push) begin
    edge_only("push", 15'(push_seen), 15'(dut.push));
    push_seen = dut.push;
  end

  always @(dut.write_data) begin
    edge_only("write_data", data_seen, dut.write_data);
    data_seen = dut.write_data;
  end

  always @(dut.write_limit) begin
    edge_only("write_limit", 15'(limit_seen), 15'(dut.write_limit));
    limit_seen = dut.write_limit;
  end

  always @(dut.store_word) begin
    edge_only("store_word", store_seen, dut.store_word);
    store_seen = dut.store_word;
  end

  always @(dut.write_pointer) begin
    edge_only("write_pointer", 15'(pointer_seen), 15'(dut.write_pointer));
    pointer_seen = dut.write_pointer;
  end

  always @(dut.delayed_pointer) begin
    edge_only("delayed_pointer", 15'(delayed_seen), 15'(dut.delayed_pointer));
    delayed_seen = dut.delayed_pointer;
  end

  always @(dut.write_gray) begin
    edge_only("write_gray", 15'(gray_seen), 15'(dut.write_gray));
    gray_seen = dut.write_gray;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  // Claystone-DMD Demodulator: Ports and Registers, section 3.2, and
  // Specification, sections 6.1, 6.2 and 6.4. Every LLR is within -L to L of
  // its window. Words leave in the order taken, each once, and are skipped
  // only across a clear of both pointers, after which the first word taken
  // after the clear comes next. Words taken before rst_core_n falls leave by
  // the 8th clk_dec edge after the fall, and none taken after it leaves before
  // the clear.

  int          words      = 0;
  int          last       = -1;
  int          fall_edges = 0;
  bit          stalled    = 1'b0;
  logic [14:0] held;
  wire  [14:0] word       = {llr_type, llr_chan, llr_first, llr_data};

  function automatic logic [14:0] corrected(input logic [14:0] taken, input int level);
    corrected = taken;
    if (!taken[14] && level >= 0)
      for (int k = 0; k < 2; k++)
        if ($signed(taken[6*k +: 6]) == -(level + 1))
          corrected[6*k +: 6] = 6'(-level);
  endfunction

  task automatic deliver(input logic [14:0] seen);
    int          number;
    int          found;
    int          level;
    int          value;
    logic [14:0] expected;

    number = (last + 1 > epoch_start) ? last + 1 : epoch_start;
    if (number >= next_number) begin
      fail($sformatf("word %h delivered after word %0d, but not taken", seen, last));
      return;
    end

    expected = corrected(taken_word[number], taken_level[number]);
    if (seen !== expected) begin
      found = -1;
      for (int n = number + 1; n < next_number && n < number + 64; n++)
        if (corrected(taken_word[n], taken_level[n]) === seen) begin
          found = n;
          break;
        end
      if (found >= 0) begin
        fail($sformatf("word %0d delivered after word %0d without a clear", found, last));
        number = found;
      end else begin
        fail($sformatf("word %0d delivered as %h, taken as %h, expected %h (clip level %0d)",
                       number, seen, taken_word[number], expected, taken_level[number]));
      end
    end

    if (number >= fall_limit)
      fail($sformatf("word %0d, taken after rst_core_n fell, delivered before the clear", number));
    if (number < fall_number && fall_edges > LATE_EDGES)
      fail($sformatf("word %0d, taken before rst_core_n fell, delivered at clk_dec edge %0d after the fall",
                     number, fall_edges));

    level = taken_level[number];
    if (!seen[14] && level >= 0)
      for (int k = 0; k < 2; k++) begin
        value = $signed(seen[6*k +: 6]);
        if (value < -level || value > level)
          fail($sformatf("LLR %0d of word %0d outside -%0d to %0d", value, number, level, level));
      end

    if (number == directed_number) begin
      directed_delivered++;
      if (seen[11:0] != {6'(-8), 6'(-8)})
        directed_wide++;
      $display("%0.3f ns: directed word %0d delivered with LLRs %0d and %0d", $realtime, number,
               $signed(seen[11:6]), $signed(seen[5:0]));
    end
    last = number;
  endtask

  always @(posedge clk_dec) begin
    fall_edges++;
    if ($realtime > 2.0 && (llr_valid === 1'bx || (llr_valid && ^word === 1'bx)))
      fail("unknown LLR output");
    if (stalled && llr_valid && word != held)
      fail("word changed while llr_ready was low");
    if (llr_valid && llr_ready) begin
      words++;
      deliver(word);
    end
    stalled = llr_valid && !llr_ready;
    held    = word;
    llr_ready <= directed_hold || ($urandom % 3 != 0);
  end

  always @(negedge rst_core_n)
    fall_edges = 0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // A pin never changes at a rising edge of its own clock.

  int core_resets = 0;
  int dec_resets  = 0;

  function automatic bit on_edge(input bit core);
    longint now;
    longint first;
    longint period;
    now    = longint'($realtime * 1000.0);
    first  = core ? longint'(CORE_PERIOD * 500.0) : longint'((DEC_DELAY + DEC_PERIOD / 2) * 1000.0);
    period = core ? longint'(CORE_PERIOD * 1000.0) : longint'(DEC_PERIOD * 1000.0);
    return now >= first && (now - first) % period == 0;
  endfunction

  task automatic clear_of_edge(input bit core);
    if (on_edge(core))
      #0.013;
  endtask

  task automatic pulse(input bit core, input realtime width);
    clear_of_edge(core);
    if (core) begin
      rst_core_n = 1'b0;
      core_resets++;
    end else begin
      rst_dec_n = 1'b0;
      dec_resets++;
    end
    #(width);
    clear_of_edge(core);
    if (core)
      rst_core_n = 1'b1;
    else
      rst_dec_n = 1'b1;
  endtask

  // Directed case
  // Claystone-DMD Demodulator: Specification, sections 6.1 and 10.1. A
  // channel at CLIP = 8 sends a window whose 64th beat the merge clips to -9.
  // The FIFO takes it at edge E-1, rst_core_n falls 1 ns before edge E0, and
  // u_core_reset_sync resolves one edge late, so the word is stored at E0 and
  // published at E2. It must be stored as -8, and nothing that the memory
  // samples may follow rst_core_n between the edges.

  task automatic directed_case();
    int waited;
    int before_fall;

    directed_chan = 1'($urandom);
    directed_hold = 1'b1;
    #300.0;
    directed_seen = 1'b0;
    directed_arm  = 1'b1;
    waited        = 0;
    while (!directed_seen && waited < 6000) begin
      #1.0;
      waited++;
    end
    if (!directed_seen) begin
      fail("directed case: the window's 64th beat never entered the FIFO");
      directed_arm  = 1'b0;
      directed_hold = 1'b0;
      return;
    end

    #0.1;
    directed_number = next_number - 1;
    if (taken_level[directed_number] != 8 || $signed(taken_word[directed_number][5:0]) != -9)
      fail($sformatf("directed case: word %0d taken as %h with clip level %0d", directed_number,
                     taken_word[directed_number], taken_level[directed_number]));

    #(directed_edge + CORE_PERIOD - 1.0 - $realtime);
    $display("%0.3f ns: directed case, word %0d at clip level 8 taken at %0.3f ns, rst_core_n falls",
             $realtime, directed_number, directed_edge);
    force dut.u_core_reset_sync.stage1 = 1'b0;
    before_fall = violations;
    rst_core_n  = 1'b0;
    core_resets++;
    directed_cases++;
    #0.1;
    if (violations > before_fall)
      directed_changes++;
    @(posedge clk_core);
    #0.5;
    release dut.u_core_reset_sync.stage1;
    @(posedge clk_core);
    #0.1;
    if (dut.core_reset_seen !== 1'b0)
      fail("directed case: u_core_reset_sync did not resolve late");
    @(posedge clk_core);
    #0.1;
    if (dut.core_reset_seen !== 1'b1)
      fail("directed case: u_core_reset_sync did not resolve at the 2nd edge");
    #(20 + $urandom % 80);
    clear_of_edge(1'b1);
    rst_core_n    = 1'b1;
    directed_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Short, long, overlapping and repeated pulses of both pins at random phases,
  // pulses that fall just before an edge of their own clock, core resets just
  // after the FIFO took an LLR at -(L+1), and the directed case.

  int seed;
  int count;
  int waited;

  task automatic verdict();
    $display("FIFO RESET A1 %s: %0d words, %0d resets (%0d core, %0d decoder), %0d violations (%0d between edges, %0d at the read port), units %0d",
             (errors == 0 && violations == 0) ? "PASS" : "FAIL", words, core_resets + dec_resets, core_resets,
             dec_resets, violations + errors, violations, errors, UNITS);
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
    verdict();
    $finish(0);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #0.5;
    rst_core_n = 1'b0;
    rst_dec_n  = 1'b0;
    #50.0 rst_dec_n = 1'b1;
    #13.0 rst_core_n = 1'b1;
    #200.0;
    watching = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      if (round % (ROUNDS / DIRECTED) == 5)
        directed_case();
      #(20 + $urandom % 400);
      case ($urandom % 9)
        0: pulse(1'b1, 0.3 + ($urandom % 3000) / 100.0);
        1: pulse(1'b0, 0.3 + ($urandom % 3000) / 100.0);
        2: pulse(1'b1, 50 + $urandom % 500);
        3: pulse(1'b0, 50 + $urandom % 500);
        4: fork
             pulse(1'b1, 1 + $urandom % 200);
             begin
               #($urandom % 40);
               pulse(1'b0, 1 + $urandom % 200);
             end
           join
        5: repeat (3) begin
             pulse(1'($urandom % 2), 1 + $urandom % 30);
             #($urandom % 60);
           end
        6: begin
             @(posedge clk_core);
             #(CORE_PERIOD - 0.01 * (1 + $urandom % 60));
             pulse(1'b1, 0.3 + ($urandom % 3000) / 100.0);
           end
        7: begin
             @(posedge clk_dec);
             #(DEC_PERIOD - 0.01 * (1 + $urandom % 60));
             pulse(1'b0, 0.3 + ($urandom % 3000) / 100.0);
           end
        8: begin
             clipped_seen = 1'b0;
             waited       = 0;
             while (!clipped_seen && waited < 1000) begin
               #1.0;
               waited++;
             end
             if (clipped_seen) begin
               #(clipped_edge + CORE_PERIOD - 0.01 * (20 + $urandom % 130) - $realtime);
               pulse(1'b1, 0.3 + ($urandom % 6000) / 100.0);
             end
           end
      endcase
    end

    // Traffic must flow again once the resets stop
    count = words;
    #3000.0;
    if (words - count < 100)
      fail($sformatf("only %0d words in 3 us after the last reset", words - count));
    $display("%0d directed cases: memory inputs changed between edges in %0d, %0d words delivered, %0d of them outside -8 to 8",
             directed_cases, directed_changes, directed_delivered, directed_wide);
    verdict();
    $finish(0);
  end

endmodule
