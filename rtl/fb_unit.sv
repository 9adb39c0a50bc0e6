// -----------------------------------------------------------------------------
// fb_unit.sv : forward-backward unit, one window at a time
// -----------------------------------------------------------------------------
module fb_unit #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int UNIT = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int TAGW = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic            start_chan,
  input  logic [9:0]      start_base,
  input  logic [2:0]      start_ticket,
  output logic            unit_free,

  output logic            rd_valid,
  output logic [9:0]      rd_addr,
  output logic            rd_chan,
  output logic [TAGW-1:0] rd_tag,

  input  logic            rdd_valid,
  input  logic [TAGW-1:0] rdd_tag,
  input  logic [63:0]     rdd_data,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [11:0]     out_data,
  output logic            out_first,
  output logic            out_last,
  output logic            out_chan,
  output logic [2:0]      out_ticket
);

  logic         datapath_clk;
  logic         datapath_enable;
  logic         next_run;
  logic         next_keep;
  logic         next_backward;
  logic         next_k5;
  logic         llr_k5;
  logic         llr_write;
  logic         sram_read;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic         reverse_empty;
  logic         claim;
  logic         claim_chan;
  logic [2:0]   claim_ticket;
  logic [63:0]  word_q;
  logic [319:0] gamma;
  logic [319:0] branch;
  logic [127:0] metric;
  logic [127:0] metric_copy;
  logic [127:0] metric_norm;
  logic [127:0] alpha;
  logic [11:0]  llr;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  fb_ctrl #(
    .TAGW (TAGW)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_chan      (start_chan),
    .start_base      (start_base),
    .start_ticket    (start_ticket),
    .unit_free       (unit_free),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_chan         (rd_chan),
    .rd_tag          (rd_tag),
    .rdd_valid       (rdd_valid),
    .rdd_tag         (rdd_tag),
    .reverse_empty   (reverse_empty),
    .claim           (claim),
    .claim_chan      (claim_chan),
    .claim_ticket    (claim_ticket),
    .datapath_enable (datapath_enable),
    .next_run        (next_run),
    .next_keep       (next_keep),
    .next_backward   (next_backward),
    .next_k5         (next_k5),
    .llr_k5          (llr_k5),
    .llr_write       (llr_write),
    .sram_read       (sram_read),
    .sram_write      (sram_write),
    .sram_address    (sram_address)
  );

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  // The word is captured on the free clock because a beat is known only in
  // the cycle it arrives.

  always_ff @(posedge clk)
    word_q <= rdd_data;

  // ---------------------------------------------------------------------------
  // Branch metrics and ACS
  // ---------------------------------------------------------------------------

  bm_gen u_bm_gen (
    .clk   (datapath_clk),
    .word  (word_q),
    .gamma (gamma)
  );

  acs_array u_acs (
    .clk           (datapath_clk),
    .next_run      (next_run),
    .next_keep     (next_keep),
    .next_backward (next_backward),
    .next_k5       (next_k5),
    .gamma         (gamma),
    .branch        (branch),
    .metric        (metric)
  );

  // The state metrics, taken relative to state 0, serve as alpha write data
  // after a forward step and as the LLR stage's beta during a backward step.
  // A plain copy comes first, so that the ACS registers drive only the loop.
  always_ff @(posedge datapath_clk)
    metric_copy <= metric;

  always_ff @(posedge datapath_clk) begin
    for (int s = 0; s < 16; s++)
      metric_norm[8*s +: 8] <= metric_copy[8*s +: 8] - metric_copy[7:0];
  end

  // ---------------------------------------------------------------------------
  // Forward metric store
  // ---------------------------------------------------------------------------

  sram_64x64 u_alpha_low (
    .clk          (clk),
    .read_enable  (sram_read),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (metric_norm[63:0]),
    .read_data    (alpha[63:0])
  );

  sram_64x64 u_alpha_high (
    .clk          (clk),
    .read_enable  (sram_read),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (metric_norm[127:64]),
    .read_data    (alpha[127:64])
  );

  // ---------------------------------------------------------------------------
  // LLRs and reversal
  // ---------------------------------------------------------------------------

  llr_calc u_llr (
    .clk     (datapath_clk),
    .step_k5 (llr_k5),
    .alpha   (alpha),
    .beta    (metric_norm),
    .branch  (branch),
    .llr     (llr)
  );

  llr_reverse u_reverse (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .claim        (claim),
    .claim_chan   (claim_chan),
    .claim_ticket (claim_ticket),
    .empty        (reverse_empty),
    .write        (llr_write),
    .write_data   (llr),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_chan     (out_chan),
    .out_ticket   (out_ticket)
  );

endmodule
