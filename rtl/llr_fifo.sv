// -----------------------------------------------------------------------------
// llr_fifo.sv : asynchronous LLR FIFO with output skid
// -----------------------------------------------------------------------------
module llr_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        write,
  input  logic [14:0] write_word,
  output logic        full,
  output logic        down,
  output logic        flush,

  input  logic        clk_dec,
  input  logic        dec_rst_n,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [11:0] llr_data,
  output logic        llr_chan,
  output logic        llr_type,
  output logic        llr_first
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Clear handshake, clk_core
  // ---------------------------------------------------------------------------
  // Neither pointer has a reset. A reset sets its side's hold flag, and a side
  // clears its pointer only while it sees a flag of the other side, which is
  // then stopped as well.
  //
  // No flop of the write side is cleared at once by core_rst_n, because the
  // memory and its pointers have no reset and must never sample a value that
  // changes between clk_core edges. The hold is set from the assertion of
  // core_rst_n taken through u_core_reset_sync instead.

  logic       core_reset_seen;
  logic       write_hold;
  logic       write_owed;
  logic       write_ack;
  logic       write_stop;
  logic       write_clear;
  logic       read_hold_seen;
  logic       read_ack_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (~core_rst_n),
    .q     (core_reset_seen)
  );

  assign write_stop  = core_reset_seen | write_owed | write_hold | write_ack | read_hold_seen | read_ack_seen;
  assign down        = write_stop;
  assign flush       = read_hold_seen | write_ack;
  assign write_clear = read_hold_seen | read_ack_seen;

  // The hold falls with the first clear. The other side resumes an edge after
  // it sees the hold fall, by which time it holds the cleared pointer.
  //
  // A hold rises only while read_ack is seen low, because an acknowledge of
  // the last round still in the synchronizer would otherwise end the new one
  // at once. A reset seen before then is kept in write_owed, which stops the
  // side until the hold rises.
  always_ff @(posedge clk_core) begin
    write_ack <= read_hold_seen;
    if (write_hold)
      write_hold <= core_reset_seen | ~read_ack_seen;
    else
      write_hold <= (core_reset_seen | write_owed) & ~read_ack_seen;
    write_owed <= ~write_hold & (core_reset_seen | write_owed) & read_ack_seen;
  end

  // ---------------------------------------------------------------------------
  // Write side, clk_core
  // ---------------------------------------------------------------------------
  // The merge's word is registered before the memory. A word taken at the edge
  // where core_rst_n asserts can be corrupt, because the merge is cleared inside
  // that edge's setup window. It may still be stored, but the pointer is
  // published two edges after the store, and by then core_reset_seen is
  // settled and stops publication until the pointers are cleared.

  logic [14:0] memory [16];
  logic        write_pending;
  logic [14:0] write_data;
  logic [4:0]  write_pointer;
  logic [4:0]  delayed_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synced;
  logic [4:0]  full_pattern;
  logic        memory_full;
  logic        take;
  logic        push;

  // The merge sees the registered word as taken, and the memory as full also
  // while the word would fill it.
  assign full_pattern = {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign full         = to_gray(write_pointer + 5'(write_pending)) == full_pattern;
  assign memory_full  = to_gray(write_pointer) == full_pattern;
  assign push         = write_pending & ~memory_full & ~write_stop;

  assign take = write & ~full & ~write_stop;

  always_ff @(posedge clk_core) begin
    write_pending <= take;
    if (take)
      write_data <= write_word;
  end

  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_pointer   <= 5'd0;
      delayed_pointer <= 5'd0;
      write_gray      <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      delayed_pointer <= write_pointer;
      if (!write_stop)
        write_gray <= to_gray(delayed_pointer);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push)
      memory[write_pointer[3:0]] <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic       read_hold;
  logic       read_ack;
  logic       write_hold_seen;
  logic       write_ack_seen;

  sync_2ff #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_read_state_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({read_hold, read_ack}),
    .q     ({read_hold_seen, read_ack_seen})
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_write_state_sync (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     ({write_hold, write_ack}),
    .q     ({write_hold_seen, write_ack_seen})
  );

  // ---------------------------------------------------------------------------
  // Clear handshake, clk_dec
  // ---------------------------------------------------------------------------

  logic       read_stop;
  logic       read_clear;
  logic       read_hold_drop;
  logic       read_answer;
  logic       dec_reset_seen;
  logic [5:0] dec_reset_history;
  logic       read_settled;
  logic [1:0] read_fresh;
  logic       hold_answered;
  logic       ack_pending;

  assign read_stop  = read_hold | read_ack | write_hold_seen | write_ack_seen;
  assign read_clear = write_hold_seen | write_ack_seen;

  // Decoder reset age
  // A decoder reset that comes while write_ack of the previous round is still
  // set, or while write_hold may be falling after read_ack, leaves a flag in
  // the synchronizer that belongs to the earlier round. read_hold then falls,
  // and read_ack rises, only on samples taken at least 48 ns after the reset
  // fell, when the write side has answered the new hold and any old hold has
  // fallen. The age is counted from the assertion, so a long reset adds no
  // delay.
  sync_2ff #(
    .WIDTH (1)
  ) u_dec_reset_sync (
    .clk   (clk_dec),
    .rst_n (1'b1),
    .d     (~dec_rst_n),
    .q     (dec_reset_seen)
  );

  always_ff @(posedge clk_dec)
    dec_reset_history <= {dec_reset_history[4:0], dec_reset_seen};

  assign read_settled = ~|({dec_reset_history[4:0], dec_reset_seen} & ~dec_reset_history);

  // Flags of the earlier round
  // Neither flag has a reset, so that a decoder reset does not hide the
  // round that it interrupts. The synchronizer's first two samples after a
  // release are its reset value and are not taken as a flag seen low.
  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n)
      read_fresh <= 2'b00;
    else
      read_fresh <= {read_fresh[0], 1'b1};
  end

  always_ff @(posedge clk_dec) begin
    if (read_answer)
      hold_answered <= 1'b1;
    else if (read_fresh[1] & ~write_hold_seen)
      hold_answered <= 1'b0;

    if (read_hold_drop)
      ack_pending <= 1'b1;
    else if (read_fresh[1] & ~write_ack_seen)
      ack_pending <= 1'b0;
  end

  // Hold and acknowledge
  assign read_hold_drop = read_hold & write_ack_seen & (read_settled | ~ack_pending);
  assign read_answer    = write_hold_seen & (read_ack | read_settled | ~hold_answered);

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      read_hold <= 1'b1;
      read_ack  <= 1'b0;
    end else begin
      read_ack <= read_answer;
      if (read_hold_drop)
        read_hold <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side, clk_dec
  // ---------------------------------------------------------------------------
  // Words are read only below the synchronized write pointer. The FIFO pops
  // only into an empty spare entry, so llr_ready reaches nothing but the
  // enables of the output and spare registers.

  logic [4:0]  read_pointer;
  logic        empty;
  logic        pull;
  logic [14:0] head_word;
  logic        spare_valid;
  logic [14:0] spare_word;
  logic [14:0] output_word;

  assign empty     = read_gray == write_gray_synced;
  assign pull      = ~empty & ~spare_valid & ~read_stop;
  assign head_word = memory[read_pointer[3:0]];

  always_ff @(posedge clk_dec) begin
    if (read_clear) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else if (pull) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= to_gray(read_pointer + 5'd1);
    end
  end

  // Output skid
  // A core reset stops the skid at a clk_dec edge, never between edges.
  logic output_load;
  logic spare_load;

  assign output_load = (llr_ready | ~llr_valid) & (spare_valid | pull);
  assign spare_load  = pull & llr_valid & ~llr_ready;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      llr_valid   <= 1'b0;
      spare_valid <= 1'b0;
      output_word <= 15'd0;
    end else if (read_stop) begin
      llr_valid   <= 1'b0;
      spare_valid <= 1'b0;
      output_word <= 15'd0;
    end else begin
      if (llr_ready | ~llr_valid)
        llr_valid <= spare_valid | pull;
      if (spare_valid)
        spare_valid <= ~llr_ready;
      else
        spare_valid <= spare_load;
      if (output_load)
        output_word <= spare_valid ? spare_word : head_word;
    end
  end

  always_ff @(posedge clk_dec) begin
    if (spare_load)
      spare_word <= head_word;
  end

  assign {llr_type, llr_chan, llr_first, llr_data} = output_word;

endmodule
