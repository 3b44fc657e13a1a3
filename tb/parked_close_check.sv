// ------------------------------------------------------------------------------
// parked_close_check.sv : CLOSE-mode reads behind a parked read
// ------------------------------------------------------------------------------

module parked_close_check (
  input logic       clk,
  input logic       rst_n,
  input logic       act_valid,
  input logic [1:0] mode,
  input logic       parked_valid,
  input logic       own_read
);

  // Walker mode encoding of the sequencer
  localparam logic [1:0] CLOSE = 2'd1;

  logic closing;
  logic behind;
  logic waited;
  int   behind_cycles;
  int   behind_entries;
  int   close_after_wait;
  int   violations;

  assign closing = act_valid && (mode == CLOSE);
  assign behind  = closing && parked_valid;

  // Counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= 1'b0;
    end else begin
      waited <= behind || (waited && closing);
      if (behind) begin
        behind_cycles++;
      end
      if (behind && !waited) begin
        behind_entries++;
      end
      if (waited && closing && own_read) begin
        close_after_wait++;
      end
    end
  end

  cover property (@(posedge clk) disable iff (!rst_n) behind);

  // The parked read goes out before any own read
  assert property (@(posedge clk) disable iff (!rst_n) parked_valid |-> !own_read)
    else begin
      violations++;
      $error("parked_close_check: own read in mode %0d while a parked read waits", $sampled(mode));
    end

  final begin
    $display("parked_close_check: %0d cycles behind a parked read, %0d entries, %0d CLOSE-mode reads after the wait, %0d violations",
             behind_cycles, behind_entries, close_after_wait, violations);
  end

endmodule

bind nce_dq_seq parked_close_check u_parked_close (
  .clk          (clk),
  .rst_n        (rst_n),
  .act_valid    (act_valid),
  .mode         (mode),
  .parked_valid (parked_valid),
  .own_read     (own_read)
);
