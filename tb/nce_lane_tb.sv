// ------------------------------------------------------------------------------
// nce_lane_tb.sv : lane testbench at its own ports
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module nce_lane_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam int          LANE_WIDTH    = 256;
  localparam int          LOUT_CREDITS  = 4;
  localparam int          OPEN_RELEASES = 4;
  localparam int          CREDIT_DELAY  = 3;
  localparam int          MAX_ERRORS    = 20;
  localparam longint      WATCHDOG      = 20000;
  localparam logic [31:0] POLY          = 32'h82F63B78;

  localparam logic [2:0]  OP_FILL       = 3'd0;
  localparam logic [2:0]  OP_CRC        = 3'd2;
  localparam logic [2:0]  OP_COMPARE    = 3'd3;

  // ------------------------------------------------------------------------------
  // Ports of the lane
  // ------------------------------------------------------------------------------

  logic                    clk;
  logic                    rst_n;
  logic                    scan_en;
  logic [7:0]              scan_in;
  logic [7:0]              scan_out;
  logic                    lcmd_valid;
  logic [3:0]              lcmd_slot;
  logic [2:0]              lcmd_op;
  logic [5:0]              lcmd_head;
  logic [5:0]              lcmd_tail;
  logic [4:0]              lcmd_src_rot;
  logic [4:0]              lcmd_ref_rot;
  logic [31:0]             lcmd_pattern;
  logic                    lin_valid;
  logic                    lin_opnd;
  logic [3:0]              lin_slot;
  logic [1:0]              lin_word;
  logic [LANE_WIDTH-1:0]   lin_data;
  logic                    lrel_valid;
  logic [3:0]              lrel_slot;
  logic                    lrel_discard;
  logic                    lout_valid;
  logic [LANE_WIDTH-1:0]   lout_data;
  logic [LANE_WIDTH/8-1:0] lout_be;
  logic                    lout_credit;
  logic                    lout_backlog;
  logic                    lres_valid;
  logic [3:0]              lres_slot;
  logic                    lres_discard;
  logic                    lres_equal;
  logic [5:0]              lres_mismatch;
  logic [31:0]             lres_crc;

  // An outer lane, whose feedthrough inputs are tied to 0
  nce_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lcmd_valid        (lcmd_valid),
    .lcmd_slot         (lcmd_slot),
    .lcmd_op           (lcmd_op),
    .lcmd_head         (lcmd_head),
    .lcmd_tail         (lcmd_tail),
    .lcmd_src_rot      (lcmd_src_rot),
    .lcmd_ref_rot      (lcmd_ref_rot),
    .lcmd_pattern      (lcmd_pattern),
    .lin_valid         (lin_valid),
    .lin_opnd          (lin_opnd),
    .lin_slot          (lin_slot),
    .lin_word          (lin_word),
    .lin_data          (lin_data),
    .lrel_valid        (lrel_valid),
    .lrel_slot         (lrel_slot),
    .lrel_discard      (lrel_discard),
    .lout_valid        (lout_valid),
    .lout_data         (lout_data),
    .lout_be           (lout_be),
    .lout_credit       (lout_credit),
    .lout_backlog      (lout_backlog),
    .lres_valid        (lres_valid),
    .lres_slot         (lres_slot),
    .lres_discard      (lres_discard),
    .lres_equal        (lres_equal),
    .lres_mismatch     (lres_mismatch),
    .lres_crc          (lres_crc),
    .fti_lcmd_valid    (1'b0),
    .fti_lcmd_slot     (4'd0),
    .fti_lcmd_op       (3'd0),
    .fti_lcmd_head     (6'd0),
    .fti_lcmd_tail     (6'd0),
    .fti_lcmd_src_rot  (5'd0),
    .fti_lcmd_ref_rot  (5'd0),
    .fti_lcmd_pattern  (32'd0),
    .fti_lin_valid     (1'b0),
    .fti_lin_opnd      (1'b0),
    .fti_lin_slot      (4'd0),
    .fti_lin_word      (2'd0),
    .fti_lin_data      ({LANE_WIDTH{1'b0}}),
    .fti_lrel_valid    (1'b0),
    .fti_lrel_slot     (4'd0),
    .fti_lrel_discard  (1'b0),
    .fti_lout_credit   (1'b0),
    .fto_lcmd_valid    (),
    .fto_lcmd_slot     (),
    .fto_lcmd_op       (),
    .fto_lcmd_head     (),
    .fto_lcmd_tail     (),
    .fto_lcmd_src_rot  (),
    .fto_lcmd_ref_rot  (),
    .fto_lcmd_pattern  (),
    .fto_lin_valid     (),
    .fto_lin_opnd      (),
    .fto_lin_slot      (),
    .fto_lin_word      (),
    .fto_lin_data      (),
    .fto_lrel_valid    (),
    .fto_lrel_slot     (),
    .fto_lrel_discard  (),
    .fto_lout_credit   (),
    .fto_lout_valid    (1'b0),
    .fto_lout_data     ({LANE_WIDTH{1'b0}}),
    .fto_lout_be       ({(LANE_WIDTH/8){1'b0}}),
    .fto_lout_backlog  (1'b0),
    .fto_lres_valid    (1'b0),
    .fto_lres_slot     (4'd0),
    .fto_lres_discard  (1'b0),
    .fto_lres_equal    (1'b0),
    .fto_lres_mismatch (6'd0),
    .fto_lres_crc      (32'd0),
    .fti_lout_valid    (),
    .fti_lout_data     (),
    .fti_lout_be       (),
    .fti_lout_backlog  (),
    .fti_lres_valid    (),
    .fti_lres_slot     (),
    .fti_lres_discard  (),
    .fti_lres_equal    (),
    .fti_lres_mismatch (),
    .fti_lres_crc      ()
  );

  lane_port_check #(
    .LANE_WIDTH (LANE_WIDTH)
  ) u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .lcmd_valid    (lcmd_valid),
    .lcmd_slot     (lcmd_slot),
    .lcmd_op       (lcmd_op),
    .lrel_valid    (lrel_valid),
    .lrel_slot     (lrel_slot),
    .lrel_discard  (lrel_discard),
    .lout_valid    (lout_valid),
    .lout_data     (lout_data),
    .lout_be       (lout_be),
    .lout_backlog  (lout_backlog),
    .lres_valid    (lres_valid),
    .lres_slot     (lres_slot),
    .lres_discard  (lres_discard),
    .lres_equal    (lres_equal),
    .lres_mismatch (lres_mismatch),
    .lres_crc      (lres_crc)
  );

  // ------------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------------

  real period_ns = 0.889;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  slot;
    logic        discard;
    logic        equal;
    logic [5:0]  mismatch;
    logic [31:0] crc;
  } result_t;

  typedef struct {
    logic [LANE_WIDTH-1:0]   data;
    logic [LANE_WIDTH/8-1:0] be;
  } beat_t;

  result_t     results [$];
  beat_t       beats   [$];
  longint      credit_due [$];
  longint      cycle;
  int          errors;
  int          outstanding;
  int          since_release;
  int          results_seen;
  int          beats_seen;
  bit          credit_hold;
  logic [3:0]  next_slot;
  logic [63:0] rng_state;

  // ------------------------------------------------------------------------------
  // Tasks
  // ------------------------------------------------------------------------------

  function automatic logic [63:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic logic [LANE_WIDTH-1:0] random_half();
    logic [LANE_WIDTH-1:0] data;
    for (int word = 0; word < LANE_WIDTH / 64; word++) begin
      data[64*word +: 64] = next_random();
    end
    return data;
  endfunction

  // Byte enables of half h for bytes head to tail of the line
  function automatic logic [LANE_WIDTH/8-1:0] half_mask(input int head, input int tail, input int half);
    logic [LANE_WIDTH/8-1:0] mask;
    for (int q = 0; q < LANE_WIDTH / 8; q++) begin
      mask[q] = 32 * half + q >= head && 32 * half + q <= tail;
    end
    return mask;
  endfunction

  // Zero-state CRC32C, not inverted
  function automatic logic [31:0] crc_zero(input logic [2*LANE_WIDTH-1:0] line, input int head, input int tail);
    logic [31:0] state;
    state = 32'd0;
    for (int b = head; b <= tail; b++) begin
      state = state ^ {24'd0, line[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        state = state[0] ? (state >> 1) ^ POLY : state >> 1;
      end
    end
    return state;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    u_check.summary();
    errors += u_check.violations;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------------
  // Port monitor and credits
  // ------------------------------------------------------------------------------

  task automatic result_port();
    result_t expect_result;
    if (lres_valid !== 1'b1) begin
      return;
    end
    outstanding--;
    results_seen++;
    if (results.size() == 0) begin
      report($sformatf("result for slot %0d that no release asked for", lres_slot));
      return;
    end
    expect_result = results.pop_front();
    if (lres_slot !== expect_result.slot || lres_discard !== expect_result.discard ||
        lres_equal !== expect_result.equal || lres_mismatch !== expect_result.mismatch ||
        lres_crc !== expect_result.crc) begin
      report($sformatf("slot %0d result discard %b equal %b mismatch %0d crc %h, expected slot %0d %b %b %0d %h",
                       lres_slot, lres_discard, lres_equal, lres_mismatch, lres_crc, expect_result.slot,
                       expect_result.discard, expect_result.equal, expect_result.mismatch, expect_result.crc));
    end
  endtask

  task automatic output_port();
    beat_t expect_beat;
    if (lout_valid !== 1'b1) begin
      return;
    end
    beats_seen++;
    credit_due.push_back(cycle + CREDIT_DELAY);
    if (beats.size() == 0) begin
      report("result beat that no line asked for");
      return;
    end
    expect_beat = beats.pop_front();
    if (lout_be !== expect_beat.be) begin
      report($sformatf("beat %0d byte enables %h, expected %h", beats_seen - 1, lout_be, expect_beat.be));
    end
    for (int q = 0; q < LANE_WIDTH / 8; q++) begin
      if (expect_beat.be[q] && lout_data[8*q +: 8] !== expect_beat.data[8*q +: 8]) begin
        report($sformatf("beat %0d byte %0d is %h, expected %h", beats_seen - 1, q, lout_data[8*q +: 8],
                         expect_beat.data[8*q +: 8]));
        break;
      end
    end
  endtask

  // The initial credits follow in cycles 3 to 6 after the reset, then one
  // per beat taken, while no hold is set
  task automatic credit_port();
    if (since_release >= 3 && since_release < 3 + LOUT_CREDITS) begin
      lout_credit <= 1'b1;
    end else if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      lout_credit <= 1'b1;
    end else begin
      lout_credit <= 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      report($sformatf("watchdog: no end after %0d cycles", WATCHDOG));
      finish_run();
    end
    if (rst_n === 1'b1) begin
      since_release++;
      result_port();
      output_port();
    end else begin
      since_release = 0;
    end
    credit_port();
  end

  // ------------------------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------------------------

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic command(input logic [2:0] op, input int head, input int tail, input logic [31:0] pattern,
                         output logic [3:0] slot);
    slot         = next_slot;
    next_slot    = next_slot + 4'd1;
    lcmd_valid   = 1'b1;
    lcmd_slot    = slot;
    lcmd_op      = op;
    lcmd_head    = 6'(head);
    lcmd_tail    = 6'(tail);
    lcmd_src_rot = 5'd0;
    lcmd_ref_rot = 5'd0;
    lcmd_pattern = op == OP_FILL ? pattern : 32'd0;
    @(negedge clk);
    lcmd_valid   = 1'b0;
  endtask

  // Window halves 0 and 1 hold the line at rotation 0, and half 2 follows it
  task automatic send_line(input logic [3:0] slot, input logic opnd, input logic [2*LANE_WIDTH-1:0] line);
    for (int word = 0; word < 3; word++) begin
      lin_valid = 1'b1;
      lin_opnd  = opnd;
      lin_slot  = slot;
      lin_word  = 2'(word);
      lin_data  = word < 2 ? line[LANE_WIDTH*word +: LANE_WIDTH] : random_half();
      @(negedge clk);
    end
    lin_valid = 1'b0;
  endtask

  task automatic release_slot(input result_t expect_result);
    while (outstanding >= OPEN_RELEASES) begin
      @(negedge clk);
    end
    results.push_back(expect_result);
    outstanding++;
    lrel_valid   = 1'b1;
    lrel_slot    = expect_result.slot;
    lrel_discard = expect_result.discard;
    @(negedge clk);
    lrel_valid   = 1'b0;
  endtask

  task automatic wait_results();
    longint limit;
    limit = cycle + 2000;
    while ((results.size() > 0 || beats.size() > 0) && cycle < limit) begin
      @(negedge clk);
    end
    if (results.size() > 0 || beats.size() > 0) begin
      report($sformatf("%0d results and %0d beats missing", results.size(), beats.size()));
      results.delete();
      beats.delete();
    end
  endtask

  // ------------------------------------------------------------------------------
  // Lines
  // ------------------------------------------------------------------------------

  function automatic result_t plain_result(input logic [3:0] slot);
    result_t item;
    item.slot     = slot;
    item.discard  = 1'b0;
    item.equal    = 1'b0;
    item.mismatch = 6'd0;
    item.crc      = 32'd0;
    return item;
  endfunction

  task automatic fill_line(input int head, input int tail, output result_t item);
    logic [3:0]  slot;
    logic [31:0] pattern;
    beat_t       beat;
    pattern = 32'(next_random());
    command(OP_FILL, head, tail, pattern, slot);
    for (int half = 0; half < 2; half++) begin
      beat.data = {(LANE_WIDTH / 32){pattern}};
      beat.be   = half_mask(head, tail, half);
      beats.push_back(beat);
    end
    item = plain_result(slot);
  endtask

  // Both operands carry the same line, except for a byte changed in the
  // reference when mismatch lies inside the line
  task automatic compare_line(input int mismatch, output result_t item);
    logic [3:0]              slot;
    logic [2*LANE_WIDTH-1:0] line;
    logic [2*LANE_WIDTH-1:0] other;
    command(OP_COMPARE, 0, 63, 32'd0, slot);
    line  = {random_half(), random_half()};
    other = line;
    if (mismatch >= 0) begin
      other[8*mismatch +: 8] = ~line[8*mismatch +: 8];
    end
    send_line(slot, 1'b0, line);
    send_line(slot, 1'b1, other);
    item          = plain_result(slot);
    item.equal    = mismatch < 0;
    item.mismatch = mismatch < 0 ? 6'd0 : 6'(mismatch);
  endtask

  task automatic crc_line(output result_t item);
    logic [3:0]              slot;
    logic [2*LANE_WIDTH-1:0] line;
    command(OP_CRC, 0, 63, 32'd0, slot);
    line = {random_half(), random_half()};
    send_line(slot, 1'b0, line);
    item     = plain_result(slot);
    item.crc = crc_zero(line, 0, 63);
  endtask

  // ------------------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------------------

  initial begin
    result_t  item;
    result_t  held [2];
    result_t  lines [$];
    int       seed;

    scan_en      = 1'b0;
    scan_in      = '0;
    rst_n        = 1'b0;
    lcmd_valid   = 1'b0;
    lcmd_slot    = '0;
    lcmd_op      = '0;
    lcmd_head    = '0;
    lcmd_tail    = '0;
    lcmd_src_rot = '0;
    lcmd_ref_rot = '0;
    lcmd_pattern = '0;
    lin_valid    = 1'b0;
    lin_opnd     = 1'b0;
    lin_slot     = '0;
    lin_word     = '0;
    lin_data     = '0;
    lrel_valid   = 1'b0;
    lrel_slot    = '0;
    lrel_discard = 1'b0;
    lout_credit  = 1'b0;
    cycle         = 0;
    errors        = 0;
    outstanding   = 0;
    since_release = 0;
    results_seen  = 0;
    beats_seen    = 0;
    credit_hold   = 1'b0;
    next_slot     = 4'd0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    $display("lane bench seed %0d period %0.3f ns", seed, period_ns);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(10);

    // Lines staged in the destination SRAM
    // With credits held back, two lines leave at once and the rest wait in
    // the backlog until the held credits return.
    credit_hold = 1'b1;
    for (int group = 0; group < 2; group++) begin
      lines.delete();
      for (int line = 0; line < 4; line++) begin
        fill_line(line == 0 ? 5 : 0, line == 1 ? 40 : 63, item);
        lines.push_back(item);
      end
      foreach (lines[index]) begin
        release_slot(lines[index]);
      end
      while (outstanding > 0) begin
        @(negedge clk);
      end
    end
    idle_cycles(4);
    if (lout_backlog !== 1'b1 || beats.size() != 12) begin
      report($sformatf("backlog %b with %0d beats waiting, expected 1 with 12", lout_backlog, beats.size()));
    end
    credit_hold = 1'b0;
    wait_results();
    idle_cycles(4);
    if (lout_backlog !== 1'b0) begin
      report("destination SRAM not empty after every beat has left");
    end
    $display("cycle %0d: %0d beats of 8 lines, 6 of them through the destination SRAM", cycle, beats_seen);

    // Slot reuse while two older slots wait for their release
    // Slots 14 and 15 are staged and held back while the round robin comes
    // back to slot 12, whose new command must leave slot 14's line intact.
    for (int line = 8; line < 16; line++) begin
      compare_line(line == 10 ? 37 : -1, item);
      if (line < 14) begin
        release_slot(item);
      end else begin
        held[line - 14] = item;
      end
    end
    while (outstanding > 0) begin
      @(negedge clk);
    end
    lines.delete();
    for (int line = 0; line < 13; line++) begin
      if (line == 12) begin
        crc_line(item);
      end else begin
        compare_line(-1, item);
      end
      if (line == 5) begin
        item.discard = 1'b1;
        item.equal   = 1'b0;
      end
      lines.push_back(item);
    end
    release_slot(held[0]);
    release_slot(held[1]);
    foreach (lines[index]) begin
      release_slot(lines[index]);
    end
    wait_results();
    $display("cycle %0d: %0d results after slot 12 was reused behind slots 14 and 15", cycle, results_seen);

    idle_cycles(20);
    if (results_seen != 29 || beats_seen != 16) begin
      report($sformatf("%0d results and %0d beats, expected 29 and 16", results_seen, beats_seen));
    end
    finish_run();
  end

endmodule
