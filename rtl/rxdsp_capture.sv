// We register the five samples at the pins and write each valid one into the free record of
// the capture buffers, at successive addresses through port 0 with a two-byte mask. A write
// that would meet the read address on port 1 waits a cycle in a holding register, so in
// lockstep the fill runs one word behind the read. Read data is registered beside each macro
// and again at the elbow, and reaches the lanes three cycles after the sequencer's address.
module rxdsp_capture
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [69:0] sample_pins,
  input  logic        sample_valid_pin,

  input  logic        run,
  input  logic        side,
  input  settings_t   committed,
  input  logic        swap,

  input  logic        read_en,
  input  logic        read_first,
  input  logic        read_last,
  input  logic [8:0]  read_addr,

  output logic        record_full,
  output logic        capturing,
  output settings_t   settings,

  output logic        fill_csb,
  output logic        fill_web,
  output logic [3:0]  fill_wmask,
  output logic [8:0]  fill_addr,
  output logic [31:0] fill_data [CHANNELS],

  output logic        read_csb,
  output logic [8:0]  read_addr_q,
  input  logic [31:0] read_dout [CHANNELS],

  output logic        bus_valid,
  output logic        bus_first,
  output logic        bus_last,
  output logic [69:0] bus_sample
);

  // pin registers
  logic [69:0] sample_q;
  logic        valid_q;

  always_ff @(posedge clk) begin
    sample_q <= sample_pins;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sample_valid_pin;
    end
  end

  // fill state
  logic       fill_on;
  logic [9:0] fill_count;
  logic       fill_record;
  logic       side_q;
  logic       side_changed;
  logic       start;
  logic       accept;
  settings_t  fill_settings;

  assign capturing = fill_on && !fill_count[9];
  assign record_full = fill_on && fill_count[9];

  // A side change restarts a partial record only. A full record holds samples of one side,
  // and the sequencer may already have decided to swap it.
  assign side_changed = side != side_q;
  assign start = run && (swap || (side_changed && !record_full) || !fill_on);
  assign accept = valid_q && run && capturing && !swap && !side_changed;

  // A stop clears the fill at once, and each start begins at word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_on <= 1'b0;
      fill_count <= '0;
      fill_record <= 1'b0;
      side_q <= 1'b0;
    end else begin
      side_q <= side;
      if (swap) begin
        fill_record <= !fill_record;
      end
      if (!run) begin
        fill_on <= 1'b0;
        fill_count <= '0;
      end else if (start) begin
        fill_on <= 1'b1;
        fill_count <= '0;
      end else if (accept) begin
        fill_count <= fill_count + 10'd1;
      end
    end
  end

  // record settings
  always_ff @(posedge clk) begin
    if (start) begin
      fill_settings <= committed;
    end
    if (swap) begin
      settings <= fill_settings;
    end
  end

  // holding register
  logic        held_full;
  logic        held_record;
  logic [8:0]  held_addr;
  logic [69:0] held_sample;
  logic        conflict;
  logic        write_new;
  logic        hold_new;

  assign conflict = read_en && (read_addr == fill_count[8:0]);
  assign write_new = accept && !held_full && !conflict;
  assign hold_new = accept && (held_full || conflict);

  // The held write always goes in the next cycle: its address was the read address of this
  // cycle, and the read address moves on in every cycle of a pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_full <= 1'b0;
    end else begin
      held_full <= hold_new;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_new) begin
      held_record <= fill_record;
      held_addr <= fill_count[8:0];
      held_sample <= sample_q;
    end
  end

  held_write_free: assert property (@(posedge clk) !(held_full && read_en && held_addr == read_addr));

  // port 0
  logic [69:0] write_sample;
  logic        write_record;

  assign write_sample = held_full ? held_sample : sample_q;
  assign write_record = held_full ? held_record : fill_record;

  assign fill_csb = !(held_full || write_new);
  assign fill_web = 1'b0;
  assign fill_addr = held_full ? held_addr : fill_count[8:0];
  assign fill_wmask = write_record ? 4'b1100 : 4'b0011;

  function automatic logic [31:0] both_halves(input logic [13:0] value);
    return {{2{value[13]}}, value, {2{value[13]}}, value};
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill_data[c] = both_halves(write_sample[c*14 +: 14]);
    end
  end

  // The macro registers the read address itself, so port 1 takes the sequencer's address
  // register directly and the data reaches the bus three cycles after it.
  assign read_csb = !read_en;
  assign read_addr_q = read_addr;

  // Keep the record of each pass with its reads: a swap may come while the last pass
  // of a point still has two reads to go.
  logic read_record;
  logic record_now;

  assign record_now = read_first ? !fill_record : read_record;

  always_ff @(posedge clk) begin
    if (read_en && read_first) begin
      read_record <= !fill_record;
    end
  end

  // read pipeline
  logic        macro_valid;
  logic        macro_first;
  logic        macro_last;
  logic        macro_record;
  logic        dout_valid;
  logic        dout_first;
  logic        dout_last;
  logic        dout_record;
  logic [27:0] dout_q [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
      dout_valid <= 1'b0;
      dout_first <= 1'b0;
      dout_last <= 1'b0;
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
      bus_last <= 1'b0;
    end else begin
      macro_valid <= read_en;
      macro_first <= read_en && read_first;
      macro_last <= read_en && read_last;
      dout_valid <= macro_valid;
      dout_first <= macro_first;
      dout_last <= macro_last;
      bus_valid <= dout_valid;
      bus_first <= dout_first;
      bus_last <= dout_last;
    end
  end

  always_ff @(posedge clk) begin
    macro_record <= record_now;
    dout_record <= macro_record;
  end

  // dout registers beside the macros
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      dout_q[c] <= {read_dout[c][29:16], read_dout[c][13:0]};
    end
  end

  // elbow register
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      bus_sample[c*14 +: 14] <= dout_record ? dout_q[c][27:14] : dout_q[c][13:0];
    end
  end

endmodule
