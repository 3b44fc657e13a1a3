// ------------------------------------------------------------------------------
// four_state_tb.sv : no unknown control output after reset
// ------------------------------------------------------------------------------

`timescale 1ns/10ps

module four_state_tb;

  localparam real HALF_PERIOD   = 5.0;
  localparam int  RESET_CYCLES  = 10;
  // The top registers rst_n twice and every output is registered
  localparam int  RESET_ACTED   = 4;
  localparam int  ACK_TIMEOUT   = 64;
  localparam int  RUN_CYCLES    = 600;
  localparam int  READ_LATENCY  = 4;
  localparam int  WALK_LATENCY  = 3;

  // ------------------------------------------------------------------------------
  // Engine ports
  // ------------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;
  logic          srd_req_valid;
  logic [39:0]   srd_req_addr;
  logic          srd_credit;
  logic          srd_rsp_valid;
  logic [511:0]  srd_rsp_data;
  logic          swr_valid;
  logic [39:0]   swr_addr;
  logic [511:0]  swr_data;
  logic [63:0]   swr_be;
  logic          swr_credit;
  logic          cwr_valid;
  logic [39:0]   cwr_addr;
  logic          reg_req;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [63:0]   reg_wdata;
  logic          reg_ack;
  logic [63:0]   reg_rdata;
  logic          ptw_req_valid;
  logic          ptw_req_ready;
  logic [35:0]   ptw_req_vpn;
  logic          ptw_req_write;
  logic          ptw_rsp_valid;
  logic          ptw_rsp_ready;
  logic [33:0]   ptw_rsp_ppn;
  logic          ptw_rsp_writable;
  logic          ptw_rsp_fault;
  logic          cpl_valid;
  logic          cpl_ready;
  logic [63:0]   cpl_record;

  nce_top dut (.*);

  // ------------------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------------------

  // Lane outputs are read at each copy's own ports and, for the outer copies,
  // where the top sees them behind the inner copy's feedthrough.
  localparam int CONTROLS = 24;
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {
    reg_ack, srd_req_valid, swr_valid, ptw_req_valid, ptw_rsp_ready, cpl_valid,
    dut.u_lane0.lout_valid, dut.u_lane0.lres_valid, dut.u_lane0.lout_backlog,
    dut.u_lane1.lout_valid, dut.u_lane1.lres_valid, dut.u_lane1.lout_backlog,
    dut.u_lane2.lout_valid, dut.u_lane2.lres_valid, dut.u_lane2.lout_backlog,
    dut.u_lane3.lout_valid, dut.u_lane3.lres_valid, dut.u_lane3.lout_backlog,
    dut.u_lane1.fti_lout_valid, dut.u_lane1.fti_lres_valid, dut.u_lane1.fti_lout_backlog,
    dut.u_lane2.fti_lout_valid, dut.u_lane2.fti_lres_valid, dut.u_lane2.fti_lout_backlog
  };

  initial begin
    control_name = '{
      "reg_ack", "srd_req_valid", "swr_valid", "ptw_req_valid", "ptw_rsp_ready", "cpl_valid",
      "u_lane0.lout_valid", "u_lane0.lres_valid", "u_lane0.lout_backlog",
      "u_lane1.lout_valid", "u_lane1.lres_valid", "u_lane1.lout_backlog",
      "u_lane2.lout_valid", "u_lane2.lres_valid", "u_lane2.lout_backlog",
      "u_lane3.lout_valid", "u_lane3.lres_valid", "u_lane3.lout_backlog",
      "u_lane1.fti_lout_valid", "u_lane1.fti_lres_valid", "u_lane1.fti_lout_backlog",
      "u_lane2.fti_lout_valid", "u_lane2.fti_lres_valid", "u_lane2.fti_lout_backlog"
    };
  end

  // ------------------------------------------------------------------------------
  // Clock and checker
  // ------------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  int cycle;
  int checked;
  int unknown;
  int completions;
  bit reported [CONTROLS];

  initial begin
    cycle       = 0;
    checked     = 0;
    unknown     = 0;
    completions = 0;
  end

  // Each output is named once, at its first unknown cycle
  always @(negedge clk) begin
    cycle++;
    if (cycle > RESET_ACTED) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS-1-index])) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("four_state_tb: unknown %s at cycle %0d", control_name[index], cycle);
          end
        end
      end
      if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
        completions++;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Slice model
  // ------------------------------------------------------------------------------

  // Reads return in order after a fixed latency, each with its credit
  logic [39:0] read_queue [$];
  int          read_due [$];
  int          read_credits_owed;
  int          write_credits_owed;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_queue.delete();
      read_due.delete();
      srd_rsp_valid <= 1'b0;
      srd_credit    <= 1'b0;
      swr_credit    <= 1'b0;
    end else begin
      if (srd_req_valid === 1'b1) begin
        read_queue.push_back(srd_req_addr);
        read_due.push_back(cycle + READ_LATENCY);
      end
      if (read_due.size() > 0 && read_due[0] <= cycle) begin
        srd_rsp_valid <= 1'b1;
        srd_rsp_data  <= {16{read_queue[0][31:0]}};
        void'(read_queue.pop_front());
        void'(read_due.pop_front());
        read_credits_owed++;
      end else begin
        srd_rsp_valid <= 1'b0;
      end
      if (swr_valid === 1'b1) begin
        write_credits_owed++;
      end
      srd_credit <= read_credits_owed > 0;
      if (read_credits_owed > 0) begin
        read_credits_owed--;
      end
      swr_credit <= write_credits_owed > 0;
      if (write_credits_owed > 0) begin
        write_credits_owed--;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Walker model
  // ------------------------------------------------------------------------------

  // Identity translation, writable, one walk at a time
  int          walk_due;
  logic [35:0] walk_vpn;

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_due      <= 0;
      ptw_rsp_valid <= 1'b0;
    end else if (ptw_rsp_valid && ptw_rsp_ready === 1'b1) begin
      ptw_rsp_valid <= 1'b0;
    end else if (walk_due == 0 && ptw_req_valid === 1'b1) begin
      walk_due <= cycle + WALK_LATENCY;
      walk_vpn <= ptw_req_vpn;
    end else if (walk_due != 0 && walk_due <= cycle) begin
      walk_due         <= 0;
      ptw_rsp_valid    <= 1'b1;
      ptw_rsp_ppn      <= walk_vpn[33:0];
      ptw_rsp_writable <= 1'b1;
      ptw_rsp_fault    <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------------
  // Register driver
  // ------------------------------------------------------------------------------

  int accesses;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [63:0] data);
    int waited;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("four_state_tb: register access %h timed out", address);
    end else begin
      accesses++;
    end
    @(negedge clk);
    reg_req = 1'b0;
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  localparam logic [15:0] DESC_LO      = 16'h0000;
  localparam logic [15:0] DESC_HI      = 16'h0008;
  localparam logic [15:0] STATUS       = 16'h0010;
  localparam logic [15:0] REPLAY_LIMIT = 16'h0020;

  // FILL of 256 bytes at 0x1000, then COPY of 192 bytes from 0x2000 to 0x3000
  localparam logic [127:0] FILL_DESCRIPTOR = {8'd1, 4'd0, 1'b0, 3'd0, 16'd255, 16'd0, 32'ha5a55a5a, 48'h1000};
  localparam logic [127:0] COPY_DESCRIPTOR = {8'd2, 4'd0, 1'b0, 3'd1, 16'd191, 48'h2000, 48'h3000};

  initial begin
    rst_n            = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    srd_rsp_valid    = 1'b0;
    srd_rsp_data     = '0;
    srd_credit       = 1'b0;
    swr_credit       = 1'b0;
    cwr_valid        = 1'b0;
    cwr_addr         = '0;
    reg_req          = 1'b0;
    reg_we           = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    ptw_req_ready    = 1'b1;
    ptw_rsp_valid    = 1'b0;
    ptw_rsp_ppn      = '0;
    ptw_rsp_writable = 1'b0;
    ptw_rsp_fault    = 1'b0;
    cpl_ready        = 1'b1;
    accesses         = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Full credit grant after the release
    repeat (4) @(negedge clk);
    read_credits_owed  = 32;
    write_credits_owed = 16;

    register_access(1'b0, STATUS, '0);
    register_access(1'b1, REPLAY_LIMIT, 64'd8);
    register_access(1'b1, DESC_LO, FILL_DESCRIPTOR[63:0]);
    register_access(1'b1, DESC_HI, FILL_DESCRIPTOR[127:64]);
    register_access(1'b1, DESC_LO, COPY_DESCRIPTOR[63:0]);
    register_access(1'b1, DESC_HI, COPY_DESCRIPTOR[127:64]);

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end
    register_access(1'b0, STATUS, '0);

    $display("four_state_tb: %0d cycles checked, %0d unknown, %0d completions, %0d register accesses",
             checked, unknown, completions, accesses);
    $finish;
  end

endmodule
