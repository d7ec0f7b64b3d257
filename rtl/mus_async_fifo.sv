module mus_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_used,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH-1:0][WIDTH-1:0] fifo_mem;
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_sync;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_sync;
  logic [DEPTH_LOG2:0] read_pointer_sync;

  // write side
  assign write_next = write_pointer + 1'b1;

  // The write pointer has no asynchronous reset, so that a reset of the write side does not clear it under the
  // reader; it is cleared only while the reader is stopped. Its enable comes from flops that such a reset clears at
  // once, so a reset at a writing edge can still tear the word and the pointer (see the reader's synchronizer).
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      fifo_mem[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  mus_sync #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_read_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  always_comb begin
    read_pointer_sync[DEPTH_LOG2] = read_gray_sync[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      read_pointer_sync[bit_index] = read_pointer_sync[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  assign write_used = write_pointer - read_pointer_sync;

  // read side
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // The write pointer takes one stage more than the reset requests beside it. A reset of the writer's domain that
  // falls at a writing edge can leave the word and the binary pointer part old and part new, and the Gray pointer
  // old or new; the reader learns of the reset no later than of that pointer, and stops before it reads the word.
  mus_sync #(
    .WIDTH (DEPTH_LOG2 + 1),
    .STAGES(3)
  ) u_write_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign read_valid = read_gray != write_gray_sync;

  assign read_data = fifo_mem[read_pointer[DEPTH_LOG2-1:0]];

  // no overflow
  assert property (@(posedge write_clk) disable iff (!write_rst_n) write_clear || !write_enable || write_used < (DEPTH_LOG2 + 1)'(DEPTH))
    else $error("write into a full FIFO");

  assert property (@(posedge read_clk) disable iff (!read_rst_n) read_clear || !read_enable || read_valid)
    else $error("read from an empty FIFO");

endmodule
