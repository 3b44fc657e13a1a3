// ------------------------------------------------------------------------------
// replay_wrap.sv : replay count wraps modulo 2^32, proof harness
// ------------------------------------------------------------------------------

module replay_wrap (
  input  logic        clk,
  input  logic        reg_req, reg_we, reread, invalidate_done, engine_idle, walk_busy,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  input  logic [7:0]  queue_count,
  input  logic [6:0]  records_held
);

  logic        reg_ack;
  logic [63:0] reg_rdata;

  // The resets stay inactive and no register has an initial value, so the
  // count and the access state start from any value, the wrap included.
  nce_dq_regs u_regs (
    .rst_n        (1'b1),
    .rst_port_n   (1'b1),
    .enqueue      (),
    .enqueue_data (),
    .invalidate   (),
    .replay_limit (),
    .*
  );

  // ----------------------------------------------------------------------------
  // Accesses to the count
  // ----------------------------------------------------------------------------

  localparam logic [12:0] ADDR_REPLAY_COUNT = 13'h05;
  localparam logic [31:0] ALL_ONES          = 32'hFFFF_FFFF;

  logic [31:0] count;
  logic        clear;
  logic        read;
  logic        wrap;

  assign count = u_regs.replay_count;
  assign clear = u_regs.start && u_regs.we_q && (u_regs.word_q == ADDR_REPLAY_COUNT);
  assign read  = u_regs.done && !u_regs.we_q && (u_regs.word_q == ADDR_REPLAY_COUNT);
  assign wrap  = (count == ALL_ONES) && reread && !clear;

  // Cycles before, and a count that comes from the wrap
  logic        past_valid     = 1'b0;
  logic        wrapped        = 1'b0;
  logic        wrapped_before = 1'b0;
  logic [31:0] count_before;
  logic        reread_before;
  logic        clear_before;
  logic        read_before;

  always_ff @(posedge clk) begin
    past_valid     <= 1'b1;
    wrapped        <= wrap;
    wrapped_before <= wrapped;
    count_before   <= count;
    reread_before  <= reread;
    clear_before   <= clear;
    read_before    <= read;
  end

  // ----------------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------------

  always_comb begin
    if (past_valid) begin
      if (clear_before) begin
        load: assert (count == 32'(reread_before));
      end else if (reread_before) begin
        step: assert (count == count_before + 32'd1);
      end else begin
        hold: assert (count == count_before);
      end
      if (wrapped) begin
        wrap_to_zero: assert (count == 32'd0);
      end
      if (read_before) begin
        read_out: assert (reg_ack && (reg_rdata == {32'd0, count_before}));
      end
      if (read_before && wrapped_before) begin
        read_after_wrap: assert (reg_rdata == 64'd0);
      end
    end
  end

  // All ones followed by zero, and a read of the zero that follows
  always_comb begin
    if (past_valid) begin
      wrap_reached: cover (!clear_before && (count_before == ALL_ONES) && (count == 32'd0));
      read_reached: cover (read_before && wrapped_before && reg_ack && (reg_rdata == 64'd0));
    end
  end

endmodule
