// Denial record ring: written on the core clock, drained by the host on the control clock.
// The 512 x 128-bit store sits in four block RAMs and the pointers cross as Gray codes.
// A record offered while the ring is full is dropped and counted on the core side, and
// the count crosses as a Gray code too. Both sides restart empty when either domain
// resets, because a ring whose pointers reset one side at a time would replay or lose
// records.
module host_log_ring (
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         write_valid,
  input  logic [127:0] write_record,
  output logic [9:0]   write_space,

  input  logic         read_clk,
  input  logic         read_rst,
  input  logic         pop,
  output logic [127:0] read_record,
  output logic [9:0]   read_count,
  output logic [31:0]  drops
);

  localparam int INDEX_BITS = 9;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int RECORDS = 1 << INDEX_BITS;

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] pointer_from_gray(logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [31:0] count_from_gray(logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // shared reset, released separately in each domain
  logic write_side_rst, read_side_rst;

  reset_sync write_side_reset (.clk(write_clk), .rst_in(write_rst || read_rst), .rst_out(write_side_rst));
  reset_sync read_side_reset  (.clk(read_clk),  .rst_in(write_rst || read_rst), .rst_out(read_side_rst));

  logic [127:0] storage [RECORDS];

  logic [POINTER_BITS-1:0] write_binary, write_gray;
  logic [POINTER_BITS-1:0] read_binary, read_gray;

  // write side
  logic [POINTER_BITS-1:0] read_gray_at_write, read_binary_at_write;
  logic [POINTER_BITS-1:0] used_at_write;
  logic                    full, write_accept;
  logic [31:0]             drop_binary, drop_gray;

  assign read_binary_at_write = pointer_from_gray(read_gray_at_write);
  assign used_at_write = write_binary - read_binary_at_write;
  assign full = write_side_rst || used_at_write[INDEX_BITS];
  assign write_space = write_side_rst ? '0 : POINTER_BITS'(RECORDS) - used_at_write;
  assign write_accept = write_valid && !full;

  always_ff @(posedge write_clk) begin
    if (write_accept) storage[write_binary[INDEX_BITS-1:0]] <= write_record;
  end

  always_ff @(posedge write_clk or posedge write_side_rst) begin
    if (write_side_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
      drop_binary  <= '0;
      drop_gray    <= '0;
    end else begin
      if (write_accept) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
      end
      if (write_valid && full) begin
        drop_binary <= drop_binary + 1'b1;
        drop_gray   <= (drop_binary + 1'b1) ^ ((drop_binary + 1'b1) >> 1);
      end
    end
  end

  sync_bit #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk(write_clk), .rst(write_side_rst), .in(read_gray), .out(read_gray_at_write)
  );

  // read side
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic [31:0]             drop_gray_at_read;
  logic                    empty;

  assign read_count = read_side_rst ? '0 : pointer_from_gray(write_gray_at_read) - read_binary;
  assign empty = read_count == '0;

  always_ff @(posedge read_clk or posedge read_side_rst) begin
    if (read_side_rst) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  // registered read, the oldest record is on the output two cycles after a pop
  always_ff @(posedge read_clk) begin
    read_record <= storage[read_binary[INDEX_BITS-1:0]];
  end

  sync_bit #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk(read_clk), .rst(read_side_rst), .in(write_gray), .out(write_gray_at_read)
  );

  sync_bit #(.WIDTH(32)) drop_count_sync (
    .clk(read_clk), .rst(read_side_rst), .in(drop_gray), .out(drop_gray_at_read)
  );

  always_ff @(posedge read_clk or posedge read_side_rst) begin
    if (read_side_rst) drops <= '0;
    else               drops <= count_from_gray(drop_gray_at_read);
  end

endmodule
