// Scan shift of random bits through every chain of rxdsp
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam real HALF_SCAN = 25.0;
  localparam int MARGIN = 16;
  localparam int REPORT_LIMIT = 5;

  logic        clk_scan = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;
  logic        result_valid;
  logic [39:0] result_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  rxdsp dut (
    .clk_sa(1'b0),
    .clk_sb(1'b0),
    .clk_host(1'b0),
    .clk_scan(clk_scan),
    .rst_core_n(1'b1),
    .rst_host_n(1'b1),
    .sample_a1(14'd0),
    .sample_b1(14'd0),
    .sample_a2(14'd0),
    .sample_b2(14'd0),
    .sample_comb(14'd0),
    .sample_valid(1'b0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int unsigned seed = 1;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    int cycles;
    bit value;
    logic out;
    int compared;
    int wrong;
    int unknown;

    cycles = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      inverted[chain] = $test$plusargs($sformatf("inverted%0d", chain));
      if (2 * length[chain] + MARGIN > cycles) cycles = 2 * length[chain] + MARGIN;
    end

    // Inputs change and outputs are read on the falling edge, half a period
    // away from the shift on the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_SCAN);
      clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = $urandom % 2;
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF_SCAN);
      clk_scan = 1'b1;
    end
    #(HALF_SCAN);
    clk_scan = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end

    // the bit sent in cycle n leaves in cycle n + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      wrong = 0;
      unknown = 0;
      for (int cycle = 0; cycle + length[chain] < seen[chain].size(); cycle++) begin
        out = seen[chain][cycle + length[chain]];
        compared++;
        if ($isunknown(out)) begin
          unknown++;
        end else if (out != (sent[chain][cycle] ^ inverted[chain])) begin
          wrong++;
          if (wrong <= REPORT_LIMIT) begin
            $display("MISS chain %0d: bit %0d sent %b, out %b", chain, cycle, sent[chain][cycle], out);
          end
        end
      end
      $display("CHAIN %0d length %0d compared %0d wrong %0d unknown %0d",
               chain, length[chain], compared, wrong, unknown);
    end
    $display("END");
    $finish;
  end

endmodule
