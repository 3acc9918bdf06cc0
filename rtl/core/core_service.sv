// Service quota of the admission unit: the pair hash, the five service map tables, the
// session counts and the 32 quota values. KEY hashes the pair key into five set indices,
// READ reads the map tables with the other tables, and SELECT compares the quotients beside
// them and picks the pair and its class. MATCH reads the pair's session word and the class's
// quota, DECIDE takes the words of the two operations ahead (the session memory is read two
// slots after the other tables, so its read-to-write distance is two slots) and checks the
// count, and WRITE writes the new count.
module core_service
  import cac_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_write,
  input  logic                         phase_key,
  input  logic                         phase_read,
  input  logic                         phase_select,
  input  logic                         phase_match,
  input  logic                         phase_decide,
  input  logic                         phase_write,
  // 1 in cycle A of READ and of MATCH
  input  logic                         read_cycle_map,
  input  logic                         read_cycle_session,

  // KEY: the pair key of the pass, with the tenant resolved at the end of cycle A
  input  logic                         key_side,
  input  logic                         key_tcp,
  input  logic [15:0]                  key_local_port,
  input  logic [15:0]                  key_peer_port,
  input  logic [TENANT_BITS-1:0]       key_tenant,

  // SELECT: a pair named by the operation rather than by the map, and its counted bit
  input  logic                         select_fixed,
  input  service_field_t               select_service,

  // MATCH registers
  output logic                         match_hit,
  output logic [PAIR_BITS-1:0]         match_pair,
  output logic [QUOTA_CLASS_BITS-1:0]  match_class,

  // DECIDE: the pair, and from cycle A the count and the quota check
  output service_field_t               decide_service,
  output logic [SERVICE_COUNT_BITS-1:0] decide_count,
  output logic                         decide_full,
  // cycle B: the decision
  input  logic                         decide_increment,
  input  logic                         decide_decrement,
  input  logic                         host_at_decide,
  input  host_opcode_t                 decide_opcode,
  input  logic [2:0]                   decide_table,

  // WRITE: the count written, also the result of a service read
  output logic [SERVICE_COUNT_BITS-1:0] write_count,

  // table writes: cycle A of WRITE, the sweep, and the host map write registers, which
  // carry the set and entry of a service write and the class and value of a quota write
  input  logic                         write_cycle,
  input  logic                         table_write_all,
  input  logic                         sweep_active,
  input  logic [9:0]                   sweep_index,
  input  logic [SERVICE_SET_BITS-1:0]  map_write_set,
  input  service_entry_t               map_write_entry
);

  localparam int TABLES = SERVICE_TABLES;

  // ---------------------------------------------------------------------------
  // KEY: pair key and the five set indices
  pair_key_t                                key_pair;
  logic [TABLES-1:0][SERVICE_SET_BITS-1:0]  key_set;

  always_comb begin
    key_pair.tenant = key_tenant;
    key_pair.side = key_side;
    key_pair.tcp = key_tcp;
    key_pair.port = key_side ? key_peer_port : key_local_port;
  end

  for (genvar k = 0; k < TABLES; k++) begin : g_key_set
    assign key_set[k] = pair_set(key_pair, k);
  end

  logic [TABLES-1:0][SERVICE_SET_BITS-1:0] read_set;
  logic [SERVICE_QUOTIENT_BITS-1:0]        read_quotient, select_quotient;

  always_ff @(posedge clk) begin
    if (phase_key) begin
      read_set <= key_set;
      read_quotient <= pair_quotient(key_pair);
    end
    if (phase_read) select_quotient <= read_quotient;
  end

  // ---------------------------------------------------------------------------
  // READ: the service map, one table a block RAM
  logic [TABLES-1:0] w_map_write;
  service_entry_t [TABLES-1:0] map_word;

  for (genvar k = 0; k < TABLES; k++) begin : g_map
    core_ram #(.WIDTH($bits(service_entry_t)), .DEPTH(1 << SERVICE_SET_BITS)) map_ram (
      .clk,
      .write_en(table_write_all || (write_cycle && w_map_write[k])),
      .write_address(map_write_set),
      .write_data(map_write_entry),
      .read_en(read_cycle_map),
      .read_address(read_set[k]),
      .read_data(map_word[k])
    );
  end

  // ---------------------------------------------------------------------------
  // SELECT, cycle A: quotient compares beside each table, two bits a LUT and the valid bit
  // with the highest pair. An operation with a fixed pair takes no hit from the map.
  // indexed flat, since Icarus takes only one variable index into a packed array
  (* keep *) logic [10*TABLES-1:0] compare_pairs;
  (* keep *) logic [2*TABLES-1:0]  compare_quads;
  logic [TABLES-1:0]               select_hit;

  always_comb begin
    // pair and class are picked in cycle B
    /* verilator lint_off UNUSEDSIGNAL */
    service_entry_t entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0]    stored, wanted;
    for (int k = 0; k < TABLES; k++) begin
      entry = map_word[k];
      stored = {entry.valid, entry.quotient};
      wanted = {1'b1, select_quotient};
      for (int j = 0; j < 9; j++) compare_pairs[10*k + j] = stored[2*j +: 2] == wanted[2*j +: 2];
      compare_pairs[10*k + 9] = stored[19:18] == wanted[19:18] && !select_fixed;
      compare_quads[2*k] = &compare_pairs[10*k +: 4];
      compare_quads[2*k + 1] = &compare_pairs[10*k + 4 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_select) begin
      for (int k = 0; k < TABLES; k++)
        select_hit[k] <= &{compare_quads[2*k +: 2], compare_pairs[10*k + 8 +: 2]};
    end
  end

  // SELECT, cycle B: hit, pair and class. Two valid entries of one key name the same pair
  // and class, so the hits are simply ORed. The map's pick is kept apart from the fixed pair,
  // which otherwise spreads into every term.
  (* keep *) logic [PAIR_BITS+QUOTA_CLASS_BITS-1:0] pick_map;
  logic                                          pick_hit;

  always_comb begin
    // valid bit and quotient were compared in cycle A
    /* verilator lint_off UNUSEDSIGNAL */
    service_entry_t entry;
    /* verilator lint_on UNUSEDSIGNAL */
    pick_map = '0;
    for (int k = 0; k < TABLES; k++) begin
      entry = map_word[k];
      pick_map = pick_map | ({entry.pair, entry.quota_class} & {(PAIR_BITS + QUOTA_CLASS_BITS){select_hit[k]}});
    end
    pick_hit = |select_hit || (select_fixed && select_service.counted);
  end

  logic match_fixed;

  always_ff @(posedge clk) begin
    if (phase_select) begin
      match_hit <= pick_hit;
      match_pair <= select_fixed ? select_service.pair : pick_map[QUOTA_CLASS_BITS +: PAIR_BITS];
      match_class <= pick_map[QUOTA_CLASS_BITS-1:0];
      match_fixed <= select_fixed;
    end
  end

  // ---------------------------------------------------------------------------
  // MATCH: session word at the end of cycle A, quota value of the class
  logic [PAIR_BITS-1:0]          w_pair;
  logic [SERVICE_COUNT_BITS-1:0] behind_count;
  logic                          w_session_write, behind_session_write;
  logic [SERVICE_COUNT_BITS-1:0] session_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_session
    core_ram #(.WIDTH(SERVICE_COUNT_BITS), .DEPTH(PAIRS / 2)) session_ram (
      .clk,
      .write_en(table_write_all || (write_cycle && w_session_write && w_pair[PAIR_BITS-1] == 1'(b))),
      .write_address(w_pair[PAIR_BITS-2:0]),
      .write_data(write_count),
      .read_en(read_cycle_session),
      .read_address(match_pair[PAIR_BITS-2:0]),
      .read_data(session_word[b])
    );
  end

  // quota values in distributed RAM, cleared by the sweep through the map write registers
  logic                          w_quota_write;
  logic [SERVICE_COUNT_BITS-1:0] quota_values [QUOTA_CLASSES];
  logic [SERVICE_COUNT_BITS-1:0] quota_value;

  always_ff @(posedge clk) begin
    if (table_write_all || (write_cycle && w_quota_write))
      quota_values[map_write_set[QUOTA_CLASS_BITS-1:0]] <= map_write_entry[SERVICE_COUNT_BITS-1:0];
  end

  assign quota_value = quota_values[match_class];

  // DECIDE stage registers; the pair compares with the two operations ahead are made here, a
  // slot early, while those two are in DECIDE and WRITE
  logic [PAIR_BITS-1:0]          d_pair;
  logic                          d_hit, d_fixed;
  logic [SERVICE_COUNT_BITS-1:0] d_quota;
  logic                          d_write_equal, d_behind_equal;

  always_ff @(posedge clk) begin
    if (phase_match) begin
      d_pair <= match_pair;
      d_hit <= match_hit;
      d_fixed <= match_fixed;
      d_quota <= quota_value;
      d_write_equal <= match_pair == d_pair;
      d_behind_equal <= match_pair == w_pair;
    end
  end

  assign decide_service.counted = d_hit;
  assign decide_service.pair = d_pair;

  // ---------------------------------------------------------------------------
  // DECIDE, cycle A: the youngest written word of the pair, else the memory word, and the
  // count against the quota. The selects are one-hot and kept, or synthesis repeats them in
  // every bit and the select takes four LUTs a bit instead of three.
  logic [SERVICE_COUNT_BITS-1:0] w_count;
  (* keep *) logic               take_write, take_behind, take_low, take_high;
  logic                          behind_hit;
  logic [SERVICE_COUNT_BITS-1:0] forward_count;

  assign behind_hit = d_behind_equal && behind_session_write;
  assign take_write = d_write_equal && w_session_write;
  assign take_behind = behind_hit && !take_write;
  assign take_low = !take_write && !behind_hit && !d_pair[PAIR_BITS-1];
  assign take_high = !take_write && !behind_hit && d_pair[PAIR_BITS-1];
  assign forward_count = (w_count & {SERVICE_COUNT_BITS{take_write}})
                       | (behind_count & {SERVICE_COUNT_BITS{take_behind}})
                       | (session_word[0] & {SERVICE_COUNT_BITS{take_low}})
                       | (session_word[1] & {SERVICE_COUNT_BITS{take_high}});

  always_ff @(posedge clk) begin
    if (!phase_decide) begin
      decide_count <= forward_count;
      decide_full <= d_hit && forward_count >= d_quota;
    end
  end

  // DECIDE, cycle B: one up for an admission, one down for a counted decrement, never below
  // zero, and the word unchanged for a service read (a fixed pair that is not counted)
  logic [SERVICE_COUNT_BITS-1:0] step, next_count;
  logic                          next_session_write;

  always_comb begin
    if (!d_fixed) step = SERVICE_COUNT_BITS'(1);
    else if (d_hit && decide_count != '0) step = '1;
    else step = '0;
    next_count = decide_count + step;
    next_session_write = (decide_increment || decide_decrement) && d_hit;
  end

  // ---------------------------------------------------------------------------
  // WRITE: write enables on the reset tree, write registers shared with the sweep
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      w_session_write <= 1'b0;
      w_map_write <= '0;
      w_quota_write <= 1'b0;
    end else if (phase_write) begin
      w_session_write <= next_session_write;
      for (int k = 0; k < TABLES; k++)
        w_map_write[k] <= host_at_decide && decide_opcode == HOST_SERVICE_WRITE && decide_table == 3'(k);
      w_quota_write <= host_at_decide && decide_opcode == HOST_QUOTA_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      w_pair[PAIR_BITS-2:0] <= sweep_index;
      w_count <= '0;
    end else if (phase_write) begin
      w_pair <= d_pair;
      w_count <= next_count;
    end
    if (phase_write) begin
      behind_count <= w_count;
      behind_session_write <= w_session_write;
    end
  end

  assign write_count = w_count;

endmodule
