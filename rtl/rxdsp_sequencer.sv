// We start a point by swapping the records, then run its passes back to back, each a read of
// addresses 0 to 511 with pair pL + l on lane l. At read address 256 we announce one job per
// harmonic whose comb is in the pass. A pass starts only when the FIFO entries in use, the
// entries already reserved and four per job of the pass fit in 32.
module rxdsp_sequencer
  import rxdsp_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        record_full,
  input  settings_t   settings,
  input  logic [5:0]  fifo_used,
  input  logic        result_written,

  output logic        swap,
  output logic        read_en,
  output logic        read_first,
  output logic        read_last,
  output logic [8:0]  read_addr,

  output logic        lane_active [LANES],
  output logic [2:0]  lane_channel [LANES],
  output logic [2:0]  lane_harmonic_m1 [LANES],
  output logic        lane_job [LANES],
  output logic [31:0] freq,

  output logic        job_valid,
  output logic        job_id,
  output job_t        job,

  output logic [15:0] point_number,
  output logic [3:0]  last_point_sequence,
  output logic [15:0] first_point_of_sequence,
  output logic        busy
);

  // pairs of the next pass
  logic       point_open;
  logic [5:0] pass_base;
  logic [5:0] next_base;
  logic [5:0] pair_limit;
  logic [2:0] first_harmonic;
  logic       two_jobs;

  assign next_base = pass_base + 6'(LANES);
  assign pair_limit = 6'({settings.harmonics_m1, 2'b00}) + 6'(settings.harmonics_m1) + 6'd5;
  assign first_harmonic = 3'(pass_base / 6'd5);

  // With six lanes the comb of the next harmonic may fall in the same pass.
  always_comb begin
    two_jobs = 1'b0;
    if (LANES > 5) begin
      two_jobs = (6'd5 * 6'(first_harmonic) + 6'd9 <= pass_base + 6'(LANES - 1))
        && (first_harmonic != settings.harmonics_m1);
    end
  end

  // credits
  logic [5:0] reserved;
  logic [3:0] pass_need;
  logic       credit_ok;

  assign pass_need = two_jobs ? 4'd8 : 4'd4;
  assign credit_ok = 7'(fifo_used) + 7'(reserved) + 7'(pass_need) <= 7'(FIFO_DEPTH);

  // pass start
  logic pass_due;
  logic pass_start;

  assign pass_due = point_open && (!read_en || read_last);
  assign pass_start = pass_due && credit_ok;

  // The next point's settings reach us the cycle after its swap, and its first pass starts a
  // cycle later, so we swap while the last pass still has two reads to go.
  logic swap_due;

  assign swap_due = run && record_full && !swap && !point_open && (!read_en || read_addr >= 9'd509);

  // read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_addr <= '0;
    end else if (pass_start) begin
      read_en <= 1'b1;
      read_first <= 1'b1;
      read_last <= 1'b0;
      read_addr <= '0;
    end else if (read_en) begin
      read_en <= !read_last;
      read_first <= 1'b0;
      read_last <= read_addr == 9'd510;
      read_addr <= read_addr + 9'd1;
    end
  end

  // points and passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
      point_open <= 1'b0;
      pass_base <= '0;
    end else begin
      swap <= swap_due;
      if (swap) begin
        point_open <= 1'b1;
        pass_base <= '0;
      end else if (pass_start) begin
        point_open <= next_base < pair_limit;
        pass_base <= next_base;
      end
    end
  end

  // lane assignment
  logic [5:0] lane_pair [LANES];
  logic [2:0] lane_harmonic [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pair[l] = pass_base + 6'(l);
      lane_harmonic[l] = 3'(lane_pair[l] / 6'd5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_active[l] <= 1'b0;
      end
    end else if (pass_start) begin
      for (int l = 0; l < LANES; l++) begin
        lane_active[l] <= lane_pair[l] < pair_limit;
      end
    end
  end

  // All jobs before this pass have been announced, so the first harmonic of the pass gets
  // the identifier after the last one announced.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      freq <= settings.freq;
      for (int l = 0; l < LANES; l++) begin
        lane_channel[l] <= 3'(lane_pair[l] % 6'd5);
        lane_harmonic_m1[l] <= lane_harmonic[l];
        lane_job[l] <= !job_id ^ (lane_harmonic[l][0] ^ first_harmonic[0]);
      end
    end
  end

  // jobs of the running pass
  logic [2:0] pass_harmonic;
  logic       pass_two_jobs;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_harmonic <= first_harmonic;
      pass_two_jobs <= two_jobs;
    end
  end

  // job announcement at read addresses 256 and 257
  logic       announce_first;
  logic       announce_second;
  logic       announce;
  logic [2:0] announce_harmonic;

  assign announce_first = read_en && (read_addr == 9'd255);
  assign announce = announce_first || announce_second;
  assign announce_harmonic = announce_second ? pass_harmonic + 3'd1 : pass_harmonic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_second <= 1'b0;
      job_valid <= 1'b0;
      job_id <= 1'b1;
    end else begin
      announce_second <= announce_first && pass_two_jobs;
      job_valid <= announce;
      if (announce) begin
        job_id <= !job_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      job.point <= point_number[2:0];
      job.last <= announce_harmonic == settings.harmonics_m1;
      job.grid <= settings.grid;
      job.freq_point <= settings.freq_point;
      job.harmonic_m1 <= announce_harmonic;
    end
  end

  // Reserve four FIFO entries per job when a pass starts, and release one per result written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (pass_start ? 6'(pass_need) : 6'd0) - (result_written ? 6'd1 : 6'd0);
    end
  end

  // point numbers and status
  logic swap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
      point_number <= 16'hffff;
      last_point_sequence <= '0;
      first_point_of_sequence <= '0;
    end else begin
      swap_q <= swap;
      if (swap) begin
        point_number <= point_number + 16'd1;
      end
      if (swap_q) begin
        last_point_sequence <= settings.sequence_number;
        if (settings.sequence_number != last_point_sequence) begin
          first_point_of_sequence <= point_number;
        end
      end
    end
  end

  assign busy = swap || point_open || read_en || (reserved != 6'd0);

endmodule
