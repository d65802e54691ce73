// Core side of the register handshake, and the core registers. We synchronize
// the host's request, copy its held address and data into our own registers
// when it rises, perform the access and raise core_ack, which falls once the
// request has fallen. Table accesses go to the table port as a request pulse,
// with address and data held until its done pulse. The handshake flops are
// cleared by the crossing reset and the registers by the core reset, so a host
// reset never touches the settings.
module rxdsp_core_regs
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  output logic        run,
  output settings_t   committed,

  output logic        table_req,
  output logic        table_write,
  output logic [11:0] table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  input  logic        busy,
  input  logic        capturing,
  input  logic        side,
  input  logic [15:0] point_number,
  input  logic [3:0]  last_point_sequence,
  input  logic [15:0] first_point_of_sequence,

  input  logic        psi_valid,
  input  logic [2:0]  psi_harmonic_m1,
  input  logic [19:0] psi_value,

  input  logic        point_done,
  output logic        point_done_toggle
);

  logic                request_synced;
  logic                active_q;
  logic                perform_q;
  logic                table_wait_q;
  logic                table_pending_q;
  logic                table_req_q;
  logic                ack_q;
  logic                toggle_q;
  logic                cmd_write_q;
  logic [11:0]         cmd_addr_q;
  logic [31:0]         cmd_wdata_q;
  logic [31:0]         rdata_q;
  logic                run_q;
  logic [31:0]         freq_shadow_q;
  logic [2:0]          harmonics_m1_shadow_q;
  logic [3:0]          freq_point_shadow_q;
  logic [4:0]          grid_shadow_q;
  settings_t           committed_q;
  logic [PSI_BITS-1:0] psi_q [8];
  logic                start;
  logic                table_space;
  logic                register_access;
  logic                register_write;
  logic [31:0]         register_rdata;

  // request synchronizer
  rxdsp_sync u_sync_request (
    .clk(clk),
    .rst_n(cross_rst_n),
    .data_in(host_request),
    .data_out(request_synced)
  );

  // A new access also waits for an earlier table access, which a host reset
  // may have cut off on our side, so that the held table address never
  // changes under the table port.
  assign start = request_synced && !active_q && !table_pending_q;

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write_q <= host_write;
      cmd_addr_q <= host_addr;
      cmd_wdata_q <= host_wdata;
    end
  end

  // address decode
  assign table_space = cmd_addr_q[11:10] == 2'b01 || cmd_addr_q[11:8] == 4'h8;
  assign register_access = perform_q && !table_space;
  assign register_write = register_access && cmd_write_q;

  // handshake
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      active_q <= 1'b0;
      perform_q <= 1'b0;
      table_wait_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      perform_q <= start;

      if (start) begin
        active_q <= 1'b1;
      end else if (ack_q && !request_synced) begin
        active_q <= 1'b0;
      end

      if (perform_q && table_space) begin
        table_wait_q <= 1'b1;
      end else if (table_done) begin
        table_wait_q <= 1'b0;
      end

      if (register_access || (table_wait_q && table_done)) begin
        ack_q <= 1'b1;
      end else if (!request_synced) begin
        ack_q <= 1'b0;
      end
    end
  end

  // A table request, once decided, always reaches the table port and is
  // tracked to its done pulse, so both sit on the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req_q <= 1'b0;
      table_pending_q <= 1'b0;
    end else begin
      table_req_q <= perform_q && table_space;
      if (perform_q && table_space) begin
        table_pending_q <= 1'b1;
      end else if (table_done) begin
        table_pending_q <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    register_rdata = '0;
    case (cmd_addr_q)
      ADDR_CONTROL: register_rdata[0] = run_q;
      ADDR_FREQ: register_rdata = freq_shadow_q;
      ADDR_SETUP: begin
        register_rdata[2:0] = harmonics_m1_shadow_q;
        register_rdata[11:8] = freq_point_shadow_q;
        register_rdata[20:16] = grid_shadow_q;
      end
      ADDR_CORE_STATUS: register_rdata[11:0] = {last_point_sequence, committed_q.sequence_number, side, capturing, busy, run_q};
      ADDR_POINT_INFO: register_rdata = {first_point_of_sequence, point_number};
      default: begin
        if (cmd_addr_q[11:3] == ADDR_PSI[11:3]) begin
          register_rdata = 32'(signed'(psi_q[cmd_addr_q[2:0]]));
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      rdata_q <= register_rdata;
    end else if (table_wait_q && table_done) begin
      rdata_q <= table_rdata;
    end
  end

  // control and shadow settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      freq_shadow_q <= '0;
      harmonics_m1_shadow_q <= '0;
      freq_point_shadow_q <= '0;
      grid_shadow_q <= '0;
    end else if (register_write) begin
      case (cmd_addr_q)
        ADDR_CONTROL: run_q <= cmd_wdata_q[0];
        ADDR_FREQ: freq_shadow_q <= cmd_wdata_q;
        ADDR_SETUP: begin
          harmonics_m1_shadow_q <= cmd_wdata_q[2:0];
          freq_point_shadow_q <= cmd_wdata_q[11:8];
          grid_shadow_q <= cmd_wdata_q[20:16];
        end
        default: ;
      endcase
    end
  end

  // committed settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q <= '0;
    end else if (register_write && cmd_addr_q == ADDR_COMMIT) begin
      committed_q.sequence_number <= committed_q.sequence_number + 4'd1;
      committed_q.grid <= grid_shadow_q;
      committed_q.freq_point <= freq_point_shadow_q;
      committed_q.harmonics_m1 <= harmonics_m1_shadow_q;
      committed_q.freq <= freq_shadow_q;
    end
  end

  // unwrapped phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        psi_q[k] <= '0;
      end
    end else if (psi_valid) begin
      psi_q[psi_harmonic_m1] <= psi_value;
    end
  end

  // point-done toggle
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      toggle_q <= 1'b0;
    end else if (point_done) begin
      toggle_q <= !toggle_q;
    end
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;
  assign run = run_q;
  assign committed = committed_q;
  assign table_req = table_req_q;
  assign table_write = cmd_write_q;
  assign table_addr = cmd_addr_q;
  assign table_wdata = cmd_wdata_q;
  assign point_done_toggle = toggle_q;

endmodule
