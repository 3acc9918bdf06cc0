// Admission unit of the core: tenant configuration and state, the source table and the
// source hash, and the checks that decide an opener. The tables are read in READ with the
// lookup unit's addresses, and the source quotient compares and the way pick sit beside their
// block RAMs in SELECT. MATCH forms the refill products and takes the youngest write of the
// operations ahead, and cycle A of DECIDE applies the write one ahead and runs the refill,
// token, limit and space checks, whose flags cycle B of the lookup unit turns into a verdict.
module core_admission
  import cac_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_control,
  input  logic                  reset_decide,
  input  logic                  reset_write,
  input  logic                  phase_map,
  input  logic                  phase_select,
  input  logic                  phase_match,
  input  logic                  phase_decide,
  input  logic                  phase_write,
  input  logic                  read_cycle_tenant,
  input  logic [1:0]            read_cycle_source,

  // host writes of the seed and the global limit, from WRITE
  input  logic                  host_op_at_write,
  input  logic                  source_seed_write,
  // only the host request of the operation in WRITE is needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                   write_op,
  /* verilator lint_on UNUSEDSIGNAL */

  // source hash: the peer part in MAP, the tenant part in KEY, the inverse for the scanner
  input  logic [31:0]           peer_address,
  input  logic [9:0]            key_tenant,
  output logic [51:0]           key_source_hash,
  output logic                  hash_engine_busy,
  output logic [31:0][9:0]      inverse_a,
  output logic [31:0][9:0]      inverse_b,
  output logic [9:0][9:0]       inverse_set,

  // READ addresses
  input  logic [1:0][9:0]       read_set,
  input  logic [9:0]            read_tenant,

  // SELECT
  // only the time, tenant, kind, walk and index of the operations are needed from here on
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                   select_op,
  input  op_t                   match_op,
  input  op_t                   decide_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][9:0]       sel_set,
  input  logic [31:0]           sel_quotient,
  input  logic [13:0]           sel_now_next,

  // the writes of the operations ahead: WRITE and the two write-behind registers
  input  forward_t              write_forward,
  input  forward_t              behind1,
  input  forward_t              behind2,

  // MATCH and DECIDE stage registers of the lookup unit
  input  logic [1:0][9:0]       m_set,
  input  logic [31:0]           m_quotient,
  input  logic [1:0][9:0]       d_set,
  input  logic                  d_record_matches,

  // DECIDE, cycle A results
  output tenant_config_t        d_config,
  output logic                  decide_found,
  output logic [3:0]            decide_location,
  output source_entry_t         decide_entry,
  output logic [31:0]           decide_source_product,
  output logic [31:0]           decide_source_product_next,
  output logic                  decide_source_at_limit,
  output logic                  decide_source_half,
  output logic [2:0]            decide_source_way,
  output logic                  decide_source_full,
  output logic                  decide_tenant_hit,
  output tenant_state_t         decide_state,
  output logic [31:0]           decide_tenant_product,
  output logic [31:0]           decide_tenant_product_next,
  output logic                  decide_tenant_at_limit,
  output logic [19:0]           decide_tenant_level_memory,
  output logic [19:0]           decide_tenant_level_written,
  output logic [11:0]           decide_source_level_memory,
  output logic [11:0]           decide_source_level_written,
  output logic [1:0]            decide_source_level_case,
  output logic                  decide_tenant_pass,
  output logic                  decide_source_pass,
  output logic                  decide_source_idle,
  output logic                  decide_tenant_plus_full,
  output logic                  decide_tenant_minus_full,
  output logic                  decide_source_plus_full,
  output logic                  decide_source_minus_full,

  // live count, from the decision of cycle B
  input  logic                  live_increment,
  input  logic                  live_decrement,
  output logic                  live_at_limit,
  output logic [16:0]           live_entries_gray,

  // WRITE: the table write registers, loaded as the operation enters WRITE
  input  logic                  sweep_active,
  input  logic [9:0]            sweep_index,
  input  logic                  write_cycle,
  input  logic                  table_write_all,
  // only the source and tenant fields of the write are needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  forward_t              next_forward,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  host_at_decide
);

  function automatic logic [3:0] lowest16(input logic [15:0] value);
    logic low_empty;
    low_empty = !(|value[7:0]);
    return {low_empty, low_empty ? lowest8(value[15:8]) : lowest8(value[7:0])};
  endfunction

  function automatic logic more_than_one16(input logic [15:0] value);
    return more_than_one8(value[7:0]) || more_than_one8(value[15:8]) || (|value[7:0] && |value[15:8]);
  endfunction

  // carry out of a 4-bit add, written as logic so that it maps to LUTs, not a carry chain
  function automatic logic nibble_carry(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] generate_bits;
    logic [3:1] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a[3:1] | b[3:1];
    return generate_bits[3] | (propagate_bits[3] & generate_bits[2])
         | (propagate_bits[3] & propagate_bits[2] & generate_bits[1])
         | (propagate_bits[3] & propagate_bits[2] & propagate_bits[1] & generate_bits[0]);
  endfunction

  // a + b + c >= 0 on 26 bits: one carry-save level ahead of a single carry chain, of which
  // only the sign is used
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic sum_not_negative(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum_bits, carry_bits, total;
    sum_bits = a ^ b ^ c;
    carry_bits = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), 1'b0};
    total = sum_bits + carry_bits;
    return !total[25];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // host settings: the global limit and the source seed
  logic [16:0]  global_limit;
  // source seed words span 192 bits; the top 28 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] source_seed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   seed_word;

  assign seed_word = write_op.host.args[3:0];

  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) begin
      global_limit <= 17'd32768;
      source_seed <= '0;
    end else begin
      if (source_seed_write) source_seed[32*(int'(seed_word) - 7) +: 32] <= write_op.host.args[63:32];
      if (host_op_at_write && write_op.host.opcode == HOST_GLOBAL_WRITE && write_op.host.args[15:0] == 16'h0005)
        global_limit <= write_op.host.args[48:32];
    end
  end

  // ---------------------------------------------------------------------------
  // source hash: the peer part in MAP, the tenant columns added in KEY
  logic [9:0][51:0] tenant_columns;
  logic [51:0]      peer_hash, k_peer_hash;

  core_source_hash source_hash (
    .clk, .rst(reset_control),
    .seed_write(source_seed_write),
    .seed(source_seed[163:0]),
    .busy(hash_engine_busy),
    .peer_address,
    .peer_hash,
    .tenant_columns,
    .inverse_a, .inverse_b, .inverse_set
  );

  always_ff @(posedge clk) if (phase_map) k_peer_hash <= peer_hash;

  always_comb begin
    key_source_hash = k_peer_hash;
    for (int k = 0; k < 10; k++)
      if (key_tenant[k]) key_source_hash = key_source_hash ^ tenant_columns[k];
  end

  // ---------------------------------------------------------------------------
  // READ: source table, tenant configuration and state, read at the end of cycle A, written at
  // the end of cycle A of WRITE from their own registers
  logic [1:0][7:0][3:0][17:0] source_word;
  tenant_config_t             config_word;
  tenant_state_t              state_word;

  logic                  w_source_write, w_source_half;
  logic                  w_tenant_write, w_state_host, w_config_host;
  logic [1:0][9:0]       source_write_address;
  logic [1:0][2:0]       source_write_way;
  source_entry_t [1:0]   source_write_data;
  logic [9:0]            config_write_address;
  tenant_config_t        config_write_data;
  logic [9:0]            state_write_address;
  tenant_state_t         state_write_data;

  // source table: per half and way four 1K x 18 block RAMs, slice s holding entry bits 18s up
  for (genvar h = 0; h < 2; h++) begin : g_source_half
    for (genvar w = 0; w < 8; w++) begin : g_source_way
      for (genvar s = 0; s < 4; s++) begin : g_source_slice
        core_ram #(.WIDTH(18), .DEPTH(1024)) source_ram (
          .clk,
          .write_en(table_write_all || (write_cycle && w_source_write && w_source_half == 1'(h)
                                        && source_write_way[h] == 3'(w))),
          .write_address(source_write_address[h]),
          .write_data(source_write_data[h][18*s +: 18]),
          .read_en(read_cycle_source[h]),
          .read_address(read_set[h]),
          .read_data(source_word[h][w][s])
        );
      end
    end
  end

  core_ram #(.WIDTH($bits(tenant_config_t)), .DEPTH(1024)) config_ram (
    .clk,
    .write_en(table_write_all || (write_cycle && w_config_host)),
    .write_address(config_write_address),
    .write_data(config_write_data),
    .read_en(read_cycle_tenant),
    .read_address(read_tenant),
    .read_data(config_word)
  );

  core_ram #(.WIDTH($bits(tenant_state_t)), .DEPTH(1024)) state_ram (
    .clk,
    .write_en(table_write_all || (write_cycle && (w_tenant_write || w_state_host))),
    .write_address(state_write_address),
    .write_data(state_write_data),
    .read_en(read_cycle_tenant),
    .read_address(read_tenant),
    .read_data(state_word)
  );

  // ---------------------------------------------------------------------------
  // SELECT, cycle A: the source RAMs give the two halves of the quotient compare, the session
  // limit compare and the elapsed ticks of every way
  logic [15:0]          select_source_valid, select_quotient_high, select_quotient_low;
  logic [15:0]          select_source_at_limit;
  logic [15:0][13:0]    select_elapsed, select_elapsed_next;
  logic [13:0]          select_state_elapsed, select_state_elapsed_next;

  // the source words by way, half 1 above half 0
  logic [15:0][71:0]    select_source_words;
  assign select_source_words = source_word;

  always_ff @(posedge clk) begin
    // only the parts of each word that the compares need are read here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] slice0, slice1, slice2, slice3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0] sessions;
    logic        searched;
    if (!phase_select) begin
      searched = !(select_op.kind == OP_PROBE || (select_op.kind == OP_SCAN && select_op.walk == WALK_SOURCES));
      for (int i = 0; i < 16; i++) begin
        {slice3, slice2, slice1, slice0} = select_source_words[i];
        sessions = {slice2[2:0], slice1[17:8]};
        select_source_valid[i] <= slice3[17];
        // the valid bit and the search mode join the high half, so the match in cycle B is one LUT
        select_quotient_high[i] <= slice3[17] && slice3[16:0] == sel_quotient[31:15] && searched;
        select_quotient_low[i] <= slice2[17:3] == sel_quotient[14:0];
        select_source_at_limit[i] <= sessions >= config_word.source_session_limit;
        select_elapsed[i] <= select_op.now - slice0[13:0];
        select_elapsed_next[i] <= sel_now_next - slice0[13:0];
      end
      select_state_elapsed <= select_op.now - state_word.stamp;
      select_state_elapsed_next <= sel_now_next - state_word.stamp;
    end
  end

  // SELECT, cycle A, continued: the source and tenant compares with the writes that MATCH
  // will take from write-behind 1 and 2, now in WRITE and write-behind 1
  forward_t [1:0] forward_early;
  assign forward_early[0] = write_forward;
  assign forward_early[1] = behind1;

  logic [1:0]  select_set_from, select_tenant_hit, select_quotient_equal, select_walked_equal;
  logic [1:0]  select_delta, select_older_at_limit, select_older_tenant_at_limit;
  logic        select_same_way;
  logic [15:0] select_overwritten, select_written_free;
  logic        select_location_addressed;
  logic [3:0]  select_walked_way;
  logic [15:0] select_walked;

  // The two writes are those of the operations in DECIDE and in WRITE while this one is in
  // READ, so their set compares are made there, a slot early. The one in DECIDE writes its own
  // set of whichever half it writes, as for MATCH's early compare below.
  logic [1:0]  select_write_set_equal;
  logic        select_behind_set_from;

  always_ff @(posedge clk) begin
    if (phase_select) begin
      for (int h = 0; h < 2; h++) select_write_set_equal[h] <= d_set[h] == read_set[h];
      select_behind_set_from <= write_forward.source_write
                             && (write_forward.source_half ? write_forward.source_set == read_set[1]
                                                           : write_forward.source_set == read_set[0]);
    end
  end

  always_ff @(posedge clk) begin
    // a few fields of the older writes are not compared here
    /* verilator lint_off UNUSEDSIGNAL */
    forward_t   older;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] set_from;
    if (!phase_select) begin
      set_from[0] = write_forward.source_write && select_write_set_equal[write_forward.source_half];
      set_from[1] = select_behind_set_from;
      for (int j = 0; j < 2; j++) begin
        older = forward_early[j];
        select_set_from[j] <= set_from[j];
        select_tenant_hit[j] <= older.tenant_write && older.tenant_index == select_op.tenant;
        select_quotient_equal[j] <= older.source_entry.valid && older.source_entry.quotient == sel_quotient;
        select_walked_equal[j] <= {older.source_half, older.source_way} == {select_op.index[13], select_op.index[2:0]};
        select_delta[j] <= select_op.now != older.now;
        select_older_at_limit[j] <= older.source_entry.sessions >= config_word.source_session_limit;
        select_older_tenant_at_limit[j] <= older.tenant_state.sessions >= config_word.session_limit;
      end
      select_same_way <= {forward_early[0].source_half, forward_early[0].source_way}
                      == {forward_early[1].source_half, forward_early[1].source_way};
      select_location_addressed <= select_op.kind == OP_PROBE
                                || (select_op.kind == OP_SCAN && select_op.walk == WALK_SOURCES);
      select_walked_way <= {select_op.index[13], select_op.index[2:0]};
      // zero for an operation that searches, so the pick in cycle B is an OR
      select_walked <= (16'b1 << {select_op.index[13], select_op.index[2:0]})
                     & {16{select_op.kind == OP_PROBE || (select_op.kind == OP_SCAN && select_op.walk == WALK_SOURCES)}};

      // the source ways the two older writes replaced, and what they left there
      select_overwritten <= '0;
      select_written_free <= '0;
      for (int j = 1; j >= 0; j--) begin
        older = forward_early[j];
        if (set_from[j]) begin
          select_overwritten[{older.source_half, older.source_way}] <= 1'b1;
          select_written_free[{older.source_half, older.source_way}] <= !older.source_entry.valid;
        end
      end
    end
  end

  // SELECT, cycle B: decide which source way to take.
  // The source ways that the two older writes replaced are taken out of the memory match here;
  // the one that the operation four ahead wrote at the edge of this read holds an undefined
  // word in the block RAM. Each half's source word is picked beside its band, and only the two
  // picked words cross to MATCH.
  logic [15:0]           select_source_match, select_source_free, select_pick;
  logic [1:0][71:0]      select_source_pick;
  logic [13:0]           select_pick_elapsed, select_pick_elapsed_next;
  logic                  select_pick_at_limit, select_source_found;
  logic [3:0]            select_source_location;

  always_comb begin
    logic [71:0] pick_word;
    select_source_free = (select_written_free & select_overwritten) | (~select_source_valid & ~select_overwritten);

    select_source_match = select_quotient_high & select_quotient_low & ~select_overwritten;
    select_pick = select_walked | select_source_match;

    select_pick_elapsed = '0;
    select_pick_elapsed_next = '0;
    for (int i = 0; i < 16; i++) begin
      select_pick_elapsed = select_pick_elapsed | (select_elapsed[i] & {14{select_pick[i]}});
      select_pick_elapsed_next = select_pick_elapsed_next | (select_elapsed_next[i] & {14{select_pick[i]}});
    end
    select_pick_at_limit = |(select_pick & select_source_at_limit);
    select_source_found = select_location_addressed ? |(select_source_valid & ~select_overwritten & select_walked)
                                                    : |select_source_match;
    select_source_location = select_location_addressed ? select_walked_way : lowest16(select_source_match);

    // one-hot AND-OR per half, all zeros in a half without the pick
    for (int h = 0; h < 2; h++) begin
      pick_word = '0;
      for (int w = 0; w < 8; w++)
        pick_word = pick_word | (select_source_words[8*h + w] & {72{select_pick[8*h + w]}});
      select_source_pick[h] = pick_word;
    end
  end

  // MATCH stage registers
  logic [15:0]           m_source_match, m_source_free;
  logic [1:0][71:0]      m_source_pick;
  logic                  m_source_found;
  logic [3:0]            m_source_location;
  logic [13:0]           m_pick_elapsed, m_pick_elapsed_next;
  logic                  m_pick_at_limit;
  logic [13:0]           m_state_elapsed, m_state_elapsed_next;
  tenant_config_t        m_config;
  tenant_state_t         m_state_memory;
  logic                  m_location_addressed;
  logic [3:0]            m_walked_way;
  logic [1:0]            m_set_from, m_tenant_hit, m_quotient_equal, m_walked_equal;
  logic [1:0]            m_delta, m_older_at_limit, m_older_tenant_at_limit;
  logic                  m_same_way;
  logic [1:0]            m_write_set_equal;

  always_ff @(posedge clk) begin
    if (phase_select) begin
      m_source_match <= select_source_match;
      m_source_free <= select_source_free;
      m_source_pick <= select_source_pick;
      m_source_found <= select_source_found;
      m_source_location <= select_source_location;
      m_pick_elapsed <= select_pick_elapsed;
      m_pick_elapsed_next <= select_pick_elapsed_next;
      m_pick_at_limit <= select_pick_at_limit;
      m_state_elapsed <= select_state_elapsed;
      m_state_elapsed_next <= select_state_elapsed_next;
      m_config <= config_word;
      m_state_memory <= state_word;
      m_location_addressed <= select_location_addressed;
      m_walked_way <= select_walked_way;
      m_set_from <= select_set_from;
      m_tenant_hit <= select_tenant_hit;
      m_quotient_equal <= select_quotient_equal;
      m_walked_equal <= select_walked_equal;
      m_delta <= select_delta;
      m_older_at_limit <= select_older_at_limit;
      m_older_tenant_at_limit <= select_older_tenant_at_limit;
      m_same_way <= select_same_way;
    end
  end

  // ---------------------------------------------------------------------------
  // MATCH, cycle A: the refill products of the memory words, and the compares with the write
  // now in WRITE (two ahead), which join those of write-behind 1 and 2 made in SELECT
  forward_t [2:0] forward_from;
  assign forward_from[0] = write_forward;
  assign forward_from[1] = behind1;
  assign forward_from[2] = behind2;

  logic [31:0] product_source, product_source_next, product_tenant, product_tenant_next;
  assign product_source = m_config.source_rate * m_pick_elapsed;
  assign product_source_next = m_config.source_rate * m_pick_elapsed_next;
  assign product_tenant = m_config.rate * m_state_elapsed;
  assign product_tenant_next = m_config.rate * m_state_elapsed_next;

  logic [31:0]      match_product_source, match_product_source_next;
  logic [31:0]      match_product_tenant, match_product_tenant_next;
  source_entry_t    match_source_memory;
  logic             match_set_from, match_quotient_equal, match_walked_equal;
  logic [2:0]       match_superseded;
  logic [2:0]       match_tenant_take;
  logic             match_delta, match_older_at_limit, match_older_tenant_at_limit;
  logic [15:0]      match_overwritten, match_source_free;

  always_ff @(posedge clk) begin
    // a few fields of the write two ahead are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    forward_t    younger;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        set_from, tenant_hit, way_written;
    logic [1:0]  set_equal;

    younger = write_forward;
    if (!phase_match) begin
      match_source_memory <= m_source_pick[0] | m_source_pick[1];
      match_product_source <= product_source;
      match_product_source_next <= product_source_next;
      match_product_tenant <= product_tenant;
      match_product_tenant_next <= product_tenant_next;

      // the write two ahead
      set_equal = m_write_set_equal;
      set_from = younger.source_write && set_equal[younger.source_half];
      tenant_hit = younger.tenant_write && younger.tenant_index == match_op.tenant;
      match_set_from <= set_from;
      match_quotient_equal <= younger.source_entry.valid && younger.source_entry.quotient == m_quotient;
      match_walked_equal <= {younger.source_half, younger.source_way} == m_walked_way;
      match_delta <= match_op.now != younger.now;
      match_older_at_limit <= younger.source_entry.sessions >= m_config.source_session_limit;
      match_older_tenant_at_limit <= younger.tenant_state.sessions >= m_config.session_limit;

      // youngest write first, as one-hot selects
      match_tenant_take <= {m_tenant_hit[1] && !m_tenant_hit[0] && !tenant_hit, m_tenant_hit[0] && !tenant_hit,
                            tenant_hit};

      // source ways: the younger of two writes on one way wins
      match_superseded[0] <= 1'b0;
      match_superseded[1] <= set_from && {younger.source_half, younger.source_way}
                                      == {behind1.source_half, behind1.source_way};
      match_superseded[2] <= (set_from && {younger.source_half, younger.source_way}
                                          == {behind2.source_half, behind2.source_way})
                          || (m_set_from[0] && m_same_way);
      // per way, so the set compare meets the way decode only at the last level
      for (int i = 0; i < 16; i++) begin
        way_written = younger.source_write && set_equal[i / 8]
                   && {younger.source_half, younger.source_way} == 4'(i);
        match_overwritten[i] <= way_written;
        match_source_free[i] <= way_written ? !younger.source_entry.valid : m_source_free[i];
      end
    end
  end

  // MATCH, cycle B: take the youngest of the older writes or the memory word, and summarize
  // the free source ways by half
  logic [1:0]       source_empty;
  logic             source_found;
  logic [3:0]       source_location;
  source_entry_t    source_entry;
  logic [31:0]      source_product, source_product_next;
  logic [1:0][2:0]  source_lowest, source_second;
  logic             source_greater, source_not_less, source_two_more, source_none, source_one;
  tenant_state_t    match_state;
  logic [31:0]      tenant_product, tenant_product_next;
  logic [31:0]      match_source_quotient;
  logic             source_pick_at_limit, tenant_pick_at_limit;

  always_comb begin
    // a few fields of the older writes are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    forward_t    older;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][3:0] source_count;
    logic [7:0]  bits;
    logic [2:0]  set_from, quotient_equal, walked_equal, delta, older_at_limit, older_tenant_at_limit;
    logic [2:0]  mine, source_take;
    logic        memory_found;

    set_from = {m_set_from, match_set_from};
    quotient_equal = {m_quotient_equal, match_quotient_equal};
    walked_equal = {m_walked_equal, match_walked_equal};
    delta = {m_delta, match_delta};
    older_at_limit = {m_older_at_limit, match_older_at_limit};
    older_tenant_at_limit = {m_older_tenant_at_limit, match_older_tenant_at_limit};
    // source entry
    for (int k = 0; k < 3; k++)
      mine[k] = set_from[k] && !match_superseded[k] && (m_location_addressed ? walked_equal[k] : quotient_equal[k]);
    source_take = {mine[2] && !mine[1] && !mine[0], mine[1] && !mine[0], mine[0]};
    memory_found = m_location_addressed ? m_source_found && !match_overwritten[m_walked_way]
                                        : |(m_source_match & ~match_overwritten);
    source_entry = match_source_memory & {72{!(|source_take)}};
    source_found = memory_found && !(|source_take);
    source_location = m_source_location & {4{!(|source_take)}};
    source_pick_at_limit = m_pick_at_limit && !(|source_take);
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      source_entry = source_entry | (older.source_entry & {72{source_take[k]}});
      source_found = source_found || (source_take[k] && older.source_entry.valid);
      source_location = source_location | ({older.source_half, older.source_way} & {4{source_take[k]}});
      source_pick_at_limit = source_pick_at_limit || (source_take[k] && older_at_limit[k]);
    end
    for (int h = 0; h < 2; h++) begin
      bits = match_source_free[8*h +: 8];
      source_count[h] = count8(bits);
      source_lowest[h] = lowest8(bits);
      source_second[h] = lowest8(rest8(bits));
    end
    source_greater = source_count[1] > source_count[0];
    source_not_less = source_count[1] >= source_count[0];
    source_two_more = {1'b0, source_count[1]} > {1'b0, source_count[0]} + 5'd1;
    source_empty = {!(|match_source_free[15:8]), !(|match_source_free[7:0])};
    source_none = &source_empty;
    source_one = !more_than_one16(match_source_free) && |match_source_free;

    // tenant state
    match_state = m_state_memory & {50{!(|match_tenant_take)}};
    tenant_pick_at_limit = m_state_memory.sessions >= m_config.session_limit && !(|match_tenant_take);
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      match_state = match_state | (older.tenant_state & {50{match_tenant_take[k]}});
      tenant_pick_at_limit = tenant_pick_at_limit || (match_tenant_take[k] && older_tenant_at_limit[k]);
    end

    // the products pass through a single AND-OR with one-hot selects
    source_product = match_product_source & {32{!(|source_take)}};
    source_product_next = match_product_source_next & {32{!(|source_take)}};
    tenant_product = match_product_tenant & {32{!(|match_tenant_take)}};
    tenant_product_next = match_product_tenant_next & {32{!(|match_tenant_take)}};
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      source_product = source_product
                     | ((delta[k] ? older.source_product_next : older.source_product) & {32{source_take[k]}});
      source_product_next = source_product_next | (older.source_product_next & {32{source_take[k]}});
      tenant_product = tenant_product
                     | ((delta[k] ? older.tenant_product_next : older.tenant_product) & {32{match_tenant_take[k]}});
      tenant_product_next = tenant_product_next | (older.tenant_product_next & {32{match_tenant_take[k]}});
    end

    match_source_quotient = m_location_addressed ? source_entry.quotient : m_quotient;
  end

  // DECIDE stage registers
  logic [1:0][2:0]  d_source_lowest, d_source_second;
  logic [1:0]       d_source_empty;
  logic             d_source_greater, d_source_not_less, d_source_two_more, d_source_none, d_source_one;
  logic             d_source_found;
  logic [3:0]       d_source_location;
  source_entry_t    d_source_entry;
  logic [31:0]      d_source_product, d_source_product_next;
  tenant_state_t    d_state;
  logic [31:0]      d_tenant_product, d_tenant_product_next;
  logic             d_tenant_at_limit, d_source_at_limit, d_source_limit_zero;
  logic             d_burst_has_token, d_source_burst_has_token;
  logic [25:0]      d_burst_exceed, d_source_burst_exceed, d_source_burst_reach;
  logic [15:0]      d_session_limit_less_one;
  logic [12:0]      d_source_limit_less_one;
  logic             d_session_limit_zero;
  logic [31:0]      d_source_quotient;
  logic [1:0]       d_set_equal;
  logic             d_quotient_equal, d_tenant_equal, d_delta;

  always_ff @(posedge clk) begin
    if (phase_match) begin
      d_source_empty <= source_empty;
      d_source_lowest <= source_lowest;
      d_source_second <= source_second;
      d_source_greater <= source_greater;
      d_source_not_less <= source_not_less;
      d_source_two_more <= source_two_more;
      d_source_none <= source_none;
      d_source_one <= source_one;
      d_source_found <= source_found;
      d_source_location <= source_location;
      d_source_entry <= source_entry;
      d_source_product <= source_product;
      d_source_product_next <= source_product_next;
      d_state <= match_state;
      d_tenant_product <= tenant_product;
      d_tenant_product_next <= tenant_product_next;
      d_config <= m_config;
      d_source_quotient <= match_source_quotient;

      // limits and bursts compared ahead of DECIDE
      d_tenant_at_limit <= tenant_pick_at_limit;
      d_source_at_limit <= source_found ? source_pick_at_limit : m_config.source_session_limit == 13'd0;
      d_source_limit_zero <= m_config.source_session_limit == 13'd0;
      d_burst_has_token <= m_config.burst >= 20'(ONE_TOKEN);
      d_source_burst_has_token <= m_config.source_burst >= 12'(ONE_TOKEN);
      // a refill sum is above the burst when sum - burst - 1 >= 0, and reaches it when
      // sum - burst >= 0; a count plus one reaches the limit when it is at least limit - 1
      d_burst_exceed <= ~{6'b0, m_config.burst};
      d_source_burst_exceed <= ~{14'b0, m_config.source_burst};
      d_source_burst_reach <= 26'd0 - {14'b0, m_config.source_burst};
      d_session_limit_less_one <= m_config.session_limit - 16'd1;
      d_session_limit_zero <= m_config.session_limit == 16'd0;
      d_source_limit_less_one <= m_config.source_session_limit - 13'd1;


      // equalities with the operation one ahead, which DECIDE takes from WRITE next slot
      for (int h = 0; h < 2; h++) d_set_equal[h] <= m_set[h] == d_set[h];
      d_quotient_equal <= m_quotient == d_source_quotient;
      d_tenant_equal <= match_op.tenant == decide_op.tenant;
      d_delta <= match_op.now != decide_op.now;
    end
  end

  // The operation now in DECIDE is in WRITE when this one is in MATCH, and whichever half it
  // writes, it writes its own set of that half (a scanner step has the walked set in both).
  // MATCH therefore takes the set compare with WRITE from here, a slot early.
  always_ff @(posedge clk) begin
    if (phase_select) begin
      for (int h = 0; h < 2; h++) m_write_set_equal[h] <= d_set[h] == sel_set[h];
    end
  end

  // ---------------------------------------------------------------------------
  // DECIDE, cycle A: apply the source and tenant write of the operation one ahead (in WRITE)
  // and evaluate the refill, clamp, token, limit and space checks on the registered and the
  // forwarded word side by side
  always_ff @(posedge clk) begin
    // the probe marker of the operation is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    op_t              op;
    forward_t         wf;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             is_second, location_addressed;
    logic             write_source_hit, write_is_mine, write_at_mine, found;
    logic [1:0]       source_taken, source_freed;
    logic [1:0][2:0]  lowest_source;
    logic             source_half;
    logic [31:8]      written_tenant_product, written_source_product;
    logic [19:0]      t_sum_memory, t_sum_written;
    logic [11:0]      s_sum_memory, s_sum_written;
    logic             t_over_memory, t_over_written, s_over_memory, s_over_written;
    logic             t_pass_match, s_pass_match;
    logic [1:0][19:0] tenant_level_written;
    logic [1:0][11:0] source_level_written;
    logic [1:0]       tenant_pass_written, source_pass_written, source_reach_written;
    logic             s_idle_memory, s_idle_written;
    logic [12:0]      idle_sessions, s_memory_sessions, s_written_sessions;
    logic [1:0]       source_case;

    op = decide_op;
    wf = write_forward;
    if (!phase_decide) begin
      is_second = op.kind == OP_SECOND;
      location_addressed = op.kind == OP_PROBE || (op.kind == OP_SCAN && op.walk == WALK_SOURCES);

      // source entry: the operation one ahead wrote at most one
      write_source_hit = wf.source_write && d_set_equal[wf.source_half];
      write_is_mine = write_source_hit && wf.source_entry.valid && d_quotient_equal;
      write_at_mine = write_source_hit && {wf.source_half, wf.source_way} == d_source_location;

      found = d_source_found;
      decide_entry <= d_source_entry;
      decide_location <= d_source_location;
      decide_source_at_limit <= d_source_at_limit;
      decide_source_product <= d_source_product;
      decide_source_product_next <= d_source_product_next;
      source_case = 2'd0;
      if (location_addressed) begin
        if (write_at_mine) begin
          found = wf.source_entry.valid;
          source_case = 2'd1;
          decide_entry <= wf.source_entry;
          decide_source_product <= d_delta ? wf.source_product_next : wf.source_product;
          decide_source_product_next <= wf.source_product_next;
        end
      end else if (write_is_mine) begin
        found = 1'b1;
        source_case = 2'd1;
        decide_entry <= wf.source_entry;
        decide_location <= {wf.source_half, wf.source_way};
        decide_source_product <= d_delta ? wf.source_product_next : wf.source_product;
        decide_source_product_next <= wf.source_product_next;
        decide_source_at_limit <= wf.source_at_limit;
      end else if (write_at_mine) begin
        found = 1'b0;
        source_case = 2'd2;
        decide_source_at_limit <= d_source_limit_zero;
      end
      decide_found <= found;
      decide_source_level_case <= source_case;

      // free source ways, with the same one-way change as the buckets
      for (int h = 0; h < 2; h++) begin
        source_taken[h] = write_source_hit && wf.source_half == 1'(h) && wf.source_taken;
        source_freed[h] = write_source_hit && wf.source_half == 1'(h) && wf.source_released;
      end
      lowest_source = d_source_lowest;
      for (int h = 0; h < 2; h++) begin
        if (source_taken[h] && wf.source_way == d_source_lowest[h]) lowest_source[h] = d_source_second[h];
        if (source_freed[h] && (d_source_empty[h] || wf.source_way < d_source_lowest[h]))
          lowest_source[h] = wf.source_way;
      end
      if (source_taken[0] || source_freed[1]) source_half = d_source_not_less;
      else if (source_freed[0] || source_taken[1]) source_half = d_source_two_more;
      else source_half = d_source_greater;
      decide_source_half <= source_half;
      decide_source_way <= source_half ? lowest_source[1] : lowest_source[0];
      decide_source_full <= !found && ((d_source_none && !(|source_freed)) || (d_source_one && |source_taken));

      // tenant state
      decide_tenant_hit <= wf.tenant_write && d_tenant_equal;
      decide_state <= d_state;
      decide_tenant_product <= d_tenant_product;
      decide_tenant_product_next <= d_tenant_product_next;
      decide_tenant_at_limit <= d_tenant_at_limit;
      if (wf.tenant_write && d_tenant_equal) begin
        decide_state <= wf.tenant_state;
        decide_tenant_at_limit <= wf.tenant_at_limit;
        decide_tenant_product <= d_delta ? wf.tenant_product_next : wf.tenant_product;
        decide_tenant_product_next <= wf.tenant_product_next;
      end

      // Refill and clamp of both words, selected by the forward hit in cycle B. The forwarded
      // word is evaluated for both of its products (same tick, next tick) and the tick only
      // selects at the end, which keeps it off the carry chains.
      t_sum_memory = d_state.tokens + d_tenant_product[27:8];
      t_over_memory = sum_not_negative({2'b0, d_tenant_product[31:8]}, {6'b0, d_state.tokens}, d_burst_exceed);
      decide_tenant_level_memory <= t_over_memory ? d_config.burst : t_sum_memory;
      s_sum_memory = d_source_entry.tokens + d_source_product[19:8];
      s_over_memory = !d_source_found
                   || sum_not_negative({2'b0, d_source_product[31:8]}, {14'b0, d_source_entry.tokens},
                                       d_source_burst_exceed);
      decide_source_level_memory <= s_over_memory ? d_config.source_burst : s_sum_memory;

      // the sums are needed only where they stay under the burst
      for (int v = 0; v < 2; v++) begin
        written_tenant_product = v == 1 ? wf.tenant_product_next[31:8] : wf.tenant_product[31:8];
        written_source_product = v == 1 ? wf.source_product_next[31:8] : wf.source_product[31:8];
        t_sum_written = wf.tenant_state.tokens + written_tenant_product[27:8];
        t_over_written = sum_not_negative({2'b0, written_tenant_product}, {6'b0, wf.tenant_state.tokens},
                                          d_burst_exceed);
        tenant_level_written[v] = t_over_written ? d_config.burst : t_sum_written;
        // level >= 16 without waiting for the full sum: either part reaches a token, or the low
        // nibbles carry into one
        tenant_pass_written[v] = |wf.tenant_state.tokens[19:4] || |written_tenant_product[31:12]
                              || nibble_carry(wf.tenant_state.tokens[3:0], written_tenant_product[11:8]);
        s_sum_written = wf.source_entry.tokens + written_source_product[19:8];
        s_over_written = !wf.source_entry.valid
                      || sum_not_negative({2'b0, written_source_product}, {14'b0, wf.source_entry.tokens},
                                          d_source_burst_exceed);
        source_level_written[v] = s_over_written ? d_config.source_burst : s_sum_written;
        source_pass_written[v] = |wf.source_entry.tokens[11:4] || |written_source_product[31:12]
                              || nibble_carry(wf.source_entry.tokens[3:0], written_source_product[11:8]);
        source_reach_written[v] = !wf.source_entry.valid
                               || sum_not_negative({2'b0, written_source_product}, {14'b0, wf.source_entry.tokens},
                                                   d_source_burst_reach);
      end
      decide_tenant_level_written <= tenant_level_written[d_delta];
      decide_source_level_written <= source_level_written[d_delta];

      t_pass_match = |d_state.tokens[19:4] || |d_tenant_product[31:12]
                  || nibble_carry(d_state.tokens[3:0], d_tenant_product[11:8]);
      decide_tenant_pass <= d_burst_has_token
                         && (wf.tenant_write && d_tenant_equal ? tenant_pass_written[d_delta] : t_pass_match);

      s_pass_match = !d_source_found || |d_source_entry.tokens[11:4] || |d_source_product[31:12]
                  || nibble_carry(d_source_entry.tokens[3:0], d_source_product[11:8]);
      if (write_is_mine) decide_source_pass <= d_source_burst_has_token && source_pass_written[d_delta];
      else if (write_at_mine) decide_source_pass <= d_source_burst_has_token;
      else decide_source_pass <= d_source_burst_has_token && s_pass_match;

      // An idle source has no sessions left and its refilled level at the burst. A source step
      // frees it, and so does the decrement that takes its last session.
      idle_sessions = op.kind == OP_COMMIT || (is_second && d_record_matches) ? 13'd1 : 13'd0;
      s_idle_memory = d_source_entry.sessions == idle_sessions
                   && (!d_source_found
                       || sum_not_negative({2'b0, d_source_product[31:8]}, {14'b0, d_source_entry.tokens},
                                           d_source_burst_reach));
      s_idle_written = wf.source_entry.sessions == idle_sessions && source_reach_written[d_delta];
      decide_source_idle <= (location_addressed ? write_at_mine : write_is_mine) ? s_idle_written : s_idle_memory;

      // the limit flags that the operation behind takes with the new counts, on both words
      // (a count plus one reaches the limit when the limit is 0 or the count is at least the
      // limit less one; a count less one, saturating at 0, reaches it when the count is above
      // the limit or the limit is 0)
      if (wf.tenant_write && d_tenant_equal) begin
        decide_tenant_plus_full <= d_session_limit_zero || wf.tenant_state.sessions >= d_session_limit_less_one;
        decide_tenant_minus_full <= d_session_limit_zero || wf.tenant_state.sessions > d_config.session_limit;
      end else begin
        decide_tenant_plus_full <= d_session_limit_zero || d_state.sessions >= d_session_limit_less_one;
        decide_tenant_minus_full <= d_session_limit_zero || d_state.sessions > d_config.session_limit;
      end
      s_memory_sessions = d_source_found ? d_source_entry.sessions : 13'd0;
      s_written_sessions = wf.source_entry.valid ? wf.source_entry.sessions : 13'd0;
      case (source_case)
        2'd1: begin
          decide_source_plus_full <= d_source_limit_zero || s_written_sessions >= d_source_limit_less_one;
          decide_source_minus_full <= d_source_limit_zero || s_written_sessions > d_config.source_session_limit;
        end
        2'd2: begin
          decide_source_plus_full <= 13'd1 >= d_config.source_session_limit;
          decide_source_minus_full <= d_source_limit_zero;
        end
        default: begin
          decide_source_plus_full <= d_source_limit_zero || s_memory_sessions >= d_source_limit_less_one;
          decide_source_minus_full <= d_source_limit_zero || s_memory_sessions > d_config.source_session_limit;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // live count, with the limit comparison kept one step ahead of the operations
  logic [16:0] live_count;

  // Both neighbours are formed from the register and the decision only selects. This keeps
  // the carry chain off the admit path.
  (* keep *) logic [16:0] live_up, live_down;
  assign live_up = live_count + 17'd1;
  assign live_down = live_count - 17'd1;

  // the three compares are kept apart, or synthesis shares one comparator behind a mux
  (* keep *) logic live_plus_at_limit, live_same_at_limit, live_minus_at_limit;
  assign live_plus_at_limit  = live_up >= global_limit;
  assign live_same_at_limit  = live_count >= global_limit;
  assign live_minus_at_limit = live_down >= global_limit;

  always_ff @(posedge clk or posedge reset_decide) begin
    if (reset_decide) begin
      live_count <= '0;
      live_at_limit <= 1'b0;
    end else if (phase_decide) begin
      live_count <= (live_up & {17{live_increment}})
                  | (live_down & {17{live_decrement && !live_increment}})
                  | (live_count & {17{!live_increment && !live_decrement}});
      live_at_limit <= (live_plus_at_limit && live_increment)
                    || (live_minus_at_limit && live_decrement && !live_increment)
                    || (live_same_at_limit && !live_increment && !live_decrement);
    end
  end

  always_ff @(posedge clk or posedge reset_decide) begin
    if (reset_decide) live_entries_gray <= '0;
    else live_entries_gray <= live_count ^ (live_count >> 1);
  end

  // ---------------------------------------------------------------------------
  // WRITE: the table write registers. The reset sweep runs through them too.
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      w_source_write <= 1'b0;
      w_tenant_write <= 1'b0;
      w_state_host <= 1'b0;
      w_config_host <= 1'b0;
    end else if (phase_write) begin
      w_source_write <= next_forward.source_write;
      w_tenant_write <= next_forward.tenant_write;
      w_state_host <= host_at_decide && decide_op.host.opcode == HOST_STATE_WRITE;
      w_config_host <= host_at_decide && decide_op.host.opcode == HOST_CONFIG_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      for (int h = 0; h < 2; h++) begin
        source_write_address[h] <= sweep_index;
        source_write_data[h] <= '0;
      end
      config_write_address <= sweep_index;
      config_write_data <= '0;
      state_write_address <= sweep_index;
      state_write_data <= '0;
    end else if (phase_write) begin
      w_source_half <= next_forward.source_half;
      for (int h = 0; h < 2; h++) begin
        source_write_address[h] <= next_forward.source_set;
        source_write_way[h] <= next_forward.source_way;
        source_write_data[h] <= next_forward.source_entry;
      end
      config_write_address <= decide_op.host.args[9:0];
      config_write_data <= decide_op.host.args[32 +: $bits(tenant_config_t)];
      // A state write is stamped with its own tick, because the host cannot read the tick
      // count and a stamp of its own would give a wrong refill at the next opener.
      if (host_at_decide && decide_op.host.opcode == HOST_STATE_WRITE) begin
        state_write_address <= decide_op.host.args[9:0];
        state_write_data <= decide_op.host.args[32 +: $bits(tenant_state_t)];
        state_write_data.stamp <= decide_op.now;
      end else begin
        state_write_address <= next_forward.tenant_index;
        state_write_data <= next_forward.tenant_state;
      end
    end
  end

endmodule
