// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : clock gate model for the scan shift simulation
// -----------------------------------------------------------------------------
// The Liberty view of this cell has no function, so the cell models that the
// scan shift simulation takes from Liberty leave it out.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enabled;

  always_latch begin
    if (!CLK) enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;

  // The simulation shifts from its first edge, so a gate whose test enable is
  // low at an edge is not on scan_en and would hold its registers.
  always @(posedge CLK) begin
    if (SCE !== 1'b1) $error("clock gate %m: test enable is %b during shift", SCE);
  end

endmodule
