// -----------------------------------------------------------------------------
// demod_tb.sv : self-checking testbench of the demodulator
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module demod_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int  CASE_WORDS   = 1 << 18;
  localparam int  CASE_MAGIC   = 32'h444d4431;
  localparam int  MAX_EPOCHS   = 32;
  localparam int  MAX_WINDOWS  = 2048;
  localparam int  QUEUE_DEPTH  = 64;
  localparam int  SCRIPT_DEPTH = 12;
  localparam int  CLIP_HISTORY = 64;
  localparam int  MAX_ERRORS   = 20;
  localparam bit  REV_A1       = 1'b0;

  localparam logic [3:0] REG_CTRL      = 4'h0;
  localparam logic [3:0] REG_CLIP      = 4'h1;
  localparam logic [3:0] REG_INVERT    = 4'h2;
  localparam logic [3:0] REG_SYMBOLS   = 4'h4;
  localparam logic [3:0] REG_DONE      = 4'h5;
  localparam logic [3:0] REG_SKIPPED   = 4'h6;
  localparam logic [3:0] REG_DISCARDED = 4'h7;
  localparam logic [3:0] REG_FRAMING   = 4'h8;
  localparam logic [3:0] REG_DROPPED   = 4'h9;

  localparam int PACE_NOMINAL = 0;
  localparam int PACE_FULL    = 1;
  localparam int PACE_RANDOM  = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;
  localparam int READY_BURST  = 3;

  localparam int EP_IDLE   = 0;
  localparam int EP_LIVE   = 1;
  localparam int EP_CLOSED = 2;
  localparam int EP_RESET  = 3;

  localparam int TRIGGER_BEAT30 = 0;
  localparam int TRIGGER_STALL  = 1;

  // After rst_core_n falls, beats already in the LLR FIFO may transfer until
  // this clk_dec edge, and every llr_* output is 0 after it
  localparam int CORE_DRAIN_EDGES = 8;

  // After rst_dec_n rises, llr_valid stays low up to this clk_dec edge, and a
  // read is answered from this clk_core edge on
  localparam int DEC_HOLD_EDGES  = 8;
  localparam int DEC_READ_EDGE   = 11;

  // A window cut at the port with this many beats may have left the merge whole
  localparam int CUT_AMBIGUOUS   = 40;

  localparam int MARKER_COUNT_MAX = 2047;

  // A window's clip level is latched when its first beat leaves the merge,
  // up to this long before the beat shows at the port with the decoder ready.
  localparam real CLIP_LATENCY_NS = 600.0;

  // Input-side readiness of windows of the two channels is compared with
  // this much room for the pipeline and the dispatch pick
  localparam real ORDER_SLACK_CYCLES = 30.0;

  // With one unit every window leaves in the order in which it became ready,
  // within this many cycles. First beats of two windows closer than the
  // spacing show a second unit, whose port rule the strict order leaves out.
  localparam real STRICT_SLACK_CYCLES  = 3.0;
  localparam real ONE_UNIT_GAP_CYCLES  = 140.0;

  // One unit decodes a window in at most this many clk_core cycles
  localparam real UNIT_WINDOW_CYCLES = 180.0;
  localparam int  RATE_SKIP_WINDOWS  = 4;
  localparam int  RATE_WINDOWS       = 24;

  // ---------------------------------------------------------------------------
  // Beat of an input port
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       idle;
    logic       between;
    logic       ignored;
    logic       any;
    logic       may_drop;
    logic       is_sample;
    logic       sym;
    logic       idx;
    logic [9:0] i;
    logic [9:0] q;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_dec    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dec_n  = 1'b0;

  real     core_period = 7.142;
  real     dec_period  = 8.0;
  int      seed        = 1;
  realtime last_core_edge = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The clk_dec phase moves with the seed, so runs meet the crossing differently
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(1.3 + 0.7 * (seed % 7));
    forever #(dec_period / 2.0) clk_dec = ~clk_dec;
  end

  always @(posedge clk_core)
    last_core_edge = $realtime;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        ddc0_valid;
  logic        ddc0_type;
  logic [9:0]  ddc0_i;
  logic [9:0]  ddc0_q;
  logic        ddc0_sym;
  logic        ddc0_idx;
  logic        ddc1_valid;
  logic        ddc1_type;
  logic [9:0]  ddc1_i;
  logic [9:0]  ddc1_q;
  logic        ddc1_sym;
  logic        ddc1_idx;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [11:0] llr_data;
  logic        llr_chan;
  logic        llr_type;
  logic        llr_first;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  demod dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .rst_core_n (rst_core_n),
    .rst_dec_n  (rst_dec_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .ddc0_valid (ddc0_valid),
    .ddc0_type  (ddc0_type),
    .ddc0_i     (ddc0_i),
    .ddc0_q     (ddc0_q),
    .ddc0_sym   (ddc0_sym),
    .ddc0_idx   (ddc0_idx),
    .ddc1_valid (ddc1_valid),
    .ddc1_type  (ddc1_type),
    .ddc1_i     (ddc1_i),
    .ddc1_q     (ddc1_q),
    .ddc1_sym   (ddc1_sym),
    .ddc1_idx   (ddc1_idx),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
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
  string test_name = "";
  bit    verbose = 1'b0;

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

  function automatic string pick(input bit condition, input string when_set, input string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A private generator keeps the timing of a run the same whatever seeds the
  // simulator's own generator.
  logic [31:0] random_state = 32'h2545f491;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [31:0] case_mem [CASE_WORDS];

  int ep_count = 0;
  int ep_chan      [MAX_EPOCHS];
  int ep_clean     [MAX_EPOCHS];
  int ep_gap       [MAX_EPOCHS];
  int ep_beat_at   [MAX_EPOCHS];
  int ep_beats     [MAX_EPOCHS];
  int ep_win_at    [MAX_EPOCHS];
  int ep_wins      [MAX_EPOCHS];
  int ep_part_at   [MAX_EPOCHS];
  int ep_parts     [MAX_EPOCHS];
  int ep_gw        [MAX_EPOCHS];
  int ep_fill      [MAX_EPOCHS];
  int ep_pos       [MAX_EPOCHS];
  int fill_symbols = 0;

  // Epoch progress
  int ep_state     [MAX_EPOCHS];
  int ep_next_w    [MAX_EPOCHS];
  int ep_lossy     [MAX_EPOCHS];
  int ep_part_next [MAX_EPOCHS];
  int ep_formed    [MAX_EPOCHS];
  int ep_framing   [MAX_EPOCHS];
  int ep_slots     [MAX_EPOCHS];

  bit win_delivered [MAX_WINDOWS];
  bit win_excused   [MAX_WINDOWS];

  // Marker seen ahead of each window: bit 12 present, bits 11:0 llr_data
  logic [12:0] win_marker [MAX_WINDOWS];

  // Epochs of each channel in file order
  int chan_eps   [2][MAX_EPOCHS];
  int chan_ep_n  [2];
  int chan_used  [2];
  int chan_lo    [2];
  int chan_live  [2];

  task automatic load_case();
    string path;
    int    total_windows;
    path = {"tests/cases/", test_name, ".hex"};
    for (int a = 0; a < 4; a++)
      case_mem[a] = 32'h0;
    $readmemh(path, case_mem);
    if (case_mem[0] != CASE_MAGIC) begin
      error($sformatf("cannot read %s", path));
      finish_run();
    end
    ep_count = int'(case_mem[1]);
    if (ep_count > MAX_EPOCHS || int'(case_mem[2]) > CASE_WORDS) begin
      error($sformatf("%s is larger than the bench's tables", path));
      finish_run();
    end
    total_windows = 0;
    for (int c = 0; c < 2; c++) begin
      chan_ep_n[c] = 0;
      chan_used[c] = 0;
      chan_lo[c] = 0;
      chan_live[c] = -1;
    end
    for (int e = 0; e < ep_count; e++) begin
      ep_chan[e]    = int'(case_mem[4 + 8 * e]);
      ep_clean[e]   = int'(case_mem[5 + 8 * e]) & 1;
      ep_gap[e]     = case_mem[5 + 8 * e][1] ? int'(case_mem[5 + 8 * e][31:16]) : -1;
      ep_fill[e]    = case_mem[5 + 8 * e][2] ? int'(case_mem[5 + 8 * e][31:16]) : -1;
      if (case_mem[5 + 8 * e][2])
        fill_symbols = 1024 * int'(case_mem[5 + 8 * e][15:8]);
      ep_beat_at[e] = int'(case_mem[6 + 8 * e]);
      ep_beats[e]   = int'(case_mem[7 + 8 * e]);
      ep_win_at[e]  = int'(case_mem[8 + 8 * e]);
      ep_wins[e]    = int'(case_mem[9 + 8 * e]);
      ep_part_at[e] = int'(case_mem[10 + 8 * e]);
      ep_parts[e]   = int'(case_mem[11 + 8 * e]);
      ep_gw[e]      = total_windows;
      total_windows += ep_wins[e];
      ep_state[e]   = EP_IDLE;
      ep_next_w[e]  = 0;
      ep_lossy[e]   = 0;
      ep_part_next[e] = 0;
      ep_formed[e]  = 0;
      ep_framing[e] = 0;
      ep_slots[e]   = 0;
      chan_eps[ep_chan[e]][chan_ep_n[ep_chan[e]]] = e;
      ep_pos[e] = chan_ep_n[ep_chan[e]];
      chan_ep_n[ep_chan[e]]++;
    end
    if (total_windows > MAX_WINDOWS) begin
      error("too many windows in the case file");
      finish_run();
    end
    for (int g = 0; g < MAX_WINDOWS; g++) begin
      win_delivered[g] = 1'b0;
      win_excused[g] = 1'b0;
      win_marker[g] = '0;
    end
  endtask

  function automatic bit window_valid(input int e, input int w);
    return case_mem[ep_win_at[e] + 65 * w][31];
  endfunction

  function automatic logic [11:0] window_raw(input int e, input int w, input int beat);
    return case_mem[ep_win_at[e] + 65 * w + 1 + beat][11:0];
  endfunction

  // Time at which each beat of the case file was driven
  realtime beat_time [CASE_WORDS];

  // Time at which the window became ready at the input, or -1 if not yet
  function automatic realtime window_ready_time(input int e, input int w);
    int address;
    address = ep_beat_at[e] + int'(case_mem[ep_win_at[e] + 65 * w][30:16]);
    if (address >= play_next[ep_chan[e]])
      return -1.0;
    return beat_time[address];
  endfunction

  function automatic int ready_windows(input int slots);
    return slots >= 112 ? (slots - 112) / 64 + 1 : 0;
  endfunction

  function automatic bit span_overlaps(input int w, input int low, input int high);
    return 64 * w < high && 64 * w + 112 > low;
  endfunction

  // ---------------------------------------------------------------------------
  // Register shadows and expected counters
  // ---------------------------------------------------------------------------
  int shadow_ctrl [2];
  int shadow_clip [2];

  realtime clip_time  [2][CLIP_HISTORY];
  int      clip_value [2][CLIP_HISTORY];
  int      clip_n     [2];

  // Counts since the last core reset
  int closed_formed   [2];
  int closed_framing  [2];
  int closed_windows  [2];
  int seen_done       [2];
  int seen_partial    [2];
  int seen_dropped    [2];
  int known_discarded [2];
  bit discard_unknown [2];
  int cut_budget = 0;

  task automatic clip_record(input int c, input int level);
    if (clip_n[c] == CLIP_HISTORY) begin
      for (int k = 1; k < CLIP_HISTORY; k++) begin
        clip_time[c][k - 1] = clip_time[c][k];
        clip_value[c][k - 1] = clip_value[c][k];
      end
      clip_n[c]--;
    end
    clip_time[c][clip_n[c]] = $realtime;
    clip_value[c][clip_n[c]] = level;
    clip_n[c]++;
  endtask

  task automatic clear_core_state();
    for (int c = 0; c < 2; c++) begin
      shadow_ctrl[c] = 0;
      shadow_clip[c] = 31;
      clip_record(c, 31);
      closed_formed[c] = 0;
      closed_framing[c] = 0;
      closed_windows[c] = 0;
      seen_done[c] = 0;
      seen_partial[c] = 0;
      seen_dropped[c] = 0;
      known_discarded[c] = 0;
      discard_unknown[c] = 1'b0;
    end
    cut_budget = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Input drivers
  // ---------------------------------------------------------------------------
  logic       in_valid [2] = '{1'b0, 1'b0};
  logic       in_type  [2] = '{1'b0, 1'b0};
  logic       in_sym   [2] = '{1'b0, 1'b0};
  logic       in_idx   [2] = '{1'b0, 1'b0};
  logic [9:0] in_i     [2] = '{10'h0, 10'h0};
  logic [9:0] in_q     [2] = '{10'h0, 10'h0};

  assign ddc0_valid = in_valid[0];
  assign ddc0_type  = in_type[0];
  assign ddc0_sym   = in_sym[0];
  assign ddc0_idx   = in_idx[0];
  assign ddc0_i     = in_i[0];
  assign ddc0_q     = in_q[0];
  assign ddc1_valid = in_valid[1];
  assign ddc1_type  = in_type[1];
  assign ddc1_sym   = in_sym[1];
  assign ddc1_idx   = in_idx[1];
  assign ddc1_i     = in_i[1];
  assign ddc1_q     = in_q[1];

  // Sample stream
  int play_next  [2] = '{0, 0};
  int play_stop  [2] = '{0, 0};
  int play_pace  [2] = '{0, 0};
  int pace_phase [2] = '{0, 3};
  int pace_gap   [2] = '{0, 0};
  bit mid_symbol [2] = '{1'b0, 1'b0};
  bit junk_on    [2] = '{1'b0, 1'b0};
  bit junk_first [2] = '{1'b1, 1'b1};

  // Filler symbols made up by the bench, played at fill_at in place of the case file
  int fill_at     [2] = '{-1, -1};
  int fill_left   [2] = '{0, 0};
  bit fill_second [2] = '{1'b0, 1'b0};
  int fill_slot   [2] = '{0, 0};

  // Packets, sent in idle cycles
  beat_t packet_queue [2][QUEUE_DEPTH];
  int    packet_head  [2] = '{0, 0};
  int    packet_tail  [2] = '{0, 0};

  // Beats placed on the edges right after a reset release
  beat_t   script_beat   [2][SCRIPT_DEPTH];
  int      script_length [2] = '{0, 0};
  int      script_pos    [2] = '{0, 0};
  bit      script_armed  [2] = '{1'b0, 1'b0};
  bit      script_active [2] = '{1'b0, 1'b0};
  realtime script_release = 0.0;
  realtime last_input_time = 0.0;

  // Reads waiting for their responses
  logic [3:0]  read_addr   [2][QUEUE_DEPTH];
  logic [11:0] read_expect [2][QUEUE_DEPTH];
  logic [11:0] read_value  [2][QUEUE_DEPTH];
  bit          read_any    [2][QUEUE_DEPTH];
  bit          read_must   [2][QUEUE_DEPTH];
  bit          read_got    [2][QUEUE_DEPTH];
  int          read_head   [2] = '{0, 0};
  int          read_tail   [2] = '{0, 0};
  int          responses   [2] = '{0, 0};

  // Response order log
  int response_log_chan [16];
  int response_log_n = 0;

  function automatic logic [11:0] register_value(input int c, input logic [3:0] address);
    case (address)
      REG_CTRL: return 12'(shadow_ctrl[c]);
      REG_CLIP: return 12'(shadow_clip[c]);
      default:  return 12'h000;
    endcase
  endfunction

  // Effect of a packet on the bench's view, when it is driven
  task automatic packet_driven(input int c, input beat_t b);
    logic [3:0] address;
    int         k;
    address = b.i[3:0];
    if (b.i[9]) begin
      case (address)
        REG_CTRL:
          shadow_ctrl[c] = int'(b.q[0]);
        REG_CLIP:
          if (b.q[4:0] != 5'd0) begin
            shadow_clip[c] = int'(b.q[4:0]);
            clip_record(c, shadow_clip[c]);
          end
        default: ;
      endcase
    end else begin
      k = read_tail[c] % QUEUE_DEPTH;
      if (read_tail[c] - read_head[c] >= QUEUE_DEPTH)
        error("bench read queue overflow");
      read_addr[c][k]   = address;
      read_expect[c][k] = register_value(c, address);
      read_any[c][k]    = b.any;
      read_must[c][k]   = !b.may_drop && read_head[c] == read_tail[c];
      read_got[c][k]    = 1'b0;
      read_tail[c]++;
    end
  endtask

  task automatic next_beat(input int c, output beat_t b, output bit drive);
    bit          slot;
    logic [31:0] word;
    b = '0;
    drive = 1'b0;

    case (play_pace[c])
      PACE_FULL:   slot = 1'b1;
      PACE_RANDOM: slot = pace_gap[c] == 0;
      default:     slot = pace_phase[c] == 0 || pace_phase[c] == 3;
    endcase
    pace_phase[c] = pace_phase[c] == 6 ? 0 : pace_phase[c] + 1;
    if (pace_gap[c] > 0)
      pace_gap[c]--;

    // Reset script
    if (script_armed[c] && !script_active[c] && $realtime < script_release
        && $realtime + core_period > script_release)
      script_active[c] = 1'b1;
    if (script_active[c]) begin
      b = script_beat[c][script_pos[c]];
      drive = !b.idle;
      if (b.idle)
        b = '0;
      else if (!b.ignored && !b.is_sample)
        packet_driven(c, b);
      script_pos[c]++;
      if (script_pos[c] == script_length[c]) begin
        script_active[c] = 1'b0;
        script_armed[c] = 1'b0;
      end
      return;
    end

    // Filler
    if (slot && fill_left[c] > 0 && play_next[c] == fill_at[c]) begin
      b.is_sample = 1'b1;
      b.sym = !fill_second[c];
      b.idx = fill_second[c] ? fill_slot[c][1] : fill_slot[c][0];
      b.i = 10'(random_below(1024));
      b.q = 10'(random_below(1024));
      if (fill_second[c]) begin
        fill_left[c]--;
        fill_slot[c]++;
      end
      fill_second[c] = !fill_second[c];
      mid_symbol[c] = b.sym;
      drive = 1'b1;
      return;
    end

    // Samples
    if (slot && play_next[c] < play_stop[c]) begin
      word = case_mem[play_next[c]];
      b.is_sample = 1'b1;
      b.idx = word[21];
      b.sym = word[20];
      b.i = word[19:10];
      b.q = word[9:0];
      beat_time[play_next[c]] = $realtime;
      play_next[c]++;
      mid_symbol[c] = b.sym;
      drive = 1'b1;
      if (play_pace[c] == PACE_RANDOM)
        pace_gap[c] = random_below(5);
      return;
    end

    // Packets
    if (packet_head[c] != packet_tail[c]) begin
      b = packet_queue[c][packet_head[c] % QUEUE_DEPTH];
      if (!b.between || mid_symbol[c] || play_next[c] >= play_stop[c]) begin
        packet_head[c]++;
        drive = 1'b1;
        packet_driven(c, b);
        return;
      end
      b = '0;
    end

    // Samples of a disabled channel
    if (junk_on[c] && slot) begin
      b.is_sample = 1'b1;
      b.sym = junk_first[c];
      b.idx = 1'(random_below(2));
      b.i = 10'(random_below(1024));
      b.q = 10'(random_below(1024));
      junk_first[c] = !junk_first[c];
      drive = 1'b1;
    end
  endtask

  always @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      beat_t b;
      bit    drive;
      next_beat(c, b, drive);
      if (drive)
        last_input_time = $realtime;
      in_valid[c] <= drive;
      in_type[c]  <= drive && !b.is_sample;
      in_sym[c]   <= b.sym;
      in_idx[c]   <= b.idx;
      in_i[c]     <= b.i;
      in_q[c]     <= b.q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  int          ready_mode = READY_STALL;
  int          ready_percent = 50;
  int          burst_left = 0;
  bit          burst_level = 1'b1;

  bit          win_open = 1'b0;
  int          win_chan = 0;
  int          win_count = 0;
  logic [11:0] win_data [64];
  realtime     win_first_time = 0.0;

  bit          outputs_judged = 1'b0;
  int          reset_events = 0;
  int          dec_hold_edges = 0;
  bit          stall_prev = 1'b0;
  logic [14:0] stall_word = '0;
  int          stall_reset_events = 0;
  int          stall_edges = 0;
  realtime     last_llr_time = 0.0;
  int          beat30_events = 0;
  event        beat30_event;
  event        stall_event;
  int          windows_total = 0;
  int          matched_epoch = 0;
  int          matched_window = 0;
  realtime     last_first_time [2] = '{0.0, 0.0};
  realtime     last_window_first = 0.0;
  realtime     last_dec_reset = 0.0;

  // Strict age order, judged over a section of a run
  bit          strict_order = 1'b0;
  bit          order_two_units = 1'b0;
  int          order_misses = 0;
  string       order_first_miss = "";

  // Core reset: beats in the LLR FIFO may still leave for a few clk_dec edges
  bit          core_drain = 1'b0;
  int          drain_edges = 0;
  int          old_read_tail [2] = '{0, 0};

  // Marker waiting for its window
  bit          marker_wait = 1'b0;
  bit          marker_chan = 1'b0;
  logic [11:0] marker_data = '0;
  logic [12:0] win_open_marker = '0;

  // The last window sent on each channel, whole or cut, since the core reset
  int          sent_epoch     [2] = '{-1, -1};
  int          sent_window    [2] = '{0, 0};
  int          sent_cut       [2] = '{0, 0};
  bit          sent_reset     [2] = '{1'b0, 1'b0};
  int          reset_position [2] = '{0, 0};

  // Saturated-phase rate measurement
  bit          rate_armed = 1'b0;
  realtime     rate_from = 0.0;
  int          rate_count = 0;
  realtime     rate_start = 0.0;
  realtime     rate_end = 0.0;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_STALL:  return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? 20 + random_below(80) : 20 + random_below(180);
        end
        burst_left--;
        return burst_level;
      end
    endcase
  endfunction

  function automatic logic [5:0] clip_llr(input logic [5:0] value, input int level);
    int low;
    int x;
    low = REV_A1 ? -level : -(level + 1);
    x = int'($signed(value));
    if (x < low)
      x = low;
    if (x > level)
      x = level;
    return 6'(x);
  endfunction

  function automatic logic [11:0] clip_pair(input logic [11:0] raw, input int level);
    return {clip_llr(raw[11:6], level), clip_llr(raw[5:0], level)};
  endfunction

  // Clip levels that a window leaving at time t may carry
  task automatic clip_candidates(input int c, input realtime t, output int levels [8], output int n);
    int previous;
    previous = 31;
    n = 0;
    for (int k = 0; k < clip_n[c]; k++)
      if (clip_time[c][k] <= t - CLIP_LATENCY_NS)
        previous = clip_value[c][k];
    levels[n++] = previous;
    for (int k = 0; k < clip_n[c]; k++)
      if (clip_time[c][k] > t - CLIP_LATENCY_NS && clip_time[c][k] <= t && n < 8)
        levels[n++] = clip_value[c][k];
  endtask

  function automatic bit window_equal(input int e, input int w, input int count, input int level);
    for (int j = 0; j < count; j++)
      if (win_data[j] != clip_pair(window_raw(e, w, j), level))
        return 1'b0;
    return 1'b1;
  endfunction

  // A window passed over by a later one of its channel
  task automatic pass_window(input int c, input int e, input int w, input bit later_epoch);
    int g;
    g = ep_gw[e] + w;
    if (!window_valid(e, w) || win_delivered[g] || win_excused[g] || ep_lossy[e])
      return;
    if (ep_state[e] == EP_RESET) begin
      win_excused[g] = 1'b1;
    end else if (ep_state[e] == EP_CLOSED && later_epoch) begin
      win_excused[g] = 1'b1;
    end else if (cut_budget > 0) begin
      cut_budget--;
      win_excused[g] = 1'b1;
    end else begin
      error($sformatf("channel %0d window %0d of epoch %0d was not delivered", c, w, e));
      win_excused[g] = 1'b1;
    end
  endtask

  function automatic string marker_text(input logic [12:0] marker);
    if (!marker[12])
      return "missing";
    return $sformatf("count %0d and restart %0d", marker[10:0], marker[11]);
  endfunction

  // Window number in the channel's own count, past any filler
  function automatic int real_window(input int e, input int w);
    if (ep_fill[e] >= 0 && 64 * w >= ep_fill[e])
      return w + fill_symbols / 64;
    return w;
  endfunction

  // Windows whose span started in a closed epoch, each sent or skipped
  function automatic int started_windows(input int e);
    return (ep_slots[e] + 63) / 64;
  endfunction

  // Windows of channel c counted as skipped since its last window was sent,
  // up to window w of epoch e
  function automatic int skips_before(input int c, input int e, input int w);
    int count;
    int from;
    if (sent_epoch[c] == e)
      return real_window(e, w) - real_window(e, sent_window[c]) - 1;
    count = 0;
    from = reset_position[c];
    if (sent_epoch[c] >= 0) begin
      count = started_windows(sent_epoch[c]) - real_window(sent_epoch[c], sent_window[c]) - 1;
      from = ep_pos[sent_epoch[c]] + 1;
    end
    for (int k = from; k < ep_pos[e]; k++)
      count += started_windows(chan_eps[c][k]);
    return count + real_window(e, w);
  endfunction

  // The marker ahead of window w of epoch e carries the windows skipped since
  // the channel's last window and the restart flag
  task automatic check_marker(input int c, input int e, input int w, input bit partial, input int beats);
    int   low;
    int   high;
    bit   restart;
    bit   present;
    int   seen;
    string expected;
    low = skips_before(c, e, w);
    high = low;
    if (sent_cut[c] == 1)
      low++;
    if (sent_cut[c] != 0)
      high++;
    restart = sent_epoch[c] != e || sent_reset[c] || low > MARKER_COUNT_MAX;
    if (low > MARKER_COUNT_MAX)
      low = MARKER_COUNT_MAX;
    if (high > MARKER_COUNT_MAX)
      high = MARKER_COUNT_MAX;
    present = win_open_marker[12];
    seen = int'(win_open_marker[10:0]);
    win_marker[ep_gw[e] + w] = win_open_marker;
    expected = restart ? $sformatf("restart and %0d", low) : $sformatf("%0d", low);
    if (high > low)
      expected = {expected, $sformatf(" or %0d", high)};
    if (!present && (restart || low > 0))
      error($sformatf("channel %0d window %0d of epoch %0d came without a marker, expected %s skipped",
                      c, w, e, expected));
    else if (present && win_open_marker[11] != restart)
      error($sformatf("channel %0d marker ahead of window %0d of epoch %0d has restart %0d, expected %s skipped",
                      c, w, e, win_open_marker[11], expected));
    else if (present && (seen < low || seen > high))
      error($sformatf("channel %0d marker ahead of window %0d of epoch %0d counts %0d skipped, expected %s",
                      c, w, e, seen, expected));
    else if (present && !restart && high == 0)
      error($sformatf("channel %0d marker ahead of window %0d of epoch %0d, which follows its previous window",
                      c, w, e));
    sent_epoch[c] = e;
    sent_window[c] = w;
    sent_cut[c] = !partial ? 0 : beats >= CUT_AMBIGUOUS ? 2 : 1;
    sent_reset[c] = 1'b0;
  endtask

  // Every reset of the LLR FIFO drops a marker still waiting for its window
  task automatic fifo_reset_seen();
    marker_wait = 1'b0;
    sent_reset[0] = 1'b1;
    sent_reset[1] = 1'b1;
  endtask

  // Find the model window of channel c that the received beats belong to
  task automatic match_window(input int c, input int count, input bit partial, output bit found);
    int levels [8];
    int n_levels;
    int e;
    int k;
    int w;
    int level;
    clip_candidates(c, win_first_time, levels, n_levels);
    found = 1'b0;
    for (k = chan_lo[c]; k < chan_used[c] && !found; k++) begin
      e = chan_eps[c][k];
      for (w = ep_next_w[e]; w < ep_wins[e] && !found; w++) begin
        if (!window_valid(e, w))
          continue;
        for (int m = 0; m < n_levels && !found; m++)
          if (window_equal(e, w, count, levels[m])) begin
            found = 1'b1;
            level = levels[m];
          end
        if (found)
          break;
      end
      if (found)
        break;
    end
    if (!found) begin
      report_mismatch(c, count, levels, n_levels);
      return;
    end

    // Earlier epochs of the channel are finished, and so are skipped windows
    for (int j = chan_lo[c]; j < k; j++) begin
      int old;
      old = chan_eps[c][j];
      for (int v = ep_next_w[old]; v < ep_wins[old]; v++)
        pass_window(c, old, v, 1'b1);
      ep_next_w[old] = ep_wins[old];
    end
    chan_lo[c] = k;
    for (int v = ep_next_w[e]; v < w; v++)
      pass_window(c, e, v, 1'b0);
    ep_next_w[e] = w + 1;
    if (verbose && partial)
      note($sformatf("channel %0d epoch %0d window %0d cut, clip level %0d", c, e, w, level));
    else if (verbose)
      note($sformatf("channel %0d epoch %0d window %0d received, clip level %0d", c, e, w, level));
    check_marker(c, e, w, partial, count);
    if (partial)
      win_excused[ep_gw[e] + w] = 1'b1;
    else
      win_delivered[ep_gw[e] + w] = 1'b1;
    matched_epoch = e;
    matched_window = w;
  endtask

  task automatic report_mismatch(input int c, input int count, input int levels [8], input int n_levels);
    int e;
    int w;
    string text;
    text = $sformatf("channel %0d window at %0.1f ns matches no model window (clip levels", c, win_first_time);
    for (int m = 0; m < n_levels; m++)
      text = {text, $sformatf(" %0d", levels[m])};
    text = {text, ")"};
    e = chan_live[c] >= 0 ? chan_live[c] : (chan_used[c] > 0 ? chan_eps[c][chan_used[c] - 1] : -1);
    if (e >= 0) begin
      for (w = ep_next_w[e]; w < ep_wins[e]; w++)
        if (window_valid(e, w))
          break;
      if (w < ep_wins[e]) begin
        for (int j = 0; j < count; j++)
          if (win_data[j] != clip_pair(window_raw(e, w, j), levels[0])) begin
            text = {text, $sformatf("; next window %0d of epoch %0d differs at beat %0d: seen %03h expected %03h (raw %03h)",
                                    w, e, j, win_data[j], clip_pair(window_raw(e, w, j), levels[0]),
                                    window_raw(e, w, j))};
            break;
          end
      end else begin
        text = {text, "; no window of the channel is left"};
      end
    end
    error(text);
  endtask

  // Dispatch takes the oldest eligible window. A window of the other channel
  // that was ready well before this one, on a port that had been free as long,
  // must have left first. Windows ready before a decoder reset may have been
  // cut, and epochs that may lose windows are left out. In a strict section
  // the port rule is dropped, and a miss is kept until the section is judged.
  task automatic check_order(input int c, input int e, input int w);
    realtime ready_this;
    realtime ready_other;
    realtime limit;
    realtime strict_limit;
    bit      port_free;
    int      o;
    string   text;
    o = 1 - c;
    ready_this = window_ready_time(e, w);
    limit = ready_this - ORDER_SLACK_CYCLES * core_period;
    strict_limit = ready_this - STRICT_SLACK_CYCLES * core_period;
    port_free = last_first_time[o] < limit;
    if (ready_this < 0.0 || !(port_free || strict_order))
      return;
    for (int k = chan_lo[o]; k < chan_used[o]; k++) begin
      int other;
      other = chan_eps[o][k];
      if (ep_state[other] != EP_LIVE || ep_lossy[other])
        continue;
      for (int v = ep_next_w[other]; v < ep_wins[other]; v++) begin
        if (!window_valid(other, v) || win_delivered[ep_gw[other] + v] || win_excused[ep_gw[other] + v])
          continue;
        ready_other = window_ready_time(other, v);
        if (ready_other < 0.0 || ready_other <= last_dec_reset)
          return;
        text = $sformatf("channel %0d window %0d, ready at %0.1f ns, left after channel %0d window %0d, ready at %0.1f ns",
                         o, v, ready_other, c, w, ready_this);
        if (port_free && ready_other < limit) begin
          error(text);
        end else if (strict_order && ready_other < strict_limit) begin
          if (order_misses == 0)
            order_first_miss = text;
          order_misses++;
        end
        return;
      end
    end
  endtask

  task automatic begin_strict_order();
    strict_order = 1'b1;
    order_two_units = 1'b0;
    order_misses = 0;
  endtask

  task automatic judge_strict_order();
    strict_order = 1'b0;
    if (order_two_units)
      note("two windows in flight at once, so the strict age order was not judged");
    else if (order_misses > 0)
      error($sformatf("%0d windows out of age order, first: %s", order_misses, order_first_miss));
    else
      note("every window left in age order");
  endtask

  task automatic window_complete();
    bit found;
    match_window(win_chan, 64, 1'b0, found);
    if (strict_order && win_first_time - last_window_first < ONE_UNIT_GAP_CYCLES * core_period)
      order_two_units = 1'b1;
    last_window_first = win_first_time;
    if (found) begin
      check_order(win_chan, matched_epoch, matched_window);
      last_first_time[win_chan] = win_first_time;
    end
    seen_done[win_chan]++;
    windows_total++;
    if (rate_armed && win_first_time > rate_from) begin
      rate_count++;
      if (rate_count == RATE_SKIP_WINDOWS + 1)
        rate_start = win_first_time;
      if (rate_count == RATE_SKIP_WINDOWS + RATE_WINDOWS + 1)
        rate_end = win_first_time;
    end
  endtask

  // Responses match the oldest reads whose value they carry; reads passed over were dropped
  task automatic response_received(input int c, input logic [11:0] value);
    int k;

    // A response to a read from before the core reset may still leave
    if (core_drain && read_head[c] < old_read_tail[c]) begin
      read_head[c]++;
      responses[c]++;
      return;
    end
    for (k = read_head[c]; k < read_tail[c]; k++)
      if (read_any[c][k % QUEUE_DEPTH] || read_expect[c][k % QUEUE_DEPTH] == value)
        break;
    if (k == read_tail[c]) begin
      if (read_head[c] < read_tail[c])
        error($sformatf("channel %0d read response %03h, expected %03h (address %0h)", c, value,
                        read_expect[c][read_head[c] % QUEUE_DEPTH], read_addr[c][read_head[c] % QUEUE_DEPTH]));
      else
        error($sformatf("channel %0d read response %03h with no read outstanding", c, value));
      return;
    end
    for (int j = read_head[c]; j < k; j++) begin
      if (read_must[c][j % QUEUE_DEPTH])
        error($sformatf("channel %0d read of address %0h was dropped with no read waiting",
                        c, read_addr[c][j % QUEUE_DEPTH]));
      seen_dropped[c]++;
    end
    read_value[c][k % QUEUE_DEPTH] = value;
    read_got[c][k % QUEUE_DEPTH] = 1'b1;
    read_head[c] = k + 1;
    responses[c]++;
    if (response_log_n < 16)
      response_log_chan[response_log_n] = c;
    response_log_n++;
  endtask

  task automatic beat_taken();
    last_llr_time = $realtime;
    if (llr_type && llr_first) begin
      if (win_open)
        error($sformatf("marker inside a window of channel %0d at beat %0d", win_chan, win_count));
      else if (marker_wait)
        error($sformatf("marker of channel %0d after a marker of channel %0d", llr_chan, marker_chan));
      marker_wait = 1'b1;
      marker_chan = llr_chan;
      marker_data = llr_data;
      return;
    end
    if (llr_type) begin
      if (win_open)
        error($sformatf("read response inside a window of channel %0d at beat %0d", win_chan, win_count));
      if (marker_wait)
        error($sformatf("read response between a marker of channel %0d and its window", marker_chan));
      response_received(int'(llr_chan), llr_data);
      return;
    end
    if (!win_open) begin
      if (!llr_first) begin
        error($sformatf("LLR beat of channel %0d outside a window without llr_first", llr_chan));
        return;
      end
      if (marker_wait && marker_chan != llr_chan)
        error($sformatf("window of channel %0d after a marker of channel %0d", llr_chan, marker_chan));
      win_open_marker = {marker_wait, marker_data};
      marker_wait = 1'b0;
      win_open = 1'b1;
      win_chan = int'(llr_chan);
      win_count = 0;
      win_first_time = $realtime;
    end else begin
      if (llr_first)
        error($sformatf("llr_first at beat %0d of a window of channel %0d", win_count, win_chan));
      if (int'(llr_chan) != win_chan)
        error($sformatf("llr_chan changed at beat %0d of a window of channel %0d", win_count, win_chan));
    end
    win_data[win_count] = llr_data;
    win_count++;
    if (win_count == 31) begin
      beat30_events++;
      -> beat30_event;
    end
    if (win_count == 64) begin
      win_open = 1'b0;
      window_complete();
    end
  endtask

  // Every llr_* output changes only at a rising clk_dec edge, or at once when
  // rst_dec_n falls
  realtime last_dec_edge = -1.0;
  realtime last_dec_fall = -1.0;

  always @(posedge clk_dec)
    last_dec_edge = $realtime;

  always @(negedge rst_dec_n)
    last_dec_fall = $realtime;

  always @(llr_valid or llr_data or llr_chan or llr_type or llr_first) begin
    if (outputs_judged && $realtime != last_dec_edge && $realtime != last_dec_fall)
      error($sformatf("llr_* outputs changed %0.3f ns after a rising clk_dec edge", $realtime - last_dec_edge));
  end

  always @(posedge clk_dec) begin
    bit quiet;
    if (core_drain)
      drain_edges++;
    quiet = !rst_dec_n || (!rst_core_n && !core_drain) || (core_drain && drain_edges > CORE_DRAIN_EDGES);
    if (!outputs_judged) begin
      stall_prev = 1'b0;
    end else if (quiet) begin
      if ({llr_valid, llr_data, llr_chan, llr_type, llr_first} != '0)
        error($sformatf("llr_* outputs not 0 %s", pick(!rst_dec_n, "while rst_dec_n is low",
                        $sformatf("%0d clk_dec edges after rst_core_n fell", drain_edges - 1))));
      stall_prev = 1'b0;
      stall_edges = 0;
      if (core_drain && drain_edges > CORE_DRAIN_EDGES)
        end_core_drain();
    end else begin
      if (dec_hold_edges > 0) begin
        if (llr_valid && !core_drain)
          error("llr_valid high too soon after a reset release");
        dec_hold_edges--;
      end
      if (stall_prev && stall_reset_events == reset_events
          && (!llr_valid || {llr_data, llr_chan, llr_type, llr_first} != stall_word)
          && !(core_drain && {llr_valid, llr_data, llr_chan, llr_type, llr_first} == '0))
        error("LLR output changed while llr_ready was low");
      stall_prev = llr_valid && !llr_ready;
      stall_word = {llr_data, llr_chan, llr_type, llr_first};
      stall_reset_events = reset_events;
      stall_edges = stall_prev ? stall_edges + 1 : 0;
      if (stall_edges == 2)
        -> stall_event;
      if (llr_valid && llr_ready)
        beat_taken();
    end
    llr_ready <= next_ready();
  end

  // ---------------------------------------------------------------------------
  // Port and register tasks
  // ---------------------------------------------------------------------------
  task automatic core_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  function automatic beat_t packet(input bit write, input logic [3:0] address, input int data);
    beat_t b;
    b = '0;
    b.i = {write, 5'b0, address};
    b.q = 10'(data);
    return b;
  endfunction

  task automatic post(input int c, input beat_t b);
    if (packet_tail[c] - packet_head[c] >= QUEUE_DEPTH)
      error("bench packet queue overflow");
    packet_queue[c][packet_tail[c] % QUEUE_DEPTH] = b;
    packet_tail[c]++;
  endtask

  task automatic post_write(input int c, input logic [3:0] address, input int data, input bit between = 1'b0);
    beat_t b;
    b = packet(1'b1, address, data);
    b.between = between;
    post(c, b);
  endtask

  task automatic post_read(input int c, input logic [3:0] address, input bit between = 1'b0,
                           input bit may_drop = 1'b0);
    beat_t b;
    b = packet(1'b0, address, 0);
    b.between = between;
    b.may_drop = may_drop;
    post(c, b);
  endtask

  task automatic wait_sent(input int c);
    int limit;
    limit = 20000;
    while (packet_head[c] != packet_tail[c] && limit > 0) begin
      core_cycles(1);
      limit--;
    end
    if (limit == 0)
      error($sformatf("channel %0d packets were never sent", c));
  endtask

  task automatic read_reg(input int c, input logic [3:0] address, output int value);
    beat_t b;
    int    k;
    int    limit;
    wait_sent(c);
    if (read_head[c] != read_tail[c])
      error($sformatf("channel %0d register read with reads outstanding", c));
    k = read_tail[c];
    b = packet(1'b0, address, 0);
    b.any = 1'b1;
    post(c, b);
    limit = 3000;
    while (read_head[c] <= k && limit > 0) begin
      core_cycles(1);
      limit--;
    end
    value = -1;
    if (limit == 0)
      error($sformatf("channel %0d read of address %0h got no response", c, address));
    else if (read_got[c][k % QUEUE_DEPTH])
      value = int'(read_value[c][k % QUEUE_DEPTH]);
  endtask

  task automatic expect_reg(input int c, input logic [3:0] address, input int expected, input string name);
    int value;
    read_reg(c, address, value);
    if (value >= 0 && value != (expected & 12'hfff))
      error($sformatf("channel %0d %s reads %0d, expected %0d", c, name, value, expected & 12'hfff));
  endtask

  task automatic enable(input int c);
    post_write(c, REG_CTRL, 1);
    wait_sent(c);
    core_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // Epochs and playback
  // ---------------------------------------------------------------------------
  task automatic start_epoch(input int c, input bit lossy = 1'b0);
    int e;
    if (chan_used[c] >= chan_ep_n[c]) begin
      error($sformatf("case file has no further epoch for channel %0d", c));
      finish_run();
    end
    e = chan_eps[c][chan_used[c]];
    chan_used[c]++;
    chan_live[c] = e;
    ep_state[e] = EP_LIVE;
    ep_lossy[e] = lossy;
    if (lossy)
      discard_unknown[c] = 1'b1;
    play_next[c] = ep_beat_at[e];
    play_stop[c] = ep_beat_at[e];
    mid_symbol[c] = 1'b0;
  endtask

  task automatic set_pace(input int c, input int pace);
    play_pace[c] = pace;
  endtask

  // Next part of the live epoch
  task automatic play_part(input int c, input int pace);
    int e;
    int row;
    e = chan_live[c];
    if (e < 0 || ep_part_next[e] >= ep_parts[e]) begin
      error($sformatf("channel %0d has no part left to play", c));
      return;
    end
    row = ep_part_at[e] + 4 * ep_part_next[e];
    ep_part_next[e]++;
    play_pace[c] = pace;
    play_stop[c] = ep_beat_at[e] + int'(case_mem[row]);
    ep_formed[e] = int'(case_mem[row + 1]);
    ep_framing[e] = int'(case_mem[row + 2]);
    ep_slots[e] = int'(case_mem[row + 3]);
  endtask

  // The rest of the live epoch
  task automatic play_all(input int c, input int pace);
    int e;
    e = chan_live[c];
    while (ep_part_next[e] < ep_parts[e])
      play_part(c, pace);
  endtask

  // Clean epochs, and those with one lost symbol, may also be played a number
  // of symbols at a time
  task automatic play_symbols(input int c, input int count, input int pace);
    int e;
    bit past_gap;
    e = chan_live[c];
    if (e < 0 || !(ep_clean[e] || ep_gap[e] >= 0) || play_stop[c] + 2 * count > ep_beat_at[e] + ep_beats[e]) begin
      error($sformatf("channel %0d cannot play %0d clean symbols", c, count));
      return;
    end
    play_pace[c] = pace;
    play_stop[c] += 2 * count;
    ep_formed[e] += count;
    past_gap = ep_gap[e] >= 0 && ep_formed[e] > ep_gap[e];
    ep_slots[e] = ep_formed[e] + int'(past_gap);
    ep_framing[e] = int'(past_gap);
  endtask

  // Play up to a slot count
  task automatic play_slots(input int c, input int slots, input int pace);
    int e;
    int count;
    e = chan_live[c];
    count = slots - ep_slots[e];
    if (ep_gap[e] >= ep_slots[e] && slots > ep_gap[e])
      count--;
    play_symbols(c, count, pace);
  endtask

  task automatic wait_played(input int c);
    int limit;
    limit = 100000;
    while (play_next[c] < play_stop[c] && limit > 0) begin
      core_cycles(1);
      limit--;
    end
    if (limit == 0)
      error($sformatf("channel %0d playback did not finish", c));
  endtask

  task automatic wait_played_both();
    wait_played(0);
    wait_played(1);
  endtask

  // ENABLE 1 to 0 ends the epoch
  task automatic disable_channel(input int c);
    int e;
    e = chan_live[c];
    post_write(c, REG_CTRL, 0);
    wait_sent(c);
    if (e >= 0) begin
      ep_state[e] = EP_CLOSED;
      closed_formed[c] += ep_formed[e];
      closed_framing[c] += ep_framing[e];
      closed_windows[c] += (ep_slots[e] + 63) / 64;
      chan_live[c] = -1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Quiet points
  // ---------------------------------------------------------------------------
  task automatic wait_idle(input int idle_cycles = 600);
    int limit;
    ready_mode = READY_ALWAYS;
    limit = 200000;
    while (limit > 0) begin
      core_cycles(1);
      limit--;
      if (play_next[0] >= play_stop[0] && play_next[1] >= play_stop[1]
          && packet_head[0] == packet_tail[0] && packet_head[1] == packet_tail[1]
          && !script_active[0] && !script_active[1] && !llr_valid && !win_open
          && $realtime - last_llr_time > idle_cycles * core_period
          && $realtime - last_input_time > idle_cycles * core_period)
        break;
    end
    if (limit == 0)
      error("the output never went quiet");
  endtask

  // Reads that never got a response were dropped
  task automatic settle_reads();
    for (int c = 0; c < 2; c++) begin
      for (int j = read_head[c]; j < read_tail[c]; j++) begin
        if (read_must[c][j % QUEUE_DEPTH])
          error($sformatf("channel %0d read of address %0h got no response", c, read_addr[c][j % QUEUE_DEPTH]));
        seen_dropped[c]++;
      end
      read_head[c] = read_tail[c];
    end
  endtask

  task automatic verify_windows(input int c);
    for (int k = chan_lo[c]; k < chan_used[c]; k++) begin
      int e;
      int ready;
      e = chan_eps[c][k];
      if (ep_state[e] == EP_RESET || ep_lossy[e])
        continue;
      ready = ready_windows(ep_slots[e]);
      if (ready > ep_wins[e]) begin
        error($sformatf("epoch %0d is shorter in the case file than played", e));
        ready = ep_wins[e];
      end
      for (int w = 0; w < ready; w++) begin
        int g;
        g = ep_gw[e] + w;
        if (!window_valid(e, w) || win_delivered[g] || win_excused[g])
          continue;
        if (ep_state[e] == EP_CLOSED)
          continue;
        error($sformatf("channel %0d window %0d of epoch %0d was not delivered", c, w, e));
        win_excused[g] = 1'b1;
      end
    end
  endtask

  // Counters and registers of a channel against what the bench has applied
  task automatic check_counters(input int c);
    int formed;
    int framing;
    int accounted;
    int symbols;
    int done;
    int skipped;
    int discarded;
    int value;
    formed = closed_formed[c];
    framing = closed_framing[c];
    accounted = closed_windows[c];
    if (chan_live[c] >= 0) begin
      formed += ep_formed[chan_live[c]];
      framing += ep_framing[chan_live[c]];
      accounted += ready_windows(ep_slots[chan_live[c]]);
    end

    expect_reg(c, REG_CTRL, shadow_ctrl[c], "CTRL");
    expect_reg(c, REG_CLIP, shadow_clip[c], "CLIP");
    read_reg(c, REG_SYMBOLS, symbols);
    read_reg(c, REG_DISCARDED, discarded);
    if (discard_unknown[c]) begin
      if (((symbols + discarded) & 12'hfff) != (formed & 12'hfff))
        error($sformatf("channel %0d SYMBOLS %0d + SYMBOLS_DISCARDED %0d, expected %0d symbols formed",
                        c, symbols, discarded, formed));
      known_discarded[c] = discarded;
      discard_unknown[c] = 1'b0;
    end else begin
      if (symbols != ((formed - known_discarded[c]) & 12'hfff))
        error($sformatf("channel %0d SYMBOLS reads %0d, expected %0d", c, symbols, formed - known_discarded[c]));
      if (discarded != (known_discarded[c] & 12'hfff))
        error($sformatf("channel %0d SYMBOLS_DISCARDED reads %0d, expected %0d", c, discarded, known_discarded[c]));
    end
    expect_reg(c, REG_FRAMING, framing, "FRAMING_ERRORS");
    read_reg(c, REG_DONE, done);
    read_reg(c, REG_SKIPPED, skipped);
    if (((done + skipped) & 12'hfff) != (accounted & 12'hfff))
      error($sformatf("channel %0d WINDOWS_DONE %0d + WINDOWS_SKIPPED %0d, expected %0d windows",
                      c, done, skipped, accounted));
    if (done < (seen_done[c] & 12'hfff) || done > ((seen_done[c] + seen_partial[c]) & 12'hfff))
      error($sformatf("channel %0d WINDOWS_DONE reads %0d, %0d windows were received whole and %0d in part",
                      c, done, seen_done[c], seen_partial[c]));
    expect_reg(c, REG_DROPPED, seen_dropped[c], "READS_DROPPED");
  endtask

  task automatic quiet_point(input string where);
    wait_played_both();
    wait_idle();
    settle_reads();
    for (int c = 0; c < 2; c++) begin
      verify_windows(c);
      check_counters(c);
    end
    note($sformatf("quiet point %s: %0d windows received", where, windows_total));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // A window cut at the port is identified by its first beats and not delivered
  task automatic cut_window();
    bit found;
    if (!win_open)
      return;
    win_open = 1'b0;
    match_window(win_chan, win_count, 1'b1, found);
    seen_partial[win_chan]++;
  endtask

  // At the core reset the inputs stop and the registers return to their reset
  // values. Windows and responses already in the LLR FIFO may still leave, so
  // the epochs are closed only when the drain ends.
  task automatic core_reset_state();
    for (int c = 0; c < 2; c++) begin
      play_stop[c] = play_next[c];
      packet_head[c] = packet_tail[c];
      old_read_tail[c] = read_tail[c];
      junk_on[c] = 1'b0;
      fill_left[c] = 0;
    end
    clear_core_state();
    core_drain = 1'b1;
    drain_edges = 0;
  endtask

  task automatic end_core_drain();
    core_drain = 1'b0;
    cut_window();
    fifo_reset_seen();
    for (int c = 0; c < 2; c++) begin
      for (int k = chan_lo[c]; k < chan_used[c]; k++)
        ep_state[chan_eps[c][k]] = EP_RESET;
      chan_lo[c] = chan_used[c];
      chan_live[c] = -1;
      if (read_head[c] < old_read_tail[c])
        read_head[c] = old_read_tail[c];
      last_first_time[c] = $realtime;
      sent_epoch[c] = -1;
      reset_position[c] = chan_used[c];
      sent_cut[c] = 0;
    end
  endtask

  // Dead-time script: the first three edges after rst_core_n rises must be ignored.
  // When rst_dec_n rises with it, a read before the 11th edge may be dropped,
  // so each channel's last beat, its read, moves to that edge.
  task automatic arm_core_script(input realtime release_time, input bit dec_too = 1'b0);
    beat_t b;
    b = packet(1'b1, REG_CLIP, 7);
    b.ignored = 1'b1;
    script_beat[0][0] = b;
    b = packet(1'b0, REG_CLIP, 0);
    b.ignored = 1'b1;
    script_beat[0][1] = b;
    b = packet(1'b1, REG_CTRL, 1);
    b.ignored = 1'b1;
    script_beat[0][2] = b;
    script_beat[0][3] = packet(1'b1, REG_CLIP, 5);
    script_beat[0][4] = packet(1'b0, REG_CLIP, 0);
    script_length[0] = 5;

    b = packet(1'b0, REG_CTRL, 0);
    b.ignored = 1'b1;
    script_beat[1][0] = b;
    b = packet(1'b1, REG_CLIP, 9);
    b.ignored = 1'b1;
    script_beat[1][1] = b;
    b = '0;
    b.is_sample = 1'b1;
    b.sym = 1'b1;
    b.ignored = 1'b1;
    script_beat[1][2] = b;
    script_beat[1][3] = packet(1'b0, REG_CLIP, 0);
    script_length[1] = 4;
    if (dec_too)
      for (int c = 0; c < 2; c++) begin
        b = '0;
        b.idle = 1'b1;
        script_beat[c][DEC_READ_EDGE - 1] = script_beat[c][script_length[c] - 1];
        for (int k = script_length[c] - 1; k < DEC_READ_EDGE - 1; k++)
          script_beat[c][k] = b;
        script_length[c] = DEC_READ_EDGE;
      end
    arm_script(release_time);
  endtask

  // After rst_dec_n the core runs on. A read at the first edge may be dropped,
  // and one at the 11th edge must be answered.
  task automatic arm_dec_script(input realtime release_time);
    beat_t b;
    b = packet(1'b0, REG_CTRL, 0);
    b.may_drop = 1'b1;
    script_beat[0][0] = b;
    script_length[0] = 1;
    b = '0;
    b.idle = 1'b1;
    for (int k = 0; k < DEC_READ_EDGE - 1; k++)
      script_beat[1][k] = b;
    script_beat[1][DEC_READ_EDGE - 1] = packet(1'b0, REG_CLIP, 0);
    script_length[1] = DEC_READ_EDGE;
    arm_script(release_time);
  endtask

  task automatic arm_script(input realtime release_time);
    script_release = release_time;
    for (int c = 0; c < 2; c++) begin
      script_pos[c] = 0;
      script_armed[c] = 1'b1;
      script_active[c] = 1'b0;
    end
  endtask

  task automatic wait_trigger(input int trigger);
    if (trigger == TRIGGER_STALL) begin
      wait_window_beat(-1, 8);
      ready_mode = READY_STALL;
      @(stall_event);
    end else begin
      @(beat30_event);
    end
  endtask

  // Pulse one reset pin, triggered at beat 30 of a window or on a stalled beat.
  // A short pulse lies between two clk_dec edges and ends at least one clk_core
  // edge after the trigger, so that the dead-time script is armed in time. A
  // long pulse falls 0.1 ns before an edge of the other pin's clock.
  task automatic reset_pulse(input bit core, input bit long_pulse, input int trigger);
    realtime now;
    realtime next_edge;
    realtime assert_time;
    realtime release_time;
    real     phase;
    bit      placed;

    wait_trigger(trigger);
    placed = 1'b0;
    while (!placed) begin
      now = $realtime;
      next_edge = last_core_edge + core_period;
      while (next_edge <= now + 0.1)
        next_edge += core_period;
      if (long_pulse) begin
        if (core)
          assert_time = last_dec_edge + dec_period - 0.1;
        else
          assert_time = next_edge - 0.1;
        if (assert_time < now + 0.05)
          assert_time += core ? dec_period : core_period;
        release_time = assert_time + 400.0 + 0.9 * random_below(8);
        phase = release_time - next_edge;
        while (phase >= core_period)
          phase -= core_period;
        if (phase < 0.4 || phase > core_period - 0.4)
          release_time += 1.0;
        placed = 1'b1;
      end else begin
        release_time = now + 6.0;
        if (release_time < next_edge + 0.5)
          release_time = next_edge + 0.5;
        assert_time = release_time - 5.0;
        placed = release_time <= now + 7.5;
        if (!placed) begin
          note("short reset pulse moved to the next clk_dec period");
          ready_mode = READY_STALL;
          llr_ready = 1'b0;
          @(posedge clk_dec);
        end
      end
    end
    note($sformatf("%s pulse of %0.1f ns on rst_%s_n, %s", pick(long_pulse, "long", "short"),
                   release_time - assert_time, pick(core, "core", "dec"),
                   pick(trigger == TRIGGER_BEAT30, "at beat 30", "on a stalled beat")));
    apply_reset(core, assert_time, release_time);
  endtask

  // One reset pulse with its dead-time script
  task automatic apply_reset(input bit core, input realtime assert_time, input realtime release_time);
    if (test_mode)
      ;
    else if (core)
      arm_core_script(release_time);
    else
      arm_dec_script(release_time);
    #(assert_time - $realtime);
    reset_events++;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_state();
    end else begin
      rst_dec_n = 1'b0;
      dec_reset_state();
    end
    #(release_time - $realtime);
    if (core)
      rst_core_n = 1'b1;
    else
      rst_dec_n = 1'b1;
    dec_hold_edges = test_mode ? 0 : core ? 2 : DEC_HOLD_EDGES + 1;
    ready_mode = READY_ALWAYS;
    llr_ready = 1'b1;
    while (core_drain)
      @(posedge clk_dec);
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back resets
  // ---------------------------------------------------------------------------
  function automatic real edge_distance(input realtime t, input realtime last_edge, input real period);
    real phase;
    phase = t - last_edge;
    while (phase < 0.0)
      phase += period;
    while (phase >= period)
      phase -= period;
    return phase < period - phase ? phase : period - phase;
  endfunction

  // A pin edge is kept 0.4 ns away from every rising edge of both clocks, so
  // that no run depends on the order of events within one time step
  function automatic realtime clear_of_edges(input realtime t);
    while (edge_distance(t, last_core_edge, core_period) < 0.4 || edge_distance(t, last_dec_edge, dec_period) < 0.4)
      t += 0.5;
    return t;
  endfunction

  // The count-th rising edge after time t
  function automatic realtime edge_after(input realtime t, input realtime last_edge, input real period, input int count);
    realtime next_edge;
    next_edge = last_edge;
    while (next_edge <= t)
      next_edge += period;
    return next_edge + (count - 1) * period;
  endfunction

  task automatic pins_low(input bit core, input bit dec);
    reset_events++;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_state();
    end
    if (dec) begin
      rst_dec_n = 1'b0;
      dec_reset_state();
    end
  endtask

  task automatic pins_high(input bit core, input bit dec);
    if (core)
      rst_core_n = 1'b1;
    if (dec)
      rst_dec_n = 1'b1;
    dec_hold_edges = dec ? DEC_HOLD_EDGES + 1 : 2;
  endtask

  // Writes at every clk_core edge between two core pulses. Those at the first
  // three edges after the release are ignored, and the later ones are taken
  // and then undone by the second pulse.
  task automatic arm_gap_script(input realtime release_time, input int edges);
    beat_t b;
    for (int k = 0; k < edges; k++) begin
      b = packet(1'b1, REG_CTRL, 1);
      b.ignored = k < 3;
      script_beat[0][k] = b;
      b = k % 2 == 0 ? packet(1'b1, REG_INVERT, 1) : packet(1'b1, REG_CLIP, 3);
      b.ignored = k < 3;
      script_beat[1][k] = b;
    end
    script_length[0] = edges;
    script_length[1] = edges;
    arm_script(release_time);
  endtask

  // Two pulses in mid-traffic, the second falling 1 to 2 ns after the gap-th
  // rising edge that follows the first release, counted on clk_core when rst_core_n
  // takes part and on clk_dec otherwise. With both pins set they move together.
  // The dead-time script follows the second release.
  task automatic reset_twice(input bit core, input bit dec, input int gap, input real first_ns, input real second_ns,
                             input int trigger);
    realtime first_fall;
    realtime first_rise;
    realtime second_fall;
    realtime second_rise;
    bit      draining;
    int      drained;

    wait_trigger(trigger);
    first_fall = clear_of_edges($realtime + 1.0);
    first_rise = clear_of_edges(first_fall + first_ns);
    if (core)
      second_fall = clear_of_edges(edge_after(first_rise, last_core_edge, core_period, gap) + 1.0);
    else
      second_fall = clear_of_edges(edge_after(first_rise, last_dec_edge, dec_period, gap) + 1.0);
    second_rise = clear_of_edges(second_fall + second_ns);
    note($sformatf("pulses of %0.1f and %0.1f ns on %s, the second %0d %s edges after the first ends, %s",
                   first_rise - first_fall, second_rise - second_fall,
                   pick(core && dec, "both reset pins", pick(core, "rst_core_n", "rst_dec_n")), gap,
                   pick(core, "clk_core", "clk_dec"), pick(trigger == TRIGGER_BEAT30, "at beat 30", "on a stalled beat")));

    if (core)
      arm_gap_script(first_rise, gap);
    else
      arm_dec_script(first_rise);
    #(first_fall - $realtime);
    pins_low(core, dec);
    #(first_rise - $realtime);
    pins_high(core, dec);

    // No word can enter the LLR FIFO between the pulses, so a drain still
    // running keeps the edge count of the first pulse.
    #(second_fall - $realtime);
    draining = core_drain;
    drained = drain_edges;
    pins_low(core, dec);
    if (draining)
      drain_edges = drained;
    if (core)
      arm_core_script(second_rise, dec);
    else
      arm_dec_script(second_rise);
    #(second_rise - $realtime);
    pins_high(core, dec);
    ready_mode = READY_ALWAYS;
    llr_ready = 1'b1;
    while (core_drain)
      @(posedge clk_dec);
  endtask

  // rst_dec_n cuts the window on offer at once
  task automatic dec_reset_state();
    cut_window();
    fifo_reset_seen();
    cut_budget++;
    last_dec_reset = $realtime;
  endtask

  task automatic initial_reset();
    clear_core_state();
    rst_core_n = 1'b0;
    rst_dec_n = 1'b0;

    // Outputs are judged once the reset has met a clk_dec edge
    #30.0;
    outputs_judged = 1'b1;
    #30.0;
    rst_dec_n = 1'b1;
    #17.0;
    rst_core_n = 1'b1;
    dec_hold_edges = 2;
    ready_mode = READY_ALWAYS;
    core_cycles(6);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Wait until beat n of a window of channel c is at the port
  task automatic wait_window_beat(input int c, input int n);
    int limit;
    limit = 100000;
    while (!(win_open && (win_chan == c || c < 0) && win_count >= n) && limit > 0) begin
      core_cycles(1);
      limit--;
    end
    if (limit == 0)
      error($sformatf("no window of channel %0d reached beat %0d", c, n));
  endtask

  // Both channels beat for beat, packets between samples, clip change in mid-window
  task automatic run_traffic();
    enable(0);
    enable(1);
    post_write(0, REG_CLIP, 20);
    post_write(1, REG_CLIP, 12);
    wait_sent(0);
    wait_sent(1);
    start_epoch(0);
    start_epoch(1);
    play_part(0, PACE_NOMINAL);
    play_part(1, PACE_NOMINAL);

    // Reads and ignored writes between the samples of a symbol
    core_cycles(500);
    for (int r = 0; r < 4; r++) begin
      logic [3:0] address;
      address = r == 0 ? REG_CTRL : r == 1 ? REG_CLIP : r == 2 ? REG_INVERT : 4'h3;
      post_read(0, address, 1'b1);
      core_cycles(150);
      post_read(1, r == 0 ? REG_CLIP : r == 1 ? REG_CTRL : r == 2 ? 4'he : 4'hb, 1'b1);
      core_cycles(150);
    end
    post_write(0, REG_SYMBOLS, 12'h155, 1'b1);
    post_write(1, 4'hc, 12'h2aa, 1'b1);
    post_write(0, REG_CLIP, 0, 1'b1);
    post_write(1, REG_CTRL, 1, 1'b1);
    post_write(0, REG_DONE, 7, 1'b1);
    post_write(1, REG_FRAMING, 3, 1'b1);
    quiet_point("after the first part");

    // Clip level written while a window of the channel is leaving
    play_part(0, PACE_NOMINAL);
    play_part(1, PACE_NOMINAL);
    wait_window_beat(0, 20);
    post_write(0, REG_CLIP, 3);
    wait_window_beat(1, 20);
    post_write(1, REG_CLIP, 5);
    core_cycles(1500);
    wait_window_beat(0, 40);
    post_write(0, REG_CLIP, 6, 1'b1);
    wait_window_beat(1, 40);
    post_write(1, REG_CLIP, 0, 1'b1);
    post_read(1, REG_CLIP, 1'b1);
    quiet_point("at the end");

    // Unused addresses and the rev A1 inversion bit
    post_write(0, REG_INVERT, 1);
    post_write(1, REG_INVERT, 1);
    expect_reg(0, REG_INVERT, REV_A1 ? 1 : 0, "INVERT");
    expect_reg(1, REG_INVERT, REV_A1 ? 1 : 0, "INVERT");
    expect_reg(0, 4'h3, 0, "address 3");
    expect_reg(1, 4'ha, 0, "address a");
    expect_reg(0, 4'hf, 0, "address f");
  endtask

  // Decoder back-pressure, and reads that meet a full output
  task automatic run_backpressure();
    int first_log;
    enable(0);
    enable(1);
    post_write(0, REG_CLIP, 9);
    post_write(1, REG_CLIP, 4);
    wait_sent(0);
    wait_sent(1);
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    core_cycles(1200);
    ready_percent = 15;
    core_cycles(400);
    ready_mode = READY_BURST;
    core_cycles(1200);

    // Four reads on each channel while the output stays full
    ready_mode = READY_STALL;
    core_cycles(1000);
    if (!llr_valid)
      error("output not backed up after a long stall");
    for (int r = 0; r < 4; r++)
      post_read(1, r == 0 ? REG_CTRL : r == 1 ? REG_CLIP : r == 2 ? REG_INVERT : 4'ha);
    core_cycles(20);
    for (int r = 0; r < 4; r++)
      post_read(0, r == 0 ? REG_CTRL : r == 1 ? REG_CLIP : r == 2 ? REG_INVERT : 4'ha);
    wait_sent(0);
    wait_sent(1);
    core_cycles(300);
    first_log = response_log_n;
    ready_mode = READY_ALWAYS;
    core_cycles(600);
    if (response_log_n - first_log != 2)
      error($sformatf("%0d responses to eight reads under back-pressure, expected one per channel",
                      response_log_n - first_log));
    else if (response_log_chan[first_log] != 0)
      error("channel 1 response left ahead of channel 0");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    quiet_point("at the end");
  endtask

  // One overflow of channel c from the first discarded slot to extra slots past it,
  // filled at the given pace
  task automatic overflow_epoch(input int c, input int extra, inout int first_discard, input int pace = PACE_FULL);
    int e;
    int fill;
    int symbols;
    int discarded;
    int previous;
    int first;
    int count;
    int low;
    int high;

    enable(c);
    core_cycles(250);
    start_epoch(c, 1'b1);
    e = chan_live[c];
    previous = known_discarded[c];
    fill = extra < 0 ? 1400 : first_discard + extra;

    ready_mode = READY_STALL;
    play_slots(c, fill, pace);
    wait_played(c);
    core_cycles(40);
    wait_idle();
    settle_reads();
    read_reg(c, REG_DISCARDED, discarded);
    read_reg(c, REG_SYMBOLS, symbols);
    count = discarded - previous;
    first = fill - count;
    note($sformatf("channel %0d overflow: %0d symbols discarded from slot %0d", c, count, first));
    if (count <= 0) begin
      error($sformatf("channel %0d buffer never filled", c));
    end else begin
      if (first % 64 != 0)
        error($sformatf("channel %0d first discarded slot %0d is not the start of a window span", c, first));
      if (extra < 0)
        first_discard = first;
      else if (first != first_discard || count != extra)
        error($sformatf("channel %0d overflow covered slots %0d to %0d, intended %0d to %0d",
                        c, first, fill - 1, first_discard, first_discard + extra - 1));
    end
    low = first;
    high = fill;
    known_discarded[c] = discarded;
    discard_unknown[c] = 1'b0;

    // Decoding resumes behind the gap
    play_symbols(c, 300, PACE_FULL);
    wait_played(c);
    wait_idle();
    settle_reads();
    for (int w = 0; w < ready_windows(ep_slots[e]); w++) begin
      bit expected;
      expected = window_valid(e, w) && !span_overlaps(w, low, high);
      if (win_delivered[ep_gw[e] + w] != expected)
        error($sformatf("channel %0d window %0d %s after an overflow of slots %0d to %0d", c, w,
                        pick(expected, "missing", "delivered"), low, high - 1));
    end
    check_counters(0);
    check_counters(1);
    disable_channel(c);
    core_cycles(20);
  endtask

  task automatic run_overflow();
    int first_discard;
    first_discard = 0;
    overflow_epoch(0, -1, first_discard);
    overflow_epoch(0, 74, first_discard);
    overflow_epoch(0, 40, first_discard);
    overflow_epoch(1, 5, first_discard);

    // The full rule counts every slot, so the first discarded slot does not
    // depend on the pace at which the buffer fills
    overflow_epoch(0, 64, first_discard, PACE_NOMINAL);
    overflow_epoch(0, 24, first_discard, PACE_RANDOM);
  endtask

  // Disable in mid-window, samples while disabled, enable again
  task automatic run_disable();
    int value;
    enable(0);
    enable(1);
    post_write(0, REG_CLIP, 25);
    start_epoch(0);
    start_epoch(1);
    play_part(0, PACE_NOMINAL);
    play_part(1, PACE_NOMINAL);
    wait_played_both();

    // Windows of both channels queue at the full rate, channel 1's first,
    // then channel 0 stops with its younger windows still queued
    play_part(1, PACE_FULL);
    core_cycles(520);
    play_part(0, PACE_FULL);
    wait_played(0);
    disable_channel(0);
    core_cycles(10);

    // Samples of a disabled channel are ignored, its packets are not
    junk_on[0] = 1'b1;
    core_cycles(300);
    expect_reg(0, REG_CTRL, 0, "CTRL");
    read_reg(0, REG_SYMBOLS, value);
    if (value != ep_formed[chan_eps[0][0]])
      error($sformatf("channel 0 SYMBOLS reads %0d while disabled, expected %0d", value,
                      ep_formed[chan_eps[0][0]]));
    junk_on[0] = 1'b0;
    core_cycles(10);

    enable(0);

    // Channel 1 is enabled again at once, and takes samples 200 cycles later
    wait_played(1);
    disable_channel(1);
    enable(1);
    core_cycles(192);

    // The dispatch order meets both queues again after the dropped windows
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_FULL);
    play_all(1, PACE_FULL);
    quiet_point("after the dropped windows");

    // Channel 1 builds a backlog at the full rate. Channel 0 stops while its
    // windows wait among channel 1's, and its new epoch becomes ready before
    // the backlog has cleared, so the windows of both channels meet the unit
    // in age order after the drops.
    begin_strict_order();
    restart_channel(1);
    play_all(1, PACE_FULL);
    core_cycles(300);
    restart_channel(0);
    play_all(0, PACE_FULL);
    wait_played(0);
    disable_channel(0);
    enable(0);
    core_cycles(192);
    start_epoch(0);
    play_all(0, PACE_FULL);
    quiet_point("at the end");
    judge_strict_order();
  endtask

  // Start on idx 1, repeated idx, double sym marker, lost second sample, orphan
  task automatic run_framing();
    enable(0);
    enable(1);
    post_write(0, REG_CLIP, 8);
    start_epoch(0);
    start_epoch(1);
    play_part(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);
    wait_played(0);
    quiet_point("in mid-epoch");
    play_all(0, PACE_NOMINAL);
    quiet_point("at the end");
  endtask

  // Full-scale inputs at the sample rate
  task automatic run_saturate();
    enable(0);
    enable(1);
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_FULL);
    play_all(1, PACE_FULL);
    quiet_point("at the end");
  endtask

  // Both channels start their next epochs after a core reset
  task automatic start_round();
    enable(0);
    enable(1);
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);
  endtask

  task automatic check_after_reset();
    core_cycles(12);
    wait_idle(100);
    settle_reads();
    check_counters(0);
    check_counters(1);
  endtask

  // rst_core_n alone, then an access on the first edge after it ends. Rounds
  // 4 to 7 pulse it twice, the second time 1, 3, 5 and 9 edges after the
  // first release: before the synchronizer releases, in the dead time, once
  // writes are taken, and during the FIFO's clear handshake.
  task automatic run_reset_core();
    for (int r = 0; r < 9; r++) begin
      start_round();
      if (r == 8)
        break;
      if (r < 4)
        reset_pulse(1'b1, r == 1 || r == 3, r == 0 || r == 3 ? TRIGGER_BEAT30 : TRIGGER_STALL);
      else
        reset_twice(1'b1, 1'b0, r == 4 ? 1 : r == 5 ? 3 : r == 6 ? 5 : 9, r % 2 == 0 ? 40.0 : 5.0,
                    r % 2 == 0 ? 5.0 : 60.0, r < 6 ? TRIGGER_BEAT30 : TRIGGER_STALL);
      check_after_reset();
    end
    quiet_point("at the end");
  endtask

  // rst_dec_n alone while the core runs on, pulsed twice in the last two
  // rounds, 2 and 6 clk_dec edges after the first release. Then both pins
  // together, twice each time, 2 and 6 clk_core edges apart.
  task automatic run_reset_dec();
    enable(0);
    enable(1);
    post_write(0, REG_CLIP, 11);
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);
    for (int r = 0; r < 6; r++) begin
      int target;
      target = windows_total + (r < 4 ? 4 : 2);
      while (windows_total < target)
        core_cycles(1);
      if (r < 4)
        reset_pulse(1'b0, r == 1 || r == 3, r == 0 || r == 3 ? TRIGGER_BEAT30 : TRIGGER_STALL);
      else
        reset_twice(1'b0, 1'b1, r == 4 ? 2 : 6, r == 4 ? 5.0 : 40.0, r == 4 ? 40.0 : 5.0,
                    r == 4 ? TRIGGER_STALL : TRIGGER_BEAT30);
      core_cycles(100);
    end
    quiet_point("after the decoder resets");

    disable_channel(0);
    disable_channel(1);
    for (int r = 0; r < 3; r++) begin
      start_round();
      if (r == 2)
        break;
      reset_twice(1'b1, 1'b1, r == 0 ? 2 : 6, r == 0 ? 40.0 : 5.0, r == 0 ? 5.0 : 60.0,
                  r == 0 ? TRIGGER_BEAT30 : TRIGGER_STALL);
      check_after_reset();
    end
    quiet_point("at the end");
  endtask

  // test_mode bypasses the reset synchronizers, which the decoding must not notice
  task automatic run_testmode();
    enable(0);
    enable(1);
    post_write(1, REG_CLIP, 7);
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);
    reset_pulse(1'b0, 1'b0, TRIGGER_BEAT30);
    reset_pulse(1'b1, 1'b1, TRIGGER_STALL);
    core_cycles(20);
    wait_idle(100);
    settle_reads();
    check_counters(0);
    check_counters(1);
    enable(0);
    enable(1);
    start_epoch(0);
    start_epoch(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);
    quiet_point("at the end");
  endtask

  // Both channels at 20 Msym/s for power, then both inputs saturated.
  // The rate is taken between first beats of windows 5 and 29 delivered in the
  // saturated phase, while both buffers hold ready windows. With FB_UNITS
  // unknown to the bench, the unit count is taken as 1 below 55 Msym/s and as
  // 2 above, and the rate must reach that count times 64/180 of clk_core, less
  // 1% for the port sampling, so that each unit spends at most 180 cycles a window.
  task automatic run_workload();
    real rate;
    real unit_rate;
    real cycles_per_window;
    int  units;
    enable(0);
    enable(1);
    start_epoch(0, 1'b1);
    start_epoch(1, 1'b1);
    $display("FIGURE nominal_start_ns %0d", int'($realtime));
    play_part(0, PACE_NOMINAL);
    play_part(1, PACE_NOMINAL);
    wait_played_both();
    $display("FIGURE nominal_end_ns %0d", int'($realtime));

    rate_from = $realtime;
    rate_armed = 1'b1;
    play_part(0, PACE_FULL);
    play_part(1, PACE_FULL);
    quiet_point("at the end");
    for (int c = 0; c < 2; c++)
      if (known_discarded[c] == 0)
        ep_lossy[chan_live[c]] = 0;
    verify_windows(0);
    verify_windows(1);

    if (rate_end <= rate_start) begin
      error($sformatf("only %0d windows in the saturated phase", rate_count));
      return;
    end
    rate = RATE_WINDOWS * 64.0 / ((rate_end - rate_start) / 1000.0);
    unit_rate = 64.0 / UNIT_WINDOW_CYCLES * 1000.0 / core_period;
    units = rate < 55.0 ? 1 : 2;
    cycles_per_window = (rate_end - rate_start) / core_period / RATE_WINDOWS * units;
    note($sformatf("saturated: %0.2f Msym/s, %0.1f clk_core cycles per window per unit (%0d units)",
                   rate, cycles_per_window, units));
    $display("FIGURE msym_per_s %0.2f", rate);
    if (rate < units * unit_rate * 0.99)
      error($sformatf("decoding rate %0.2f Msym/s is below %0d x %0.2f", rate, units, unit_rate));
    if (rate < 40.0)
      error($sformatf("decoding rate %0.2f Msym/s is below 40", rate));
  endtask

  // A window whose span wraps the buffer address is dispatched, then the
  // channel is disabled and enabled again at once and new samples arrive
  // while the unit still reads it. With stall set, window 14 still fills the
  // reversal buffer, so the unit holds before its backward pass.
  task automatic wrap_restart(input int c, input bit stall);
    int      e;
    int      g;
    realtime ready_time;
    realtime enable_time;
    e = chan_live[c];
    g = ep_gw[e] + 15;

    if (stall) begin
      while (!(win_open && win_chan == c && win_count >= 4 && matched_epoch == e && matched_window == 13))
        core_cycles(1);
      ready_mode = READY_STALL;
    end
    wait_played(c);
    ready_time = $realtime;

    // Window 15 is ready 9 cycles after its last beat and dispatched at once
    core_cycles(20);
    disable_channel(c);
    enable(c);
    enable_time = $realtime;
    note($sformatf("channel %0d disabled and enabled %0.1f ns after window 15 became ready", c,
                   enable_time - ready_time));

    // Samples until well before the unit can have issued its last read
    junk_on[c] = 1'b1;
    if (stall)
      core_cycles(2000);
    else
      while ($realtime < ready_time + 150.0 * core_period)
        core_cycles(1);
    junk_on[c] = 1'b0;
    wait_idle();
    if (!win_delivered[g])
      error($sformatf("channel %0d window 15 of epoch %0d, span 960 to 1071, was not delivered", c, e));
    core_cycles(250);
    start_epoch(c);
    play_all(c, PACE_NOMINAL);
  endtask

  task automatic expect_marker(input int c, input int w, input int count, input bit restart);
    logic [12:0] seen;
    seen = win_marker[ep_gw[chan_live[c]] + w];
    if (seen != {1'b1, restart, 11'(count)})
      error($sformatf("channel %0d marker ahead of window %0d is %s, expected count %0d and restart %0d", c, w,
                      marker_text(seen), count, restart));
  endtask

  task automatic restart_channel(input int c);
    disable_channel(c);
    enable(c);
    start_epoch(c);
  endtask

  task automatic run_hazards();
    int tail;
    enable(0);
    enable(1);
    post_write(0, REG_CLIP, 14);
    start_epoch(0);
    play_all(0, PACE_NOMINAL);
    wrap_restart(0, 1'b0);
    wait_played(0);
    start_epoch(1);
    play_all(1, PACE_NOMINAL);
    wrap_restart(1, 1'b1);
    quiet_point("after the wrapping windows");

    // Epochs that open on symbols 1, 2 and 3 of the de-tilt period, and two
    // and three symbols lost in mid-stream, decoded against the model
    restart_channel(0);
    restart_channel(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_NOMINAL);
    quiet_point("after a start on symbol 1 and the lost symbols");
    for (int first = 2; first <= 3; first++) begin
      restart_channel(0);
      play_all(0, PACE_NOMINAL);
      quiet_point($sformatf("after a start on symbol %0d", first));
    end

    // A lost second sample at symbol 100 of a new epoch skips windows 0 and 1,
    // and one at symbol 1000 skips windows 14 and 15 of a running epoch. The
    // disable before the new epoch skips the windows whose span had started.
    tail = started_windows(chan_live[0]) - ready_windows(ep_slots[chan_live[0]]);
    restart_channel(0);
    restart_channel(1);
    play_all(0, PACE_NOMINAL);
    play_all(1, PACE_FULL);
    quiet_point("after the lost samples");
    expect_marker(0, 2, tail + 2, 1'b1);
    expect_marker(1, 16, 2, 1'b0);

    // Core resets while the unit reads window 1 of a channel, one cycle apart
    // in four rounds so that each bank is being read at one of them. Window 0
    // of every epoch must arrive exact, so the reset leaves no stale read
    // that a later write can meet.
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 5; k++) begin
        realtime ready_time;
        restart_channel(c);
        play_all(c, PACE_NOMINAL);
        wait_played(c);
        if (k == 4)
          break;
        ready_time = window_ready_time(chan_live[c], 1);
        while (!win_delivered[ep_gw[chan_live[c]]])
          core_cycles(1);
        if (ready_time + (40.3 + k) * core_period < $realtime)
          error($sformatf("channel %0d window 0 left too late for the reset in window 1", c));
        #(ready_time + (40.3 + k) * core_period - $realtime);
        apply_reset(1'b1, $realtime, $realtime + 50.0);
        core_cycles(10);
      end
      quiet_point($sformatf("after the core resets while channel %0d is read", c));
    end
  endtask

  // Skipped windows of a filled epoch must be the ones whose span meets one
  // run of discarded slots. The run starts at 64 w + 1024 for the oldest
  // unread window w, at least 848 slots after the stall, and the symbols
  // written before it number first_discard.
  task automatic check_stall_skips(input int c, input int e, input int discarded, input int stall_slot,
                                   input int first_discard);
    int fill_windows;
    int first_cut;
    int last_cut;
    int first_missing;
    int last_missing;
    int low;
    int high;
    first_cut = (ep_fill[e] - 112) / 64 + 1;
    last_cut = ep_fill[e] / 64 - 1;
    fill_windows = fill_symbols / 64;
    first_missing = -1;
    last_missing = -1;
    for (int w = 0; w < ready_windows(ep_slots[e] - fill_symbols); w++) begin
      bit delivered;
      int real_w;
      if (w >= first_cut && w <= last_cut)
        continue;
      // A window cut by a decoder reset counts as delivered here
      delivered = win_delivered[ep_gw[e] + w] || win_excused[ep_gw[e] + w];
      real_w = w < first_cut ? w : w + fill_windows;
      if (!window_valid(e, w))
        error($sformatf("epoch %0d window %0d is skipped in the case file", e, w));
      if (!delivered && first_missing < 0 && w < first_cut)
        first_missing = real_w;
      if (delivered && first_missing >= 0 && w < first_cut)
        error($sformatf("channel %0d window %0d delivered after window %0d was skipped", c, real_w, first_missing));
      if (!delivered && w > last_cut)
        last_missing = real_w;
    end
    if (first_missing < 0)
      first_missing = first_cut;
    if (last_missing < 0)
      last_missing = last_cut + fill_windows;
    for (int w = last_cut + 1; w < ready_windows(ep_slots[e] - fill_symbols); w++)
      if (w + fill_windows < last_missing && win_delivered[ep_gw[e] + w])
        error($sformatf("channel %0d window %0d delivered before window %0d was skipped", c,
                        w + fill_windows, last_missing));

    // The first discarded slot F meets window first_missing and not the one before
    // it, and F + discarded is past the start of window last_missing
    low = 64 * first_missing + 48;
    high = 64 * first_missing + 111;
    if (64 * last_missing + 1 - discarded > low)
      low = 64 * last_missing + 1 - discarded;
    if (64 * last_missing + 64 - discarded < high)
      high = 64 * last_missing + 64 - discarded;
    note($sformatf("channel %0d: windows %0d to %0d skipped, %0d slots discarded from slot %0d to %0d, stall at slot %0d",
                   c, first_missing, last_missing, discarded, low, high, stall_slot));
    // The first window after the stall announces every window skipped in it
    if (last_missing + 1 - fill_windows < ep_wins[e]) begin
      logic [12:0] marker;
      marker = win_marker[ep_gw[e] + last_missing + 1 - fill_windows];
      if (marker != {2'b10, 11'(last_missing - first_missing + 1)})
        error($sformatf("channel %0d marker ahead of window %0d is %s, expected count %0d and restart 0",
                        c, last_missing + 1, marker_text(marker), last_missing - first_missing + 1));
    end

    if (low > high)
      error($sformatf("channel %0d skipped windows %0d to %0d do not fit one run of %0d discarded slots",
                      c, first_missing, last_missing, discarded));
    else if (first_discard < low || first_discard > high)
      error($sformatf("channel %0d wrote %0d symbols before the stall filled its buffer, expected %0d to %0d",
                      c, first_discard, low, high));
    if (first_discard % 64 != 0)
      error($sformatf("channel %0d first discarded slot %0d is not the start of a window span", c, first_discard));
    if (first_discard < stall_slot + 848)
      error($sformatf("channel %0d discarded from slot %0d, under 848 slots after the stall at slot %0d",
                      c, first_discard, stall_slot));
  endtask

  // Decoder stalled for 3.6 ms at 20 Msym/s on both channels, first by
  // llr_ready and then by rst_dec_n. The filler in the middle is discarded
  // whole, so that any window read after the stall from overwritten slots
  // matches no model window.
  task automatic run_long_stall();
    int      stall_slot [2];
    int      discarded  [2];
    int      previous   [2];
    int      symbols_before [2];
    int      first_discard  [2];
    int      value;
    realtime release_time;

    for (int way = 0; way < 2; way++) begin
      enable(0);
      enable(1);
      if (way == 0) begin
        post_write(0, REG_CLIP, 10);
        post_write(1, REG_CLIP, 17);
      end
      for (int c = 0; c < 2; c++) begin
        read_reg(c, REG_DISCARDED, previous[c]);
        read_reg(c, REG_SYMBOLS, symbols_before[c]);
        start_epoch(c, 1'b1);
        play_symbols(c, ep_fill[chan_live[c]], PACE_NOMINAL);
      end

      // Stall in mid-window once 400 symbols have arrived
      while (play_next[0] < ep_beat_at[chan_live[0]] + 800)
        core_cycles(1);
      if (way == 0) begin
        wait_window_beat(-1, 20);
        ready_mode = READY_STALL;
      end else begin
        @(beat30_event);
        #1.3;
        reset_events++;
        rst_dec_n = 1'b0;
        dec_reset_state();
      end
      for (int c = 0; c < 2; c++)
        stall_slot[c] = (play_next[c] - ep_beat_at[chan_live[c]]) / 2;
      note($sformatf("%s at slots %0d and %0d", pick(way == 0, "llr_ready low", "rst_dec_n low"),
                     stall_slot[0], stall_slot[1]));

      // Filler of both channels, then the rest of each epoch
      for (int c = 0; c < 2; c++) begin
        wait_played(c);
        fill_at[c] = play_next[c];
        fill_slot[c] = ep_fill[chan_live[c]];
        fill_second[c] = 1'b0;
        fill_left[c] = fill_symbols;
        ep_formed[chan_live[c]] += fill_symbols;
        ep_slots[chan_live[c]] += fill_symbols;
      end
      wait (fill_left[0] == 0 && fill_left[1] == 0);
      if (way == 0) begin
        ready_mode = READY_ALWAYS;
      end else begin
        release_time = $realtime + 3.1 * core_period + 0.37;
        #(release_time - $realtime);
        rst_dec_n = 1'b1;
        dec_hold_edges = DEC_HOLD_EDGES + 1;
        ready_mode = READY_ALWAYS;
      end
      note($sformatf("stall ends after %0.1f us", ($realtime - last_dec_reset) / 1000.0));

      // Nothing written since the buffer filled, so SYMBOLS gives the first discarded slot
      core_cycles(20);
      for (int c = 0; c < 2; c++) begin
        read_reg(c, REG_SYMBOLS, value);
        first_discard[c] = (value - symbols_before[c]) & 12'hfff;
      end
      for (int c = 0; c < 2; c++) begin
        fill_at[c] = -1;
        play_symbols(c, ep_beats[chan_live[c]] / 2 - ep_fill[chan_live[c]], PACE_NOMINAL);
      end
      quiet_point($sformatf("after stall %0d", way + 1));

      for (int c = 0; c < 2; c++) begin
        read_reg(c, REG_DISCARDED, value);
        discarded[c] = fill_symbols + ((value - previous[c] - fill_symbols) & 12'hfff);
        check_stall_skips(c, chan_live[c], discarded[c], stall_slot[c], first_discard[c]);
        disable_channel(c);
      end
      core_cycles(20);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      error("no +test= plusarg");
      finish_run();
    end
    for (int c = 0; c < 2; c++) begin
      clip_n[c] = 0;
      chan_ep_n[c] = 0;
    end
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ 32'(seed * 32'h9e3779b9);
    load_case();
    test_mode = test_name == "testmode";
    initial_reset();

    if (test_name == "traffic")
      run_traffic();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "overflow")
      run_overflow();
    else if (test_name == "disable")
      run_disable();
    else if (test_name == "framing")
      run_framing();
    else if (test_name == "saturate")
      run_saturate();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_dec")
      run_reset_dec();
    else if (test_name == "testmode")
      run_testmode();
    else if (test_name == "workload")
      run_workload();
    else if (test_name == "hazards")
      run_hazards();
    else if (test_name == "long_stall")
      run_long_stall();
    else
      error($sformatf("unknown test %s", test_name));

    for (int c = 0; c < 2; c++)
      if (chan_used[c] != chan_ep_n[c])
        error($sformatf("channel %0d used %0d of %0d epochs in the case file", c, chan_used[c], chan_ep_n[c]));
    note($sformatf("%0d windows, %0d and %0d responses", windows_total, responses[0], responses[1]));
    finish_run();
  end

  // The long stall runs 3.6 ms twice
  initial begin
    string name;
    realtime limit;
    limit = 1ms;
    if ($value$plusargs("test=%s", name) && name == "long_stall")
      limit = 9ms;
    #(limit);
    error($sformatf("watchdog: run did not finish within %0.1f ms", limit / 1ms));
    finish_run();
  end

endmodule
