// ------------------------------------------------------------------------------
// nce_slice_dist.sv : read data distribution to the lane input buses
// ------------------------------------------------------------------------------

module nce_slice_dist
  import nce_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_en,
  input  logic             scan_en,

  // Response in the port register
  input  logic             rsp_valid,
  input  logic [511:0]     rsp_data,
  input  logic             rsp_current,
  input  route_t           rsp_route,
  output logic             rsp_taken,

  // Lane input buses
  output logic [3:0]       lin_valid,
  output logic [3:0]       lin_opnd,
  output logic [3:0][3:0]  lin_slot,
  output logic [3:0][1:0]  lin_word,
  output logic [3:0][255:0] lin_data
);

  typedef struct packed {
    logic       opnd;
    logic [3:0] slot;
    logic [1:0] word;
    logic       upper;
  } beat_t;

  // ----------------------------------------------------------------------------
  // Beats of the response
  // ----------------------------------------------------------------------------

  route_t     route;
  logic       lead_valid;
  logic       other_valid;
  logic       hi_first_valid;
  logic       lo_first_valid;
  beat_t      hi_first;
  beat_t      hi_second;
  beat_t      lo_first;
  beat_t      lo_second;
  logic [1:0] lo_lane;

  assign route       = rsp_route;
  assign lead_valid  = route.hpar ? route.half_valid[1] : route.half_valid[0];
  assign other_valid = route.hpar ? route.half_valid[0] : route.half_valid[1];
  assign lo_lane     = route.hi_lane - 2'd1;

  assign hi_first_valid = route.hi_valid & lead_valid;
  assign lo_first_valid = route.lo_valid & route.hpar & other_valid;

  assign hi_first  = '{opnd: route.opnd, slot: route.hi_slot, word: 2'd0, upper: route.hpar};
  assign hi_second = '{opnd: route.opnd, slot: route.hi_slot, word: 2'd1, upper: 1'b1};
  assign lo_first  = '{opnd: route.opnd, slot: route.lo_slot, word: 2'd1, upper: 1'b0};
  assign lo_second = '{opnd: route.opnd, slot: route.lo_slot, word: 2'd2, upper: route.hpar};

  // ----------------------------------------------------------------------------
  // Lane buses
  // ----------------------------------------------------------------------------

  // Each lane has its bus register and one waiting half, which always leaves
  // in the next cycle. The ordering check issues reads so that a response
  // never finds a waiting half on a lane that it sends two halves to.
  logic [3:0][1:0]   new_count;
  beat_t [3:0]       new_first;
  beat_t [3:0]       new_second;
  logic [3:0]        wait_valid;
  beat_t [3:0]       wait_beat;
  logic [511:0]      last_data;
  logic              accept;

  assign new_count = route_load(route);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_first[k]  = hi_first;
      new_second[k] = hi_second;
      if (route.hi_lane == 2'(k)) begin
        new_first[k]  = hi_first_valid ? hi_first : hi_second;
      end else if (lo_lane == 2'(k)) begin
        new_first[k]  = lo_first_valid ? lo_first : lo_second;
        new_second[k] = lo_second;
      end
    end
  end

  assign accept    = rsp_valid & rsp_current;
  assign rsp_taken = accept;

  function automatic logic [255:0] half_of(input logic [511:0] data, input logic upper);
    half_of = upper ? data[511:256] : data[255:0];
  endfunction

  // A half waits exactly one cycle, so its data is still in the copy of the
  // previous response.
  nce_gated_reg #(.WIDTH(512)) u_last (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (rsp_data),
    .q       (last_data)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic  arrivals;
    logic  pair;
    beat_t send;
    beat_t keep;

    assign arrivals = accept && (new_count[k] != 2'd0);
    assign pair     = accept && new_count[k][1];
    assign send     = wait_valid[k] ? wait_beat[k] : new_first[k];
    assign keep     = wait_valid[k] ? new_first[k] : new_second[k];

    // Bus and waiting flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lin_valid[k]  <= 1'b0;
        wait_valid[k] <= 1'b0;
      end else begin
        lin_valid[k]  <= wait_valid[k] || arrivals;
        wait_valid[k] <= wait_valid[k] ? arrivals : pair;
      end
    end

    // Bus register
    nce_gated_reg #(.WIDTH(1 + 4 + 2 + 256)) u_bus (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (wait_valid[k] || arrivals),
      .d       ({send.opnd, send.slot, send.word, half_of(wait_valid[k] ? last_data : rsp_data, send.upper)}),
      .q       ({lin_opnd[k], lin_slot[k], lin_word[k], lin_data[k]})
    );

    // Waiting half
    beat_t wait_beat_q;

    always_ff @(posedge clk) begin
      if (wait_valid[k] ? arrivals : pair) begin
        wait_beat_q <= keep;
      end
    end

    assign wait_beat[k] = wait_beat_q;
  end

  // ----------------------------------------------------------------------------
  // Staging budget of a half (review case R5)
  // ----------------------------------------------------------------------------

  // Edges from the port register to the staging SRAM write: port register,
  // bus register, lane input register and SRAM write, with one spare edge
  // for a half that waits.
  // The checks wait for the reset port, because the reset registers start
  // unknown in gate-level runs and the counters are not yet cleared.
  localparam int BUDGET      = 5;
  localparam int LANE_STAGES = 2;

  for (genvar k = 0; k < 4; k++) begin : g_budget
    logic [2:0] edges;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edges <= 3'd0;
      end else if (accept && (wait_valid[k] ? (new_count[k] != 2'd0) : new_count[k][1])) begin
        edges <= 3'd2;
      end else if (wait_valid[k]) begin
        edges <= 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (check_en && rst_n && wait_valid[k]) begin
        assert (int'(edges) + 1 + LANE_STAGES <= BUDGET)
          else $error("lane %0d: half staged %0d edges after the port register", k, int'(edges) + 1 + LANE_STAGES);
        assert (!(accept && new_count[k][1]))
          else $error("lane %0d: two halves meet a waiting half", k);
      end
    end
  end

endmodule
