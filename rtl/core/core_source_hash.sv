// Source hash matrices, recomputed whenever the source seed changes.
// The three Feistel rounds and the set-B hash are linear over GF(2), so the whole source
// hash is a 42 x 52 bit matrix. We run the rounds once per unit vector, one round a
// cycle, and keep the columns, so a lookup needs only one level of AND-XOR trees and the
// tenant part can be added after the map lookup. The inverse columns give the tenant of
// a source entry from its half, set and quotient, which the scanner needs. A column
// takes five cycles: load, three rounds, store.
module core_source_hash (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [163:0]           seed,
  output logic                   busy,
  output logic [41:0][51:0]      forward_columns,
  output logic [31:0][9:0]       inverse_a,
  output logic [31:0][9:0]       inverse_b,
  output logic [9:0][9:0]        inverse_set
);

  localparam int FORWARD_END = 42;
  localparam int INVERSE_A_END = 84;
  localparam int INVERSE_B_END = 116;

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

  logic [6:0]  column;
  logic [2:0]  phase;
  logic [20:0] left, right;
  logic        inverse;

  assign inverse = column >= 7'(FORWARD_END);

  // column input
  logic [41:0] column_input;
  logic [6:0]  offset;

  always_comb begin
    column_input = '0;
    offset = '0;
    if (column < 7'(FORWARD_END)) begin
      column_input[column[5:0]] = 1'b1;
    end else if (column < 7'(INVERSE_A_END)) begin
      offset = column - 7'(FORWARD_END);
      column_input[offset[5:0]] = 1'b1;
    end else begin
      offset = column - 7'(INVERSE_A_END);
      column_input[6'(offset) + 6'd10] = 1'b1;
      column_input[9:0] = set_seed[6'(offset[4:0]) +: 10];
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
  assign image = {left, right};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy   <= 1'b1;
      column <= '0;
      phase  <= '0;
      left   <= '0;
      right  <= '0;
      forward_columns <= '0;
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

      // store the finished column from the registered halves
      if (phase == 3'd4) begin
        if (column < 7'(FORWARD_END))
          forward_columns[column[5:0]] <= {image, image[9:0] ^ set_hash(image[41:10], set_seed)};
        else if (column < 7'(FORWARD_END + 10))
          inverse_set[offset[3:0]] <= left[20:11];
        else if (column < 7'(INVERSE_A_END))
          inverse_a[5'(offset - 7'd10)] <= left[20:11];
        else
          inverse_b[offset[4:0]] <= left[20:11];

        column <= column + 1'b1;
        if (column == 7'(INVERSE_B_END - 1)) busy <= 1'b0;
      end
    end
  end

endmodule
