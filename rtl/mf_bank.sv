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

  // Both adder trees work modulo 2^19, which holds every de-tilt sum and every
  // matched-filter sum of a symbol, so carries out of the top bit are dropped.
  localparam int WIDTH = 19;

  typedef logic [WIDTH-1:0] row_t;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  function automatic logic signed [9:0] saturate10(input row_t sum);
    logic signed [WIDTH-1:0] value;
    value = signed'(sum) >>> DT_SHIFT;
    if (value > 19'sd511)
      return 10'sd511;
    else if (value < -19'sd512)
      return -10'sd512;
    else
      return value[9:0];
  endfunction

  function automatic logic signed [7:0] saturate8(input row_t sum);
    logic signed [WIDTH-1:0] value;
    value = signed'(sum) >>> MF_SHIFT;
    if (value > 19'(MF_LIMIT))
      return 8'(MF_LIMIT);
    else if (value < -19'(MF_LIMIT))
      return -8'(MF_LIMIT);
    else
      return value[7:0];
  endfunction

  // Full-adder row, carry already weighted
  function automatic logic [2*WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Radix-4 Booth digit j of a coefficient as {negative, double, single}
  function automatic logic [2:0] booth_digit(input logic signed [7:0] coefficient, input int j);
    logic [8:0] bits;
    logic [2:0] group;
    bits  = {coefficient, 1'b0};
    group = bits[2*j +: 3];
    return {group[2], (group == 3'b011) | (group == 3'b100), group[1] ^ group[0]};
  endfunction

  // Radix-16 digit (-8 to 8) of a matched-filter coefficient. Side 0 multiplies
  // y_I and side 1 y_Q, so that re = y_I C - y_Q S and im = y_I S + y_Q C.
  function automatic int mf_digit(input logic [3:0] key, input int part, input int side, input int position);
    int coefficient;
    int low;
    if (part == 0)
      coefficient = (side == 0) ? int'(mf_cos(key)) : -int'(mf_sin(key));
    else
      coefficient = (side == 0) ? int'(mf_sin(key)) : int'(mf_cos(key));
    low = ((coefficient + 8) & 15) - 8;
    return (position == 0) ? low : (coefficient - low) / 16;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: de-tilt phase lookup and Booth recoding
  // ---------------------------------------------------------------------------
  // The phase of sample h in slot n is 54 floor(n/2) plus an offset by index
  // and h, in units of pi/32.

  logic              valid1;
  logic              second1;
  logic              index1;
  logic signed [9:0] x_i1;
  logic signed [9:0] x_q1;
  logic [2:0]        cos_digit1 [4];
  logic [2:0]        sin_digit1 [4];
  logic [5:0]        phase;

  assign phase = 6'(DT_PAIR_STEP * sample_slot[5:1]) + dt_phase({sample_slot[0], sample_second});

  always_ff @(posedge clk) begin
    second1 <= sample_second;
    index1  <= sample_slot[0];
    x_i1    <= sample_i;
    x_q1    <= sample_q;
    for (int j = 0; j < 4; j++) begin
      cos_digit1[j] <= booth_digit(detilt_cos(phase), j);
      sin_digit1[j] <= booth_digit(detilt_sin(phase), j);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: de-tilt products in carry-save form
  // ---------------------------------------------------------------------------
  // Rows of x_I c - x_Q s + 64 and x_I s + x_Q c + 64. A negative digit row is
  // inverted and gets its +1 in a free low bit of the next row. The digits of
  // -s are those of s with the sign flipped, which holds for zero digits too.

  logic valid2;
  logic second2;
  logic index2;
  row_t dt_sum_i2;
  row_t dt_carry_i2;
  row_t dt_sum_q2;
  row_t dt_carry_q2;

  function automatic row_t booth_row(input logic signed [9:0] x, input logic [1:0] digit,
                                     input logic negative, input int j);
    row_t magnitude;
    magnitude = '0;
    if (digit[0])
      magnitude = row_t'(signed'(x));
    else if (digit[1])
      magnitude = row_t'(signed'(x)) << 1;
    if (negative)
      magnitude = ~magnitude;
    return magnitude << (2 * j);
  endfunction

  function automatic logic [2*WIDTH-1:0] detilt_tree(input logic signed [9:0] x_a, input logic [2:0] digit_a [4],
                                                     input logic flip_a,
                                                     input logic signed [9:0] x_b, input logic [2:0] digit_b [4],
                                                     input logic flip_b);
    row_t row [9];
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];
    logic negative_a [4];
    logic negative_b [4];

    // Partial products
    for (int j = 0; j < 4; j++) begin
      negative_a[j] = digit_a[j][2] ^ flip_a;
      negative_b[j] = digit_b[j][2] ^ flip_b;
      row[j]        = booth_row(x_a, digit_a[j][1:0], negative_a[j], j);
      row[4+j]      = booth_row(x_b, digit_b[j][1:0], negative_b[j], j);
    end
    for (int j = 1; j < 4; j++) begin
      row[j][2*j-2]   = negative_a[j-1];
      row[4+j][2*j-2] = negative_b[j-1];
    end
    row[8]      = '0;
    row[8][7:6] = 2'(negative_a[3]) + 2'(negative_b[3]) + 2'd1;

    // Three-to-two reduction
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  logic [2*WIDTH-1:0] dt_tree_i;
  logic [2*WIDTH-1:0] dt_tree_q;

  assign dt_tree_i = detilt_tree(x_i1, cos_digit1, 1'b0, x_q1, sin_digit1, 1'b1);
  assign dt_tree_q = detilt_tree(x_i1, sin_digit1, 1'b0, x_q1, cos_digit1, 1'b0);

  always_ff @(posedge clk) begin
    second2     <= second1;
    index2      <= index1;
    {dt_carry_i2, dt_sum_i2} <= dt_tree_i;
    {dt_carry_q2, dt_sum_q2} <= dt_tree_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: de-tilt sum, scale and saturate
  // ---------------------------------------------------------------------------

  logic              valid3;
  logic              second3;
  logic              index3;
  logic signed [9:0] y_i3;
  logic signed [9:0] y_q3;
  row_t              rotated_i;
  row_t              rotated_q;

  assign rotated_i = dt_sum_i2 + dt_carry_i2;
  assign rotated_q = dt_sum_q2 + dt_carry_q2;

  always_ff @(posedge clk) begin
    second3 <= second2;
    index3  <= index2;
    y_i3    <= saturate10(rotated_i);
    y_q3    <= saturate10(rotated_q);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: odd multiples of the de-tilted sample
  // ---------------------------------------------------------------------------
  // The even multiples are shifts of these, so each radix-16 digit row is a
  // plain select.

  logic               valid4;
  logic               keep4;
  logic               round4;
  logic [3:0]         select4;
  logic [3:0]         deselect4;
  logic signed [9:0]  times1_4 [2];
  logic signed [11:0] times3_4 [2];
  logic signed [12:0] times5_4 [2];
  logic signed [12:0] times7_4 [2];
  logic signed [9:0]  y3 [2];

  assign y3[0] = y_i3;
  assign y3[1] = y_q3;

  always_ff @(posedge clk) begin
    keep4   <= second3 | ~valid3;
    round4  <= valid3 & ~second3;
    for (int k = 0; k < 4; k++) begin
      select4[k]   <= valid3 & ({index3, second3} == 2'(k));
      deselect4[k] <= ~valid3 | ({index3, second3} != 2'(k));
    end
    for (int side = 0; side < 2; side++) begin
      times1_4[side] <= y3[side];
      times3_4[side] <= 12'(y3[side]) + (12'(y3[side]) <<< 1);
      times5_4[side] <= 13'(y3[side]) + (13'(y3[side]) <<< 2);
      times7_4[side] <= (13'(y3[side]) <<< 3) - 13'(y3[side]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: matched-filter sums in carry-save form
  // ---------------------------------------------------------------------------
  // Each output takes two digit rows per input component, selected by the
  // one-hot {index, h}. The first sample of a symbol adds the rounding
  // constant and the second adds the first's carry-save pair, which stays in
  // the accumulator until then.

  row_t multiple [2][9];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      multiple[side][0] = '0;
      multiple[side][1] = row_t'(times1_4[side]);
      multiple[side][2] = row_t'(times1_4[side]) << 1;
      multiple[side][3] = row_t'(times3_4[side]);
      multiple[side][4] = row_t'(times1_4[side]) << 2;
      multiple[side][5] = row_t'(times5_4[side]);
      multiple[side][6] = row_t'(times3_4[side]) << 1;
      multiple[side][7] = row_t'(times7_4[side]);
      multiple[side][8] = row_t'(times1_4[side]) << 3;
    end
  end

  row_t accumulator_sum   [8];
  row_t accumulator_carry [8];
  row_t tree_sum          [8];
  row_t tree_carry        [8];

  always_comb begin
    row_t digit_row [2][2];
    logic negative  [2][2];
    row_t term;
    row_t fixup;
    row_t level1 [2];
    row_t level2 [4];
    row_t level3 [3];
    int   digit;
    logic chosen;

    for (int output_index = 0; output_index < 8; output_index++) begin
      // Digit rows, output_index = 2u + part (0 real, 1 imaginary)
      for (int side = 0; side < 2; side++) begin
        for (int position = 0; position < 2; position++) begin
          digit_row[side][position] = '0;
          negative[side][position]  = 1'b0;
          for (int k = 0; k < 4; k++) begin
            digit = mf_digit(4'(8 * (k / 2) + 2 * (output_index / 2) + (k % 2)), output_index % 2, side, position);
            term  = multiple[side][(digit < 0) ? -digit : digit];
            if (digit < 0)
              term = ~term;
            chosen = (output_index < 4) ? select4[k] : ~deselect4[k];
            if (chosen)
              digit_row[side][position] = digit_row[side][position] | (term << (4 * position));
            negative[side][position] = negative[side][position] | (chosen & (digit < 0));
          end
        end
      end
      digit_row[0][1][0] = negative[0][0];
      digit_row[1][1][0] = negative[1][0];

      // Upper negation bits and rounding
      fixup      = '0;
      fixup[5:4] = 2'(negative[0][1]) + 2'(negative[1][1]);
      fixup[9]   = round4;

      // Three-to-two reduction, the accumulator first because the digit rows
      // arrive late
      {level1[1], level1[0]} = compress(accumulator_sum[output_index] & {WIDTH{keep4}},
                                        accumulator_carry[output_index] & {WIDTH{keep4}},
                                        fixup);
      {level2[1], level2[0]} = compress(digit_row[0][0], digit_row[0][1], digit_row[1][0]);
      {level2[3], level2[2]} = compress(digit_row[1][1], level1[0], level1[1]);
      {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];
      {tree_carry[output_index], tree_sum[output_index]} = compress(level3[0], level3[1], level3[2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      accumulator_sum[o]   <= tree_sum[o];
      accumulator_carry[o] <= tree_carry[o];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: scale and saturate to the sample-buffer word
  // ---------------------------------------------------------------------------

  row_t total [8];

  always_comb begin
    for (int o = 0; o < 8; o++)
      total[o] = accumulator_sum[o] + accumulator_carry[o];
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      word[16*u+8 +: 8] <= saturate8(total[2*u]);
      word[16*u   +: 8] <= saturate8(total[2*u+1]);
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
