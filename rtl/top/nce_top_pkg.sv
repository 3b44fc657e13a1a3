// ------------------------------------------------------------------------------
// nce_top_pkg.sv : shared types and constants of the engine top
// ------------------------------------------------------------------------------

package nce_top_pkg;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam int SWR_CREDITS  = 16;
  localparam int LOUT_CREDITS = 4;
  localparam int ENTRIES      = 32;

  localparam logic [2:0] OP_FILL      = 3'd0;
  localparam logic [2:0] OP_COPY      = 3'd1;
  localparam logic [2:0] OP_CRC       = 3'd2;
  localparam logic [2:0] OP_COMPARE   = 3'd3;
  localparam logic [2:0] OP_DELTA_ENC = 3'd4;
  localparam logic [2:0] OP_DELTA_DEC = 3'd5;

  localparam logic [2:0] ST_OK           = 3'd0;
  localparam logic [2:0] ST_INVALID      = 3'd1;
  localparam logic [2:0] ST_XLAT_FAULT   = 3'd2;
  localparam logic [2:0] ST_WRITE_FAULT  = 3'd3;
  localparam logic [2:0] ST_REPLAY_LIMIT = 3'd4;

  // ----------------------------------------------------------------------------
  // Route of one slice line to the leading lines j (high) and j-1 (low)
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic       opnd;
    logic       hpar;
    logic       rot;
    logic       hi_valid;
    logic       lo_valid;
    logic [1:0] hi_lane;
    logic [3:0] hi_slot;
    logic [3:0] lo_slot;
    logic [1:0] half_valid;
  } route_t;

  // Halves that a response of this route sends to each lane bus. The half
  // that starts a window goes to line j as word 0 and to line j-1 as word 2,
  // the other half to line j or line j-1 as word 1.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0][1:0] route_load(input route_t route);
  /* verilator lint_on UNUSEDSIGNAL */
    logic       lead_valid;
    logic       other_valid;
    logic [1:0] hi_count;
    logic [1:0] lo_count;
    lead_valid  = route.hpar ? route.half_valid[1] : route.half_valid[0];
    other_valid = route.hpar ? route.half_valid[0] : route.half_valid[1];
    hi_count    = {1'b0, route.hi_valid & lead_valid} + {1'b0, route.hi_valid & ~route.hpar & other_valid};
    lo_count    = {1'b0, route.lo_valid & route.hpar & other_valid} + {1'b0, route.lo_valid & route.rot & lead_valid};
    route_load  = '0;
    route_load[route.hi_lane]        = hi_count;
    route_load[route.hi_lane - 2'd1] = lo_count;
    return route_load;
  endfunction

  // ----------------------------------------------------------------------------
  // Issued line, from the sequencer to the line release
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] number;
    logic       marker;
    logic [2:0] status;
    logic       write;
    logic       reads;
    logic       first;
    logic       last;
    logic       new_run;
    logic [1:0] lane;
  } line_t;

  // ----------------------------------------------------------------------------
  // Released line, to the write collector and the completion unit
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic       line;
    logic       write;
    logic       discard;
    logic       first;
    logic       last;
    logic       new_run;
    logic [1:0] lane;
    logic [2:0] status;
  } token_t;

  // ----------------------------------------------------------------------------
  // Descriptor facts kept for its completion record
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  op;
    logic [31:0] seed;
    logic [5:0]  head;
    logic [5:0]  tail;
  } dinfo_t;

  // ----------------------------------------------------------------------------
  // Decoded descriptor
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  op;
    logic        fence;
    logic        invalid;
    logic [31:0] word;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [10:0] lines;
    logic        writes;
    logic        reads_a;
    logic        uses_b;
    logic [5:0]  a_offset;
    logic [4:0]  a_pages;
    logic [5:0]  b_offset;
    logic [4:0]  b_pages;
    logic [10:0] b_lines;
    logic [5:0]  b_rot;
    logic        b_skip_first;
    logic        b_extra;
    logic        b_first_upper;
    logic        b_last_upper;
  } desc_t;

  // ----------------------------------------------------------------------------
  // Page translation job of one descriptor
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [35:0] a_vpn;
    logic [4:0]  a_pages;
    logic        a_write;
    logic [35:0] b_vpn;
    logic [4:0]  b_pages;
  } pages_t;

  typedef struct packed {
    logic [33:0] ppn;
    logic        fault;
    logic        writable;
  } xlat_t;

endpackage
