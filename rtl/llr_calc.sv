// -----------------------------------------------------------------------------
// llr_calc.sv : max-log LLRs of one symbol from alpha, beta, gamma
// -----------------------------------------------------------------------------
module llr_calc (
  input  logic         clk,
  input  logic         step_k5,
  input  logic [127:0] alpha,
  input  logic [127:0] beta,
  input  logic [319:0] branch,
  output logic [11:0]  llr
);

  // Both metric sets spread over at most 62 and gamma is at most 31, so
  // alpha + gamma lies in -62 to 93 and the branch sums in -124 to 155.
  localparam int PARTIAL_BITS = 8;
  localparam int SUM_BITS     = 9;

  localparam logic signed [SUM_BITS:0] LLR_MIN = -32;
  localparam logic signed [SUM_BITS:0] LLR_MAX = 31;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // Both metric sets arrive relative to state 0. alpha comes straight from the
  // SRAM pins, and beta is a register copy of the state metrics one cycle
  // behind alpha. branch holds gamma(-s, u) at candidate (s, u) during a
  // backward step, so gamma(phi, u) is taken from candidate -phi.

  logic signed [7:0] alpha_q [16];
  logic [4:0]        gamma_q [16][4];
  logic              k5_q    [1:3];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      alpha_q[s] <= alpha[8*s +: 8];
      for (int u = 0; u < 4; u++)
        gamma_q[s][u] <= branch[5*(16*u + (16 - s) % 16) +: 5];
    end
  end

  // One copy of the index per symbol, and one per symbol and state pair for
  // the beta select, so that no select net drives more than 16 multiplexers.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int u = 1; u < 4; u++)
      k5_q[u] <= step_k5;
  end

  // ---------------------------------------------------------------------------
  // Forward part of the branch sums
  // ---------------------------------------------------------------------------

  logic signed [PARTIAL_BITS-1:0] partial_q [4][16];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++)
      for (int s = 0; s < 16; s++)
        partial_q[u][s] <= PARTIAL_BITS'(alpha_q[s]) + $signed({3'd0, gamma_q[s][u]});
  end

  // ---------------------------------------------------------------------------
  // Branch sums
  // ---------------------------------------------------------------------------
  // Branch (s, u) adds beta(s + k*u) to its forward part. The backward metrics
  // carry negated labels, beta(x) = beta'(-x), so beta(x) is read from entry
  // -x. Symbol 0 needs no select.

  logic signed [SUM_BITS-1:0] sum_q [4][16];

  for (genvar u = 0; u < 4; u++) begin : g_sum_symbol
    for (genvar s = 0; s < 16; s++) begin : g_sum_state
      localparam int N4 = (64 - s - 4*u) % 16;
      localparam int N5 = (80 - s - 5*u) % 16;

      logic signed [7:0] beta_successor;

      if (u == 0) begin : g_direct
        assign beta_successor = beta[8*N4 +: 8];
      end else begin : g_select
        logic k5_select_q;

        (* keep *)
        always_ff @(posedge clk)
          k5_select_q <= k5_q[u];

        assign beta_successor = k5_select_q ? beta[8*N5 +: 8] : beta[8*N4 +: 8];
      end

      always_ff @(posedge clk)
        sum_q[u][s] <= SUM_BITS'(partial_q[u][s]) + SUM_BITS'(beta_successor);
    end
  end

  // ---------------------------------------------------------------------------
  // Maximum per symbol
  // ---------------------------------------------------------------------------
  // Two stages of four-input maxima, each with six comparisons in parallel and
  // a one-hot select.

  function automatic logic signed [SUM_BITS-1:0] largest_of_four(
    input logic signed [SUM_BITS-1:0] value0,
    input logic signed [SUM_BITS-1:0] value1,
    input logic signed [SUM_BITS-1:0] value2,
    input logic signed [SUM_BITS-1:0] value3
  );
    logic signed [SUM_BITS-1:0] value [4];
    logic ge [4][4];
    logic [3:0] select;
    logic signed [SUM_BITS-1:0] largest;

    value[0] = value0;
    value[1] = value1;
    value[2] = value2;
    value[3] = value3;

    for (int i = 0; i < 3; i++)
      for (int j = i + 1; j < 4; j++)
        ge[i][j] = value[i] >= value[j];

    select[0] = ge[0][1] & ge[0][2] & ge[0][3];
    select[1] = ~ge[0][1] & ge[1][2] & ge[1][3];
    select[2] = ~ge[0][2] & ~ge[1][2] & ge[2][3];
    select[3] = ~ge[0][3] & ~ge[1][3] & ~ge[2][3];

    largest = '0;
    for (int i = 0; i < 4; i++)
      largest = largest | ({SUM_BITS{select[i]}} & value[i]);
    return largest;
  endfunction

  logic signed [SUM_BITS-1:0] group_max_q  [4][4];
  logic signed [SUM_BITS-1:0] symbol_max_q [4];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int g = 0; g < 4; g++)
        group_max_q[u][g] <= largest_of_four(sum_q[u][4*g], sum_q[u][4*g+1], sum_q[u][4*g+2], sum_q[u][4*g+3]);
      symbol_max_q[u] <= largest_of_four(group_max_q[u][0], group_max_q[u][1], group_max_q[u][2], group_max_q[u][3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Maximum per bit value
  // ---------------------------------------------------------------------------
  // Bit 1 of u is set for u = 2, 3 and bit 0 for u = 1, 3.

  logic signed [SUM_BITS-1:0] one_q  [2];
  logic signed [SUM_BITS-1:0] zero_q [2];

  always_ff @(posedge clk) begin
    one_q[1]  <= (symbol_max_q[3] >= symbol_max_q[2]) ? symbol_max_q[3] : symbol_max_q[2];
    zero_q[1] <= (symbol_max_q[1] >= symbol_max_q[0]) ? symbol_max_q[1] : symbol_max_q[0];
    one_q[0]  <= (symbol_max_q[3] >= symbol_max_q[1]) ? symbol_max_q[3] : symbol_max_q[1];
    zero_q[0] <= (symbol_max_q[2] >= symbol_max_q[0]) ? symbol_max_q[2] : symbol_max_q[0];
  end

  // ---------------------------------------------------------------------------
  // Difference, shift and saturate
  // ---------------------------------------------------------------------------

  logic [5:0] llr_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_bit
    logic signed [SUM_BITS:0] difference;
    logic signed [SUM_BITS:0] scaled;

    assign difference = (SUM_BITS+1)'(one_q[b]) - (SUM_BITS+1)'(zero_q[b]);
    assign scaled     = difference >>> demod_tables_pkg::LLR_SHIFT;

    always_ff @(posedge clk) begin
      if (scaled < LLR_MIN)
        llr_q[b] <= LLR_MIN[5:0];
      else if (scaled > LLR_MAX)
        llr_q[b] <= LLR_MAX[5:0];
      else
        llr_q[b] <= scaled[5:0];
    end
  end

  assign llr = {llr_q[1], llr_q[0]};

endmodule
