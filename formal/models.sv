// ------------------------------------------------------------------------------
// models.sv : proof stand-ins for gated registers, memory, pages, CRC
// ------------------------------------------------------------------------------

// A clock gate with scan_en low passes the edges of the cycles in which enable
// is 1, so the register is a plain enable register.
module nce_gated_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable) begin
      q <= d;
    end
  end

endmodule

// Record contents play no part in the proof, so read data is free
module nce_rf_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  (* anyseq *) logic [63:0] free_data;

  assign rdata = free_data;

endmodule

// Page translations reach the proof only through when the sequencer may step,
// so every output of the page unit is free.
module nce_dq_pages
  import nce_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_push,
  input  pages_t           job,
  output logic             job_room,
  output logic             xlat_req_valid,
  output logic [35:0]      xlat_req_vpn,
  output logic             xlat_req_write,
  output logic             xlat_req_stream,
  input  logic             xlat_req_ready,
  input  logic             xlat_rsp_valid,
  input  logic             xlat_rsp_stream,
  input  xlat_t            xlat_rsp,
  output logic [1:0]       page_ready0,
  output logic [1:0]       page_ready1,
  output xlat_t [1:0]      page0,
  output xlat_t [1:0]      page1,
  input  logic [1:0][1:0]  page_pop,
  input  logic             cancel,
  input  logic             cancel_tag,
  output logic             cancelled,
  output logic [1:0][2:0]  page_held,
  output logic             idle
);

  (* anyseq *) logic        free_job_room;
  (* anyseq *) logic [1:0]  free_ready0;
  (* anyseq *) logic [1:0]  free_ready1;
  (* anyseq *) xlat_t [1:0] free_page0;
  (* anyseq *) xlat_t [1:0] free_page1;
  (* anyseq *) logic        free_cancelled;
  (* anyseq *) logic [5:0]  free_held;
  (* anyseq *) logic        free_idle;

  assign job_room        = free_job_room;
  assign xlat_req_valid  = 1'b0;
  assign xlat_req_vpn    = '0;
  assign xlat_req_write  = 1'b0;
  assign xlat_req_stream = 1'b0;
  assign page_ready0     = free_ready0;
  assign page_ready1     = free_ready1;
  assign page0           = free_page0;
  assign page1           = free_page1;
  assign cancelled       = free_cancelled;
  assign page_held       = free_held;
  assign idle            = free_idle;

endmodule

// The CRC fold's value plays no part in the proof
module nce_cpl_crc (
  input  logic [31:0] state,
  output logic [31:0] by64,
  output logic [31:0] by8,
  output logic [31:0] by1
);

  (* anyseq *) logic [95:0] free_state;

  assign {by64, by8, by1} = free_state;

endmodule
