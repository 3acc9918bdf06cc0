// Source hash matrices, recomputed whenever the source seed changes.
// The three Feistel rounds and the set-B hash are linear over GF(2), so the source hash of a
// tenant and peer address is the XOR of the images of its input bits. We run the rounds on one
// unit vector at a time, one round a cycle, five cycles a vector (load, three rounds, store),
// and keep the 42 images in registers. The peer part is one AND-XOR network over the 32 peer
// columns, and the ten tenant columns are added by the core once the map lookup has given the
// tenant. The inverse columns give the tenant of a source entry from its half, set and
// quotient, which the scanner needs.
module core_source_hash (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   seed_write,
  input  logic [163:0]           seed,
  // set from the seed write itself, one cycle ahead of the start
  output logic                   busy,

  input  logic [31:0]            peer_address,
  output logic [51:0]            peer_hash,

  output logic [9:0][51:0]       tenant_columns,
  output logic [31:0][9:0]       inverse_a,
  output logic [31:0][9:0]       inverse_b,
  output logic [9:0][9:0]        inverse_set
);

  // vector order: tenant columns, inverse columns, peer columns
  localparam int TENANT_END = 10;
  localparam int INVERSE_SET_END = 20;
  localparam int INVERSE_A_END = 52;
  localparam int INVERSE_B_END = 84;
  localparam int PEER_END = 116;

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

  // The rebuild starts in the cycle after a seed write. The write is registered once for the
  // sequencer and once for each group of matrices to avoid one start flop fanning out over
  // every column. Each copy takes its own output as feedback so that synthesis cannot merge
  // the copies. The term changes nothing because a seed write never lasts two cycles.
  logic start, start_tenant, start_inverse, start_peer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start <= 1'b0;
      start_tenant <= 1'b0;
      start_inverse <= 1'b0;
      start_peer <= 1'b0;
    end else begin
      start <= seed_write && !start;
      start_tenant <= seed_write && !start_tenant;
      start_inverse <= seed_write && !start_inverse;
      start_peer <= seed_write && !start_peer;
    end
  end

  logic [6:0]  column;
  logic [2:0]  phase;
  logic [20:0] left, right;

  // vector input, and where its image goes
  logic [41:0] column_input;
  logic [5:0]  offset;
  logic [4:0]  kind_now;
  logic        inverse_now;

  always_comb begin
    column_input = '0;
    offset = '0;
    kind_now = '0;
    if (column < 7'(TENANT_END)) begin
      offset = column[5:0];
      column_input[32 + 6'(column)] = 1'b1;
      kind_now[0] = 1'b1;
    end else if (column < 7'(INVERSE_A_END)) begin
      offset = 6'(column - 7'(TENANT_END));
      column_input[offset] = 1'b1;
      if (column < 7'(INVERSE_SET_END)) kind_now[1] = 1'b1;
      else kind_now[2] = 1'b1;
    end else if (column < 7'(INVERSE_B_END)) begin
      offset = 6'(column - 7'(INVERSE_A_END));
      column_input[offset + 6'd10] = 1'b1;
      column_input[9:0] = set_seed[6'(offset[4:0]) +: 10];
      kind_now[3] = 1'b1;
    end else begin
      offset = 6'(column - 7'(INVERSE_B_END));
      column_input[{1'b0, offset[4:0]}] = 1'b1;
      kind_now[4] = 1'b1;
    end
    inverse_now = kind_now[1] || kind_now[2] || kind_now[3];
  end

  // one round a cycle, with the key of the next round registered
  logic [40:0] round_key;
  logic [4:0]  store_kind;
  logic [4:0]  store_index;
  logic        inverse;
  logic [20:0] left_next, right_next;

  always_comb begin
    left_next = left;
    right_next = right;
    if (phase == 3'd2) right_next = right ^ round_hash(left, round_seed[2]);
    else if (phase == 3'd1 || phase == 3'd3) left_next = left ^ round_hash(right, round_key);
  end

  logic [41:0] image;
  logic [51:0] forward_image;
  assign image = {left, right};
  assign forward_image = {image, image[9:0] ^ set_hash(image[41:10], set_seed)};

  logic [31:0][51:0] peer_columns;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy   <= 1'b1;
      column <= '0;
      phase  <= '0;
    end else begin
      if (start) begin
        busy   <= 1'b1;
        column <= '0;
        phase  <= '0;
      end else if (busy) begin
        phase <= phase == 3'd4 ? 3'd0 : phase + 1'b1;
        if (phase == 3'd4) begin
          column <= column + 1'b1;
          if (column == 7'(PEER_END - 1)) busy <= 1'b0;
        end
      end
      if (seed_write) busy <= 1'b1;
    end
  end

  // the matrices are data: the busy flag keeps every user away while they change
  always_ff @(posedge clk) begin
    if (busy && !start) begin
      if (phase == 3'd0) begin
        left  <= column_input[41:21];
        right <= column_input[20:0];
        store_kind <= kind_now;
        store_index <= offset[4:0] - (kind_now[2] ? 5'd10 : 5'd0);
        inverse <= inverse_now;
        round_key <= inverse_now ? round_seed[3] : round_seed[1];
      end else begin
        left  <= left_next;
        right <= right_next;
      end
      if (phase == 3'd2) round_key <= inverse ? round_seed[1] : round_seed[3];
    end
  end

  // store the finished vector from the registered halves
  always_ff @(posedge clk) begin
    if (busy && phase == 3'd4) begin
      if (store_kind[0] && !start_tenant) tenant_columns[store_index[3:0]] <= forward_image;
      if (store_kind[1] && !start_inverse) inverse_set[store_index[3:0]] <= left[20:11];
      if (store_kind[2] && !start_inverse) inverse_a[store_index] <= left[20:11];
      if (store_kind[3] && !start_inverse) inverse_b[store_index] <= left[20:11];
      if (store_kind[4] && !start_peer) peer_columns[store_index] <= forward_image;
    end
  end

  // peer part of the hash
  always_comb begin
    peer_hash = '0;
    for (int k = 0; k < 32; k++)
      if (peer_address[k]) peer_hash = peer_hash ^ peer_columns[k];
  end

endmodule
