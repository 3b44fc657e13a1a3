// ------------------------------------------------------------------------------
// nce_tb.sv : self-checking testbench of the transform engine
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module nce_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam int          CASE_WORDS    = 1 << 18;
  localparam int          RD_CREDITS    = 32;
  localparam int          SWR_CREDITS   = 16;
  localparam int          MAX_ERRORS    = 20;
  localparam int          HANG_CYCLES   = 5000;
  localparam int          SAME_SLOTS    = 64;
  localparam int          WINDOW        = 4096;
  localparam int          START_CYCLES  = 10;
  localparam int          LOOKUP_CYCLES = 4;
  localparam logic [63:0] GOLDEN        = 64'h9E3779B97F4A7C15;
  localparam logic [63:0] MAP_MULT      = 64'h2545F4914F6CDD1D;

  localparam logic [7:0]  ITEM_CFG        = 8'h01;
  localparam logic [7:0]  ITEM_PAGE       = 8'h02;
  localparam logic [7:0]  ITEM_DESC       = 8'h03;
  localparam logic [7:0]  ITEM_REGW       = 8'h04;
  localparam logic [7:0]  ITEM_REGR       = 8'h05;
  localparam logic [7:0]  ITEM_WAIT_IDLE  = 8'h06;
  localparam logic [7:0]  ITEM_WAIT       = 8'h07;
  localparam logic [7:0]  ITEM_CWR        = 8'h08;
  localparam logic [7:0]  ITEM_TRIG       = 8'h09;
  localparam logic [7:0]  ITEM_EXPECT     = 8'h0A;
  localparam logic [7:0]  ITEM_WALKS      = 8'h0B;
  localparam logic [7:0]  ITEM_RESET      = 8'h0C;
  localparam logic [7:0]  ITEM_MEASURE    = 8'h0D;
  localparam logic [7:0]  ITEM_WAIT_WALK  = 8'h0E;
  localparam logic [7:0]  ITEM_WALK_DELAY = 8'h0F;
  localparam logic [7:0]  ITEM_WRITE_HOLD = 8'h10;
  localparam logic [7:0]  ITEM_CPL        = 8'h11;
  localparam logic [7:0]  ITEM_BLOCKED    = 8'h12;
  localparam logic [7:0]  ITEM_PHASE      = 8'h13;
  localparam logic [7:0]  ITEM_TRIG_LATE  = 8'h14;
  localparam logic [7:0]  ITEM_READS      = 8'h15;
  localparam logic [7:0]  ITEM_READ_GATE  = 8'h16;
  localparam logic [7:0]  ITEM_READ_ORDER = 8'h17;
  localparam logic [7:0]  ITEM_END        = 8'hFF;

  localparam logic [15:0] REG_DESC_LO   = 16'h0000;
  localparam logic [15:0] REG_DESC_HI   = 16'h0008;
  localparam logic [15:0] REG_STATUS    = 16'h0010;
  localparam logic [15:0] REG_CONTROL   = 16'h0018;

  // ------------------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         srd_req_valid;
  logic [39:0]  srd_req_addr;
  logic         srd_credit;
  logic         srd_rsp_valid;
  logic [511:0] srd_rsp_data;
  logic         swr_valid;
  logic [39:0]  swr_addr;
  logic [511:0] swr_data;
  logic [63:0]  swr_be;
  logic         swr_credit;
  logic         cwr_valid;
  logic [39:0]  cwr_addr;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [63:0]  reg_wdata;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic         ptw_req_valid;
  logic         ptw_req_ready;
  logic [35:0]  ptw_req_vpn;
  logic         ptw_req_write;
  logic         ptw_rsp_valid;
  logic         ptw_rsp_ready;
  logic [33:0]  ptw_rsp_ppn;
  logic         ptw_rsp_writable;
  logic         ptw_rsp_fault;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_record;

  nce_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .srd_req_valid    (srd_req_valid),
    .srd_req_addr     (srd_req_addr),
    .srd_credit       (srd_credit),
    .srd_rsp_valid    (srd_rsp_valid),
    .srd_rsp_data     (srd_rsp_data),
    .swr_valid        (swr_valid),
    .swr_addr         (swr_addr),
    .swr_data         (swr_data),
    .swr_be           (swr_be),
    .swr_credit       (swr_credit),
    .cwr_valid        (cwr_valid),
    .cwr_addr         (cwr_addr),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_ready    (ptw_req_ready),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_req_write    (ptw_req_write),
    .ptw_rsp_valid    (ptw_rsp_valid),
    .ptw_rsp_ready    (ptw_rsp_ready),
    .ptw_rsp_ppn      (ptw_rsp_ppn),
    .ptw_rsp_writable (ptw_rsp_writable),
    .ptw_rsp_fault    (ptw_rsp_fault),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_record       (cpl_record)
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

  string       test_name;
  int          seed;
  logic [63:0] case_words [0:CASE_WORDS-1];
  longint      cycle;
  int          errors;
  logic [63:0] rng_state;

  // knobs
  int          rd_lat_min      = 2;
  int          rd_lat_max      = 20;
  int          wr_delay_min    = 1;
  int          wr_delay_max    = 12;
  int          rd_credit_hold  = 0;
  int          wr_credit_hold  = 0;
  int          ptw_lat_min     = 2;
  int          ptw_lat_max     = 30;
  int          ptw_ready_prob  = 200;
  int          cpl_ready_prob  = 256;
  int          noise_prob      = 0;
  int          grant_delay     = 4;
  longint      watchdog        = 200000;
  logic [63:0] mem_seed;
  logic [63:0] map_key;

  // slice memory and pages
  logic [511:0] memory      [logic [39:0]];
  logic [1:0]   page_attr   [logic [35:0]];
  bit           allowed_read  [logic [39:0]];
  bit           allowed_vpn   [logic [35:0]];
  bit           allowed_wvpn  [logic [35:0]];
  bit           expected_line [logic [39:0]];

  // ------------------------------------------------------------------------------
  // Hashes shared with the model
  // ------------------------------------------------------------------------------

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51AFD7ED558CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CEB9FE1A85EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [511:0] pattern_line(input logic [63:0] line_seed, input logic [39:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix64(line_seed * GOLDEN + {21'd0, line, word[2:0]});
    end
    return data;
  endfunction

  function automatic logic [63:0] line_digest(input logic [511:0] data);
    logic [63:0] digest;
    digest = 64'd0;
    for (int word = 0; word < 8; word++) begin
      digest = mix64(digest ^ data[64*word +: 64]);
    end
    return digest;
  endfunction

  function automatic logic [33:0] map_vpn(input logic [35:0] vpn);
    logic [63:0] product;
    product = {30'd0, (vpn[33:0] ^ map_key[33:0])} * MAP_MULT + (map_key >> 20);
    return product[33:0];
  endfunction

  function automatic logic [39:0] physical_line(input logic [47:0] va);
    return {map_vpn(va[47:12]), va[11:6]};
  endfunction

  function automatic bit page_faults(input logic [35:0] vpn);
    return page_attr.exists(vpn) && page_attr[vpn] == 2'd1;
  endfunction

  function automatic bit page_writable(input logic [35:0] vpn);
    return !(page_attr.exists(vpn) && page_attr[vpn] != 2'd0);
  endfunction

  function automatic logic [511:0] read_memory(input logic [39:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return pattern_line(mem_seed, line);
  endfunction

  // ------------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------------

  function automatic logic [63:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    logic [63:0] value;
    if (high <= low) begin
      return low;
    end
    value = next_random();
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_256);
    if (per_256 <= 0) begin
      return 1'b0;
    end
    if (per_256 >= 256) begin
      return 1'b1;
    end
    return rand_range(0, 255) < per_256;
  endfunction

  // ------------------------------------------------------------------------------
  // Error reporting
  // ------------------------------------------------------------------------------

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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------------
  // Reset history
  // ------------------------------------------------------------------------------

  // rst_n as seen at the last edges, bit 0 newest
  logic [7:0] reset_history;
  int         since_release;
  bit         reset_acted;

  // Handshake outputs are low from the second cycle after rst_n falls until
  // the engine leaves reset. They are registered, so they stay low in the
  // cycle in which it leaves.
  function automatic bit quiet_window();
    return reset_history[3:2] != 2'b11;
  endfunction

  // ------------------------------------------------------------------------------
  // Expected descriptors, records and writes
  // ------------------------------------------------------------------------------

  typedef struct {
    int          seq;
    logic [63:0] record;
  } record_t;

  typedef struct {
    int          seq;
    logic [39:0] addr;
    logic [63:0] be;
  } write_t;

  typedef struct {
    int     seq;
    longint due;
  } pending_write_t;

  record_t        expected_records [$];
  write_t         expected_writes  [$];
  pending_write_t pending_writes   [$];
  int             writes_expected  [int];
  int             writes_seen      [int];
  int             writes_ordered   [int];
  int             desc_seq;
  int             desc_accepted;
  int             reads_expected;
  bit             reads_exact;
  int             reads_seen;
  int             records_seen;
  int             writes_total;

  // ------------------------------------------------------------------------------
  // Slice read port state
  // ------------------------------------------------------------------------------

  typedef struct {
    longint       due;
    logic [511:0] data;
  } response_t;

  typedef struct {
    longint      due;
    logic [39:0] addr;
    logic [63:0] generation;
    bit          changes;
    int          index;
    bit          deadline;
  } report_t;

  typedef struct {
    logic [39:0] line;
    int          occurrence;
    int          delay;
    logic [63:0] generation;
    bit          fired;
    bit          after_data;
  } trigger_t;

  response_t   responses [$];
  report_t     reports   [$];
  trigger_t    triggers  [$];
  int          read_count  [logic [39:0]];
  longint      first_read  [logic [39:0]];
  int          noise_hits  [logic [39:0]];
  bit          trigger_line [logic [39:0]];
  longint      last_due;
  int          rd_avail;
  int          rd_owed;
  int          reads_out;
  int          noise_fired;
  bit          trace;
  int          reports_sent;
  longint      last_activity;
  int          rd_granted;
  int          rd_freed;
  int          wr_granted;
  bit          wr_armed;

  // same-cycle reports, compared against the request while it is driven
  logic        same_valid [SAME_SLOTS];
  logic [39:0] same_addr  [SAME_SLOTS];
  int          same_index [SAME_SLOTS];
  logic        cwr_reg_valid;
  logic [39:0] cwr_reg_addr;
  logic        same_fire;
  int          same_slot;

  always @* begin
    same_fire = 1'b0;
    same_slot = 0;
    if (rst_n === 1'b1 && srd_req_valid === 1'b1 && !cwr_reg_valid) begin
      for (int slot = 0; slot < SAME_SLOTS; slot++) begin
        if (same_valid[slot] && same_addr[slot] == srd_req_addr && !same_fire) begin
          same_fire = 1'b1;
          same_slot = slot;
        end
      end
    end
  end

  assign cwr_valid = cwr_reg_valid | same_fire;
  assign cwr_addr  = cwr_reg_valid ? cwr_reg_addr : (same_fire ? srd_req_addr : 40'd0);

  // ------------------------------------------------------------------------------
  // Slice write port, walker and completion state
  // ------------------------------------------------------------------------------

  int          wr_avail;
  int          wr_owed;
  longint      wr_hold_until;
  int          wr_hold_next;
  longint      stall_end;
  int          stall_writes;

  bit          walk_busy;
  bit          walk_pending;
  longint      walk_due;
  logic [35:0] walk_vpn;
  int          walk_count [logic [35:0]];
  int          walk_delay [logic [35:0]];
  logic        ptw_req_stall;
  logic [35:0] ptw_stall_vpn;
  logic        ptw_stall_write;

  logic        cpl_stall;
  logic [63:0] cpl_stall_record;
  bit          cpl_checked;
  int          cpl_release_after;
  int          cpl_stall_base;
  int          blocked_count;

  // workload figure
  bit          measure_armed;
  bit          measure_running;
  bit          measure_done;
  bit          measure_reads;
  int          measure_figure;
  int          measure_warmup;
  int          measure_window;
  int          measure_seen;
  int          measure_count;
  longint      measure_start;

  // read credits held back after a budget of reads
  bit          gate_armed;
  int          gate_budget;
  int          gate_reads;
  longint      gate_dry_since;
  longint      last_walk_done;

  // register port
  logic        reg_pending;
  bit          first_after_reset;

  // start latency of a descriptor written to an idle engine
  bit          engine_quiet;
  bit          start_pending;
  bit          start_armed;
  bit          start_exact;
  int          start_cycles;
  int          start_seq;
  longint      start_ack;
  int          starts_timed;

  // ------------------------------------------------------------------------------
  // Per-edge models and checks
  // ------------------------------------------------------------------------------

  task automatic reset_models();
    responses.delete();
    pending_writes.delete();
    expected_records.delete();
    expected_writes.delete();
    for (int index = 0; index < reports.size(); index++) begin
      if (reports[index].changes) begin
        apply_report(reports[index]);
      end
    end
    reports.delete();
    for (int slot = 0; slot < SAME_SLOTS; slot++) begin
      same_valid[slot] = 1'b0;
    end
    rd_avail       = 0;
    rd_owed        = 0;
    rd_granted     = 0;
    rd_freed       = 0;
    wr_avail       = 0;
    wr_owed        = 0;
    wr_granted     = 0;
    wr_armed       = 1'b0;
    reads_out      = 0;
    last_due       = 0;
    walk_busy      = 1'b0;
    walk_pending   = 1'b0;
    ptw_req_stall  = 1'b0;
    cpl_stall      = 1'b0;
    cpl_checked    = 1'b0;
    engine_quiet   = 1'b0;
    start_pending  = 1'b0;
    start_armed    = 1'b0;
    if (desc_seq > 0) begin
      reads_exact  = 1'b0;
    end
    srd_credit    <= 1'b0;
    srd_rsp_valid <= 1'b0;
    swr_credit    <= 1'b0;
    cwr_reg_valid <= 1'b0;
    ptw_rsp_valid <= 1'b0;
  endtask

  task automatic quiet_models();
    ptw_req_stall = 1'b0;
    cpl_stall     = 1'b0;
    cpl_checked   = 1'b0;
    srd_rsp_valid <= 1'b0;
    cwr_reg_valid <= 1'b0;
    ptw_rsp_valid <= 1'b0;

    // first credits in cycle 2 after the rise at the earliest
    if (since_release == grant_delay) begin
      rd_owed  = RD_CREDITS - 1;
      rd_avail++;
      rd_granted++;
      wr_owed  = SWR_CREDITS - 1;
      wr_armed = 1'b1;
      wr_avail++;
      wr_granted++;
      srd_credit <= 1'b1;
      swr_credit <= 1'b1;
    end else begin
      srd_credit <= 1'b0;
      swr_credit <= 1'b0;
    end
  endtask

  task automatic apply_report(input report_t item);
    if (item.changes) begin
      memory[item.addr] = pattern_line(item.generation, item.addr);
      if (item.index >= 0) begin
        triggers[item.index].fired = 1'b1;
      end
    end
  endtask

  task automatic push_report(input report_t item);
    int position;
    position = reports.size();
    while (position > 0 && reports[position-1].due > item.due) begin
      position--;
    end
    reports.insert(position, item);
  endtask

  task automatic push_trigger(input int index, input longint due, input bit deadline);
    report_t item;
    item.due        = due;
    item.addr       = triggers[index].line;
    item.generation = triggers[index].generation;
    item.changes    = 1'b1;
    item.index      = index;
    item.deadline   = deadline;
    push_report(item);
  endtask

  task automatic arm_same(input int index);
    for (int slot = 0; slot < SAME_SLOTS; slot++) begin
      if (!same_valid[slot]) begin
        same_valid[slot] = 1'b1;
        same_addr[slot]  = triggers[index].line;
        same_index[slot] = index;
        return;
      end
    end
    // no slot free: the report goes out one cycle after the request
    triggers[index].delay = 1;
  endtask

  task automatic check_quiet();
    if (!quiet_window()) begin
      return;
    end
    if (reg_ack !== 1'b0 || srd_req_valid !== 1'b0 || swr_valid !== 1'b0 || ptw_req_valid !== 1'b0 ||
        ptw_rsp_ready !== 1'b0 || cpl_valid !== 1'b0) begin
      report($sformatf("port active in reset: ack %b srd %b swr %b ptw %b/%b cpl %b", reg_ack, srd_req_valid,
                       swr_valid, ptw_req_valid, ptw_rsp_ready, cpl_valid));
    end
  endtask

  task automatic check_known();
    if (!reset_acted) begin
      return;
    end
    if ($isunknown({reg_ack, srd_req_valid, swr_valid, ptw_req_valid, ptw_rsp_ready, cpl_valid})) begin
      report("unknown value on a valid, ready or ack output");
    end
  endtask

  task automatic register_monitor();
    if (reg_ack === 1'b1 && !reg_pending) begin
      report("reg_ack without a request");
    end
  endtask

  // A walk before the first read means a TLB miss, and the start is not timed
  task automatic start_monitor();
    longint latency;
    if (start_pending && reg_ack === 1'b1) begin
      start_pending = 1'b0;
      start_armed   = 1'b1;
      start_ack     = cycle;
    end else if (start_armed) begin
      latency = cycle - start_ack;
      if (ptw_req_valid === 1'b1) begin
        start_armed = 1'b0;
      end else if (srd_req_valid === 1'b1) begin
        start_armed = 1'b0;
        starts_timed++;
        if (start_exact && latency != start_cycles) begin
          report($sformatf("descriptor %0d read first %0d cycles after its DESC_HI acknowledge, expected %0d",
                           start_seq, latency, start_cycles));
        end else if (latency < start_cycles) begin
          report($sformatf("descriptor %0d read first %0d cycles after its DESC_HI acknowledge, at least %0d",
                           start_seq, latency, start_cycles));
        end
      end else if (start_exact && latency > start_cycles) begin
        start_armed = 1'b0;
        report($sformatf("descriptor %0d made no read in the %0d cycles after its DESC_HI acknowledge", start_seq,
                         start_cycles));
      end
    end
  endtask

  // The cycle count from port capture to staging write (R5) is not visible at
  // these ports, so the top asserts it.
  task automatic read_port();
    logic [39:0] line;
    int          occurrence;
    int          latency;
    int          force_latency;
    bit          fired_now;
    report_t     item;
    response_t   response;

    // response, outstanding until the end of its cycle
    if (srd_rsp_valid === 1'b1) begin
      reads_out--;
      last_activity = cycle;
    end
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      if (trace) begin
        $display("cycle %0d: response", cycle);
      end
      srd_rsp_valid <= 1'b1;
      srd_rsp_data  <= responses[0].data;
      void'(responses.pop_front());
      rd_owed++;
      rd_freed++;
    end else begin
      srd_rsp_valid <= 1'b0;
      srd_rsp_data  <= {8{next_random()}};
    end

    // request
    if (srd_req_valid === 1'b1) begin
      line = srd_req_addr;
      if (rd_avail <= 0) begin
        report($sformatf("read of line %h without a read credit", line));
      end
      rd_avail--;
      reads_seen++;
      last_activity = cycle;
      if (trace) begin
        $display("cycle %0d: read %h", cycle, line);
      end
      reads_out++;
      if (!allowed_read.exists(line)) begin
        report($sformatf("read of line %h that no descriptor reads", line));
      end
      occurrence = 1;
      if (read_count.exists(line)) begin
        occurrence = read_count[line] + 1;
      end else begin
        first_read[line] = cycle;
      end
      read_count[line] = occurrence;
      if (measure_reads) begin
        measure_step();
      end
      if (gate_armed) begin
        gate_reads++;
        if (gate_reads == gate_budget) begin
          gate_dry_since = cycle;
        end
      end
      force_latency = 2;
      fired_now = 1'b0;
      if (trigger_line.exists(line)) begin
        for (int index = 0; index < triggers.size(); index++) begin
          if (triggers[index].line == line && triggers[index].occurrence == occurrence &&
              !triggers[index].after_data) begin
            if (triggers[index].delay == 0 && same_fire && same_index[same_slot] == index) begin
              fired_now = 1'b1;
              reports_sent++;
              if (trace) begin
                $display("cycle %0d: coherent write %h with its read", cycle, line);
              end
              same_valid[same_slot] = 1'b0;
            end else begin
              if (triggers[index].delay == 0) begin
                for (int slot = 0; slot < SAME_SLOTS; slot++) begin
                  if (same_valid[slot] && same_index[slot] == index) begin
                    same_valid[slot] = 1'b0;
                  end
                end
              end
              push_trigger(index, cycle + triggers[index].delay, 1'b0);
              if (triggers[index].delay + 2 > force_latency) begin
                force_latency = triggers[index].delay + 2;
              end
            end
          end
        end
      end
      latency = rand_range(rd_lat_min, rd_lat_max);
      if (latency < force_latency) begin
        latency = force_latency;
      end
      if (cycle + latency - 1 > last_due) begin
        last_due = cycle + latency - 1;
      end else begin
        last_due = last_due + 1;
      end
      response.due  = last_due;
      response.data = read_memory(line);
      responses.push_back(response);

      // reports counted from the cycle of the data, the latest is t + 4 (rule C2)
      if (trigger_line.exists(line)) begin
        for (int index = 0; index < triggers.size(); index++) begin
          if (triggers[index].line == line && triggers[index].occurrence == occurrence &&
              triggers[index].after_data) begin
            push_trigger(index, response.due + triggers[index].delay, 1'b1);
          end
        end
      end

      // the same-cycle write is ordered after this read
      if (fired_now) begin
        for (int index = 0; index < triggers.size(); index++) begin
          if (triggers[index].line == line && triggers[index].occurrence == occurrence &&
              triggers[index].delay == 0 && !triggers[index].after_data && !triggers[index].fired) begin
            memory[line] = pattern_line(triggers[index].generation, line);
            triggers[index].fired = 1'b1;
          end
        end
      end

      // arm the next occurrence
      if (trigger_line.exists(line)) begin
        for (int index = 0; index < triggers.size(); index++) begin
          if (triggers[index].line == line && triggers[index].occurrence == occurrence + 1 &&
              triggers[index].delay == 0 && !triggers[index].after_data) begin
            arm_same(index);
          end
        end
      end else if (noise_prob > 0 && chance(noise_prob)) begin
        if (!noise_hits.exists(line)) begin
          noise_hits[line] = 0;
        end
        if (noise_hits[line] < 2) begin
          noise_hits[line]++;
          noise_fired++;
          item.due        = cycle + rand_range(0, 3);
          item.addr       = line;
          item.generation = 0;
          item.changes    = 1'b0;
          item.index      = -1;
          item.deadline   = 1'b0;
          push_report(item);
        end
      end
    end

    // coherent-write reports, one a cycle
    if (reports.size() > 0 && reports[0].due <= cycle) begin
      item = reports.pop_front();
      reports_sent++;
      if (item.deadline && item.due != cycle) begin
        report($sformatf("bench: report of line %h sent %0d cycles after its cycle", item.addr, cycle - item.due));
      end
      if (trace && item.changes) begin
        $display("cycle %0d: coherent write %h", cycle, item.addr);
      end else if (trace) begin
        $display("cycle %0d: coherent-write report %h", cycle, item.addr);
      end
      cwr_reg_valid <= 1'b1;
      cwr_reg_addr  <= item.addr;
      apply_report(item);
    end else if (noise_prob > 0 && chance(noise_prob / 8)) begin
      cwr_reg_valid <= 1'b1;
      cwr_reg_addr  <= {next_random()} & 40'hFF_FFFF_FFFF;
    end else begin
      cwr_reg_valid <= 1'b0;
      cwr_reg_addr  <= 40'd0;
    end

    // credits
    if (since_release == grant_delay) begin
      rd_owed = RD_CREDITS;
    end
    if (rd_owed > 0 && gate_open() && !chance(rd_credit_hold)) begin
      srd_credit <= 1'b1;
      rd_owed--;
      rd_avail++;
      rd_granted++;
    end else begin
      srd_credit <= 1'b0;
    end

    // A read credit never overtakes the data of the read it frees, so every
    // credit beyond the first 32 needs a response on the pins by this cycle.
    if (rd_granted > RD_CREDITS + rd_freed) begin
      report($sformatf("bench: read credit %0d returned before its data (%0d responses)", rd_granted, rd_freed));
    end
    if (reads_out > RD_CREDITS) begin
      report($sformatf("%0d reads outstanding, the slice grants %0d", reads_out, RD_CREDITS));
    end
  endtask

  // One transfer on the measured port
  task automatic measure_step();
    if (measure_armed) begin
      measure_seen++;
      if (!measure_running && measure_seen >= measure_warmup) begin
        measure_running = 1'b1;
        measure_start   = cycle;
        measure_count   = 0;
      end
    end
    if (measure_running && cycle < measure_start + measure_window) begin
      measure_count++;
    end
  endtask

  function automatic bit gate_open();
    return !gate_armed || gate_reads + rd_avail < gate_budget;
  endfunction

  task automatic write_port();
    write_t         expect_write;
    pending_write_t item;
    logic [511:0]   old_line;
    logic [511:0]   new_line;

    if (swr_valid === 1'b1) begin
      if (wr_avail <= 0) begin
        report($sformatf("write of line %h without a write credit", swr_addr));
      end
      wr_avail--;
      writes_total++;
      last_activity = cycle;
      if (trace) begin
        $display("cycle %0d: write %h be %h", cycle, swr_addr, swr_be);
      end
      if (wr_hold_next > 0) begin
        wr_hold_until = cycle + wr_hold_next;
        wr_hold_next  = 0;
      end
      old_line = read_memory(swr_addr);
      for (int index = 0; index < 64; index++) begin
        new_line[8*index +: 8] = swr_be[index] ? swr_data[8*index +: 8] : old_line[8*index +: 8];
      end
      memory[swr_addr] = new_line;
      item.seq = -1;
      if (expected_writes.size() == 0) begin
        report($sformatf("unexpected write of line %h be %h", swr_addr, swr_be));
      end else begin
        expect_write = expected_writes.pop_front();
        item.seq = expect_write.seq;
        if (swr_addr !== expect_write.addr) begin
          report($sformatf("write of line %h, expected line %h (descriptor %0d)", swr_addr, expect_write.addr,
                           expect_write.seq));
        end else if (swr_be !== expect_write.be) begin
          report($sformatf("write of line %h with byte enables %h, expected %h (descriptor %0d)", swr_addr, swr_be,
                           expect_write.be, expect_write.seq));
        end
        writes_seen[item.seq] = writes_seen[item.seq] + 1;
      end
      item.due = cycle + rand_range(wr_delay_min, wr_delay_max);
      pending_writes.push_back(item);
      if (!measure_reads) begin
        measure_step();
      end
    end

    // recovery after a credit stall
    if (wr_hold_until > 0 && cycle == wr_hold_until) begin
      stall_end    = cycle;
      stall_writes = 0;
    end
    if (stall_end > 0 && swr_valid === 1'b1 && cycle > stall_end && cycle <= stall_end + 64) begin
      stall_writes++;
    end
    if (stall_end > 0 && cycle == stall_end + 64) begin
      $display("cycle %0d: %0d lines written in the 64 cycles after a write-credit stall", cycle, stall_writes);
      stall_end = 0;
    end

    // credits in write order
    if (since_release == grant_delay) begin
      wr_owed     = SWR_CREDITS;
      wr_armed    = 1'b1;
    end
    if (cycle < wr_hold_until || chance(wr_credit_hold)) begin
      swr_credit <= 1'b0;
    end else if (pending_writes.size() > 0 && pending_writes[0].due <= cycle) begin
      item = pending_writes.pop_front();
      if (item.seq >= 0) begin
        writes_ordered[item.seq] = writes_ordered[item.seq] + 1;
      end
      swr_credit <= 1'b1;
      wr_avail++;
    end else if (wr_owed > 0) begin
      swr_credit <= 1'b1;
      wr_owed--;
      wr_avail++;
      wr_granted++;
    end else begin
      swr_credit <= 1'b0;
    end

    // exactly SWR_CREDITS write buffers
    if (wr_granted > SWR_CREDITS || pending_writes.size() > SWR_CREDITS) begin
      report($sformatf("bench: %0d write credits granted, %0d writes outstanding", wr_granted,
                       pending_writes.size()));
    end
    if (wr_armed && wr_avail + wr_owed + pending_writes.size() != SWR_CREDITS) begin
      report($sformatf("bench: write credits not conserved: %0d held, %0d owed, %0d outstanding", wr_avail,
                       wr_owed, pending_writes.size()));
    end
  endtask

  task automatic walker();
    logic [35:0] vpn;

    // request channel
    if (ptw_req_stall) begin
      if (ptw_req_valid !== 1'b1 || ptw_req_vpn !== ptw_stall_vpn || ptw_req_write !== ptw_stall_write) begin
        report("walk request changed before it was accepted");
      end
    end
    ptw_req_stall = 1'b0;
    if (ptw_req_valid === 1'b1 && ptw_req_ready === 1'b1) begin
      vpn = ptw_req_vpn;
      if (walk_busy) begin
        report($sformatf("second walk (page %h) while one is outstanding", vpn));
      end
      if (!allowed_vpn.exists(vpn)) begin
        report($sformatf("walk of page %h that no descriptor uses", vpn));
      end
      if (ptw_req_write === 1'b1 && !allowed_wvpn.exists(vpn)) begin
        report($sformatf("walk for writing of page %h that no descriptor writes", vpn));
      end
      if (!walk_count.exists(vpn)) begin
        walk_count[vpn] = 0;
      end
      walk_count[vpn]++;
      last_activity = cycle;
      if (trace) begin
        $display("cycle %0d: walk %h write %b", cycle, vpn, ptw_req_write);
      end
      walk_busy    = 1'b1;
      walk_pending = 1'b1;
      walk_vpn     = vpn;
      walk_due     = cycle + rand_range(ptw_lat_min, ptw_lat_max);
      if (walk_delay.exists(vpn) && walk_delay[vpn] > 0) begin
        walk_due = cycle + walk_delay[vpn];
      end
    end else if (ptw_req_valid === 1'b1) begin
      ptw_req_stall   = 1'b1;
      ptw_stall_vpn   = ptw_req_vpn;
      ptw_stall_write = ptw_req_write;
    end
    ptw_req_ready <= chance(ptw_ready_prob);

    // response channel
    if (ptw_rsp_valid === 1'b1 && ptw_rsp_ready === 1'b1) begin
      walk_busy = 1'b0;
      last_walk_done = cycle;
      ptw_rsp_valid    <= 1'b0;
      ptw_rsp_ppn      <= 34'(next_random());
      ptw_rsp_fault    <= next_random() % 2 == 0;
      ptw_rsp_writable <= next_random() % 2 == 0;
    end else if (walk_pending && cycle >= walk_due) begin
      walk_pending = 1'b0;
      ptw_rsp_valid    <= 1'b1;
      ptw_rsp_ppn      <= page_faults(walk_vpn) ? 34'(next_random()) : map_vpn(walk_vpn);
      ptw_rsp_fault    <= page_faults(walk_vpn);
      ptw_rsp_writable <= page_writable(walk_vpn);
    end
  endtask

  task automatic completion_port();
    record_t expect_record;
    int      seq;

    if (cpl_stall) begin
      if (cpl_valid !== 1'b1 || cpl_record !== cpl_stall_record) begin
        report("completion record changed before it was accepted");
      end
    end
    cpl_stall = 1'b0;
    if (cpl_valid === 1'b1) begin
      if (expected_records.size() == 0) begin
        report($sformatf("completion record %h without a descriptor", cpl_record));
      end else if (!cpl_checked) begin
        // records follow the ordering of every write of their descriptor
        seq = expected_records[0].seq;
        if (writes_seen[seq] != writes_expected[seq] || writes_ordered[seq] != writes_expected[seq]) begin
          report($sformatf("record of descriptor %0d posted after %0d of %0d writes, %0d ordered", seq,
                           writes_seen[seq], writes_expected[seq], writes_ordered[seq]));
        end
        cpl_checked = 1'b1;
      end
      if (cpl_ready === 1'b1 && expected_records.size() > 0) begin
        expect_record = expected_records.pop_front();
        if (trace) begin
          $display("cycle %0d: record %h of descriptor %0d", cycle, cpl_record, expect_record.seq);
        end
        records_seen++;
        cpl_checked = 1'b0;
        last_activity = cycle;
        if (cpl_record !== expect_record.record) begin
          report($sformatf("descriptor %0d record %h, expected %h", expect_record.seq, cpl_record,
                           expect_record.record));
        end
      end else if (cpl_ready !== 1'b1) begin
        cpl_stall        = 1'b1;
        cpl_stall_record = cpl_record;
      end
    end
    cpl_ready <= chance(cpl_ready_prob);
  endtask

  always @(posedge clk) begin
    cycle++;
    reset_history = {reset_history[6:0], rst_n === 1'b1};
    if (reset_history[2] == 1'b0) begin
      reset_acted = 1'b1;
    end
    if (rst_n === 1'b1) begin
      since_release++;
    end else begin
      since_release = 0;
    end
    if (cycle > watchdog) begin
      report($sformatf("watchdog: no end after %0d cycles", watchdog));
      finish_run();
    end
    check_quiet();
    check_known();

    // The engine may finish transfers until two cycles after rst_n falls and
    // ignores its inputs until two cycles after it rises, so the port models
    // stay in reset for those cycles.
    if (rst_n !== 1'b1) begin
      reset_models();
    end else if (reset_history[2:0] != 3'b111) begin
      quiet_models();
    end else begin
      register_monitor();
      start_monitor();
      read_port();
      write_port();
      walker();
      completion_port();
      if (measure_running && !measure_done && cycle >= measure_start + measure_window) begin
        measure_done = 1'b1;
        check_figure();
      end
    end
  end

  // Lines per 1,000 cycles against the throughput goal
  // Figure 3 counts the reads of a long CRC32C, which writes nothing, and is
  // kept out of the sign-off figures.
  task automatic check_figure();
    string name;
    int    goal;
    int    figure;
    name = "unaligned_lines_per_kcycle";
    goal = 1000;
    if (measure_figure == 0) begin
      name = "single_lines_per_kcycle";
    end else if (measure_figure == 1) begin
      name = "dual_lines_per_kcycle";
      goal = 500;
    end else if (measure_figure == 3) begin
      name = "crc_lines_per_kcycle";
    end
    figure = (measure_count * 1000 + measure_window / 2) / measure_window;
    if (measure_reads) begin
      $display("cycle %0d: %s %0d over %0d cycles", cycle, name, figure, measure_window);
    end else begin
      $display("FIGURE %s %0d", name, figure);
    end
    if (figure < goal) begin
      report($sformatf("%s %0d below the goal of %0d", name, figure, goal));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Register driver
  // ------------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [63:0] wdata,
                            output logic [63:0] rdata);
    int  waited;
    bit  timed;

    timed = !first_after_reset && addr != REG_DESC_HI && addr != REG_CONTROL;
    first_after_reset = 1'b0;
    reg_req     = 1'b1;
    reg_we      = write;
    reg_addr    = addr;
    reg_wdata   = wdata;
    reg_pending = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (cpl_release_after > 0 && addr == REG_DESC_HI && waited == cpl_release_after && cpl_ready_prob == 0) begin
        blocked_count     = desc_accepted - cpl_stall_base;
        cpl_ready_prob    = 256;
        cpl_release_after = 0;
        $display("cycle %0d: queue full after %0d descriptors, completion port released", cycle, blocked_count);
      end
    end
    rdata = reg_rdata;
    if (timed && (waited < 2 || waited > 4)) begin
      report($sformatf("register %h acknowledged %0d cycles after the request", addr, waited));
    end
    if (write && reg_rdata !== 64'd0) begin
      report($sformatf("register write %h returned data %h", addr, reg_rdata));
    end
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = 16'h0;
    reg_wdata   = next_random();
    @(negedge clk);
    reg_pending = 1'b0;
  endtask

  // ------------------------------------------------------------------------------
  // Descriptor submission
  // ------------------------------------------------------------------------------

  function automatic bit desc_invalid(input logic [127:0] desc);
    logic [2:0]  opcode;
    logic [63:0] length;
    opcode = desc[114:112];
    if (opcode > 3'd5 || desc[119:116] != 4'd0) begin
      return 1'b1;
    end
    if ((opcode == 3'd0 || opcode == 3'd2) && desc[95:80] != 16'd0) begin
      return 1'b1;
    end
    if ((opcode == 3'd4 || opcode == 3'd5) && (desc[1:0] != 2'd0 || desc[97:96] != 2'b11)) begin
      return 1'b1;
    end

    // written range overlapping the read range
    if (opcode == 3'd1 || opcode == 3'd4 || opcode == 3'd5) begin
      length = {32'd0, desc[111:96]} + 64'd1;
      if ({16'd0, desc[47:0]} < {16'd0, desc[95:48]} + length &&
          {16'd0, desc[95:48]} < {16'd0, desc[47:0]} + length) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic allow_stream(input logic [47:0] start, input int length, input bit write);
    logic [47:0] va;
    for (va = {start[47:6], 6'd0}; va < start + length; va = va + 64) begin
      allowed_vpn[va[47:12]] = 1'b1;
      if (write) begin
        allowed_wvpn[va[47:12]] = 1'b1;
      end
      if (!page_faults(va[47:12])) begin
        allowed_read[physical_line(va)] = 1'b1;
      end
    end
  endtask

  task automatic submit(input logic [63:0] head, input logic [63:0] low, input logic [63:0] high,
                        input logic [63:0] record);
    logic [127:0] desc;
    logic [47:0]  addr_a;
    logic [47:0]  addr_b;
    logic [2:0]   opcode;
    int           length;
    int           offset;
    int           count;
    int           last;
    int           head_byte;
    int           tail_byte;
    logic [47:0]  va;
    logic [63:0]  be;
    logic [63:0]  unused;
    write_t       item;
    record_t      expect_record;

    desc   = {high, low};
    addr_a = desc[47:0];
    addr_b = desc[95:48];
    opcode = desc[114:112];
    length = int'(desc[111:96]) + 1;
    offset = int'(addr_a[5:0]);
    count  = int'(head[15:0]);
    last   = (offset + length - 1) / 64;

    if (!desc_invalid(desc)) begin
      case (opcode)
        3'd1:       allow_stream(addr_b, length, 1'b0);
        3'd2:       allow_stream(addr_a, length, 1'b0);
        3'd3:       begin allow_stream(addr_a, length, 1'b0); allow_stream(addr_b, length, 1'b0); end
        3'd4, 3'd5: begin allow_stream(addr_a, length, 1'b1); allow_stream(addr_b, length, 1'b0); end
        default:    ;
      endcase
      if (opcode == 3'd0 || opcode == 3'd1) begin
        allow_stream(addr_a, length, 1'b1);
      end
    end

    // expected writes of the lines before any failing line
    for (int line = 0; line < count; line++) begin
      head_byte = line == 0 ? offset : 0;
      tail_byte = line == last ? (offset + length - 1 - 64 * line) : 63;
      be = '0;
      for (int index = head_byte; index <= tail_byte; index++) begin
        be[index] = 1'b1;
      end
      va = {addr_a[47:6], 6'd0} + 48'(64 * line);
      item.seq  = desc_seq;
      item.addr = physical_line(va);
      item.be   = be;
      expected_writes.push_back(item);
    end
    writes_expected[desc_seq] = count;
    writes_seen[desc_seq]     = 0;
    writes_ordered[desc_seq]  = 0;
    if (head[31:16] == 16'hFFFF) begin
      reads_exact = 1'b0;
    end else begin
      reads_expected += int'(head[31:16]);
    end
    expect_record.seq    = desc_seq;
    expect_record.record = record;
    expected_records.push_back(expect_record);
    if (trace) begin
      $display("cycle %0d: descriptor %0d %h_%h reads %0d writes %0d", cycle, desc_seq, high, low,
               head[31:16], head[15:0]);
    end
    desc_seq++;

    reg_access(1'b1, REG_DESC_LO, low, unused);

    // timed start on an idle engine
    // A second operand's page is looked up after the first, and the
    // start of an unaligned one also depends on its window.
    if (engine_quiet && !desc_invalid(desc) && opcode != 3'd0 && !gate_armed && rd_avail > 0 &&
        (record[10:8] == 3'd0 || record[10:8] == 3'd4)) begin
      start_pending = 1'b1;
      start_seq     = desc_seq - 1;
      start_cycles  = opcode == 3'd2 ? START_CYCLES : START_CYCLES + LOOKUP_CYCLES;
      start_exact   = opcode == 3'd2 || addr_a[5:0] == addr_b[5:0];
    end
    engine_quiet = 1'b0;
    reg_access(1'b1, REG_DESC_HI, high, unused);
    desc_accepted++;
  endtask

  // ------------------------------------------------------------------------------
  // Case interpreter
  // ------------------------------------------------------------------------------

  task automatic wait_idle();
    logic [63:0] status;
    bit          idle;
    last_activity = cycle;
    while (expected_records.size() > 0 || pending_writes.size() > 0 || responses.size() > 0 || walk_busy) begin
      @(negedge clk);
      if (cycle > last_activity + HANG_CYCLES) begin
        report($sformatf("hang: no transfer for %0d cycles, %0d records and %0d writes missing", HANG_CYCLES,
                         expected_records.size(), expected_writes.size()));
        finish_run();
      end
    end
    repeat (4) @(negedge clk);
    idle = 1'b0;
    for (int poll = 0; poll < 4 && !idle; poll++) begin
      reg_access(1'b0, REG_STATUS, 64'd0, status);
      idle = status[16] && status[7:0] == 8'd0 && status[14:8] == 7'd0 && !status[17];
    end
    if (!idle) begin
      report($sformatf("engine not idle after its last record: status %h", status));
    end
    engine_quiet = idle;
    if (wr_granted != SWR_CREDITS || wr_avail != SWR_CREDITS) begin
      report($sformatf("bench: %0d write credits granted since reset, %0d held at idle", wr_granted, wr_avail));
    end
    if (expected_writes.size() > 0) begin
      report($sformatf("%0d expected writes missing", expected_writes.size()));
      expected_writes.delete();
    end
    if (reads_exact && noise_fired == 0 && reads_seen != reads_expected) begin
      report($sformatf("%0d line reads, expected %0d", reads_seen, reads_expected));
    end
    if (measure_armed && !measure_done) begin
      report("workload ended before the measurement window closed");
    end
    measure_armed   = 1'b0;
    measure_running = 1'b0;
    measure_done    = 1'b0;
    measure_reads   = 1'b0;
    reads_seen      = 0;
    reads_expected  = 0;
    reads_exact     = 1'b1;
    noise_fired     = 0;
  endtask

  task automatic apply_reset(input logic [63:0] head);
    int     hold;
    longint limit;
    hold = int'(head[23:8]);
    if (head[0]) begin
      limit = cycle + 4000;
      while (!(reads_out >= 20 && pending_writes.size() >= 4 && walk_busy)) begin
        @(negedge clk);
        if (cycle > limit) begin
          report($sformatf("reset condition not reached: %0d reads, %0d writes, walk %0d", reads_out,
                           pending_writes.size(), walk_busy));
          break;
        end
      end
      $display("cycle %0d: reset with %0d reads, %0d writes and %0d walk outstanding", cycle, reads_out,
               pending_writes.size(), walk_busy);
    end
    $display("cycle %0d: reset for %0d cycles with ptw_req_valid %b, ptw_rsp_ready %b, cpl_valid %b", cycle, hold,
             ptw_req_valid, ptw_rsp_ready, cpl_valid);
    rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    first_after_reset = head[24];
    if (!head[24]) begin
      @(negedge clk);
    end
  endtask

  task automatic check_line(input logic [63:0] head, input logic [63:0] digest_new, input logic [63:0] digest_old);
    logic [39:0]  line;
    logic [511:0] data;
    logic [63:0]  digest;
    line = head[39:0];
    data = read_memory(line);
    digest = line_digest(data);
    expected_line[line] = 1'b1;
    if (digest != digest_new && !(head[48] && digest == digest_old)) begin
      report($sformatf("line %h holds %h (digest %h, expected %h)", line, data, digest, digest_new));
    end
  endtask

  task automatic check_count(input string what, input logic [63:0] value, input logic [63:0] head);
    if (value < head[47:40] || value > head[55:48]) begin
      report($sformatf("%s %0d times, expected %0d to %0d", what, value, head[47:40], head[55:48]));
    end
  endtask

  task automatic final_checks();
    logic [39:0] line;
    for (int index = 0; index < triggers.size(); index++) begin
      if (!triggers[index].fired) begin
        report($sformatf("coherent write %0d to line %h never fired", triggers[index].occurrence,
                         triggers[index].line));
      end
    end
    if (memory.first(line)) begin
      do begin
        if (!expected_line.exists(line)) begin
          report($sformatf("line %h written but not expected to change", line));
        end
      end while (memory.next(line));
    end
  endtask

  // The engine must have used exactly its budget, and have held no credit
  // and seen no walk response for the last quiet cycles.
  task automatic open_gate(input int quiet);
    if (!gate_armed) begin
      report("read gate opened without a budget");
    end else if (gate_reads != gate_budget || rd_avail != 0) begin
      report($sformatf("read gate: %0d of %0d reads made, %0d credits held", gate_reads, gate_budget, rd_avail));
    end else if (cycle - gate_dry_since < quiet || walk_busy || cycle - last_walk_done < quiet) begin
      report($sformatf("read gate: dry for %0d cycles, last walk response %0d cycles ago, %0d required",
                       cycle - gate_dry_since, cycle - last_walk_done, quiet));
    end else begin
      $display("cycle %0d: read gate opened after %0d reads, dry for %0d cycles", cycle, gate_reads,
               cycle - gate_dry_since);
    end
    gate_armed = 1'b0;
  endtask

  task automatic check_order(input logic [39:0] earlier, input logic [39:0] later);
    if (!first_read.exists(earlier) || !first_read.exists(later)) begin
      report($sformatf("read order: line %h read %0d times, line %h read %0d times", earlier,
                       read_count.exists(earlier) ? read_count[earlier] : 0, later,
                       read_count.exists(later) ? read_count[later] : 0));
    end else if (first_read[earlier] >= first_read[later]) begin
      report($sformatf("line %h read at cycle %0d, after line %h at cycle %0d", earlier, first_read[earlier],
                       later, first_read[later]));
    end else begin
      $display("cycle %0d: line %h read at cycle %0d, line %h at cycle %0d", cycle, earlier, first_read[earlier],
               later, first_read[later]);
    end
  endtask

  task automatic run_case();
    int          index;
    logic [63:0] head;
    logic [7:0]  kind;
    logic [63:0] value;
    trigger_t    trigger;
    report_t     item;
    longint      limit;

    index = 0;
    forever begin
      head = case_words[index];
      if ($isunknown(head) || head[63:56] == 8'hEE) begin
        report($sformatf("case file ends without END at word %0d", index));
        return;
      end
      kind = head[63:56];
      case (kind)
        ITEM_CFG: begin
          value = {16'd0, head[47:0]};
          case (int'(head[55:48]))
            1:  rd_lat_min     = int'(value);
            2:  rd_lat_max     = int'(value);
            3:  wr_delay_min   = int'(value);
            4:  wr_delay_max   = int'(value);
            5:  rd_credit_hold = int'(value);
            6:  wr_credit_hold = int'(value);
            7:  ptw_lat_min    = int'(value);
            8:  ptw_lat_max    = int'(value);
            9:  ptw_ready_prob = int'(value);
            10: cpl_ready_prob = int'(value);
            11: noise_prob     = int'(value);
            12: if (!$value$plusargs("watchdog=%d", watchdog)) watchdog = longint'(value);
            13: mem_seed       = value;
            14: map_key        = value;
            15: grant_delay    = int'(value);
            default: report($sformatf("unknown setting %0d", head[55:48]));
          endcase
          index += 1;
        end
        ITEM_PAGE: begin
          page_attr[head[35:0]] = head[49:48];
          index += 1;
        end
        ITEM_DESC: begin
          submit(head, case_words[index+1], case_words[index+2], case_words[index+3]);
          index += 4;
        end
        ITEM_REGW: begin
          reg_access(1'b1, head[15:0], case_words[index+1], value);
          index += 2;
        end
        ITEM_REGR: begin
          reg_access(1'b0, head[15:0], 64'd0, value);
          if ((value & case_words[index+2]) !== (case_words[index+1] & case_words[index+2])) begin
            report($sformatf("register %h read %h, expected %h under mask %h", head[15:0], value,
                             case_words[index+1], case_words[index+2]));
          end
          index += 3;
        end
        ITEM_WAIT_IDLE: begin
          wait_idle();
          index += 1;
        end
        ITEM_WAIT: begin
          repeat (int'(head[31:0])) @(negedge clk);
          index += 1;
        end
        ITEM_CWR: begin
          item.due        = cycle + longint'(head[55:40]);
          item.addr       = head[39:0];
          item.generation = case_words[index+1];
          item.changes    = 1'b1;
          item.index      = -1;
          item.deadline   = 1'b0;
          push_report(item);
          index += 2;
        end
        ITEM_TRIG, ITEM_TRIG_LATE: begin
          trigger.line       = head[39:0];
          trigger.occurrence = int'(head[47:40]);
          trigger.delay      = int'(head[55:48]);
          trigger.generation = case_words[index+1];
          trigger.fired      = 1'b0;
          trigger.after_data = kind == ITEM_TRIG_LATE;
          triggers.push_back(trigger);
          trigger_line[trigger.line] = 1'b1;
          if (trigger.delay == 0 && !trigger.after_data && trigger.occurrence == 1 &&
              !read_count.exists(trigger.line)) begin
            arm_same(triggers.size() - 1);
          end
          index += 2;
        end
        ITEM_READS: begin
          value = read_count.exists(head[39:0]) ? 64'(read_count[head[39:0]]) : 64'd0;
          check_count($sformatf("line %h read", head[39:0]), value, head);
          index += 1;
        end
        ITEM_EXPECT: begin
          check_line(head, case_words[index+1], case_words[index+2]);
          index += 3;
        end
        ITEM_WALKS: begin
          value = walk_count.exists(head[35:0]) ? 64'(walk_count[head[35:0]]) : 64'd0;
          check_count($sformatf("page %h walked", head[35:0]), value, head);
          index += 1;
        end
        ITEM_RESET: begin
          apply_reset(head);
          index += 1;
        end
        ITEM_MEASURE: begin
          measure_armed   = 1'b1;
          measure_running = 1'b0;
          measure_done    = 1'b0;
          measure_figure  = int'(head[7:0]);
          measure_warmup  = int'(head[31:8]);
          measure_window  = head[47:32] == 16'd0 ? WINDOW : int'(head[47:32]);
          measure_reads   = measure_figure == 3;
          measure_seen    = 0;
          index += 1;
        end
        ITEM_READ_GATE: begin
          if (head[16]) begin
            gate_armed     = 1'b1;
            gate_budget    = int'(head[15:0]);
            gate_reads     = 0;
            gate_dry_since = -1;
          end else begin
            open_gate(int'(head[47:32]));
          end
          index += 1;
        end
        ITEM_READ_ORDER: begin
          check_order(head[39:0], case_words[index+1][39:0]);
          index += 2;
        end
        ITEM_WAIT_WALK: begin
          limit = cycle + 2000;
          while (!walk_busy && cycle < limit) begin
            @(negedge clk);
          end
          if (!walk_busy) begin
            report("no walk outstanding");
          end
          index += 1;
        end
        ITEM_WALK_DELAY: begin
          walk_delay[head[35:0]] = int'(head[55:40]);
          index += 1;
        end
        ITEM_WRITE_HOLD: begin
          if (head[32]) begin
            wr_hold_next = int'(head[31:0]);
          end else begin
            wr_hold_until = cycle + longint'(head[31:0]);
          end
          index += 1;
        end
        ITEM_CPL: begin
          cpl_ready_prob    = int'(head[15:0]);
          cpl_release_after = int'(head[47:24]);
          cpl_stall_base    = desc_accepted;
          blocked_count     = -1;
          index += 1;
        end
        ITEM_BLOCKED: begin
          if (blocked_count < int'(head[15:0]) || blocked_count > int'(head[31:16])) begin
            report($sformatf("queue took %0d descriptors behind the stalled port, expected %0d to %0d",
                             blocked_count, head[15:0], head[31:16]));
          end
          index += 1;
        end
        ITEM_PHASE: begin
          $display("cycle %0d: phase %h", cycle, head[31:0]);
          index += 1;
        end
        ITEM_END: begin
          final_checks();
          $display("%0d descriptors, %0d records, %0d writes, %0d coherent-write reports, %0d cycles", desc_seq,
                   records_seen, writes_total, reports_sent, cycle);
          $display("%0d descriptor starts timed on an idle engine", starts_timed);
          return;
        end
        default: begin
          report($sformatf("unknown case item %h at word %0d", kind, index));
          return;
        end
      endcase
    end
  endtask

  // ------------------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------------------

  initial begin
    string path;
    string folder;
    logic [63:0] unused;

    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    reg_pending   = 1'b0;
    srd_credit    = 1'b0;
    srd_rsp_valid = 1'b0;
    srd_rsp_data  = '0;
    swr_credit    = 1'b0;
    cwr_reg_valid = 1'b0;
    cwr_reg_addr  = '0;
    ptw_req_ready = 1'b0;
    ptw_rsp_valid = 1'b0;
    ptw_rsp_ppn   = '0;
    ptw_rsp_writable = 1'b0;
    ptw_rsp_fault = 1'b0;
    cpl_ready     = 1'b0;
    cycle         = 0;
    errors        = 0;
    reset_history = '1;
    reset_acted   = 1'b0;
    since_release = 0;
    desc_seq      = 0;
    desc_accepted = 0;
    reads_exact   = 1'b1;
    wr_hold_until = 0;
    wr_hold_next  = 0;
    stall_end     = 0;
    stall_writes  = 0;
    blocked_count = -1;
    ptw_req_stall = 1'b0;
    cpl_stall     = 1'b0;
    cpl_checked   = 1'b0;
    cpl_release_after = 0;
    cpl_stall_base    = 0;
    first_after_reset = 1'b0;
    engine_quiet    = 1'b0;
    start_pending   = 1'b0;
    start_armed     = 1'b0;
    start_exact     = 1'b0;
    start_cycles    = 0;
    start_seq       = 0;
    start_ack       = 0;
    starts_timed    = 0;
    measure_armed   = 1'b0;
    measure_running = 1'b0;
    measure_done    = 1'b0;
    measure_reads   = 1'b0;
    measure_window  = WINDOW;
    measure_seen    = 0;
    measure_count   = 0;
    measure_start   = 0;
    gate_armed      = 1'b0;
    gate_budget     = 0;
    gate_reads      = 0;
    gate_dry_since  = -1;
    last_walk_done  = 0;
    reads_seen      = 0;
    reads_expected  = 0;
    records_seen    = 0;
    writes_total    = 0;
    reports_sent    = 0;
    noise_fired     = 0;
    walk_busy       = 1'b0;
    walk_pending    = 1'b0;
    walk_due        = 0;
    walk_vpn        = '0;
    rd_avail        = 0;
    rd_owed         = 0;
    rd_granted      = 0;
    rd_freed        = 0;
    wr_avail        = 0;
    wr_owed         = 0;
    wr_granted      = 0;
    wr_armed        = 1'b0;
    reads_out       = 0;
    last_activity   = 0;
    last_due        = 0;
    mem_seed        = '0;
    map_key         = '0;
    for (int slot = 0; slot < SAME_SLOTS; slot++) begin
      same_valid[slot] = 1'b0;
      same_addr[slot]  = '0;
      same_index[slot] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ops";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = mix64(64'(seed) + 64'h1234_5678);
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    if (test_name == "random") begin
      path = $sformatf("%s/random_%0d.hex", folder, seed);
    end else begin
      path = $sformatf("%s/%s.hex", folder, test_name);
    end
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = {8'hEE, 56'd0};
    end
    $readmemh(path, case_words);
    if ($isunknown(case_words[0]) || case_words[0][63:56] == 8'hEE) begin
      report($sformatf("no case file %s", path));
      finish_run();
    end
    $display("test %s seed %0d period %0.3f ns case %s", test_name, seed, period_ns, path);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run_case();
    finish_run();
  end

endmodule
