// -----------------------------------------------------------------------------
// acs_array.sv : radix-4 add-compare-select over 16 states
// -----------------------------------------------------------------------------
module acs_array (
  input  logic         clk,
  input  logic         next_run,
  input  logic         next_keep,
  input  logic         next_backward,
  input  logic         next_k5,
  input  logic [319:0] gamma,
  output logic [319:0] branch,
  output logic [127:0] metric
);

  logic [7:0] metric_q [16];

  for (genvar s = 0; s < 16; s++) begin : g_state

    // -------------------------------------------------------------------------
    // Step controls
    // -------------------------------------------------------------------------
    // The controls arrive one cycle ahead and every state registers its own
    // copy twice, once for the branch select and once for the step itself, so
    // that no control net fans out across the array. The keep attribute stops
    // synthesis from merging the copies again.

    logic run_select_q;
    logic keep_select_q;
    logic backward_select_q;
    logic k5_select_q;
    logic k5_q;
    logic run_q;
    logic keep_q;

    (* keep *)
    always_ff @(posedge clk) begin
      run_select_q      <= next_run;
      keep_select_q     <= next_keep;
      backward_select_q <= next_backward;
      k5_select_q       <= next_k5;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      k5_q   <= k5_select_q;
      run_q  <= run_select_q;
      keep_q <= keep_select_q;
    end

    // -------------------------------------------------------------------------
    // Candidate branch metrics
    // -------------------------------------------------------------------------
    // Candidate u of state s takes gamma(s - k*u, u) forward and gamma(-s, u)
    // backward. On a held step the u = 0 candidate is loaded with zero, so that
    // the state's own metric is written back.

    logic [4:0] branch_next [4];
    logic [4:0] branch_q    [4];

    for (genvar u = 0; u < 4; u++) begin : g_branch
      localparam int F4 = 16*u + (s + 16*u - 4*u) % 16;
      localparam int F5 = 16*u + (s + 16*u - 5*u) % 16;
      localparam int B  = 16*u + (16 - s) % 16;

      always_comb begin
        if (u == 0 && keep_select_q)
          branch_next[u] = 5'd0;
        else if (backward_select_q)
          branch_next[u] = gamma[5*B +: 5];
        else if (k5_select_q)
          branch_next[u] = gamma[5*F5 +: 5];
        else
          branch_next[u] = gamma[5*F4 +: 5];
      end

      always_ff @(posedge clk)
        branch_q[u] <= branch_next[u];

      assign branch[5*(16*u + s) +: 5] = branch_q[u];
    end

    // -------------------------------------------------------------------------
    // Add
    // -------------------------------------------------------------------------

    logic [7:0] predecessor [4];
    logic [7:0] candidate   [4];

    assign predecessor[0] = metric_q[s];
    for (genvar u = 1; u < 4; u++) begin : g_predecessor
      assign predecessor[u] = k5_q ? metric_q[(s + 16*u - 5*u) % 16] : metric_q[(s + 16*u - 4*u) % 16];
    end

    for (genvar u = 0; u < 4; u++) begin : g_candidate
      assign candidate[u] = predecessor[u] + {3'd0, branch_q[u]};
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------
    // Candidate i is at least candidate j when their modulo difference lies in
    // 0 to 127, which is exact because candidates differ by at most 93.

    logic ge [4][4];

    for (genvar i = 0; i < 3; i++) begin : g_row
      for (genvar j = i + 1; j < 4; j++) begin : g_column
        assign ge[i][j] = (candidate[i] - candidate[j]) < 8'd128;
      end
    end

    // -------------------------------------------------------------------------
    // Select
    // -------------------------------------------------------------------------
    // Ties go to the lower symbol. With neither run nor keep set the metric
    // is cleared, which starts the next phase from all zeros.

    logic [3:0] select;
    logic [7:0] metric_next;

    assign select[0] = keep_q | (run_q & ge[0][1] & ge[0][2] & ge[0][3]);
    assign select[1] = run_q & ~ge[0][1] & ge[1][2] & ge[1][3];
    assign select[2] = run_q & ~ge[0][2] & ~ge[1][2] & ge[2][3];
    assign select[3] = run_q & ~ge[0][3] & ~ge[1][3] & ~ge[2][3];

    assign metric_next = ({8{select[0]}} & candidate[0])
                       | ({8{select[1]}} & candidate[1])
                       | ({8{select[2]}} & candidate[2])
                       | ({8{select[3]}} & candidate[3]);

    always_ff @(posedge clk)
      metric_q[s] <= metric_next;

    assign metric[8*s +: 8] = metric_q[s];
  end

endmodule
