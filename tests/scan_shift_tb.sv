// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of a netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam int  DEC      = CHAINS - 1;
  localparam int  MARGIN   = 256;
  localparam int  DEPTH    = 8192;
  localparam real HALF_NS  = 25.0;
  localparam real DEC_SKEW = 9.0;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_dec  = 1'b0;
  logic        scan_en  = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in  = '0;
  wire  [7:0]  scan_out;
  wire         llr_valid;
  wire  [11:0] llr_data;
  wire         llr_chan;
  wire         llr_type;
  wire         llr_first;

  demod dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .rst_core_n (1'b1),
    .rst_dec_n  (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ddc0_valid (1'b0),
    .ddc0_type  (1'b0),
    .ddc0_i     (10'd0),
    .ddc0_q     (10'd0),
    .ddc0_sym   (1'b0),
    .ddc0_idx   (1'b0),
    .ddc1_valid (1'b0),
    .ddc1_type  (1'b0),
    .ddc1_i     (10'd0),
    .ddc1_q     (10'd0),
    .ddc1_sym   (1'b0),
    .ddc1_idx   (1'b0),
    .llr_valid  (llr_valid),
    .llr_ready  (1'b0),
    .llr_data   (llr_data),
    .llr_chan   (llr_chan),
    .llr_type   (llr_type),
    .llr_first  (llr_first)
  );

  // Chain lengths
  int length [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "SCAN FAIL no length for chain %0d", c);
      end
      if (length[c] + MARGIN > cycles) cycles = length[c] + MARGIN;
    end
    if (cycles > DEPTH) $fatal(1, "SCAN FAIL chains longer than %0d flops", DEPTH - MARGIN);
  end

  // Patterns
  // A random pattern makes a chain of any other length mismatch within a few
  // bits of the compared window, which is at least MARGIN bits long.
  bit applied  [CHAINS][DEPTH];
  bit observed [CHAINS][DEPTH];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < DEPTH; t++) applied[c][t] = 1'($urandom);
    end
  end

  // Shift clocks at 20 MHz
  // clk_dec runs at its own phase, since nothing crosses between the clocks
  // in shift mode.
  initial begin
    #(2 * HALF_NS);
    forever #(HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #(2 * HALF_NS + DEC_SKEW);
    forever #(HALF_NS) clk_dec = ~clk_dec;
  end

  // Stimulus and capture
  // Each chain's input is set and its output taken at the falling edge of its
  // clock, so that edge t loads applied[t] and scan_out then holds the bit
  // that the last flop took at edge t.
  int core_edge = 0;
  int dec_edge  = 0;

  initial begin
    #2;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = applied[c][0];
  end

  always @(negedge clk_core) begin
    if (core_edge >= DEPTH) $fatal(1, "SCAN FAIL shifted past the pattern");
    for (int c = 0; c < DEC; c++) begin
      observed[c][core_edge] = scan_out[c];
      if (core_edge + 1 < cycles) scan_in[c] = applied[c][core_edge + 1];
    end
    core_edge++;
  end

  always @(negedge clk_dec) begin
    if (dec_edge >= DEPTH) $fatal(1, "SCAN FAIL shifted past the pattern");
    observed[DEC][dec_edge] = scan_out[DEC];
    if (dec_edge + 1 < cycles) scan_in[DEC] = applied[DEC][dec_edge + 1];
    dec_edge++;
  end

  // Delay of a chain
  // The delay is the smallest shift count at which every observed bit from
  // then on equals the applied one, or 0 when none fits.
  function automatic int measured_delay(int c);
    int found;
    int wrong;
    found = 0;
    for (int delay = cycles - MARGIN; delay >= 1; delay--) begin
      wrong = 0;
      for (int t = delay - 1; t < cycles; t++) begin
        if (observed[c][t] != applied[c][t - delay + 1]) wrong++;
      end
      if (wrong == 0) found = delay;
    end
    return found;
  endfunction

  // Verdict
  initial begin
    int failures;
    int delay;
    int wrong;
    #1;
    wait (core_edge >= cycles && dec_edge >= cycles);
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      delay = measured_delay(c);
      wrong = 0;
      for (int t = length[c] - 1; t < cycles; t++) begin
        if (observed[c][t] != applied[c][t - length[c] + 1]) wrong++;
      end
      $display("chain %0d  %5d flops  %5d bits compared  %4d wrong  arrives after %0d shifts  %s",
               c, length[c], cycles - length[c] + 1, wrong, delay,
               (wrong == 0 && delay == length[c]) ? "ok" : "FAIL");
      if (wrong != 0 || delay != length[c]) failures++;
    end
    if (failures != 0) $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #(4.0 * HALF_NS * 20000);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
