// -----------------------------------------------------------------------------
// cfg_regs.sv : channel registers, status counters and read response
// -----------------------------------------------------------------------------
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        packet_valid,
  input  logic        packet_write,
  input  logic [3:0]  packet_address,
  input  logic [4:0]  packet_data,

  output logic        enable,
  output logic [4:0]  clip_level,

  input  logic        symbol_written,
  input  logic        symbol_discarded,
  input  logic [1:0]  framing_error,
  input  logic        window_delivered,
  input  logic        window_cut,
  input  logic [1:0]  windows_skipped,

  output logic        response_valid,
  output logic [11:0] response_data,
  input  logic        response_taken,
  input  logic        response_flushed
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [3:0] ADDR_CTRL              = 4'h0;
  localparam logic [3:0] ADDR_CLIP              = 4'h1;
  localparam logic [3:0] ADDR_SYMBOLS           = 4'h4;
  localparam logic [3:0] ADDR_WINDOWS_DONE      = 4'h5;
  localparam logic [3:0] ADDR_WINDOWS_SKIPPED   = 4'h6;
  localparam logic [3:0] ADDR_SYMBOLS_DISCARDED = 4'h7;
  localparam logic [3:0] ADDR_FRAMING_ERRORS    = 4'h8;
  localparam logic [3:0] ADDR_READS_DROPPED     = 4'h9;

  logic [11:0] symbols;
  logic [11:0] windows_done;
  logic [11:0] windows_skipped_count;
  logic [11:0] symbols_discarded;
  logic [11:0] framing_errors;
  logic [11:0] reads_dropped;

  logic        write_request;
  logic        read_request;
  logic        waiting;
  logic        read_dropped;
  logic [11:0] read_value;

  assign write_request = packet_valid & packet_write;
  assign read_request  = packet_valid & ~packet_write;

  // A response waits until the merge writes it into the LLR FIFO
  assign waiting      = response_valid & ~response_taken & ~response_flushed;
  assign read_dropped = read_request & waiting;

  always_comb begin
    case (packet_address)
      ADDR_CTRL:              read_value = {11'd0, enable};
      ADDR_CLIP:              read_value = {7'd0, clip_level};
      ADDR_SYMBOLS:           read_value = symbols;
      ADDR_WINDOWS_DONE:      read_value = windows_done;
      ADDR_WINDOWS_SKIPPED:   read_value = windows_skipped_count;
      ADDR_SYMBOLS_DISCARDED: read_value = symbols_discarded;
      ADDR_FRAMING_ERRORS:    read_value = framing_errors;
      ADDR_READS_DROPPED:     read_value = reads_dropped;
      default:                read_value = 12'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      clip_level <= 5'd31;
    end else if (write_request) begin
      if (packet_address == ADDR_CTRL)
        enable <= packet_data[0];
      if ((packet_address == ADDR_CLIP) && (packet_data[4:0] != 5'd0))
        clip_level <= packet_data[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols               <= 12'd0;
      windows_done          <= 12'd0;
      windows_skipped_count <= 12'd0;
      symbols_discarded     <= 12'd0;
      framing_errors        <= 12'd0;
      reads_dropped         <= 12'd0;
    end else begin
      symbols               <= symbols + 12'(symbol_written);
      windows_done          <= windows_done + 12'(window_delivered);
      windows_skipped_count <= windows_skipped_count + 12'(windows_skipped) + 12'(window_cut);
      symbols_discarded     <= symbols_discarded + 12'(symbol_discarded);
      framing_errors        <= framing_errors + 12'(framing_error);
      reads_dropped         <= reads_dropped + 12'(read_dropped) + 12'(response_flushed);
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (read_request & ~waiting) begin
      response_valid <= 1'b1;
    end else if (response_taken | response_flushed) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request & ~waiting)
      response_data <= read_value;
  end

endmodule
