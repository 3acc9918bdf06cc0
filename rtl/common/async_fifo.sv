// Dual-clock FIFO with Gray-coded pointers.
// Each side has its own reset. A side in reset accepts nothing: the write side reports
// full and the read side reports empty. KEEP_WRITE_POINTER keeps the write pointer
// through a reset of the write side alone, so a receive domain that loses its clock
// neither replays nor skips entries that the read side has not taken yet.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4,
  parameter int SPACE_BITS = DEPTH_BITS + 1,
  parameter bit KEEP_WRITE_POINTER = 1'b0
) (
  input  logic                   write_clk,
  input  logic                   write_rst,
  input  logic                   write_en,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [SPACE_BITS-1:0]  write_space,

  input  logic                   read_clk,
  input  logic                   read_rst,
  input  logic                   read_en,
  output logic [WIDTH-1:0]       read_data,
  output logic                   empty,
  output logic [DEPTH_BITS:0]    read_count
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_BITS:0] write_binary, write_gray;
  logic [DEPTH_BITS:0] read_binary, read_gray;
  logic [DEPTH_BITS:0] read_gray_at_write, write_gray_at_read;
  logic [DEPTH_BITS:0] read_binary_at_write, write_binary_at_read;

  function automatic logic [DEPTH_BITS:0] to_gray(logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] result;
    result[DEPTH_BITS] = value[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // write side
  // The reset reaches the flags only through their asynchronous resets (settle and held_none
  // below), which hold full and empty for the whole reset. Leaving it out of the enables
  // keeps the reset net off the data paths of both clocks.
  logic write_accept;
  assign write_accept = write_en && !full;

  always_ff @(posedge write_clk) begin
    if (write_accept) storage[write_binary[DEPTH_BITS-1:0]] <= write_data;
  end

  // A kept pointer clears only when both sides are in reset (the global reset), so a
  // write-side reset alone leaves it where the read side expects it.
  logic write_pointer_clear;

  generate
    if (KEEP_WRITE_POINTER) begin : g_kept_pointer
      assign write_pointer_clear = write_rst && read_rst;
    end else begin : g_reset_pointer
      assign write_pointer_clear = write_rst;
    end
  endgenerate

  logic [DEPTH_BITS:0] write_binary_next;

  always_ff @(posedge write_clk or posedge write_pointer_clear) begin
    if (write_pointer_clear) begin
      write_binary      <= '0;
      write_binary_next <= (DEPTH_BITS + 1)'(1);
      write_gray        <= '0;
    end else if (write_accept) begin
      write_binary      <= write_binary_next;
      write_binary_next <= write_binary_next + 1'b1;
      write_gray        <= to_gray(write_binary_next);
    end
  end

  sync_bit #(.WIDTH(DEPTH_BITS + 1)) read_pointer_sync (
    .clk(write_clk), .rst(write_rst), .in(read_gray), .out(read_gray_at_write)
  );

  // After a write-side reset the synchronized read pointer restarts from zero while a
  // kept write pointer does not, so the writer waits until the real pointer has arrived.
  logic [2:0] settle;
  logic       settled;

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst)     settle <= '0;
    else if (!settled) settle <= settle + 1'b1;
  end

  assign settled = settle[2];

  // Fill level formed a cycle ahead from the next pointers, so the write enable sees a
  // register and not the subtraction. The synchronized pointer is decoded into a register
  // first, which shows space freed by the reader one cycle later, and each level is one
  // carry chain. The settle count above covers the extra cycle after a write-side reset.
  logic [DEPTH_BITS:0] used_at_write, used_if_idle, used_if_write, used_next;
  logic                used_full;

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) read_binary_at_write <= '0;
    else           read_binary_at_write <= from_gray(read_gray_at_write);
  end

  assign used_if_idle  = write_binary - read_binary_at_write;
  assign used_if_write = write_binary_next - read_binary_at_write;
  assign used_next     = write_accept ? used_if_write : used_if_idle;

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) begin
      used_at_write <= '0;
      used_full     <= 1'b0;
    end else begin
      used_at_write <= used_next;
      used_full     <= used_next[DEPTH_BITS];
    end
  end

  assign full = !settled || used_full;
  assign write_space = full ? '0 : SPACE_BITS'(DEPTH) - SPACE_BITS'(used_at_write);

  // read side
  logic read_accept;
  assign read_accept = read_en && !empty;

  logic [DEPTH_BITS:0] read_binary_next;

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      read_binary      <= '0;
      read_binary_next <= (DEPTH_BITS + 1)'(1);
      read_gray        <= '0;
    end else if (read_accept) begin
      read_binary      <= read_binary_next;
      read_binary_next <= read_binary_next + 1'b1;
      read_gray        <= to_gray(read_binary_next);
    end
  end

  sync_bit #(.WIDTH(DEPTH_BITS + 1)) write_pointer_sync (
    .clk(read_clk), .rst(read_rst), .in(write_gray), .out(write_gray_at_read)
  );

  // fill level formed a cycle ahead from a registered decode, as on the write side
  logic [DEPTH_BITS:0] held, held_if_idle, held_if_read, held_next;
  logic                held_none;

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) write_binary_at_read <= '0;
    else          write_binary_at_read <= from_gray(write_gray_at_read);
  end

  assign held_if_idle = write_binary_at_read - read_binary;
  assign held_if_read = write_binary_at_read - read_binary_next;
  assign held_next    = read_accept ? held_if_read : held_if_idle;

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      held      <= '0;
      held_none <= 1'b1;
    end else begin
      held      <= held_next;
      held_none <= held_next == '0;
    end
  end

  assign read_count = held;
  assign empty = held_none;
  assign read_data = storage[read_binary[DEPTH_BITS-1:0]];

endmodule
