// Result FIFO of 32 flop words from clk_core to clk_host, with six-bit Gray
// pointers through two-stage synchronizers. The read side keeps the head of the
// queue in an output register, and result_ready acts on it directly, so when
// result_valid and result_ready meet at a clk_host edge the next entry is
// loaded, or result_valid falls if there is none. The write pointer crosses in
// three stages: when the core reset clears it at once, the read side's reset,
// which asserts on a clk_host edge, then takes the synchronizers before the
// change can pop an entry.
module rxdsp_result_fifo
  import rxdsp_pkg::*;
(
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write,
  input  logic [RESULT_BITS-1:0] write_data,
  output logic [5:0]             fifo_used,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [RESULT_BITS-1:0] result_data
);

  logic [RESULT_BITS-1:0] storage_q [FIFO_DEPTH];
  logic [5:0]             write_binary_q;
  logic [5:0]             write_gray_q;
  logic [5:0]             read_gray_synced;
  logic [5:0]             read_binary_synced_q;
  logic [5:0]             write_binary_next;
  logic                   full;
  logic                   push;
  logic [5:0]             read_binary_q;
  logic [5:0]             read_gray_q;
  logic [5:0]             write_gray_synced;
  logic [5:0]             read_binary_next;
  logic                   empty;
  logic                   pop;
  logic                   valid_q;
  logic [RESULT_BITS-1:0] data_q;

  // write side
  assign full = fifo_used[5];
  assign push = write && !full;
  assign write_binary_next = write_binary_q + 6'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // A write during the write-side reset lands in the word at pointer 0 but
  // never moves the pointer, so it is dropped.
  always_ff @(posedge write_clk) begin
    if (push) begin
      storage_q[write_binary_q[4:0]] <= write_data;
    end
  end

  // read pointer into the write side
  for (genvar b = 0; b < 6; b++) begin : g_read_sync
    rxdsp_sync u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .data_in(read_gray_q[b]),
      .data_out(read_gray_synced[b])
    );
  end

  // An extra register on the converted pointer returns space a cycle late,
  // which errs on the safe side and keeps the adder off the synchronizers.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_binary_synced_q <= '0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        read_binary_synced_q[b] <= ^(read_gray_synced >> b);
      end
    end
  end

  assign fifo_used = write_binary_q - read_binary_synced_q;

  // write pointer into the read side
  for (genvar b = 0; b < 6; b++) begin : g_write_sync
    rxdsp_sync #(
      .STAGES(3)
    ) u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .data_in(write_gray_q[b]),
      .data_out(write_gray_synced[b])
    );
  end

  // read side
  assign empty = read_gray_q == write_gray_synced;
  assign pop = !empty && (!valid_q || result_ready);
  assign read_binary_next = read_binary_q + 6'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
      valid_q <= 1'b0;
    end else if (pop) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      valid_q <= 1'b1;
    end else if (result_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      data_q <= storage_q[read_binary_q[4:0]];
    end
  end

  assign result_valid = valid_q;
  assign result_data = data_q;

endmodule
