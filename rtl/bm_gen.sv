// -----------------------------------------------------------------------------
// bm_gen.sv : branch metrics of one symbol for all 16 states
// -----------------------------------------------------------------------------
module bm_gen (
  input  logic         clk,
  input  logic [63:0]  word,
  output logic [319:0] gamma
);

  localparam int PRODUCT_BITS = 16;
  localparam int STEP_BITS    = 6;

  // The offset is an odd multiple of half a metric step, so a rotation and its
  // negation share one sum y = raw + HALF. With Q = y >>> BM_SHIFT and Z set
  // when the bits below BM_SHIFT are zero, raw gives BASE + Q and -raw gives
  // BASE - Q + Z.
  localparam int HALF = 1 << (demod_tables_pkg::BM_SHIFT - 1);
  localparam int BASE = demod_tables_pkg::BM_OFFSET >> demod_tables_pkg::BM_SHIFT;

  // ---------------------------------------------------------------------------
  // Rotation products
  // ---------------------------------------------------------------------------
  // zQ always enters with a plus sign, so HALF rides on its products. Products
  // that repeat across m are merged by synthesis.

  logic signed [PRODUCT_BITS-1:0] real_cos_q      [4][4];
  logic signed [PRODUCT_BITS-1:0] real_sin_q      [4][4];
  logic signed [PRODUCT_BITS-1:0] imaginary_cos_q [4][4];
  logic signed [PRODUCT_BITS-1:0] imaginary_sin_q [4][4];

  for (genvar u = 0; u < 4; u++) begin : g_product
    logic signed [7:0] z_real;
    logic signed [7:0] z_imaginary;

    assign z_real      = word[16*u + 8 +: 8];
    assign z_imaginary = word[16*u     +: 8];

    for (genvar m = 0; m < 4; m++) begin : g_phase
      localparam logic signed [8:0] C = $signed({1'b0, demod_tables_pkg::bm_cos(2'(m))});
      localparam logic signed [8:0] S = $signed({1'b0, demod_tables_pkg::bm_sin(2'(m))});

      always_ff @(posedge clk) begin
        real_cos_q[u][m]      <= PRODUCT_BITS'(z_real * C);
        real_sin_q[u][m]      <= PRODUCT_BITS'(z_real * S);
        imaginary_cos_q[u][m] <= PRODUCT_BITS'(z_imaginary * C) + PRODUCT_BITS'(HALF);
        imaginary_sin_q[u][m] <= PRODUCT_BITS'(z_imaginary * S) + PRODUCT_BITS'(HALF);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Metric steps
  // ---------------------------------------------------------------------------
  // Products reach 127 * (91 + 91) in magnitude, so both metrics lie in -15
  // to 31 and six bits hold them before the clamp.

  logic [4:0] gamma_q [4][16];

  function automatic logic [4:0] clamp(input logic signed [STEP_BITS-1:0] value);
    if (value < 0)
      return 5'd0;
    else if (32'(value) > demod_tables_pkg::BM_MAX)
      return 5'(demod_tables_pkg::BM_MAX);
    else
      return value[4:0];
  endfunction

  for (genvar u = 0; u < 4; u++) begin : g_symbol
    for (genvar m = 0; m < 4; m++) begin : g_phase
      logic signed [PRODUCT_BITS-1:0] sum_real;
      logic signed [PRODUCT_BITS-1:0] sum_imaginary;
      logic signed [STEP_BITS-1:0]    step_real;
      logic signed [STEP_BITS-1:0]    step_imaginary;
      logic                           exact_real;
      logic                           exact_imaginary;

      assign sum_real       = imaginary_sin_q[u][m] + real_cos_q[u][m];
      assign sum_imaginary  = imaginary_cos_q[u][m] - real_sin_q[u][m];
      assign step_real      = STEP_BITS'(sum_real >>> demod_tables_pkg::BM_SHIFT);
      assign step_imaginary = STEP_BITS'(sum_imaginary >>> demod_tables_pkg::BM_SHIFT);
      assign exact_real      = sum_real[demod_tables_pkg::BM_SHIFT-1:0] == '0;
      assign exact_imaginary = sum_imaginary[demod_tables_pkg::BM_SHIFT-1:0] == '0;

      always_ff @(posedge clk) begin
        gamma_q[u][m]      <= clamp(STEP_BITS'(BASE) + step_real);
        gamma_q[u][m + 4]  <= clamp(STEP_BITS'(BASE) + step_imaginary);
        gamma_q[u][m + 8]  <= clamp(STEP_BITS'(BASE) - step_real + STEP_BITS'(exact_real));
        gamma_q[u][m + 12] <= clamp(STEP_BITS'(BASE) - step_imaginary + STEP_BITS'(exact_imaginary));
      end
    end

    for (genvar phi = 0; phi < 16; phi++) begin : g_state
      assign gamma[5*(16*u + phi) +: 5] = gamma_q[u][phi];
    end
  end

endmodule
