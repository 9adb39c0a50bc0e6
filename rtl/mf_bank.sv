// -----------------------------------------------------------------------------
// mf_bank.sv : de-tilt rotator and four complex matched filters
// -----------------------------------------------------------------------------
module mf_bank
  import demod_tables_pkg::*;
#(
  parameter int EVENT_WIDTH = 14
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sample_valid,
  input  logic                   sample_second,
  input  logic [5:0]             sample_slot,
  input  logic signed [9:0]      sample_i,
  input  logic signed [9:0]      sample_q,

  input  logic                   event_in_valid,
  input  logic [EVENT_WIDTH-1:0] event_in,

  output logic                   event_out_valid,
  output logic [EVENT_WIDTH-1:0] event_out,
  output logic [63:0]            word,
  output logic                   busy
);

  localparam int DEPTH = 6;

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  function automatic logic signed [9:0] saturate10(input logic signed [18:0] value);
    if (value > 19'sd511)
      return 10'sd511;
    else if (value < -19'sd512)
      return -10'sd512;
    else
      return value[9:0];
  endfunction

  function automatic logic signed [7:0] saturate8(input logic signed [19:0] value);
    if (value > 20'(MF_LIMIT))
      return 8'(MF_LIMIT);
    else if (value < -20'(MF_LIMIT))
      return -8'(MF_LIMIT);
    else
      return value[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: de-tilt phase lookup
  // ---------------------------------------------------------------------------
  // The phase of sample h in slot n is 54 floor(n/2) plus an offset by index
  // and h, in units of pi/32.

  logic              valid1;
  logic              second1;
  logic              index1;
  logic signed [9:0] x_i1;
  logic signed [9:0] x_q1;
  logic signed [7:0] cos1;
  logic signed [7:0] sin1;
  logic [5:0]        phase;

  assign phase = 6'(DT_PAIR_STEP * sample_slot[5:1]) + dt_phase({sample_slot[0], sample_second});

  always_ff @(posedge clk) begin
    second1 <= sample_second;
    index1  <= sample_slot[0];
    x_i1    <= sample_i;
    x_q1    <= sample_q;
    cos1    <= detilt_cos(phase);
    sin1    <= detilt_sin(phase);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: de-tilt products
  // ---------------------------------------------------------------------------

  logic               valid2;
  logic               second2;
  logic               index2;
  logic signed [17:0] i_cos2;
  logic signed [17:0] q_sin2;
  logic signed [17:0] i_sin2;
  logic signed [17:0] q_cos2;

  always_ff @(posedge clk) begin
    second2 <= second1;
    index2  <= index1;
    i_cos2  <= x_i1 * cos1;
    q_sin2  <= x_q1 * sin1;
    i_sin2  <= x_i1 * sin1;
    q_cos2  <= x_q1 * cos1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: de-tilt sum, round and saturate
  // ---------------------------------------------------------------------------

  localparam logic signed [18:0] DT_ROUND = 19'sd1 <<< (DT_SHIFT - 1);

  logic               valid3;
  logic               second3;
  logic               index3;
  logic signed [9:0]  y_i3;
  logic signed [9:0]  y_q3;
  logic signed [10:0] y_sum3;
  logic signed [18:0] rotated_i;
  logic signed [18:0] rotated_q;
  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;

  assign rotated_i = (19'(i_cos2) - 19'(q_sin2) + DT_ROUND) >>> DT_SHIFT;
  assign rotated_q = (19'(i_sin2) + 19'(q_cos2) + DT_ROUND) >>> DT_SHIFT;
  assign y_i       = saturate10(rotated_i);
  assign y_q       = saturate10(rotated_q);

  always_ff @(posedge clk) begin
    second3 <= second2;
    index3  <= index2;
    y_i3    <= y_i;
    y_q3    <= y_q;
    y_sum3  <= 11'(y_i) + 11'(y_q);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: matched-filter products
  // ---------------------------------------------------------------------------
  // Three products per complex multiply: re = C(yi + yq) - yq(C + S) and
  // im = C(yi + yq) + yi(S - C). The sum and difference tables are folded at
  // elaboration.

  typedef logic signed [8:0] coefficient_table_t [16];

  function automatic coefficient_table_t sum_table();
    coefficient_table_t table_value;
    for (int key = 0; key < 16; key++)
      table_value[key] = 9'(mf_cos(4'(key))) + 9'(mf_sin(4'(key)));
    return table_value;
  endfunction

  function automatic coefficient_table_t difference_table();
    coefficient_table_t table_value;
    for (int key = 0; key < 16; key++)
      table_value[key] = 9'(mf_sin(4'(key))) - 9'(mf_cos(4'(key)));
    return table_value;
  endfunction

  localparam coefficient_table_t MF_SUM        = sum_table();
  localparam coefficient_table_t MF_DIFFERENCE = difference_table();

  logic               valid4;
  logic               second4;
  logic signed [18:0] common4 [4];
  logic signed [18:0] q_sum4  [4];
  logic signed [18:0] i_diff4 [4];

  always_ff @(posedge clk) begin
    second4 <= second3;
    for (int u = 0; u < 4; u++) begin
      common4[u] <= y_sum3 * mf_cos({index3, 2'(u), second3});
      q_sum4[u]  <= y_q3 * MF_SUM[{index3, 2'(u), second3}];
      i_diff4[u] <= y_i3 * MF_DIFFERENCE[{index3, 2'(u), second3}];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: sum over the two samples of the symbol
  // ---------------------------------------------------------------------------
  // The first sample loads the sums and the second adds to them. A first
  // sample that arrives before a second restarts the symbol.

  logic signed [19:0] sum_re5 [4];
  logic signed [19:0] sum_im5 [4];

  always_ff @(posedge clk) begin
    if (valid4) begin
      for (int u = 0; u < 4; u++) begin
        if (second4) begin
          sum_re5[u] <= sum_re5[u] + 20'(common4[u]) - 20'(q_sum4[u]);
          sum_im5[u] <= sum_im5[u] + 20'(common4[u]) + 20'(i_diff4[u]);
        end else begin
          sum_re5[u] <= 20'(common4[u]) - 20'(q_sum4[u]);
          sum_im5[u] <= 20'(common4[u]) + 20'(i_diff4[u]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: round and saturate to the sample-buffer word
  // ---------------------------------------------------------------------------

  localparam logic signed [19:0] MF_ROUND = 20'sd1 <<< (MF_SHIFT - 1);

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      word[16*u+8 +: 8] <= saturate8((sum_re5[u] + MF_ROUND) >>> MF_SHIFT);
      word[16*u   +: 8] <= saturate8((sum_im5[u] + MF_ROUND) >>> MF_SHIFT);
    end
  end

  // ---------------------------------------------------------------------------
  // Valid and slot-event delay lines
  // ---------------------------------------------------------------------------

  logic                   event_valid_line [DEPTH];
  logic [EVENT_WIDTH-1:0] event_line       [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      for (int s = 0; s < DEPTH; s++)
        event_valid_line[s] <= 1'b0;
    end else begin
      valid1 <= sample_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      event_valid_line[0] <= event_in_valid;
      for (int s = 1; s < DEPTH; s++)
        event_valid_line[s] <= event_valid_line[s-1];
    end
  end

  always_ff @(posedge clk) begin
    event_line[0] <= event_in;
    for (int s = 1; s < DEPTH; s++)
      event_line[s] <= event_line[s-1];
  end

  assign event_out_valid = event_valid_line[DEPTH-1];
  assign event_out       = event_line[DEPTH-1];

  always_comb begin
    busy = valid1 | valid2 | valid3 | valid4;
    for (int s = 0; s < DEPTH; s++)
      busy = busy | event_valid_line[s];
  end

endmodule
