// -----------------------------------------------------------------------------
// fb_ctrl.sv : read issue and step control of one FB unit
// -----------------------------------------------------------------------------
module fb_ctrl #(
  parameter int TAGW = 5
) (
  input  logic            clk,
  input  logic            rst_n,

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

  input  logic            reverse_empty,
  output logic            claim,
  output logic            claim_chan,
  output logic [2:0]      claim_ticket,

  output logic            datapath_enable,
  output logic            next_run,
  output logic            next_keep,
  output logic            next_backward,
  output logic            next_k5,
  output logic            llr_k5,
  output logic            llr_write,

  output logic            sram_read,
  output logic            sram_write,
  output logic [5:0]      sram_address
);

  // Tag fields. RESULT marks a step whose result the window keeps: a forward
  // step whose metrics are stored as alpha, or a backward step with an LLR.
  localparam int TAG_BACKWARD = 0;
  localparam int TAG_FIRST    = 1;
  localparam int TAG_RESULT   = 2;
  localparam int TAG_LAST     = 3;
  localparam int TAG_ODD      = 4;

  localparam int FORWARD_READS = 80;
  localparam int TOTAL_READS   = 176;
  localparam int STORE_FIRST   = 15;
  localparam int STORE_LAST    = 78;
  localparam int LLR_FIRST     = 112;
  localparam int STEP_DEPTH    = 6;
  localparam int LLR_DEPTH     = 7;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // index counts the reads already issued. Read LLR_FIRST waits until the
  // reversal buffer has been emptied, and claims it when issued.

  logic       busy;
  logic [7:0] index;
  logic [9:0] address;
  logic       chan_q;
  logic [2:0] ticket_q;
  logic       issue;
  logic [7:0] issue_index;
  logic [9:0] issue_address;
  logic [9:0] next_address;

  assign issue         = start | (busy & ((index != 8'(LLR_FIRST)) | reverse_empty));
  assign issue_index   = start ? 8'd0 : index;
  assign issue_address = start ? start_base : address;

  always_comb begin
    if (issue_index < 8'(FORWARD_READS - 1))
      next_address = issue_address + 10'd1;
    else if (issue_index == 8'(FORWARD_READS - 1))
      next_address = issue_address + 10'd32;
    else
      next_address = issue_address - 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      index     <= 8'd0;
      address   <= 10'd0;
      chan_q    <= 1'b0;
      ticket_q  <= 3'd0;
      unit_free <= 1'b1;
    end else begin
      if (start) begin
        chan_q   <= start_chan;
        ticket_q <= start_ticket;
      end
      if (issue) begin
        busy    <= issue_index != 8'(TOTAL_READS - 1);
        index   <= issue_index + 8'd1;
        address <= next_address;
      end
      unit_free <= ~busy & ~start;
    end
  end

  assign claim        = issue & (issue_index == 8'(LLR_FIRST));
  assign claim_chan   = chan_q;
  assign claim_ticket = ticket_q;

  // Registered read request
  logic [TAGW-1:0] issue_tag;

  always_comb begin
    issue_tag               = '0;
    issue_tag[TAG_BACKWARD] = issue_index >= 8'(FORWARD_READS);
    issue_tag[TAG_FIRST]    = (issue_index == 8'd0) | (issue_index == 8'(FORWARD_READS));
    issue_tag[TAG_RESULT]   = ((issue_index >= 8'(STORE_FIRST)) & (issue_index <= 8'(STORE_LAST)))
                            | (issue_index >= 8'(LLR_FIRST));
    issue_tag[TAG_LAST]     = (issue_index == 8'(FORWARD_READS - 1)) | (issue_index == 8'(TOTAL_READS - 1));
    issue_tag[TAG_ODD]      = issue_address[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr  <= 10'd0;
      rd_chan  <= 1'b0;
      rd_tag   <= '0;
    end else begin
      rd_valid <= issue;
      if (issue) begin
        rd_addr <= issue_address;
        rd_chan <= start ? start_chan : chan_q;
        rd_tag  <= issue_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step pipeline
  // ---------------------------------------------------------------------------
  // Stage 0 holds the captured read beat, stages 1 and 2 the branch metric
  // generator, stage 3 the ACS step, stage 4 the metric after the step and
  // stage 5 its copy. The normalised copy is ready in stage 6.

  logic            valid [STEP_DEPTH];
  logic [TAGW-1:0] tag   [STEP_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STEP_DEPTH; i++) begin
        valid[i] <= 1'b0;
        tag[i]   <= '0;
      end
    end else begin
      valid[0] <= rdd_valid;
      tag[0]   <= rdd_tag;
      for (int i = 1; i < STEP_DEPTH; i++) begin
        valid[i] <= valid[i-1];
        tag[i]   <= tag[i-1];
      end
    end
  end

  // ACS controls, given from stage 1 and registered inside the array before
  // the branch select. A gap inside a phase keeps the metrics; any other gap
  // and the last step of a phase clear them, so that every phase starts from
  // all zeros.
  logic in_phase;
  logic in_phase_next;

  assign in_phase_next = valid[2] ? ~tag[2][TAG_LAST] : in_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_phase <= 1'b0;
    else
      in_phase <= in_phase_next;
  end

  assign next_run      = valid[1] & ~tag[1][TAG_LAST];
  assign next_keep     = ~valid[1] & in_phase_next;
  assign next_backward = tag[1][TAG_BACKWARD];
  assign next_k5       = tag[1][TAG_ODD];
  assign llr_k5        = tag[3][TAG_ODD];

  // ---------------------------------------------------------------------------
  // Alpha SRAM access
  // ---------------------------------------------------------------------------
  // An LLR step reads its alpha from stage 1, so that the data leaves the SRAM
  // in the cycle of the step. A stored step writes from stage 5, so that the
  // write lands when the normalised copy holds its result. Reads and writes of one window are more
  // than 30 steps apart, so they never meet at the port.

  logic       read_now;
  logic       write_now;
  logic [5:0] read_row;
  logic [5:0] write_row;

  assign read_now  = valid[1] & tag[1][TAG_BACKWARD] & tag[1][TAG_RESULT];
  assign write_now = valid[5] & ~tag[5][TAG_BACKWARD] & tag[5][TAG_RESULT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row     <= 6'd63;
      write_row    <= 6'd0;
      sram_read    <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 6'd0;
    end else begin
      if (valid[1] & tag[1][TAG_BACKWARD] & tag[1][TAG_FIRST])
        read_row <= 6'd63;
      else if (read_now)
        read_row <= read_row - 6'd1;

      if (valid[5] & ~tag[5][TAG_BACKWARD] & tag[5][TAG_FIRST])
        write_row <= 6'd0;
      else if (write_now)
        write_row <= write_row + 6'd1;

      sram_read  <= read_now;
      sram_write <= write_now;
      if (read_now)
        sram_address <= read_row;
      else if (write_now)
        sram_address <= write_row;
    end
  end

  // ---------------------------------------------------------------------------
  // LLR pipeline
  // ---------------------------------------------------------------------------
  // llr_calc registers its inputs after the step and has its result
  // LLR_DEPTH edges later, when the reversal buffer takes it.

  logic llr_stage [LLR_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LLR_DEPTH; i++)
        llr_stage[i] <= 1'b0;
    end else begin
      llr_stage[0] <= valid[3] & tag[3][TAG_BACKWARD] & tag[3][TAG_RESULT];
      for (int i = 1; i < LLR_DEPTH; i++)
        llr_stage[i] <= llr_stage[i-1];
    end
  end

  assign llr_write = llr_stage[LLR_DEPTH-1];

  // ---------------------------------------------------------------------------
  // Datapath clock enable
  // ---------------------------------------------------------------------------
  // The gated registers advance while any step or LLR is on its way.

  always_comb begin
    datapath_enable = 1'b0;
    for (int i = 0; i < STEP_DEPTH; i++)
      datapath_enable = datapath_enable | valid[i];
    for (int i = 0; i < LLR_DEPTH - 1; i++)
      datapath_enable = datapath_enable | llr_stage[i];
  end

endmodule
