// -----------------------------------------------------------------------------
// bm_gen.sv : branch metrics of one symbol for all 16 states
// -----------------------------------------------------------------------------
module bm_gen (
  input  logic         clk,
  input  logic [63:0]  word,
  output logic [319:0] gamma
);

  localparam int RAW_BITS = 18;

  // ---------------------------------------------------------------------------
  // Rotation products
  // ---------------------------------------------------------------------------
  // The products are registered before they are summed. Products that repeat
  // across m, or that are constant, are merged or removed by synthesis.

  logic signed [RAW_BITS-1:0] real_cos_q      [4][4];
  logic signed [RAW_BITS-1:0] real_sin_q      [4][4];
  logic signed [RAW_BITS-1:0] imaginary_cos_q [4][4];
  logic signed [RAW_BITS-1:0] imaginary_sin_q [4][4];

  for (genvar u = 0; u < 4; u++) begin : g_product
    logic signed [7:0] z_real;
    logic signed [7:0] z_imaginary;

    assign z_real      = word[16*u + 8 +: 8];
    assign z_imaginary = word[16*u     +: 8];

    for (genvar m = 0; m < 4; m++) begin : g_phase
      localparam logic signed [8:0] C = $signed({1'b0, demod_tables_pkg::bm_cos(2'(m))});
      localparam logic signed [8:0] S = $signed({1'b0, demod_tables_pkg::bm_sin(2'(m))});

      always_ff @(posedge clk) begin
        real_cos_q[u][m]      <= RAW_BITS'(z_real * C);
        real_sin_q[u][m]      <= RAW_BITS'(z_real * S);
        imaginary_cos_q[u][m] <= RAW_BITS'(z_imaginary * C);
        imaginary_sin_q[u][m] <= RAW_BITS'(z_imaginary * S);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Base rotations
  // ---------------------------------------------------------------------------
  // re(m) = zI*C_m + zQ*S_m and im(m) = zQ*C_m - zI*S_m for m = 0 to 3. The
  // states m+4, m+8 and m+12 take im(m), -re(m) and -im(m).

  logic signed [RAW_BITS-1:0] rotation_real      [4][4];
  logic signed [RAW_BITS-1:0] rotation_imaginary [4][4];

  for (genvar u = 0; u < 4; u++) begin : g_rotate
    for (genvar m = 0; m < 4; m++) begin : g_phase
      assign rotation_real[u][m]      = real_cos_q[u][m] + imaginary_sin_q[u][m];
      assign rotation_imaginary[u][m] = imaginary_cos_q[u][m] - real_sin_q[u][m];
    end
  end

  // ---------------------------------------------------------------------------
  // Offset, shift and clamp
  // ---------------------------------------------------------------------------

  logic [4:0] gamma_q [4][16];

  for (genvar u = 0; u < 4; u++) begin : g_symbol
    for (genvar phi = 0; phi < 16; phi++) begin : g_state
      localparam int M = phi % 4;
      localparam int Q = phi / 4;

      logic signed [RAW_BITS-1:0] raw;
      logic signed [RAW_BITS-1:0] biased;
      logic signed [RAW_BITS-1:0] scaled;
      logic [4:0]                 clamped;

      if (Q == 0) begin : g_real
        assign raw = rotation_real[u][M];
      end else if (Q == 1) begin : g_imaginary
        assign raw = rotation_imaginary[u][M];
      end else if (Q == 2) begin : g_negative_real
        assign raw = -rotation_real[u][M];
      end else begin : g_negative_imaginary
        assign raw = -rotation_imaginary[u][M];
      end

      assign biased = raw + RAW_BITS'(demod_tables_pkg::BM_OFFSET);
      assign scaled = biased >>> demod_tables_pkg::BM_SHIFT;

      always_comb begin
        if (scaled < 0)
          clamped = 5'd0;
        else if (scaled > RAW_BITS'(demod_tables_pkg::BM_MAX))
          clamped = 5'(demod_tables_pkg::BM_MAX);
        else
          clamped = scaled[4:0];
      end

      always_ff @(posedge clk)
        gamma_q[u][phi] <= clamped;

      assign gamma[5*(16*u + phi) +: 5] = gamma_q[u][phi];
    end
  end

endmodule
