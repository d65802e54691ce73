// Prefetch of error terms and phase words, and host access to the tables. On
// job_valid we store the job's descriptor in bank job_id and read its nine
// words on port 0 of the three tables, a job that arrives meanwhile following
// right behind, and all nine are in the bank seven cycles after job_valid. Host
// writes take port 0 and host reads port 1, each only in a cycle that no
// prefetch read wants, which keeps the capture registers free for host read
// data.
module rxdsp_table_port
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  input  logic        job_id,
  input  job_t        job,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  output job_t        desc [2],
  output logic [31:0] terms [2][2][4],
  output logic [31:0] cal [2],
  output logic        error_csb0 [2],
  output logic        error_web0 [2],
  output logic [3:0]  error_wmask0 [2],
  output logic [8:0]  error_addr0 [2],
  output logic [31:0] error_din0 [2],
  input  logic [31:0] error_dout0 [2],
  output logic        error_csb1 [2],
  output logic [8:0]  error_addr1 [2],
  input  logic [31:0] error_dout1 [2],
  output logic        phase_csb0,
  output logic        phase_web0,
  output logic [3:0]  phase_wmask0,
  output logic [7:0]  phase_addr0,
  output logic [31:0] phase_din0,
  input  logic [31:0] phase_dout0,
  output logic        phase_csb1,
  output logic [7:0]  phase_addr1,
  input  logic [31:0] phase_dout1
);

  // host address decode
  // The core registers pass only table addresses, so bit 11 marks the phase
  // table and bit 9 the second error table.
  logic [2:0] host_target;

  assign host_target[0] = !host_addr[11] && !host_addr[9];
  assign host_target[1] = !host_addr[11] && host_addr[9];
  assign host_target[2] = host_addr[11];

  // prefetch sequence
  logic [8:0] error_address;
  logic [7:0] phase_address;
  logic       read_active;
  logic       read_bank;
  logic       waiting;
  logic       waiting_bank;
  logic       continuing;
  logic       start_waiting;
  logic       start_job;
  logic       next_read;

  assign continuing = read_active && error_address[1:0] != 2'd3;
  assign start_waiting = !continuing && waiting;
  assign start_job = !continuing && !waiting && job_valid;
  assign next_read = continuing || waiting || job_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      waiting <= 1'b0;
      waiting_bank <= 1'b0;
    end else begin
      read_active <= next_read;
      if (start_waiting) begin
        read_bank <= waiting_bank;
      end else if (start_job) begin
        read_bank <= job_id;
      end
      if (job_valid && (continuing || waiting)) begin
        waiting <= 1'b1;
        waiting_bank <= job_id;
      end else if (start_waiting) begin
        waiting <= 1'b0;
      end
      assert (!(job_valid && continuing && waiting))
        else $error("rxdsp_table_port: a third job arrived during a prefetch");
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      desc[job_id] <= job;
    end
  end

  // host requests
  // A host write waits while any prefetch read is due. A write that is
  // pending when a job arrives therefore lands after that job's reads, and
  // the job uses the old word.
  logic host_pending;
  logic host_go;

  assign host_go = host_pending && !next_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (host_req) begin
      host_pending <= 1'b1;
    end else if (host_go) begin
      host_pending <= 1'b0;
    end
  end

  // port 0 and port 1 pins
  // The selects are kept active high, so that registers that start at zero,
  // as in a simulation before the first clock edge of the reset, leave the
  // macros idle.
  logic [2:0] select0;
  logic [2:0] select1;
  logic       write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select0 <= '0;
      select1 <= '0;
      write <= 1'b0;
    end else begin
      select0[0] <= next_read || (host_go && host_write && host_target[0]);
      select0[1] <= next_read || (host_go && host_write && host_target[1]);
      select0[2] <= start_waiting || start_job || (host_go && host_write && host_target[2]);
      select1 <= host_target & {3{host_go && !host_write}};
      write <= host_go && host_write;
    end
  end

  always_ff @(posedge clk) begin
    if (continuing) begin
      error_address[1:0] <= error_address[1:0] + 2'd1;
    end else if (start_waiting) begin
      error_address <= {desc[waiting_bank].freq_point, desc[waiting_bank].harmonic_m1, 2'd0};
      phase_address <= {desc[waiting_bank].grid, desc[waiting_bank].harmonic_m1};
    end else if (start_job) begin
      error_address <= {job.freq_point, job.harmonic_m1, 2'd0};
      phase_address <= {job.grid, job.harmonic_m1};
    end else if (host_go) begin
      error_address <= host_addr[8:0];
      phase_address <= host_addr[7:0];
    end
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_error_pins
    assign error_csb0[table_index] = !select0[table_index];
    assign error_web0[table_index] = !write;
    assign error_wmask0[table_index] = 4'b1111;
    assign error_addr0[table_index] = error_address;
    assign error_din0[table_index] = host_wdata;
    assign error_csb1[table_index] = !select1[table_index];
    assign error_addr1[table_index] = host_addr[8:0];
  end

  assign phase_csb0 = !select0[2];
  assign phase_web0 = !write;
  assign phase_wmask0 = 4'b1111;
  assign phase_addr0 = phase_address;
  assign phase_din0 = host_wdata;
  assign phase_csb1 = !select1[2];
  assign phase_addr1 = host_addr[7:0];

  // read pipeline: data on the pins, then in the capture registers
  logic       fetched_read;
  logic [1:0] fetched_term;
  logic       fetched_bank;
  logic       fetched_host;
  logic       stored_read;
  logic [1:0] stored_term;
  logic       stored_bank;
  logic       stored_host;
  logic       write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_read <= 1'b0;
      fetched_term <= 2'd0;
      fetched_bank <= 1'b0;
      fetched_host <= 1'b0;
      stored_read <= 1'b0;
      stored_term <= 2'd0;
      stored_bank <= 1'b0;
      stored_host <= 1'b0;
      write_done <= 1'b0;
      host_done <= 1'b0;
    end else begin
      fetched_read <= read_active;
      fetched_term <= error_address[1:0];
      fetched_bank <= read_bank;
      fetched_host <= |select1;
      stored_read <= fetched_read;
      stored_term <= fetched_term;
      stored_bank <= fetched_bank;
      stored_host <= fetched_host;
      write_done <= host_go && host_write;
      host_done <= write_done || stored_host;
    end
  end

  // capture registers beside the macros
  // Port 0 and port 1 data leave opposite faces of a macro, so each gets its
  // own register with no logic in front of it.
  logic [31:0] captured0 [3];
  logic [31:0] captured1 [3];

  always_ff @(posedge clk) begin
    captured0[0] <= error_dout0[0];
    captured0[1] <= error_dout0[1];
    captured0[2] <= phase_dout0;
    captured1[0] <= error_dout1[0];
    captured1[1] <= error_dout1[1];
    captured1[2] <= phase_dout1;
  end

  // banks and host read data
  always_ff @(posedge clk) begin
    if (stored_read) begin
      terms[stored_bank][0][stored_term] <= captured0[0];
      terms[stored_bank][1][stored_term] <= captured0[1];
      if (stored_term == 2'd0) begin
        cal[stored_bank] <= captured0[2];
      end
    end
    if (stored_host) begin
      host_rdata <= host_target[2] ? captured1[2] : host_target[1] ? captured1[1] : captured1[0];
    end
  end

endmodule
