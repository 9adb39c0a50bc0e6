// -----------------------------------------------------------------------------
// fifo_reset_tb.sv : random resets against the LLR FIFO clear handshake
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module fifo_reset_tb;

  localparam int      ROUNDS      = 400;
  localparam realtime CORE_PERIOD = 7.142;
  localparam realtime DEC_PERIOD  = 8.0;

  bit directed  = 1'b0;
  bit dec_sweep = 1'b0;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_dec  = 1'b0;
  logic        rst_core_n;
  logic        rst_dec_n;
  logic        core_rst_n;
  logic        dec_rst_n;
  logic        write      = 1'b0;
  logic [14:0] write_word = '0;
  logic        llr_ready  = 1'b1;
  wire         full;
  wire         down;
  wire         flush;
  wire         llr_valid;
  wire  [11:0] llr_data;
  wire         llr_chan;
  wire         llr_type;
  wire         llr_first;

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

  llr_fifo dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .write      (write),
    .write_word (write_word),
    .full       (full),
    .down       (down),
    .flush      (flush),
    .clk_dec    (clk_dec),
    .dec_rst_n  (dec_rst_n),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_chan   (llr_chan),
    .llr_type   (llr_type),
    .llr_first  (llr_first)
  );

  initial forever #3.571 clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #4.0 clk_dec = ~clk_dec;
  end

  // Writer
  // Every word carries a sequence number, counted when the FIFO takes it at a
  // clk_core edge as the merge sees it. epoch_start is the first number taken
  // after the last clear of the write pointer.
  localparam int CORRUPT = 32000;

  int      corrupt_words = 0;
  int      next_number   = 1;
  int      epoch_start   = 0;
  bit      corrupt_edge  = 1'b0;
  realtime core_edge     = 0.0;

  always @(posedge clk_core) begin
    core_edge = $realtime;
    if (dut.write_clear)
      epoch_start = next_number;
    else if (write && !full && !down && !corrupt_edge)
      next_number = next_number + 1;
  end

  bit offering = 1'b0;

  always @(negedge clk_core)
    if (!directed) begin
      write      = core_rst_n && ($urandom % 4 != 0);
      write_word = 15'(next_number);
    end else if (dec_sweep) begin
      write      = offering && core_rst_n;
      write_word = 15'(next_number);
    end

  // The merge is cleared at once by core_rst_n. When that falls inside the
  // setup window of a clk_core edge, its write port is taken as unsettled at
  // that edge, and a corrupt word is offered across it.
  localparam realtime SETUP_WINDOW = 0.3;

  always @(negedge core_rst_n) begin
    if (!directed && core_edge + 7.142 - $realtime <= SETUP_WINDOW) begin
      corrupt_edge = 1'b1;
      write        = 1'b1;
      write_word   = 15'(CORRUPT + $urandom % 700);
      @(posedge clk_core);
      #0.05;
      corrupt_edge = 1'b0;
      corrupt_words++;
    end
    write = 1'b0;
  end

  // The write enable of the memory and write pointer must never follow the
  // reset between clk_core edges.
  realtime pin_fall = -1.0;

  always @(negedge rst_core_n)
    pin_fall = $realtime;

  always @(dut.push)
    if ($realtime == pin_fall && $realtime != core_edge)
      fail("memory write enable changed with rst_core_n between clk_core edges");

  // Reader
  // A word must be newer than the last one taken, written already, and
  // written after the last clear. Words are skipped only across a clear.
  int          last          = 0;
  bit          gap_ok        = 1'b1;
  int          errors        = 0;
  int          beats         = 0;
  bit          stalled   = 1'b0;
  logic [14:0] held;
  wire  [14:0] word      = {llr_type, llr_chan, llr_first, llr_data};

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t %s", $realtime, message);
  endtask

  always @(posedge clk_core)
    if (dut.write_clear)
      gap_ok = 1'b1;

  always @(posedge clk_dec) begin
    if (dut.read_clear)
      gap_ok = 1'b1;
    if ($realtime > 2.0 && (llr_valid === 1'bx || (llr_valid && ^word === 1'bx)))
      fail("unknown LLR output");
    if (stalled && llr_valid && word != held)
      fail("word changed while llr_ready was low");
    if (llr_valid && llr_ready && !directed) begin
      beats++;
      if (int'(word) >= CORRUPT)
        fail($sformatf("corrupt word %0d taken at the reset edge", word));
      else if (int'(word) <= last)
        fail($sformatf("word %0d after %0d", word, last));
      else if (int'(word) >= next_number)
        fail($sformatf("word %0d not written yet", word));
      else if (int'(word) < epoch_start)
        fail($sformatf("word %0d written before the clear at %0d", word, epoch_start));
      else if (!gap_ok && int'(word) != last + 1)
        fail($sformatf("word %0d skipped after %0d", word, last));
      last   = int'(word);
      gap_ok = 1'b0;
    end
    stalled = llr_valid && !llr_ready;
    held    = word;
    llr_ready <= directed || ($urandom % 3 != 0);
  end

  // Dead times of a core reset
  // The last clk_dec edge after rst_core_n falls at which a word written
  // before the fall is offered, and the first clk_core edge after it rises at
  // which the FIFO takes a word again, with rst_dec_n high throughout.
  int fall_number     = 0;
  int fall_edges      = 0;
  int latest_offer    = 0;
  int rise_edges      = 0;
  bit rise_tracking   = 1'b0;
  int latest_resume   = 0;

  always @(negedge rst_core_n) begin
    fall_number   = next_number;
    fall_edges    = 0;
    rise_tracking = 1'b0;
  end

  always @(negedge rst_dec_n)
    rise_tracking = 1'b0;

  always @(posedge rst_core_n) begin
    rise_edges    = 0;
    rise_tracking = rst_dec_n;
  end

  always @(posedge clk_dec) begin
    fall_edges++;
    if (llr_valid && int'(word) < fall_number && fall_edges > latest_offer && fall_edges < 40)
      latest_offer = fall_edges;
  end

  always @(posedge clk_core) begin
    if (rise_tracking) begin
      rise_edges++;
      if (!down) begin
        if (rise_edges > latest_resume)
          latest_resume = rise_edges;
        rise_tracking = 1'b0;
      end
    end
  end

  // Resets
  task automatic pulse(input bit core, input real width);
    if (core)
      rst_core_n = 1'b0;
    else
      rst_dec_n = 1'b0;
    #(width);
    if (core)
      rst_core_n = 1'b1;
    else
      rst_dec_n = 1'b1;
  endtask

  // Directed rounds
  // Two core reset pulses close together, then one word offered from the
  // second release until the FIFO takes it, with llr_ready high. Times count
  // from E0, the first clk_core edge after rst_core_n falls.
  localparam realtime FIRST_FALL = -2.2;
  localparam int      PHASES     = 4;

  int      round_word   = 0;
  int      arrivals     = 0;
  realtime arrival_time = 0.0;
  realtime dec_edge     = 0.0;

  always @(posedge clk_dec) begin
    dec_edge = $realtime;
    if (directed && !dec_sweep && llr_valid && llr_ready) begin
      if (int'(word) != round_word)
        fail($sformatf("word %0d at the port, word %0d expected", word, round_word));
      else if (arrivals > 0)
        fail($sformatf("word %0d delivered again", word));
      else
        arrival_time = $realtime;
      arrivals++;
    end
  end

  // take counts the clk_core edges from the second release to the one that
  // took the word, and is 0 when none did.
  task automatic reset_round(input realtime phase_low, input realtime phase_high,
                             input realtime first_width, input realtime second_start, input realtime second_width,
                             output realtime e0, output int take, output int take_index);
    realtime offset;
    realtime release_time;
    int      release_edge;

    // E0 with clk_dec rising phase_low to phase_high after it
    do begin
      @(posedge clk_core);
      e0     = $realtime + CORE_PERIOD;
      offset = dec_edge + DEC_PERIOD - e0;
      if (offset < 0.0)
        offset = offset + DEC_PERIOD;
    end while (offset < phase_low || offset >= phase_high);

    // Pulses
    #(e0 + FIRST_FALL - $realtime) rst_core_n = 1'b0;
    #(e0 + FIRST_FALL + first_width - $realtime) rst_core_n = 1'b1;
    #(e0 + second_start - $realtime) rst_core_n = 1'b0;
    #(e0 + second_start + second_width - $realtime) rst_core_n = 1'b1;
    release_time = $realtime;
    release_edge = int'((release_time - e0) / CORE_PERIOD + 0.5);

    // Word
    // The merge is held in reset by core_rst_n, so it offers the word from
    // the first clk_core cycle after core_rst_n rises.
    round_word++;
    arrivals = 0;
    do
      @(negedge clk_core);
    while (!core_rst_n);
    write_word = 15'(round_word);
    write      = 1'b1;
    do
      @(posedge clk_core);
    while ((full || down) && $realtime < release_time + 80 * CORE_PERIOD);
    take       = 0;
    take_index = int'(($realtime - e0) / CORE_PERIOD);
    if (full || down)
      fail($sformatf("word %0d not taken within 80 clk_core edges of the release", round_word));
    else
      take = take_index - release_edge + 1;
    @(negedge clk_core);
    write = 1'b0;

    // Delivery, then a quiet spell that shows any second copy
    for (int i = 0; i < 40 && arrivals == 0; i++)
      @(posedge clk_dec);
    repeat (12)
      @(posedge clk_dec);
    if (take > 0 && arrivals == 0)
      fail($sformatf("word %0d taken at E%0d never reached the port", round_word, take_index));
  endtask

  task automatic directed_rounds;
    realtime e0;
    int      take;
    int      take_index;
    int      errors_before;
    int      rounds        = 0;
    int      failures      = 0;
    int      latest_take   = 0;
    realtime first_width;
    realtime second_start;
    realtime offset;

    // Late resolution would move every step below by an edge.
    if (!$test$plusargs("sync_on_time")) begin
      $display("directed: run without +sync_on_time");
      $display("FIFO RESET DIRECTED FAIL");
      $display("FIFO RESET SWEEP FAIL");
      $display("FIFO RESET DEC SWEEP FAIL");
      $finish;
    end

    // Directed case
    // The first pulse releases between E4 and E5, the second is low from
    // E8 + 0.3 ns to E9 - 0.3 ns and sees no clk_core edge. clk_dec rises 4 to
    // 5 ns after E0, where the acknowledge of the first round is still seen
    // when the second pulse reaches the write side.
    reset_round(4.0, 5.0, 36.0, 8 * CORE_PERIOD + 0.3, CORE_PERIOD - 0.6, e0, take, take_index);
    offset = dec_edge - e0 - $floor((dec_edge - e0) / DEC_PERIOD) * DEC_PERIOD;
    $display("directed: clk_dec rises %.3f ns after E0", offset);
    $display("directed: word %0d taken at E%0d, clk_core edge %0d after the second release",
             round_word, take_index, take);
    if (arrivals > 0)
      $display("directed: word %0d at the port at E0 + %.3f ns", round_word, arrival_time - e0);
    if (errors == 0)
      $display("FIFO RESET DIRECTED PASS");
    else
      $display("FIFO RESET DIRECTED FAIL");

    // Sweep
    // First pulse 5 or 6 cycles, second from E6 to E12 in eighths of a cycle
    // and 1 to 6 ns wide, each in every quarter of the clk_dec period
    for (int first = 5; first <= 6; first++)
      for (int step = 0; step <= 48; step++)
        for (int width = 1; width <= 6; width++)
          for (int phase = 0; phase < PHASES; phase++) begin
            first_width   = first * CORE_PERIOD;
            second_start  = 6 * CORE_PERIOD + 0.3 + step * CORE_PERIOD / 8;
            errors_before = errors;
            reset_round(phase * DEC_PERIOD / PHASES, (phase + 1) * DEC_PERIOD / PHASES,
                        first_width, second_start, width, e0, take, take_index);
            rounds++;
            if (take > latest_take)
              latest_take = take;
            if (errors != errors_before) begin
              failures++;
              if (failures <= 5)
                $display("sweep: first pulse %0d cycles, second from E0 + %.3f ns for %0d ns, clk_dec quarter %0d fails",
                         first, second_start, width, phase);
            end
          end
    $display("sweep: %0d rounds, %0d failed, FIFO takes the word at most %0d clk_core edges after the second release",
             rounds, failures, latest_take);
    if (failures == 0)
      $display("FIFO RESET SWEEP PASS");
    else
      $display("FIFO RESET SWEEP FAIL");
  endtask

  // Decoder reset sweep
  // Two close rst_dec_n pulses with rst_core_n high, while the writer offers
  // a numbered word at every clk_core edge and llr_ready is high.
  localparam int NEVER        = 32'h7fff_ffff;
  localparam int RESUME_WORDS = 4;

  int delivered     = 0;
  int resume_number = NEVER;
  int release_edges = 0;
  bit was_down      = 1'b1;
  bit resumed       = 1'b0;

  // Port order
  // Words taken since the write side last resumed must arrive one after
  // another. A reset pin falling ends that run, because the FIFO may then
  // lose what it holds.
  always @(posedge clk_dec)
    if (dec_sweep) begin
      if (!llr_valid && ^word === 1'bx)
        fail("unknown LLR output while llr_valid is low");
      else if (llr_valid && llr_ready && ^word !== 1'bx) begin
        if (int'(word) <= delivered)
          fail($sformatf("word %0d at the port after word %0d", word, delivered));
        else if (int'(word) >= next_number)
          fail($sformatf("word %0d at the port, not written yet", word));
        else if (int'(word) >= resume_number && int'(word) != (delivered < resume_number ? resume_number : delivered + 1))
          fail($sformatf("word %0d at the port, word %0d expected", word,
                         delivered < resume_number ? resume_number : delivered + 1));
        delivered = int'(word);
      end
    end

  always @(negedge rst_dec_n or negedge rst_core_n)
    if (dec_sweep)
      resume_number = NEVER;

  // Write side state
  // down only changes at clk_core edges, so it is sampled between them, where
  // next_number is the word that the next edge takes.
  always @(negedge clk_core)
    if (dec_sweep) begin
      if (!down && was_down)
        resume_number = next_number;
      was_down = down;
      if (resumed && down) begin
        fail("write side stopped again after the last handshake, with no reset");
        resumed = 1'b0;
      end
    end

  always @(posedge clk_core)
    release_edges++;

  // resume_edge counts the clk_core edges from the second release to the
  // first that can take a word after read_hold has fallen, and is 0 when
  // the write side stays down.
  task automatic decoder_round(input int phase, input int first_cycles, input realtime second_start,
                               input realtime second_width, output int resume_edge);
    realtime d0;
    realtime offset;
    int      first_number;

    // Renumber while the FIFO is empty
    if (next_number > 30000) begin
      next_number   = 1;
      delivered     = 0;
      resume_number = NEVER;
    end

    // D0 with the next clk_core edge in the given quarter of its period
    offering = 1'b1;
    do begin
      @(posedge clk_dec);
      d0     = $realtime + DEC_PERIOD;
      offset = core_edge - d0;
      while (offset < 0.0)
        offset = offset + CORE_PERIOD;
    end while (offset < phase * CORE_PERIOD / PHASES || offset >= (phase + 1) * CORE_PERIOD / PHASES);

    // Pulses
    #(d0 + FIRST_FALL - $realtime);
    resumed = 1'b0;
    pulse(1'b0, first_cycles * DEC_PERIOD);
    #(second_start);
    pulse(1'b0, second_width);
    release_edges = 0;

    // Resume
    resume_edge = 0;
    while (resume_edge == 0 && release_edges < 80) begin
      @(negedge clk_core);
      if (!dut.read_hold && !down)
        resume_edge = release_edges + 1;
    end
    if (resume_edge == 0) begin
      fail("write side still down 80 clk_core edges after the second release");
      offering = 1'b0;
      write    = 1'b0;
      repeat (40)
        @(posedge clk_dec);
      return;
    end
    resumed      = 1'b1;
    first_number = next_number;

    // Words after the resume
    for (int i = 0; i < 60 && next_number < first_number + RESUME_WORDS; i++)
      @(negedge clk_core);
    offering = 1'b0;
    write    = 1'b0;

    // Delivery
    for (int i = 0; i < 40 && delivered < next_number - 1; i++)
      @(posedge clk_dec);
    if (next_number < first_number + RESUME_WORDS)
      fail($sformatf("only %0d words taken in 60 clk_core edges after the write side resumed",
                     next_number - first_number));
    if (delivered < next_number - 1)
      fail($sformatf("word %0d, taken after the write side resumed, never reached the port",
                     delivered < first_number ? first_number : delivered + 1));
  endtask

  task automatic decoder_rounds;
    int      first_lengths [3] = '{2, 3, 5};
    int      resume_edge;
    int      errors_before;
    int      rounds        = 0;
    int      failures      = 0;
    int      latest_resume = 0;
    int      first_cycles;
    realtime second_start;

    dec_sweep = 1'b1;
    was_down  = down;

    // Second pulse from the first release + 30 ns to + 120 ns in eighths of
    // a clk_dec period, 1 to 12 ns wide, in every quarter of the clk_core
    // period. The first pulse takes 2, 3 or 5 clk_dec cycles in turn.
    for (int step = 0; step <= 90; step++)
      for (int width = 1; width <= 12; width++)
        for (int phase = 0; phase < PHASES; phase++) begin
          first_cycles  = first_lengths[(width + phase) % 3];
          second_start  = 30.0 + step * DEC_PERIOD / 8;
          errors_before = errors;
          decoder_round(phase, first_cycles, second_start, width, resume_edge);
          rounds++;
          if (resume_edge > latest_resume)
            latest_resume = resume_edge;
          if (errors != errors_before) begin
            failures++;
            if (failures <= 5)
              $display("dec sweep: first pulse %0d cycles, second from release + %.3f ns for %0d ns, clk_core quarter %0d fails",
                       first_cycles, second_start, width, phase);
          end
        end

    dec_sweep = 1'b0;
    $display("dec sweep: %0d rounds, %0d failed, write side takes words again at most %0d clk_core edges after the second release",
             rounds, failures, latest_resume);
    if (failures == 0)
      $display("FIFO RESET DEC SWEEP PASS");
    else
      $display("FIFO RESET DEC SWEEP FAIL");
  endtask

  // Sequence
  // Short pulses, long pulses, overlapping pulses of both pins and bursts of
  // three, each at a random phase of both clocks. Then pulses of either pin
  // that fall up to 0.6 ns before an edge of its own clock while words flow.
  int seed;
  int count;

  initial begin
    directed = $test$plusargs("directed");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #0.5;
    rst_core_n = 1'b0;
    rst_dec_n  = 1'b0;
    #50.0 rst_dec_n = 1'b1;
    #13.0 rst_core_n = 1'b1;

    if (directed) begin
      #400.0;
      directed_rounds();
      decoder_rounds();
      $finish;
    end

    for (int round = 0; round < ROUNDS; round++) begin
      #(20 + $urandom % 400);
      case ($urandom % 8)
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
             #(7.142 - 0.01 * (1 + $urandom % 60));
             pulse(1'b1, 0.3 + ($urandom % 3000) / 100.0);
           end
        7: begin
             @(posedge clk_dec);
             #(8.0 - 0.01 * (1 + $urandom % 60));
             pulse(1'b0, 0.3 + ($urandom % 3000) / 100.0);
           end
      endcase
      if (next_number > 30000) begin
        wait (!llr_valid);
        next_number = 1;
        last        = 0;
        epoch_start = 0;
      end
    end

    // Traffic must flow again once the resets stop
    count = beats;
    #3000.0;
    if (beats - count < 100)
      fail($sformatf("only %0d words in 3 us after the last reset", beats - count));
    $display("%0d words, %0d errors, %0d corrupt words offered at a reset edge", beats, errors, corrupt_words);
    $display("core reset: words written before the fall offered up to clk_dec edge %0d, FIFO takes words again from clk_core edge %0d after the rise",
             latest_offer, latest_resume);
    if (errors == 0)
      $display("FIFO RESET PASS");
    else
      $display("FIFO RESET FAIL");
    $finish;
  end

endmodule
