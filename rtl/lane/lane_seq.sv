// ------------------------------------------------------------------------------
// lane_seq.sv : command table, release queue and read sequencing
// ------------------------------------------------------------------------------

module lane_seq (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Line commands
  input  logic        lcmd_valid,
  input  logic [3:0]  lcmd_slot,
  input  logic [2:0]  lcmd_op,
  input  logic [5:0]  lcmd_head,
  input  logic [5:0]  lcmd_tail,
  input  logic [4:0]  lcmd_src_rot,
  input  logic [4:0]  lcmd_ref_rot,
  input  logic [31:0] lcmd_pattern,

  // Releases
  input  logic        lrel_valid,
  input  logic [3:0]  lrel_slot,
  input  logic        lrel_discard,

  // Staging writes, which always win the SRAM port
  output logic [15:0] slot_two_source,
  input  logic        src_write,
  input  logic        ref_write,
  input  logic [5:0]  write_addr,

  // Staging SRAM control
  output logic        src_enable,
  output logic        src_we,
  output logic [5:0]  src_addr,
  output logic        ref_enable,
  output logic        ref_we,
  output logic [5:0]  ref_addr,

  // Reads as issued
  output logic        src_read_valid,
  output logic        src_read_produce,
  output logic [4:0]  src_read_rot,
  output logic        ref_read_valid,
  output logic        ref_read_produce,
  output logic        ref_read_primary,
  output logic        ref_read_invert,
  output logic [4:0]  ref_read_rot,

  // Half events at the operation stage
  output logic        event_valid,
  output logic [3:0]  event_slot,
  output logic [2:0]  event_op,
  output logic        event_half,
  output logic        event_last,
  output logic        event_discard,
  output logic [5:0]  event_head,
  output logic [5:0]  event_tail,
  output logic [31:0] event_pattern,
  output logic [31:0] event_mask,
  output logic        event_fill,
  output logic        event_copy,
  output logic        event_subtract
);

  // ============================================================================
  // Encodings
  // ============================================================================

  localparam logic [2:0] OP_FILL      = 3'd0;
  localparam logic [2:0] OP_COPY      = 3'd1;
  localparam logic [2:0] OP_CRC       = 3'd2;
  localparam logic [2:0] OP_COMPARE   = 3'd3;
  localparam logic [2:0] OP_DELTA_ENC = 3'd4;
  localparam logic [2:0] OP_DELTA_DEC = 3'd5;

  // Table entry: param holds the pattern for FILL, else {start, ref_rot, src_rot}
  typedef struct packed {
    logic [2:0]  op;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [31:0] param;
  } entry_t;

  // Line in the sequencing window
  typedef struct packed {
    logic [3:0]  slot;
    logic        discard;
    logic [2:0]  op;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [31:0] param;
    logic        uses_src;
    logic        uses_ref;
    logic        ref_primary;
    logic        prefetch;
    logic        first_read;
  } line_t;

  typedef struct packed {
    logic [3:0]  slot;
    logic [2:0]  op;
    logic        half;
    logic        last;
    logic        discard;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [31:0] pattern;
  } event_t;

  function automatic logic two_source(input logic [2:0] op);
    return (op == OP_COMPARE) || (op == OP_DELTA_ENC) || (op == OP_DELTA_DEC);
  endfunction

  function automatic logic one_source(input logic [2:0] op);
    return (op == OP_COPY) || (op == OP_CRC);
  endfunction

  // ============================================================================
  // Command table
  // ============================================================================

  logic        command_valid;
  logic [3:0]  command_slot;
  logic [2:0]  command_op;
  logic [5:0]  command_head;
  logic [5:0]  command_tail;
  logic [4:0]  command_src_rot;
  logic [4:0]  command_ref_rot;
  logic [31:0] command_pattern;
  logic [6:0]  crc_offset;
  entry_t      command_entry;
  entry_t      table_entry [16];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= lcmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_slot    <= lcmd_slot;
    command_op      <= lcmd_op;
    command_head    <= lcmd_head;
    command_tail    <= lcmd_tail;
    command_src_rot <= lcmd_src_rot;
    command_ref_rot <= lcmd_ref_rot;
    command_pattern <= lcmd_pattern;
  end

  // CRC lines are right-aligned
  // The zero-state CRC ignores leading zero bytes but not trailing ones, so the
  // window is moved by 63 - tail bytes and the mask keeps the last n bytes. The
  // move may reach up to two words before word 0, which the start field counts.
  assign crc_offset = 7'(command_src_rot) + 7'(command_tail) + 7'd1;

  always_comb begin
    command_entry.op   = command_op;
    command_entry.head = command_head;
    command_entry.tail = command_tail;
    if (command_op == OP_FILL) begin
      command_entry.param = command_pattern;
    end else if (command_op == OP_CRC) begin
      command_entry.head  = 6'd63 - command_tail + command_head;
      command_entry.tail  = 6'd63;
      command_entry.param = {20'd0, crc_offset[6:5], command_ref_rot, crc_offset[4:0]};
    end else begin
      command_entry.param = {20'd0, 2'd2, command_ref_rot, command_src_rot};
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic   slot_clk;
    entry_t stored;

    nce_clock_gate u_gate (
      .clk       (clk),
      .enable    (command_valid && command_slot == 4'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= command_entry;
    end

    assign table_entry[s] = stored;

    assign slot_two_source[s] = two_source(stored.op);
  end

  // ============================================================================
  // Release queue
  // ============================================================================

  logic       release_valid;
  logic [3:0] release_slot;
  logic       release_discard;
  logic [4:0] queue_entry [16];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic       queue_ready;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= lrel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_slot    <= lrel_slot;
    release_discard <= lrel_discard;
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      queue_entry[queue_tail] <= {release_slot, release_discard};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 4'(queue_pop);
      queue_tail  <= queue_tail + 4'(release_valid);
      queue_count <= queue_count + 5'(release_valid) - 5'(queue_pop);
    end
  end

  assign queue_ready = queue_count != '0;

  // ============================================================================
  // Window of two lines
  // ============================================================================

  line_t  fetched;
  entry_t fetched_entry;
  line_t  current;
  line_t  upcoming;
  logic   current_valid;
  logic   upcoming_valid;

  // Queue head joined with its command
  always_comb begin
    fetched.slot        = queue_entry[queue_head][4:1];
    fetched.discard     = queue_entry[queue_head][0];
    fetched_entry       = table_entry[fetched.slot];
    fetched.op          = fetched_entry.op;
    fetched.head        = fetched_entry.head;
    fetched.tail        = fetched_entry.tail;
    fetched.param       = fetched_entry.param;
    fetched.uses_src    = ~fetched.discard & (two_source(fetched.op) | (one_source(fetched.op) & ~fetched.slot[0]));
    fetched.uses_ref    = ~fetched.discard & (two_source(fetched.op) | (one_source(fetched.op) & fetched.slot[0]));
    fetched.ref_primary = one_source(fetched.op);
    fetched.prefetch    = fetched_entry.param[11:10] == 2'd2;
    fetched.first_read  = fetched_entry.param[11:10] != 2'd0;
  end

  // ============================================================================
  // Read sequencing
  // ============================================================================

  // Reads run in word order on each SRAM. The read that completes a half issues
  // only after every read of the previous half, so that halves reach the
  // alignment registers in line order and none is overwritten before use. The
  // first word of the upcoming line is read early once its SRAM is free.

  logic       half;
  logic [1:0] done;
  logic [1:0] fetched_current;
  logic [1:0] fetched_upcoming;
  logic [1:0] write_busy;
  logic [1:0] current_uses;
  logic [1:0] upcoming_uses;
  logic       half_reads;
  logic [1:0] want_current;
  logic [1:0] want_produce;
  logic [1:0] want_upcoming;
  logic [1:0] channel_clear;
  logic [1:0] grant;
  logic [1:0] half_ready;
  logic [1:0] produce_word;
  logic [5:0] read_addr [2];
  logic       advance;
  logic       last;
  logic       pop;
  logic       take_current;
  logic       current_from_upcoming;
  logic       current_from_queue;
  logic       upcoming_free;
  logic       upcoming_from_queue;

  assign write_busy    = {ref_write, src_write};
  assign current_uses  = {current.uses_ref, current.uses_src};
  assign upcoming_uses = {upcoming.uses_ref, upcoming.uses_src};
  assign half_reads    = half | current.first_read;
  assign produce_word  = current.param[11:10] + 2'(half) - 2'd1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      want_current[c]  = current_valid & current_uses[c] & current.prefetch & ~fetched_current[c];
      want_produce[c]  = current_valid & current_uses[c] & half_reads & ~done[c] & ~want_current[c];
      channel_clear[c] = ~current_valid | ~current_uses[c] | (half & done[c]);
      want_upcoming[c] = upcoming_valid & upcoming_uses[c] & upcoming.prefetch & ~fetched_upcoming[c]
                       & channel_clear[c];
      grant[c]         = (want_current[c] | want_produce[c] | want_upcoming[c]) & ~write_busy[c];
      half_ready[c]    = ~current_uses[c] | ~half_reads | done[c] | (grant[c] & want_produce[c]);

      if (want_upcoming[c]) begin
        read_addr[c] = {upcoming.slot, 2'd0};
      end else if (want_current[c]) begin
        read_addr[c] = {current.slot, 2'd0};
      end else begin
        read_addr[c] = {current.slot, produce_word};
      end
    end
  end

  assign advance = current_valid & (&half_ready);
  assign last    = half | current.discard;
  assign pop     = advance & last;

  // Window movement
  assign take_current          = ~current_valid | pop;
  assign current_from_upcoming = take_current & upcoming_valid;
  assign current_from_queue    = take_current & ~upcoming_valid & queue_ready;
  assign upcoming_free         = ~upcoming_valid | current_from_upcoming;
  assign upcoming_from_queue   = upcoming_free & queue_ready & ~current_from_queue;
  assign queue_pop             = current_from_queue | upcoming_from_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid    <= 1'b0;
      upcoming_valid   <= 1'b0;
      half             <= 1'b0;
      done             <= '0;
      fetched_current  <= '0;
      fetched_upcoming <= '0;
    end else begin
      if (take_current) begin
        current_valid <= upcoming_valid | queue_ready;
      end
      upcoming_valid <= (upcoming_valid & ~current_from_upcoming) | upcoming_from_queue;

      if (advance) begin
        half <= ~last;
        done <= '0;
      end else begin
        done <= done | (grant & want_produce);
      end

      if (take_current) begin
        fetched_current <= current_from_upcoming ? (fetched_upcoming | (grant & want_upcoming)) : '0;
      end else begin
        fetched_current <= fetched_current | (grant & want_current);
      end

      if (upcoming_free) begin
        fetched_upcoming <= '0;
      end else begin
        fetched_upcoming <= fetched_upcoming | (grant & want_upcoming);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_from_upcoming | current_from_queue) begin
      current <= current_from_upcoming ? upcoming : fetched;
    end
    if (upcoming_from_queue) begin
      upcoming <= fetched;
    end
  end

  // ============================================================================
  // SRAM ports
  // ============================================================================

  assign src_enable = src_write | grant[0];
  assign src_we     = src_write;
  assign src_addr   = src_write ? write_addr : read_addr[0];
  assign ref_enable = ref_write | grant[1];
  assign ref_we     = ref_write;
  assign ref_addr   = ref_write ? write_addr : read_addr[1];

  assign src_read_valid   = grant[0];
  assign src_read_produce = want_produce[0];
  assign src_read_rot     = current.param[4:0];
  assign ref_read_valid   = grant[1];
  assign ref_read_produce = want_produce[1];
  assign ref_read_primary = current.ref_primary;
  assign ref_read_invert  = current.op == OP_DELTA_ENC;
  assign ref_read_rot     = current.ref_primary ? current.param[4:0] : current.param[9:5];

  // ============================================================================
  // Event pipeline, matched to read, SRAM and alignment
  // ============================================================================

  event_t     issued;
  event_t     stage [3];
  logic [2:0] stage_valid;
  logic [31:0] mask;

  always_comb begin
    issued.slot    = current.slot;
    issued.op      = current.op;
    issued.half    = half;
    issued.last    = last;
    issued.discard = current.discard;
    issued.head    = current.head;
    issued.tail    = current.tail;
    issued.pattern = current.param;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], advance};
    end
  end

  lane_mask u_mask (
    .head (stage[1].head),
    .tail (stage[1].tail),
    .half (stage[1].half),
    .mask (mask)
  );

  always_ff @(posedge clk) begin
    stage[0]   <= issued;
    stage[1]   <= stage[0];
    stage[2]   <= stage[1];
    event_mask <= mask;
  end

  // Data selects decoded ahead of the operation stage
  always_ff @(posedge clk) begin
    event_fill     <= stage[1].op == OP_FILL;
    event_copy     <= stage[1].op == OP_COPY;
    event_subtract <= stage[1].op == OP_DELTA_ENC;
  end

  assign event_valid   = stage_valid[2];
  assign event_slot    = stage[2].slot;
  assign event_op      = stage[2].op;
  assign event_half    = stage[2].half;
  assign event_last    = stage[2].last;
  assign event_discard = stage[2].discard;
  assign event_head    = stage[2].head;
  assign event_tail    = stage[2].tail;
  assign event_pattern = stage[2].pattern;

endmodule
