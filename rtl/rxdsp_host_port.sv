// Register port, host registers and the host side of the register handshake.
// The port pins are registered, host registers answer in the next cycle, and
// every address from 0x100 up crosses to the core in a four-phase handshake
// whose address and data are held here without reset. Core and CLK_SEL accesses
// wait without reg_ack while the core is in reset, and a core access cut off by
// a reset is issued again once the reset ends, since the host keeps reg_req
// high.
//
// Both resets reach this domain through synchronizers that assert on clk_host
// edges. At the port, reg_ack is held low at once besides: always by the host
// reset, and by the core reset for core and CLK_SEL accesses. Such an access
// answered just as the core reset falls, before it reaches this domain, is
// answered again after it, so that it takes effect in the fresh core. The
// point-done toggle crosses in three stages, so that when the core reset
// clears it at once, the clear here takes the synchronizer before the change
// is counted.
module rxdsp_host_port
  import rxdsp_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_host_n,
  input  logic        cross_rst_n,
  input  logic        rst_host_port_n,
  input  logic        rst_core_port_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        clk_sel,
  input  logic        gate_a_open,
  input  logic        gate_b_open,

  output logic        host_request,
  output logic        host_write,
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  input  logic        point_done_toggle
);

  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic        ack_core_q;
  logic [31:0] rdata_q;
  logic        core_ack_synced;
  logic        gate_a_synced;
  logic        gate_b_synced;
  logic        toggle_synced;
  logic        toggle_seen_q;
  logic [15:0] point_count_q;
  logic        clk_sel_write_q;
  logic        clk_sel_q;
  logic        request_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        core_in_reset;
  logic        switch_done;
  logic        clk_sel_held;
  logic        core_space;
  logic        clk_sel_space;
  logic        held_space;
  logic        waiting;
  logic        idle;
  logic        answer_local;
  logic        start_core;
  logic        finish_core;
  logic [31:0] local_rdata;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // status synchronizers
  rxdsp_sync u_sync_gate_a (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(gate_a_open),
    .data_out(gate_a_synced)
  );

  rxdsp_sync u_sync_gate_b (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(gate_b_open),
    .data_out(gate_b_synced)
  );

  // point counter
  rxdsp_sync #(
    .STAGES(3)
  ) u_sync_point_done (
    .clk(clk),
    .rst_n(cross_rst_n),
    .data_in(point_done_toggle),
    .data_out(toggle_synced)
  );

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_synced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count_q <= '0;
    end else if (toggle_synced ^ toggle_seen_q) begin
      point_count_q <= point_count_q + 16'd1;
    end
  end

  // access decode
  assign core_in_reset = !rst_core_host_n;
  assign core_space = addr_q[11:8] != 4'd0;
  assign clk_sel_space = addr_q == ADDR_CLK_SEL;
  assign held_space = core_space || clk_sel_space;
  assign waiting = request_q || core_ack_synced;
  assign idle = req_q && !ack_q && !waiting;
  // A CLK_SEL write waits until the clock mux has settled on the side that
  // CLK_SEL names, because a select that turns back while a side is still
  // opening can open both sides. If the new side's clock never runs, only a
  // core reset ends the wait.
  assign switch_done = clk_sel_q ? (gate_b_synced && !gate_a_synced) : (gate_a_synced && !gate_b_synced);
  assign clk_sel_held = clk_sel_space && (core_in_reset || (write_q && !switch_done));
  assign answer_local = idle && !core_space && !clk_sel_held;
  assign start_core = idle && core_space && !core_in_reset;
  assign finish_core = request_q && core_ack_synced;

  // host registers
  always_comb begin
    local_rdata = '0;
    case (addr_q)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_CONFIG: local_rdata[3:0] = 4'(LANES);
      ADDR_CLK_SEL: local_rdata[0] = clk_sel_q;
      ADDR_HOST_STATUS: local_rdata[2:0] = {gate_b_synced, gate_a_synced, core_in_reset};
      ADDR_POINT_COUNT: local_rdata[15:0] = point_count_q;
      default: local_rdata = '0;
    endcase
  end

  // CLK_SEL
  // The enable comes from a flop cleared by the host reset and the data from
  // a pin register without reset, so a host reset can drop the write but
  // never load a wrong value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sel_write_q <= 1'b0;
    end else begin
      clk_sel_write_q <= answer_local && write_q && clk_sel_space;
    end
  end

  always_ff @(posedge clk or negedge rst_core_host_n) begin
    if (!rst_core_host_n) begin
      clk_sel_q <= 1'b0;
    end else if (clk_sel_write_q) begin
      clk_sel_q <= wdata_q[0];
    end
  end

  // core handshake
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      request_q <= 1'b0;
    end else if (start_core) begin
      request_q <= 1'b1;
    end else if (finish_core) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_core) begin
      held_write_q <= write_q;
      held_addr_q <= addr_q;
      held_wdata_q <= wdata_q;
    end
  end

  rxdsp_sync u_sync_core_ack (
    .clk(clk),
    .rst_n(cross_rst_n),
    .data_in(core_ack),
    .data_out(core_ack_synced)
  );

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (core_in_reset && ack_core_q) begin
      ack_q <= 1'b0;
    end else if (answer_local || finish_core) begin
      ack_q <= 1'b1;
    end else if (!req_q) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_core_q <= 1'b0;
    end else if (answer_local || finish_core) begin
      ack_core_q <= held_space;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_local) begin
      rdata_q <= local_rdata;
    end else if (finish_core) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q && rst_host_port_n && (rst_core_port_n || !ack_core_q);
  assign reg_rdata = rdata_q;
  assign clk_sel = clk_sel_q;
  assign host_request = request_q;
  assign host_write = held_write_q;
  assign host_addr = held_addr_q;
  assign host_wdata = held_wdata_q;

endmodule
