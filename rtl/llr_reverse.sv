// -----------------------------------------------------------------------------
// llr_reverse.sv : LLR reversal buffer, backward order in, symbol order out
// -----------------------------------------------------------------------------
module llr_reverse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        claim,
  input  logic        claim_chan,
  input  logic [2:0]  claim_ticket,
  output logic        empty,

  input  logic        write,
  input  logic [11:0] write_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_chan,
  output logic [2:0]  out_ticket
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2
  } state_t;

  state_t     state;
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic       pending;
  logic       load;
  logic       done;

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------
  // Rows are written from 63 down to 0, each on its own gated clock.

  logic [11:0] row [64];

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic        row_clk;
    logic [11:0] row_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_row == 6'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row_data <= write_data;

    assign row[r] = row_data;
  end

  // ---------------------------------------------------------------------------
  // Window state
  // ---------------------------------------------------------------------------
  // The unit claims the buffer when it issues the window's first LLR-phase
  // read. The window is presented once row 0 is written and frees the buffer
  // with its last beat.

  assign empty = state == EMPTY;
  assign done  = out_valid & out_ready & out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= EMPTY;
      write_row  <= 6'd63;
      out_chan   <= 1'b0;
      out_ticket <= 3'd0;
    end else begin
      case (state)
        EMPTY: begin
          if (claim) begin
            state      <= FILLING;
            write_row  <= 6'd63;
            out_chan   <= claim_chan;
            out_ticket <= claim_ticket;
          end
        end
        FILLING: begin
          if (write) begin
            write_row <= write_row - 6'd1;
            if (write_row == 6'd0)
              state <= FULL;
          end
        end
        default: begin
          if (done)
            state <= EMPTY;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // The output register is refilled whenever it is empty or being taken, so
  // that a ready merge gets one beat per cycle.

  assign load = pending & (~out_valid | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      read_row  <= 6'd0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (state == FILLING && write && write_row == 6'd0) begin
        pending  <= 1'b1;
        read_row <= 6'd0;
      end else if (load) begin
        read_row <= read_row + 6'd1;
        if (read_row == 6'd63)
          pending <= 1'b0;
      end

      if (load) begin
        out_valid <= 1'b1;
        out_first <= read_row == 6'd0;
        out_last  <= read_row == 6'd63;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= row[read_row];
  end

endmodule
