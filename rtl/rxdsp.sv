// Slaney-RXDSP harmonic receiver back end, top level
module rxdsp
  import rxdsp_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk_sa,
  input  logic        clk_sb,
  input  logic        clk_host,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_host_n,

  input  logic [13:0] sample_a1,
  input  logic [13:0] sample_b1,
  input  logic [13:0] sample_a2,
  input  logic [13:0] sample_b2,
  input  logic [13:0] sample_comb,
  input  logic        sample_valid,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [39:0] result_data,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // clocks
  logic clk_core;
  logic host_clock;
  logic clk_sel;
  logic gate_a_open;
  logic gate_b_open;

  rxdsp_clock_mux u_clock_mux (
    .clk_sa(clk_sa),
    .clk_sb(clk_sb),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .select(clk_sel),
    .rst_core_n(rst_core_n),
    .clk_core(clk_core),
    .gate_a_open(gate_a_open),
    .gate_b_open(gate_b_open)
  );

  rxdsp_clock_select u_host_test_mux (
    .clock_functional(clk_host),
    .clock_test(clk_scan),
    .select_test(test_mode),
    .clock_out(host_clock)
  );

  // resets
  // The core's own reset asserts at once, since clk_core stops while
  // rst_core_n is low. Every other reset asserts on an edge of the clock of
  // the domain that it clears, so that a reset never changes a flop of a
  // running domain between that domain's clock edges.
  logic core_rst_n;
  logic host_rst_n;
  logic core_rst_host_n;
  logic host_rst_core_n;
  logic cross_core_rst_n;
  logic cross_host_rst_n;
  logic host_port_rst_n;
  logic core_port_rst_n;

  rxdsp_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rxdsp_reset_edge u_host_reset (
    .clk(host_clock),
    .clear_n(1'b1),
    .rst_in_n(rst_host_n),
    .test_mode(test_mode),
    .rst_out_n(host_rst_n)
  );

  rxdsp_reset_edge u_core_reset_host (
    .clk(host_clock),
    .clear_n(1'b1),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_host_n)
  );

  rxdsp_reset_edge #(
    .ASYNC_CLEAR(1'b1)
  ) u_host_reset_core (
    .clk(clk_core),
    .clear_n(rst_core_n),
    .rst_in_n(rst_host_n),
    .test_mode(test_mode),
    .rst_out_n(host_rst_core_n)
  );

  // Both resets hold reg_ack and result_valid low at once, through
  // synchronizers of their own that assert at once. These have no test
  // bypass, which would join the pins to the ports, since they reset no
  // register.
  rxdsp_sync u_host_reset_port (
    .clk(host_clock),
    .rst_n(rst_host_n),
    .data_in(1'b1),
    .data_out(host_port_rst_n)
  );

  rxdsp_sync u_core_reset_port (
    .clk(host_clock),
    .rst_n(rst_core_n),
    .data_in(1'b1),
    .data_out(core_port_rst_n)
  );

  assign cross_core_rst_n = core_rst_n && host_rst_core_n;
  assign cross_host_rst_n = host_rst_n && core_rst_host_n;

  // running side in the core
  logic side;

  rxdsp_sync u_side_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(gate_b_open),
    .data_out(side)
  );

  // capture
  logic        run;
  settings_t   committed;
  settings_t   settings;
  logic        swap;
  logic        record_full;
  logic        capturing;
  logic        read_en;
  logic        read_first;
  logic        read_last;
  logic [8:0]  read_addr;
  logic        fill_csb;
  logic        fill_web;
  logic [3:0]  fill_wmask;
  logic [8:0]  fill_addr;
  logic [31:0] fill_data [CHANNELS];
  logic        read_csb;
  logic [8:0]  read_addr_q;
  logic [31:0] read_dout [CHANNELS];
  logic        bus_valid;
  logic        bus_first;
  logic        bus_last;
  logic [69:0] bus_sample;

  rxdsp_capture u_capture_unit (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sample_pins({sample_comb, sample_b2, sample_a2, sample_b1, sample_a1}),
    .sample_valid_pin(sample_valid),
    .run(run),
    .side(side),
    .committed(committed),
    .swap(swap),
    .read_en(read_en),
    .read_first(read_first),
    .read_last(read_last),
    .read_addr(read_addr),
    .record_full(record_full),
    .capturing(capturing),
    .settings(settings),
    .fill_csb(fill_csb),
    .fill_web(fill_web),
    .fill_wmask(fill_wmask),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .read_csb(read_csb),
    .read_addr_q(read_addr_q),
    .read_dout(read_dout),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_sample(bus_sample)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : u_capture
    rxdsp_sram_512 u_buffer (
      .clk(clk_core),
      .csb0(fill_csb),
      .web0(fill_web),
      .wmask0(fill_wmask),
      .addr0(fill_addr),
      .din0(fill_data[c]),
      .dout0(),
      .csb1(read_csb),
      .addr1(read_addr_q),
      .dout1(read_dout[c])
    );
  end

  // sequencer
  logic [5:0]  fifo_used;
  logic        result_write;
  logic [39:0] result_write_data;
  logic        lane_active [LANES];
  logic [2:0]  lane_channel [LANES];
  logic [2:0]  lane_harmonic_m1 [LANES];
  logic        lane_job [LANES];
  logic [31:0] freq;
  logic        job_valid;
  logic        job_id;
  job_t        job;
  logic [15:0] point_number;
  logic [3:0]  last_point_sequence;
  logic [15:0] first_point_of_sequence;
  logic        busy;

  rxdsp_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(run),
    .record_full(record_full),
    .settings(settings),
    .fifo_used(fifo_used),
    .result_written(result_write),
    .swap(swap),
    .read_en(read_en),
    .read_first(read_first),
    .read_last(read_last),
    .read_addr(read_addr),
    .lane_active(lane_active),
    .lane_channel(lane_channel),
    .lane_harmonic_m1(lane_harmonic_m1),
    .lane_job(lane_job),
    .freq(freq),
    .job_valid(job_valid),
    .job_id(job_id),
    .job(job),
    .point_number(point_number),
    .last_point_sequence(last_point_sequence),
    .first_point_of_sequence(first_point_of_sequence),
    .busy(busy)
  );

  // lanes
  logic        dump_valid [LANES];
  logic [2:0]  dump_channel [LANES];
  logic        dump_job [LANES];
  logic [23:0] dump_i [LANES];
  logic [23:0] dump_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    rxdsp_lane u_unit (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .cfg_active(lane_active[l]),
      .cfg_channel(lane_channel[l]),
      .cfg_harmonic_m1(lane_harmonic_m1[l]),
      .cfg_job(lane_job[l]),
      .freq(freq),
      .bus_valid(bus_valid),
      .bus_first(bus_first),
      .bus_last(bus_last),
      .bus_sample(bus_sample),
      .dump_valid(dump_valid[l]),
      .dump_channel(dump_channel[l]),
      .dump_job(dump_job[l]),
      .dump_i(dump_i[l]),
      .dump_q(dump_q[l])
    );
  end

  // dump buffer
  logic        ready;
  logic        ready_job;
  logic [23:0] bank_i [2][CHANNELS];
  logic [23:0] bank_q [2][CHANNELS];

  rxdsp_dump_buffer #(
    .LANES(LANES)
  ) u_dump (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .dump_valid(dump_valid),
    .dump_channel(dump_channel),
    .dump_job(dump_job),
    .dump_i(dump_i),
    .dump_q(dump_q),
    .ready(ready),
    .ready_job(ready_job),
    .bank_i(bank_i),
    .bank_q(bank_q)
  );

  // tables
  logic        table_req;
  logic        table_write;
  logic [11:0] table_addr;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  job_t        desc [2];
  logic [31:0] terms [2][2][4];
  logic [31:0] cal [2];
  logic        error_csb0 [2];
  logic        error_web0 [2];
  logic [3:0]  error_wmask0 [2];
  logic [8:0]  error_addr0 [2];
  logic [31:0] error_din0 [2];
  logic [31:0] error_dout0 [2];
  logic        error_csb1 [2];
  logic [8:0]  error_addr1 [2];
  logic [31:0] error_dout1 [2];
  logic        phase_csb0;
  logic        phase_web0;
  logic [3:0]  phase_wmask0;
  logic [7:0]  phase_addr0;
  logic [31:0] phase_din0;
  logic [31:0] phase_dout0;
  logic        phase_csb1;
  logic [7:0]  phase_addr1;
  logic [31:0] phase_dout1;

  rxdsp_table_port u_table_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .job_valid(job_valid),
    .job_id(job_id),
    .job(job),
    .host_req(table_req),
    .host_write(table_write),
    .host_addr(table_addr),
    .host_wdata(table_wdata),
    .host_done(table_done),
    .host_rdata(table_rdata),
    .desc(desc),
    .terms(terms),
    .cal(cal),
    .error_csb0(error_csb0),
    .error_web0(error_web0),
    .error_wmask0(error_wmask0),
    .error_addr0(error_addr0),
    .error_din0(error_din0),
    .error_dout0(error_dout0),
    .error_csb1(error_csb1),
    .error_addr1(error_addr1),
    .error_dout1(error_dout1),
    .phase_csb0(phase_csb0),
    .phase_web0(phase_web0),
    .phase_wmask0(phase_wmask0),
    .phase_addr0(phase_addr0),
    .phase_din0(phase_din0),
    .phase_dout0(phase_dout0),
    .phase_csb1(phase_csb1),
    .phase_addr1(phase_addr1),
    .phase_dout1(phase_dout1)
  );

  for (genvar p = 0; p < 2; p++) begin : u_error_table
    rxdsp_sram_512 u_buffer (
      .clk(clk_core),
      .csb0(error_csb0[p]),
      .web0(error_web0[p]),
      .wmask0(error_wmask0[p]),
      .addr0(error_addr0[p]),
      .din0(error_din0[p]),
      .dout0(error_dout0[p]),
      .csb1(error_csb1[p]),
      .addr1(error_addr1[p]),
      .dout1(error_dout1[p])
    );
  end

  rxdsp_sram_256 u_phase_table (
    .clk(clk_core),
    .csb0(phase_csb0),
    .web0(phase_web0),
    .wmask0(phase_wmask0),
    .addr0(phase_addr0),
    .din0(phase_din0),
    .dout0(phase_dout0),
    .csb1(phase_csb1),
    .addr1(phase_addr1),
    .dout1(phase_dout1)
  );

  // error terms
  logic        corrected_valid;
  logic        corrected_job;
  logic [23:0] corrected_i [4];
  logic [23:0] corrected_q [4];

  rxdsp_error_stage u_error (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .ready_job(ready_job),
    .bank_i(bank_i),
    .bank_q(bank_q),
    .terms(terms),
    .corrected_valid(corrected_valid),
    .corrected_job(corrected_job),
    .corrected_i(corrected_i),
    .corrected_q(corrected_q)
  );

  // phase reference and results
  logic        point_done;
  logic        psi_valid;
  logic [2:0]  psi_harmonic_m1;
  logic [19:0] psi_value;

  rxdsp_phase_stage u_phase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .ready_job(ready_job),
    .bank_i(bank_i),
    .bank_q(bank_q),
    .corrected_valid(corrected_valid),
    .corrected_job(corrected_job),
    .corrected_i(corrected_i),
    .corrected_q(corrected_q),
    .desc(desc),
    .cal(cal),
    .result_valid(result_write),
    .result_data(result_write_data),
    .point_done(point_done),
    .psi_valid(psi_valid),
    .psi_harmonic_m1(psi_harmonic_m1),
    .psi_value(psi_value),
    .busy()
  );

  // core registers
  logic        host_request;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        point_done_toggle;

  rxdsp_core_regs u_core_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cross_rst_n(cross_core_rst_n),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .run(run),
    .committed(committed),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .busy(busy),
    .capturing(capturing),
    .side(side),
    .point_number(point_number),
    .last_point_sequence(last_point_sequence),
    .first_point_of_sequence(first_point_of_sequence),
    .psi_valid(psi_valid),
    .psi_harmonic_m1(psi_harmonic_m1),
    .psi_value(psi_value),
    .point_done(point_done),
    .point_done_toggle(point_done_toggle)
  );

  // host port
  rxdsp_host_port #(
    .LANES(LANES)
  ) u_host (
    .clk(host_clock),
    .rst_n(host_rst_n),
    .rst_core_host_n(core_rst_host_n),
    .cross_rst_n(cross_host_rst_n),
    .rst_host_port_n(host_port_rst_n),
    .rst_core_port_n(core_port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_sel(clk_sel),
    .gate_a_open(gate_a_open),
    .gate_b_open(gate_b_open),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .point_done_toggle(point_done_toggle)
  );

  // result FIFO
  // result_valid is held low at once by either reset, as the read side is
  // cleared on clk_host edges; a result taken inside the FIFO in the
  // meantime is one that the reset discards.
  logic fifo_valid;

  rxdsp_result_fifo u_result_fifo (
    .write_clk(clk_core),
    .write_rst_n(cross_core_rst_n),
    .write(result_write),
    .write_data(result_write_data),
    .fifo_used(fifo_used),
    .read_clk(host_clock),
    .read_rst_n(cross_host_rst_n),
    .result_valid(fifo_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  assign result_valid = fifo_valid && host_port_rst_n && core_port_rst_n;


endmodule
