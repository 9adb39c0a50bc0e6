// -----------------------------------------------------------------------------
// rst_sync.sv : reset synchronizer, asynchronous assert, test bypass
// -----------------------------------------------------------------------------
module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_2ff #(
    .WIDTH (1)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift must control every reset flop from the pin
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
