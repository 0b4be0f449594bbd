// Register port host
module register_host
  import rtm_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        mgmt_req,
  output logic        mgmt_write,
  output logic [11:0] mgmt_addr,
  output logic [31:0] mgmt_wdata,
  input  logic        mgmt_ack,
  input  logic [31:0] mgmt_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        ack_seen;
  logic [31:0] held_rdata;
  int          reset_cycles;
  int          accesses;

  initial begin
    mgmt_req = 1'b0;
    mgmt_write = 1'b0;
    mgmt_addr = '0;
    mgmt_wdata = '0;
    ack_seen = 1'b0;
    reset_cycles = 0;
    accesses = 0;
  end

  // Raise a request, wait for the acknowledge, then drop it and wait for the
  // acknowledge to fall. limit is the number of reg_clk cycles allowed for
  // the acknowledge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int limit);
    int cycles;

    @(negedge reg_clk);
    mgmt_req = 1'b1;
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = write ? wdata : 32'h0;
    finish(write, address, rdata, limit);
  endtask

  // Complete a request that is already raised, for example across a reset release.
  task automatic finish(input logic write, input logic [11:0] address, output logic [31:0] rdata, input int limit);
    int cycles;

    cycles = 0;
    rdata = 32'h0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      // A reset of the port drops the access without an acknowledge.
      if (!reg_rst_n && cycles > 1) begin
        @(negedge reg_clk);
        mgmt_req = 1'b0;
        rdata = 32'hDEAD_DEAD;
        return;
      end
      if (mgmt_ack) begin
        rdata = mgmt_rdata;
        break;
      end
      if (cycles == limit + 1) begin
        report_error($sformatf("register access (write %0d) to 0x%03h: no acknowledge within %0d reg_clk cycles",
                               write, address, limit));
      end
      if (cycles > 400) begin
        @(negedge reg_clk);
        mgmt_req = 1'b0;
        rdata = 32'hDEAD_DEAD;
        return;
      end
    end
    accesses++;
    @(negedge reg_clk);
    mgmt_req = 1'b0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!mgmt_ack) begin
        break;
      end
      cycles++;
      if (cycles == 4) begin
        report_error($sformatf("register access to 0x%03h: acknowledge still high %0d cycles after the request fell",
                               address, cycles));
      end
      if (cycles > 100) begin
        break;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    access(1'b0, address, 32'h0, rdata, 8);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused, 8);
  endtask

  // Raise a request without waiting, so that a reset release finds it up.
  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    mgmt_req = 1'b1;
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = write ? wdata : 32'h0;
  endtask

  // four-phase rules at the port
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if ($isunknown(mgmt_ack)) begin
        report_error("mgmt_ack unknown");
      end
      if (!mgmt_ack && mgmt_rdata !== 32'h0) begin
        report_error($sformatf("mgmt_rdata %h while mgmt_ack is 0", mgmt_rdata));
      end
      if (mgmt_ack && !ack_seen && !mgmt_req) begin
        report_error("mgmt_ack rose with no request");
      end
      if (mgmt_ack && ack_seen && mgmt_rdata != held_rdata) begin
        report_error("mgmt_rdata changed while mgmt_ack was 1");
      end
    end else if (reset_cycles >= 2 && (mgmt_ack || mgmt_rdata != 32'h0)) begin
      report_error("register port outputs not 0 during reg_rst_n");
    end
    reset_cycles <= reg_rst_n ? 0 : reset_cycles + 1;
    ack_seen <= mgmt_ack;
    held_rdata <= mgmt_rdata;
  end

endmodule
