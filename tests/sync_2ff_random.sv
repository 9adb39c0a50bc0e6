// -----------------------------------------------------------------------------
// sync_2ff_random.sv : sync_2ff model with random late resolution
// -----------------------------------------------------------------------------
// A bit whose input changed since the last edge keeps its old value in the
// first stage for one more edge at random, as a flop that resolves late would.
// Bits of one word resolve independently, so a pointer can pass mixed.
// +sync_on_time turns late resolution off for directed cases, and
// +sync_delay_ns=D delays the input of the FIFO's crossing synchronizers
// (its flags and Gray pointers) by D ns, the bound of a crossing path.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] delayed;
  logic [WIDTH-1:0] sampled;
  bit               resolve_late = 1'b1;
  real              input_delay  = 0.0;

  initial begin
    if ($test$plusargs("sync_on_time"))
      resolve_late = 1'b0;
    if (!$value$plusargs("sync_delay_ns=%f", input_delay))
      input_delay = 0.0;
    if (!(is_crossing($sformatf("%m"))))
      input_delay = 0.0;
  end

  function automatic bit is_crossing(input string path);
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "_gray_sync" || (i + 11 <= path.len() && path.substr(i, i + 10) == "_state_sync"))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(d)
    delayed <= #(input_delay) d;

  assign sampled = input_delay > 0.0 ? delayed : d;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1   <= '0;
      stage2   <= '0;
      previous <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++)
        if (resolve_late && sampled[i] !== previous[i] && $urandom % 2 == 1)
          stage1[i] <= stage1[i];
        else
          stage1[i] <= sampled[i];
      previous <= sampled;
      stage2   <= stage1;
    end
  end

  assign q = stage2;

endmodule
