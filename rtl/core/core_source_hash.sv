// Source hash tables, recomputed whenever the source seed changes.
// The three Feistel rounds and the set-B hash are linear over GF(2), so the source hash
// of a tenant and peer address is the XOR of the images of its parts. We run the rounds
// on one input vector at a time, one round a cycle, five cycles a vector (load, three
// rounds, store). The images of every value of each peer address byte fill four block
// RAM tables, so a lookup is four reads and one level of XOR, read with the map tables.
// The ten tenant columns are kept in registers, because the tenant is known only after
// the map lookup. The inverse columns give the tenant of a source entry from its half,
// set and quotient, which the scanner needs.
module core_source_hash (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [163:0]           seed,
  output logic                   busy,

  // peer address part of the hash, one cycle after the address
  input  logic [31:0]            peer_address,
  output logic [51:0]            peer_hash,

  output logic [9:0][51:0]       tenant_columns,
  output logic [31:0][9:0]       inverse_a,
  output logic [31:0][9:0]       inverse_b,
  output logic [9:0][9:0]        inverse_set
);

  // vector order: tenant columns, inverse columns, then the peer byte tables
  localparam int TENANT_END = 10;
  localparam int INVERSE_SET_END = 20;
  localparam int INVERSE_A_END = 52;
  localparam int INVERSE_B_END = 84;
  localparam int TABLE_END = 84 + 4 * 256;

  logic [40:0] round_seed [1:3];
  logic [40:0] set_seed;

  assign round_seed[1] = seed[40:0];
  assign round_seed[2] = seed[81:41];
  assign round_seed[3] = seed[122:82];
  assign set_seed      = seed[163:123];

  function automatic logic [20:0] round_hash(input logic [20:0] value, input logic [40:0] key);
    logic [20:0] result;
    for (int j = 0; j < 21; j++) result[j] = ^(value & key[j +: 21]);
    return result;
  endfunction

  function automatic logic [9:0] set_hash(input logic [31:0] value, input logic [40:0] key);
    logic [9:0] result;
    for (int j = 0; j < 10; j++) result[j] = ^(value & key[j +: 32]);
    return result;
  endfunction

  logic [10:0] column;
  logic [2:0]  phase;
  logic [20:0] left, right;
  logic        inverse;
  logic [9:0]  entry;

  assign inverse = column >= 11'(TENANT_END) && column < 11'(INVERSE_B_END);
  assign entry = 10'(column - 11'(INVERSE_B_END));

  // vector input
  logic [41:0] column_input;
  logic [10:0] offset;

  always_comb begin
    column_input = '0;
    offset = '0;
    if (column < 11'(TENANT_END)) begin
      column_input[32 + 6'(column)] = 1'b1;
    end else if (column < 11'(INVERSE_A_END)) begin
      offset = column - 11'(TENANT_END);
      column_input[offset[5:0]] = 1'b1;
    end else if (column < 11'(INVERSE_B_END)) begin
      offset = column - 11'(INVERSE_A_END);
      column_input[6'(offset) + 6'd10] = 1'b1;
      column_input[9:0] = set_seed[6'(offset[4:0]) +: 10];
    end else begin
      column_input[31:0] = 32'(entry[7:0]) << (8 * entry[9:8]);
    end
  end

  // one round a cycle
  logic [40:0] left_key;
  logic [20:0] left_next, right_next;

  always_comb begin
    left_key = ((phase == 3'd1) != inverse) ? round_seed[1] : round_seed[3];
    left_next = left;
    right_next = right;
    if (phase == 3'd2) right_next = right ^ round_hash(left, round_seed[2]);
    else if (phase == 3'd1 || phase == 3'd3) left_next = left ^ round_hash(right, left_key);
  end

  logic [41:0] image;
  logic [51:0] forward_image;
  assign image = {left, right};
  assign forward_image = {image, image[9:0] ^ set_hash(image[41:10], set_seed)};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy   <= 1'b1;
      column <= '0;
      phase  <= '0;
      left   <= '0;
      right  <= '0;
      tenant_columns <= '0;
      inverse_a <= '0;
      inverse_b <= '0;
      inverse_set <= '0;
    end else if (start) begin
      busy   <= 1'b1;
      column <= '0;
      phase  <= '0;
    end else if (busy) begin
      phase <= phase == 3'd4 ? 3'd0 : phase + 1'b1;
      if (phase == 3'd0) begin
        left  <= column_input[41:21];
        right <= column_input[20:0];
      end else begin
        left  <= left_next;
        right <= right_next;
      end

      // store the finished vector from the registered halves
      if (phase == 3'd4) begin
        if (column < 11'(TENANT_END))
          tenant_columns[column[3:0]] <= forward_image;
        else if (column < 11'(INVERSE_SET_END))
          inverse_set[offset[3:0]] <= left[20:11];
        else if (column < 11'(INVERSE_A_END))
          inverse_a[5'(offset - 11'd10)] <= left[20:11];
        else if (column < 11'(INVERSE_B_END))
          inverse_b[offset[4:0]] <= left[20:11];

        column <= column + 1'b1;
        if (column == 11'(TABLE_END - 1)) busy <= 1'b0;
      end
    end
  end

  // peer byte tables
  logic [3:0][51:0] byte_image;

  for (genvar b = 0; b < 4; b++) begin : g_byte_table
    core_ram #(.WIDTH(52), .DEPTH(256)) table_ram (
      .clk,
      .write_en(busy && !start && phase == 3'd4 && column >= 11'(INVERSE_B_END) && entry[9:8] == 2'(b)),
      .write_address(entry[7:0]),
      .write_data(forward_image),
      .read_address(peer_address[8*b +: 8]),
      .read_data(byte_image[b])
    );
  end

  assign peer_hash = byte_image[0] ^ byte_image[1] ^ byte_image[2] ^ byte_image[3];

endmodule
