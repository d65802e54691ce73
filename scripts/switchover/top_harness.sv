// Whole rxdsp netlist under the switchover bench, switched through the register port
`include "probes.svh"

module switchover_dut
  import rxdsp_pkg::*;
(
  input  logic clk_sa,
  input  logic clk_sb,
  input  logic clk_host,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic side_request,
  output logic clk_core,
  output logic select_now,
  output logic running_a,
  output logic running_b
);

  localparam int ACK_LIMIT = 200;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        result_valid;
  logic [39:0] result_data;
  logic [5:0]  scan_out;

  rxdsp dut (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_host(clk_host),
    .clk_scan(clk_scan),
    .rst_core_n(rst_n),
    .rst_host_n(rst_n),
    .sample_a1(14'd0),
    .sample_b1(14'd0),
    .sample_a2(14'd0),
    .sample_b2(14'd0),
    .sample_comb(14'd0),
    .sample_valid(1'b0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // mux output and CLK_SEL inside the netlist
  assign clk_core = `PROBE_CLK_CORE;
  assign select_now = `PROBE_CLK_SEL;

  // four-phase transfer
  task automatic transfer(input logic write, input logic [11:0] address,
                          input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge clk_host);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge clk_host);
      if (++waited > ACK_LIMIT) $fatal(1, "no reg_ack for address %03h", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge clk_host);
      if (++waited > 2 * ACK_LIMIT) $fatal(1, "reg_ack stays high for address %03h", address);
    end while (reg_ack !== 1'b0);
  endtask

  // host writing CLK_SEL and polling HOST_STATUS
  initial begin
    logic        written;
    logic [31:0] status;
    running_a = 1'b0;
    running_b = 1'b0;
    written = 1'b0;
    wait (rst_n === 1'b1);
    forever begin
      if (side_request !== written) begin
        written = side_request;
        transfer(1'b1, ADDR_CLK_SEL, {31'd0, written}, status);
      end
      transfer(1'b0, ADDR_HOST_STATUS, '0, status);
      running_a = status[1];
      running_b = status[2];
    end
  end

endmodule
