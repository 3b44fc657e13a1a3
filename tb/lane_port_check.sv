// ------------------------------------------------------------------------------
// lane_port_check.sv : result and hold rules at the lane's own ports
// ------------------------------------------------------------------------------

module lane_port_check #(
  parameter int LANE_WIDTH = 256
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lcmd_valid,
  input  logic [3:0]              lcmd_slot,
  input  logic [2:0]              lcmd_op,
  input  logic                    lrel_valid,
  input  logic [3:0]              lrel_slot,
  input  logic                    lrel_discard,
  input  logic                    lout_valid,
  input  logic [LANE_WIDTH-1:0]   lout_data,
  input  logic [LANE_WIDTH/8-1:0] lout_be,
  input  logic                    lout_backlog,
  input  logic                    lres_valid,
  input  logic [3:0]              lres_slot,
  input  logic                    lres_discard,
  input  logic                    lres_equal,
  input  logic [5:0]              lres_mismatch,
  input  logic [31:0]             lres_crc
);

  localparam logic [2:0] OP_CRC = 3'd2;

  logic [2:0]              slot_op [16];
  logic [4:0]              released [$];
  logic [2:0]              reset_seen;
  logic [LANE_WIDTH-1:0]   last_data;
  logic [LANE_WIDTH/8-1:0] last_be;
  logic [44:0]             last_result;
  logic [44:0]             result;
  logic [4:0]              expected;
  int                      beat_run;
  int                      results;
  int                      other_results;
  int                      beats;
  int                      held_cycles;
  int                      backlog_cycles;
  int                      violations;
  bit                      summarized;
  string                   scope;

  assign result = {lres_slot, lres_discard, lres_equal, lres_mismatch, lres_crc};

  task automatic violation(input string text);
    violations++;
    $error("lane_port_check %s: %s", scope, text);
  endtask

  initial begin
    scope          = $sformatf("%m");
    reset_seen     = '0;
    beat_run       = 0;
    results        = 0;
    other_results  = 0;
    beats          = 0;
    held_cycles    = 0;
    backlog_cycles = 0;
    violations     = 0;
    summarized     = 1'b0;
  end

  // The lane registers its reset once more, so the rules apply from the
  // third cycle after rst_n was last low. A line in the last stages may
  // still load the port registers while the lane enters reset.
  always @(posedge clk) begin
    reset_seen = {reset_seen[1:0], rst_n !== 1'b1};
    if (reset_seen != '0) begin
      released.delete();
      beat_run = 0;
    end else begin

      // Commands and releases
      if (lcmd_valid === 1'b1) begin
        slot_op[lcmd_slot] = lcmd_op;
      end
      if (lrel_valid === 1'b1) begin
        released.push_back({lrel_slot, lrel_discard});
      end

      // Results in release order, CRC only for CRC lines
      if (lres_valid === 1'b1) begin
        results++;
        if (released.size() == 0) begin
          violation($sformatf("result for slot %0d without a release", lres_slot));
        end else begin
          expected = released.pop_front();
          if ({lres_slot, lres_discard} !== expected) begin
            violation($sformatf("result for slot %0d discard %b, released slot %0d discard %b", lres_slot,
                                lres_discard, expected[4:1], expected[0]));
          end
        end
        if (lres_discard === 1'b1 || slot_op[lres_slot] != OP_CRC) begin
          other_results++;
          if (lres_crc !== 32'd0) begin
            violation($sformatf("lres_crc %h for slot %0d, op %0d, discard %b", lres_crc, lres_slot,
                                slot_op[lres_slot], lres_discard));
          end
        end
      end else if (result !== last_result) begin
        violation($sformatf("result fields changed from %h to %h without lres_valid", last_result, result));
      end

      // Beats in pairs, data held between them
      if (lout_valid === 1'b1) begin
        beats++;
        beat_run++;
      end else begin
        if (beat_run % 2 != 0) begin
          violation($sformatf("run of %0d result beats", beat_run));
        end
        beat_run = 0;
        if (lout_data !== last_data || lout_be !== last_be) begin
          violation("lout_data or lout_be changed without lout_valid");
        end else begin
          held_cycles++;
        end
      end
      if (lout_backlog === 1'b1) begin
        backlog_cycles++;
      end
    end
    last_data   = lout_data;
    last_be     = lout_be;
    last_result = result;
  end

  // Summary, from the testbench before its verdict or else at the end
  task automatic summary();
    summarized = 1'b1;
    $display("lane_port_check %s: %0d results, %0d without CRC, %0d beats, %0d held, %0d backlog, %0d violations",
             scope, results, other_results, beats, held_cycles, backlog_cycles, violations);
  endtask

  final begin
    if (!summarized) begin
      summary();
    end
  end

endmodule
