// Connection admission core: one in-order pipeline that owns every table.
// ARB issues at most one operation a cycle (lookup pass, second pass, commit, scanner
// step or host operation). It reads every table it needs at READ and writes them back at
// WRITE, four cycles later. Forwarding from WRITE and two write-behind registers at MATCH,
// and from WRITE at DECIDE, gives exactly the result of running the operations one at a
// time in issue order, so a check, its increment and its insert are one step.
module core
  import cac_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // descriptor FIFOs of the four directions
  output logic [3:0]      desc_read,
  input  descriptor_t     desc_data [4],
  input  logic [3:0]      desc_empty,

  // verdicts to the transmit side; space counts free FIFO entries
  output logic            verdict_valid,
  output verdict_t        verdict,
  input  logic [5:0]      verdict_space,

  // SDRAM controller, on the core clock side of its crossing
  output logic            sdram_request_valid,
  output sdram_request_t  sdram_request,
  input  logic [5:0]      sdram_request_space,
  input  logic            sdram_response_valid,
  input  sdram_response_t sdram_response,
  input  logic            sdram_ready,

  // host operations and results, on the core clock side of their crossing
  input  logic            host_valid,
  input  host_request_t   host_request,
  output logic            host_ready,
  output logic            host_result_valid,
  output host_result_t    host_result,

  // status for the control domain: live count as a Gray code, single bits synchronized there
  output logic [16:0]     live_entries_gray,
  output logic            ready,
  output logic            flush_running,

  // denial records to the log ring
  output logic            log_valid,
  output denial_record_t  log_record,
  input  logic [9:0]      log_space
);

  // operation kinds
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_SECOND = 3'd2;
  localparam logic [2:0] OP_COMMIT = 3'd3;
  localparam logic [2:0] OP_SCAN   = 3'd4;
  localparam logic [2:0] OP_HOST   = 3'd5;
  localparam logic [2:0] OP_DELETE = 3'd6;
  localparam logic [2:0] OP_PROBE  = 3'd7;

  // pending entry kinds
  localparam logic [1:0] PEND_LOOKUP = 2'd0;
  localparam logic [1:0] PEND_DELETE = 2'd1;
  localparam logic [1:0] PEND_EXPIRY = 2'd2;
  localparam logic [1:0] PEND_FLUSH  = 2'd3;

  // scanner walks
  localparam logic [1:0] WALK_BUCKETS = 2'd0;
  localparam logic [1:0] WALK_SOURCES = 2'd1;
  localparam logic [1:0] WALK_TENANTS = 2'd2;

  // statistics counters
  localparam logic [1:0] STAT_ADMITTED = 2'd0;
  localparam logic [1:0] STAT_DENIED   = 2'd1;
  localparam logic [1:0] STAT_EXPIRED  = 2'd2;
  localparam logic [1:0] STAT_SNAPSHOT = 2'd3;

  localparam int HOST_HOLD = 7;

  typedef struct packed {
    logic             valid;
    logic [2:0]       kind;
    logic             pend_valid;
    logic [4:0]       pend;
    logic [1:0]       pend_kind;
    logic             verdict_sent;
    logic [13:0]      now;
    logic [14:0]      time_ticks;
    descriptor_t      desc;
    logic [9:0]       tenant;
    slot_t            slot;
    key_record_t      record;
    host_request_t    host;
    logic [1:0]       walk;
    logic [13:0]      index;
    logic [2:0]       advance;
    logic             flush;
    logic [7:0]       ways_read;
    logic             after_probe;
  } op_t;

  // what an operation wrote, as seen by the operations behind it
  typedef struct packed {
    logic             valid;
    logic [13:0]      now;
    logic             bucket_write;
    logic             bucket_half;
    logic [11:0]      bucket_index;
    sig_entry_t [7:0] bucket_data;
    logic [7:0]       bucket_change;
    logic             bucket_insert;
    logic [2:0]       bucket_way;
    logic             way_freed;
    logic             source_write;
    logic             source_half;
    logic [9:0]       source_set;
    logic [2:0]       source_way;
    source_entry_t    source_entry;
    logic [31:0]      source_product;
    logic [31:0]      source_product_next;
    logic             source_at_limit;
    logic             tenant_write;
    logic [9:0]       tenant_index;
    tenant_state_t    tenant_state;
    logic [31:0]      tenant_product;
    logic [31:0]      tenant_product_next;
    logic             tenant_at_limit;
  } forward_t;

  // small functions
  function automatic logic [3:0] count8(input logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) total = total + {3'b0, value[i]};
    return total;
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] value);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) if (value[i]) index = 3'(i);
    return index;
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] value);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) if (value[i]) index = 4'(i);
    return index;
  endfunction

  // byte first, then bit, to keep the free entry search shallow
  function automatic logic [4:0] lowest32(input logic [31:0] value);
    logic [4:0] index;
    index = '0;
    for (int g = 3; g >= 0; g--) if (|value[8*g +: 8]) index = {2'(g), lowest8(value[8*g +: 8])};
    return index;
  endfunction

  function automatic logic more_than_one(input logic [7:0] value);
    logic [3:0] pair_any, pair_both;
    for (int i = 0; i < 4; i++) begin
      pair_any[i] = value[2*i] | value[2*i + 1];
      pair_both[i] = value[2*i] & value[2*i + 1];
    end
    return |pair_both || (pair_any[0] && |pair_any[3:1]) || (pair_any[1] && |pair_any[3:2])
        || (pair_any[2] && pair_any[3]);
  endfunction

  // an entry gets a tag read once its age, after this step, is 15
  function automatic logic tag_read_due(input entry_state_t state, input logic [3:0] age,
                                        input logic [2:0] advance, input logic flush);
    logic step;
    case (state)
      ENTRY_TCP_OPENING: step = advance[2];
      ENTRY_UDP:         step = advance[1];
      ENTRY_TCP_OPEN:    step = advance[0];
      default:           step = 1'b0;
    endcase
    return state != ENTRY_FREE && (flush || age == 4'd15 || (step && age == 4'd14));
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

  function automatic logic [35:0] connection_hash(input logic [106:0] key, input logic [159:0] seed);
    logic [35:0] result;
    for (int j = 0; j < 36; j++) result[j] = ^(key & seed[j +: 107]);
    return result;
  endfunction

  function automatic logic [17:0] map_hash(input logic [24:0] key, input logic [63:0] seed);
    logic [17:0] result;
    for (int j = 0; j < 18; j++) result[j] = ^(key & seed[j +: 25]);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // time base
  logic [13:0] cycle_count;
  logic [14:0] tick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle_count <= '0;
      tick <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      if (&cycle_count) tick <= tick + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // global registers, seeds and hash matrices
  logic        untracked_policy;
  logic [16:0] global_limit;
  logic [12:0] scan_gap;
  logic [23:0] age_divider;
  logic [159:0] connection_seed;
  logic [63:0]  tenant_map_seed;
  // source seed words span 192 bits; the top 28 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] source_seed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         source_seed_changed;

  logic              hash_busy;
  logic [9:0][51:0]  tenant_columns;
  logic [31:0]       peer_address;
  logic [51:0]       peer_hash;
  logic [31:0][9:0]  inverse_a, inverse_b;
  logic [9:0][9:0]   inverse_set;

  core_source_hash source_hash (
    .clk, .rst,
    .start(source_seed_changed),
    .seed(source_seed[163:0]),
    .busy(hash_busy),
    .peer_address,
    .peer_hash,
    .tenant_columns,
    .inverse_a, .inverse_b, .inverse_set
  );

  // ---------------------------------------------------------------------------
  // pipeline registers
  // WRITE needs only the kind, pending entry, tenant, walk and host fields of the operation
  /* verilator lint_off UNUSEDSIGNAL */
  op_t s_write;
  /* verilator lint_on UNUSEDSIGNAL */
  op_t s_map, s_key, s_read, s_select, s_match, s_decide;
  forward_t write_forward, behind1, behind2;
  // the memory write ports take only the address, data and enable fields
  /* verilator lint_off UNUSEDSIGNAL */
  forward_t memory_write;
  /* verilator lint_on UNUSEDSIGNAL */

  // slot that the operation in WRITE inserted or freed
  logic  w_mark_valid, w_mark_insert;
  slot_t w_mark_slot;

  // ---------------------------------------------------------------------------
  // reset sweep
  logic        sweep_active;
  logic [11:0] sweep_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
      ready <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_index <= sweep_index + 1'b1;
        if (&sweep_index) sweep_active <= 1'b0;
      end
      if (!sweep_active && sdram_ready && !hash_busy) ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // verify-pending table
  logic [31:0] pend_busy;
  logic [1:0]  pend_kind [32];
  logic [31:0] pend_verdict_sent;
  logic [31:0] pend_stale;
  logic [15:0] pend_mask [32];
  slot_t       pend_slot [32];
  logic [1:0][11:0] pend_bucket [32];
  logic [9:0]  pend_tenant [32];
  descriptor_t pend_desc [32];

  // ---------------------------------------------------------------------------
  // returned reads and restarts
  // Each queue has a registered head that is loaded together with its pending entry's
  // fields, so ARB issues a second pass, commit or restart from flops. A word pushed into an
  // empty queue goes straight to the head, which keeps the issue cycle unchanged.
  op_t             response_op, response_fields;
  logic            response_loaded, response_load;
  sdram_response_t response_queued, response_next;
  logic            response_queue_empty, response_queue_push, response_queue_pop;
  logic            response_pop;
  op_t             restart_op, restart_fields;
  logic            restart_loaded, restart_load;
  logic [4:0]      restart_queued, restart_next;
  logic            restart_queue_empty, restart_queue_push, restart_queue_pop;
  logic            restart_pop;
  logic            restart_push;
  logic [4:0]      restart_entry;

  assign response_load = !response_loaded || response_pop;
  assign response_queue_pop = response_load && !response_queue_empty;
  assign response_queue_push = sdram_response_valid && !(response_load && response_queue_empty);
  assign response_next = response_queue_empty ? sdram_response : response_queued;

  core_fifo #(.WIDTH($bits(sdram_response_t)), .DEPTH_BITS(5)) response_queue (
    .clk, .rst,
    .push(response_queue_push), .push_data(sdram_response),
    .pop(response_queue_pop), .head(response_queued), .empty(response_queue_empty)
  );

  assign restart_load = !restart_loaded || restart_pop;
  assign restart_queue_pop = restart_load && !restart_queue_empty;
  assign restart_queue_push = restart_push && !(restart_load && restart_queue_empty);
  assign restart_next = restart_queue_empty ? restart_entry : restart_queued;

  core_fifo #(.WIDTH(5), .DEPTH_BITS(5)) restart_queue (
    .clk, .rst,
    .push(restart_queue_push), .push_data(restart_entry),
    .pop(restart_queue_pop), .head(restart_queued), .empty(restart_queue_empty)
  );

  // the pending entry's fields do not change while its read or restart waits
  always_comb begin
    logic [4:0] entry;
    entry = response_next.tag;
    response_fields = '0;
    response_fields.valid = 1'b1;
    response_fields.pend_valid = 1'b1;
    response_fields.pend = entry;
    response_fields.pend_kind = pend_kind[entry];
    response_fields.verdict_sent = pend_verdict_sent[entry];
    response_fields.slot = pend_slot[entry];
    response_fields.record = response_next.data;
    if (pend_kind[entry] == PEND_LOOKUP || pend_kind[entry] == PEND_DELETE) begin
      response_fields.kind = OP_SECOND;
      response_fields.desc = pend_desc[entry];
      response_fields.tenant = pend_tenant[entry];
    end else begin
      // a commit finds its source and tenant from the record
      response_fields.kind = OP_COMMIT;
      response_fields.desc.tuple = {response_next.data.tcp, response_next.data.peer_addr,
                                    response_next.data.local_addr, response_next.data.peer_port,
                                    response_next.data.local_port};
      response_fields.tenant = response_next.data.tenant;
    end

    entry = restart_next;
    restart_fields = '0;
    restart_fields.valid = 1'b1;
    restart_fields.pend_valid = 1'b1;
    restart_fields.pend = entry;
    restart_fields.pend_kind = pend_kind[entry];
    restart_fields.verdict_sent = pend_verdict_sent[entry];
    restart_fields.kind = pend_kind[entry] == PEND_DELETE ? OP_DELETE : OP_LOOKUP;
    restart_fields.desc = pend_desc[entry];
    restart_fields.tenant = pend_tenant[entry];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      response_loaded <= 1'b0;
      restart_loaded <= 1'b0;
    end else begin
      if (response_load) response_loaded <= !response_queue_empty || sdram_response_valid;
      if (restart_load) restart_loaded <= !restart_queue_empty || restart_push;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) response_op <= response_fields;
    if (restart_load) restart_op <= restart_fields;
  end

  // ---------------------------------------------------------------------------
  // scanner state
  logic [1:0]  scan_walk;
  logic [13:0] scan_index;
  logic [7:0]  scan_ways_read;
  logic [12:0] scan_wait;
  logic        scan_inflight;
  logic [1:0]  probe_state;
  logic [9:0]  probe_tenant;
  logic        probe_live;
  logic        probe_disturbed;
  logic        probe_freeing;
  logic        probe_unchecked;

  assign probe_unchecked = (s_map.valid && s_map.after_probe) || (s_key.valid && s_key.after_probe)
                        || (s_read.valid && s_read.after_probe);
  logic [7:0]  walk_count [3];
  logic        flush_pending;
  logic        flush_mode;
  logic [9:0]  flush_tenant;
  logic        host_busy;
  logic [2:0]  hold_count;

  logic scan_due;

  // ages advance on walk n of a state with divider d when n mod d = d - 1
  logic [2:0] walk_advance;
  always_comb begin
    for (int s = 0; s < 3; s++)
      walk_advance[2 - s] = age_divider[8*s +: 8] != 8'd0 && walk_count[s] == age_divider[8*s +: 8] - 8'd1;
  end

  // ---------------------------------------------------------------------------
  // ARB
  logic [2:0] in_flight;
  always_comb begin
    in_flight = '0;
    in_flight = in_flight + {2'b0, s_map.valid} + {2'b0, s_key.valid} + {2'b0, s_read.valid}
              + {2'b0, s_select.valid} + {2'b0, s_match.valid} + {2'b0, s_decide.valid}
              + {2'b0, s_write.valid};
  end

  // room, the next free pending entry and the scanner pace are registered, each computed a
  // cycle early with one operation of margin, so ARB starts from flops
  logic        room, read_room;
  logic        pend_available;
  logic [4:0]  pend_free_index;
  logic [31:0] pend_free_others;

  assign pend_free_others = ~pend_busy & ~(32'b1 << pend_free_index);

  // A first pass, delete pass or scanner step needs room in the verdict and SDRAM request
  // FIFOs, a second pass or commit only in the SDRAM request FIFO. The log never holds ARB.
  logic can_issue;
  assign can_issue = ready && hold_count == 3'd0 && !hash_busy;

  logic [1:0] round_robin;
  logic [3:0] desc_waiting;
  logic [1:0] desc_port;
  logic       desc_any;
  descriptor_t desc_head;
  assign desc_waiting = ~desc_empty;

  always_comb begin
    desc_any = |desc_waiting;
    desc_port = round_robin;
    for (int i = 3; i >= 0; i--)
      if (desc_waiting[2'(round_robin + 2'(i))]) desc_port = 2'(round_robin + 2'(i));
  end

  assign desc_head = desc_data[desc_port];

  logic host_write_op;
  assign host_write_op = host_request.opcode == HOST_MAP_WRITE || host_request.opcode == HOST_CONFIG_WRITE
                      || host_request.opcode == HOST_STATE_WRITE || host_request.opcode == HOST_SEED_WRITE
                      || host_request.opcode == HOST_GLOBAL_WRITE;

  logic scan_needs_entry;
  logic scan_ready;
  logic scan_probe;
  assign scan_probe = scan_walk == WALK_SOURCES && probe_state == 2'd0;
  assign scan_needs_entry = scan_walk == WALK_BUCKETS;
  assign scan_ready = scan_due && !scan_inflight && (!scan_needs_entry || pend_available);

  logic take_response, take_restart, take_host, take_scan, take_desc;
  logic host_allowed;
  assign host_allowed = host_valid && !host_busy
                     && !(host_request.opcode == HOST_FLUSH && (flush_running || flush_pending))
                     && !(host_request.opcode == HOST_DELETE && !pend_available);

  always_comb begin
    take_response = 1'b0;
    take_restart = 1'b0;
    take_host = 1'b0;
    take_scan = 1'b0;
    take_desc = 1'b0;
    // Between a probe and its source step only returned reads and restarts issue, and the step
    // waits until they have passed READ. The probe is redone when one of them has the walked set
    // and could insert into a way the probe saw free, or free a live entry at its last decrement
    // (second pass or commit). After such a free an insert can give the way to another tenant's
    // source, and the step would refill it with the probed tenant's rate and burst.
    if (can_issue) begin
      if (response_loaded && read_room) take_response = 1'b1;
      else if (restart_loaded && room) take_restart = 1'b1;
      else if (probe_state == 2'd2)
        take_scan = room && !probe_unchecked && !(probe_live ? probe_freeing : probe_disturbed);
      else if (probe_state == 2'd0) begin
        if (host_allowed && (room || host_request.opcode != HOST_DELETE)) take_host = 1'b1;
        else if (scan_ready && room) take_scan = 1'b1;
        else if (desc_any && pend_available && room) take_desc = 1'b1;
      end
    end
  end

  assign response_pop = take_response;
  assign restart_pop = take_restart;
  assign host_ready = take_host;

  always_comb begin
    desc_read = '0;
    if (take_desc) desc_read[desc_port] = 1'b1;
  end

  // the operation ARB issues
  op_t        arb_op;
  logic       arb_allocate;
  logic [1:0] arb_allocate_kind;
  conn_key_t  host_key;

  assign host_key = host_request.args[CONN_KEY_BITS-1:0];

  always_comb begin
    arb_op = '0;
    arb_op.after_probe = probe_state != 2'd0;
    arb_op.now = tick[13:0];
    arb_op.time_ticks = tick;
    arb_allocate = 1'b0;
    arb_allocate_kind = PEND_LOOKUP;

    if (take_response) begin
      arb_op = response_op;
      arb_op.after_probe = probe_state != 2'd0;
      arb_op.now = tick[13:0];
      arb_op.time_ticks = tick;
    end else if (take_restart) begin
      arb_op = restart_op;
      arb_op.after_probe = probe_state != 2'd0;
      arb_op.now = tick[13:0];
      arb_op.time_ticks = tick;
    end else if (take_host) begin
      arb_op.valid = 1'b1;
      arb_op.host = host_request;
      if (host_request.opcode == HOST_DELETE) begin
        arb_op.kind = OP_DELETE;
        arb_op.pend_valid = 1'b1;
        arb_op.pend = pend_free_index;
        arb_op.pend_kind = PEND_DELETE;
        arb_op.desc.tuple = host_key.tuple;
        arb_op.tenant = host_key.tenant;
        arb_allocate = 1'b1;
        arb_allocate_kind = PEND_DELETE;
      end else begin
        arb_op.kind = OP_HOST;
      end
    end else if (take_scan) begin
      arb_op.valid = 1'b1;
      arb_op.kind = OP_SCAN;
      arb_op.walk = scan_walk;
      arb_op.index = scan_index;
      arb_op.ways_read = scan_ways_read;
      case (scan_walk)
        WALK_BUCKETS: begin
          arb_op.flush = flush_mode;
          arb_op.advance = scan_ways_read == 8'd0 ? walk_advance : 3'b000;
          arb_op.pend_valid = 1'b1;
          arb_op.pend = pend_free_index;
          arb_op.pend_kind = flush_mode ? PEND_FLUSH : PEND_EXPIRY;
          arb_allocate = 1'b1;
          arb_allocate_kind = arb_op.pend_kind;
        end
        WALK_SOURCES: begin
          // a source step needs its tenant, which a probe finds first
          if (scan_probe) arb_op.kind = OP_PROBE;
          arb_op.tenant = probe_tenant;
        end
        default: arb_op.tenant = scan_index[9:0];
      endcase
    end else if (take_desc) begin
      arb_op.valid = 1'b1;
      arb_op.kind = OP_LOOKUP;
      arb_op.desc = desc_head;
      if (desc_head.cls != CLASS_UNTRACKED && desc_head.cause == CAUSE_NONE) begin
        arb_op.pend_valid = 1'b1;
        arb_op.pend = pend_free_index;
        arb_op.pend_kind = PEND_LOOKUP;
        arb_allocate = 1'b1;
      end
    end
  end

  // issue trace
`ifdef CAC_ISSUE_TRACE
  import "DPI-C" function void cac_issue(input int kind, input int pending,
                                         input int tick, input bit [255:0] payload);

  logic [255:0] trace_payload;
  int           trace_kind;

  always_comb begin
    trace_payload = '0;
    trace_kind = 32'(arb_op.kind);
    case (arb_op.kind)
      OP_LOOKUP: trace_payload[DESCRIPTOR_BITS-1:0] = arb_op.desc;
      OP_SECOND, OP_COMMIT: trace_payload[127:0] = arb_op.record;
      OP_SCAN: trace_payload[29:0] = {arb_op.ways_read, arb_op.flush, arb_op.advance,
                                      arb_op.walk, 2'b00, arb_op.index};
      OP_HOST: trace_payload[$bits(host_request_t)-1:0] = arb_op.host;
      OP_DELETE: trace_payload[CONN_KEY_BITS-1:0] = {arb_op.tenant, arb_op.desc.tuple};
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (arb_op.valid && arb_op.kind != OP_PROBE)
      cac_issue(trace_kind, arb_op.pend_valid ? 32'(arb_op.pend) : -1, 32'(arb_op.now), trace_payload);
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      round_robin <= '0;
      hold_count <= '0;
      host_busy <= 1'b0;
      scan_wait <= '0;
      scan_due <= 1'b0;
      scan_inflight <= 1'b0;
      room <= 1'b0;
      read_room <= 1'b0;
      pend_free_index <= '0;
      pend_available <= 1'b1;
    end else begin
      if (take_desc) round_robin <= desc_port + 2'd1;
      if (take_host && host_write_op) hold_count <= 3'(HOST_HOLD);
      else if (hold_count != 3'd0) hold_count <= hold_count - 1'b1;
      if (take_host) host_busy <= 1'b1;
      else if (host_result_valid) host_busy <= 1'b0;
      if (take_scan && !scan_probe) begin
        scan_wait <= '0;
        scan_due <= scan_gap == 13'd0;
      end else begin
        if (!scan_due) scan_wait <= scan_wait + 1'b1;
        scan_due <= scan_due || scan_wait + 13'd1 >= scan_gap;
      end
      room <= verdict_space > 6'(in_flight) + 6'd1 && sdram_request_space > 6'(in_flight) + 6'd1;
      read_room <= sdram_request_space > 6'(in_flight) + 6'd1;
      // the entry offered now may be taken in this cycle, so the next offer is another one;
      // one free entry is kept in reserve for that
      pend_free_index <= lowest32(pend_free_others);
      pend_available <= |pend_free_others;
      if (take_scan) scan_inflight <= 1'b1;
      else if (s_write.valid && (s_write.kind == OP_SCAN || s_write.kind == OP_PROBE)) scan_inflight <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // MAP: read both tenant map tables and the peer byte tables, hash the tuple part of each key
  logic [17:0] map_set;
  map_entry_t [3:0] map_read;
  logic [35:0] tuple_hash;
  logic        record_matches;

  assign map_set = map_hash({s_map.desc.sel_vni, s_map.desc.sel_id}, tenant_map_seed);
  assign tuple_hash = connection_hash({10'b0, s_map.desc.tuple}, connection_seed);
  assign peer_address = s_map.desc.tuple.peer_addr;

  assign record_matches = s_map.record.valid && s_map.record.tenant == s_map.tenant
                       && {s_map.record.tcp, s_map.record.peer_addr, s_map.record.local_addr,
                           s_map.record.peer_port, s_map.record.local_port} == s_map.desc.tuple;

  // host map writes, placed at WRITE
  logic       map_write_en;
  logic [8:0] map_write_set;
  logic       map_write_table, map_write_way;
  map_entry_t map_write_entry;

  always_comb begin
    map_write_en = s_write.valid && s_write.kind == OP_HOST && s_write.host.opcode == HOST_MAP_WRITE;
    map_write_set = s_write.host.args[8:0];
    map_write_table = s_write.host.args[10];
    map_write_way = s_write.host.args[11];
    map_write_entry = {s_write.host.args[67:64], s_write.host.args[63:32]};
    if (sweep_active) begin
      map_write_set = sweep_index[8:0];
      map_write_entry = '0;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_map_table
    for (genvar w = 0; w < 2; w++) begin : g_map_way
      core_ram #(.WIDTH($bits(map_entry_t)), .DEPTH(512)) map_ram (
        .clk,
        .write_en(sweep_active || (map_write_en && map_write_table == 1'(t) && map_write_way == 1'(w))),
        .write_address(map_write_set),
        .write_data(map_write_entry),
        .read_address(map_set[9*t +: 9]),
        .read_data(map_read[2*t + w])
      );
    end
  end

  logic [35:0] k_tuple_hash;
  logic        k_record_matches;

  always_ff @(posedge clk) begin
    k_tuple_hash <= tuple_hash;
    k_record_matches <= record_matches;
  end

  // ---------------------------------------------------------------------------
  // KEY: compare the map entries with the selector
  logic [3:0]      key_hits;
  logic [3:0][9:0] key_tenants;
  logic            key_fixed_bucket, key_fixed_set;
  logic [11:0]     key_bucket_index;
  logic [9:0]      key_set_index;

  // balanced compare on the late block RAM outputs, as in SELECT
  (* keep *) logic [51:0] map_pairs;
  (* keep *) logic [15:0] map_quads;

  always_comb begin
    map_entry_t  candidate;
    logic [25:0] stored, wanted;
    for (int e = 0; e < 4; e++) begin
      candidate = map_read[e];
      stored = {candidate.valid, candidate.vni, candidate.id};
      wanted = {1'b1, s_key.desc.sel_vni, s_key.desc.sel_id};
      for (int j = 0; j < 13; j++)
        map_pairs[13*e + j] = stored[2*j +: 2] == wanted[2*j +: 2];
      map_quads[4*e] = &map_pairs[13*e +: 4];
      map_quads[4*e + 1] = &map_pairs[13*e + 4 +: 4];
      map_quads[4*e + 2] = &map_pairs[13*e + 8 +: 4];
      map_quads[4*e + 3] = map_pairs[13*e + 12];
      key_hits[e] = &map_quads[4*e +: 4];
      key_tenants[e] = candidate.tenant;
    end

    // commits and scanner steps address their bucket or set directly
    key_fixed_bucket = 1'b0;
    key_fixed_set = 1'b0;
    key_bucket_index = s_key.index[11:0];
    key_set_index = s_key.index[12:3];
    case (s_key.kind)
      OP_COMMIT: begin
        key_fixed_bucket = 1'b1;
        key_bucket_index = s_key.slot.bucket;
      end
      OP_SCAN, OP_PROBE: begin
        key_fixed_bucket = 1'b1;
        key_fixed_set = 1'b1;
      end
      default: ;
    endcase
  end

  logic [3:0]      r_hits;
  logic [3:0][9:0] r_tenants;
  logic [35:0]     r_tuple_hash;
  logic [51:0]     r_peer_hash;
  logic            r_record_matches, r_fixed_bucket, r_fixed_set;
  logic [11:0]     r_bucket_index;
  logic [9:0]      r_set_index;

  always_ff @(posedge clk) begin
    r_hits <= key_hits;
    r_tenants <= key_tenants;
    r_tuple_hash <= k_tuple_hash;
    r_peer_hash <= peer_hash;
    r_record_matches <= k_record_matches;
    r_fixed_bucket <= key_fixed_bucket;
    r_fixed_set <= key_fixed_set;
    r_bucket_index <= key_bucket_index;
    r_set_index <= key_set_index;
  end

  // ---------------------------------------------------------------------------
  // READ: take the tenant, add its part of the hashes, present the addresses
  logic             read_mapped;
  logic [9:0]       read_found_tenant, read_tenant;
  logic [35:0]      read_hash;
  logic [51:0]      read_source_hash;
  logic [1:0][11:0] read_bucket;
  logic [1:0][9:0]  read_set;

  always_comb begin
    read_mapped = |r_hits;
    read_found_tenant = '0;
    for (int e = 0; e < 4; e++)
      if (r_hits[e]) read_found_tenant = read_found_tenant | r_tenants[e];
    read_tenant = s_read.kind == OP_LOOKUP ? read_found_tenant : s_read.tenant;

    read_hash = r_tuple_hash ^ connection_hash({read_tenant, 97'b0}, connection_seed);
    read_source_hash = r_peer_hash;
    for (int k = 0; k < 10; k++)
      if (read_tenant[k]) read_source_hash = read_source_hash ^ tenant_columns[k];

    read_bucket[0] = r_fixed_bucket ? r_bucket_index : read_hash[11:0];
    read_bucket[1] = r_fixed_bucket ? r_bucket_index : read_hash[23:12];
    read_set[0] = r_fixed_set ? r_set_index : read_source_hash[19:10];
    read_set[1] = r_fixed_set ? r_set_index : read_source_hash[9:0];
  end

  // table memories
  sig_entry_t [1:0][7:0] sig_read;
  source_entry_t [15:0]  source_read;
  tenant_config_t        config_read;
  tenant_state_t         state_read;

  // signature table, 64 block RAMs of 1K x 18 behind a depth mux
  for (genvar h = 0; h < 2; h++) begin : g_sig_half
    for (genvar w = 0; w < 8; w++) begin : g_sig_way
      core_ram #(.WIDTH(18), .DEPTH(4096)) sig_ram (
        .clk,
        .write_en(sweep_active || (memory_write.bucket_write && memory_write.bucket_half == 1'(h))),
        .write_address(sweep_active ? sweep_index : memory_write.bucket_index),
        .write_data(sweep_active ? 18'b0 : memory_write.bucket_data[w]),
        .read_address(read_bucket[h]),
        .read_data(sig_read[h][w])
      );
    end
  end

  // source table, one 1K x 72 memory per half and way
  for (genvar h = 0; h < 2; h++) begin : g_source_half
    for (genvar w = 0; w < 8; w++) begin : g_source_way
      core_ram #(.WIDTH(72), .DEPTH(1024)) source_ram (
        .clk,
        .write_en(sweep_active || (memory_write.source_write && memory_write.source_half == 1'(h)
                                   && memory_write.source_way == 3'(w))),
        .write_address(sweep_active ? sweep_index[9:0] : memory_write.source_set),
        .write_data(sweep_active ? 72'b0 : memory_write.source_entry),
        .read_address(read_set[h]),
        .read_data(source_read[8*h + w])
      );
    end
  end

  // tenant configuration, written by the host only
  logic config_write_en;
  assign config_write_en = s_write.valid && s_write.kind == OP_HOST
                        && s_write.host.opcode == HOST_CONFIG_WRITE;

  core_ram #(.WIDTH($bits(tenant_config_t)), .DEPTH(1024)) config_ram (
    .clk,
    .write_en(sweep_active || config_write_en),
    .write_address(sweep_active ? sweep_index[9:0] : s_write.host.args[9:0]),
    .write_data(sweep_active ? '0 : s_write.host.args[32 +: $bits(tenant_config_t)]),
    .read_address(read_tenant),
    .read_data(config_read)
  );

  // tenant state, written by the pipeline and by host state writes
  logic          state_write_en;
  logic [9:0]    state_write_address;
  tenant_state_t state_write_data;

  always_comb begin
    state_write_en = memory_write.tenant_write;
    state_write_address = memory_write.tenant_index;
    state_write_data = memory_write.tenant_state;
    if (s_write.valid && s_write.kind == OP_HOST && s_write.host.opcode == HOST_STATE_WRITE) begin
      state_write_en = 1'b1;
      state_write_address = s_write.host.args[9:0];
      state_write_data = s_write.host.args[32 +: $bits(tenant_state_t)];
    end
    if (sweep_active) begin
      state_write_en = 1'b1;
      state_write_address = sweep_index[9:0];
      state_write_data = '0;
    end
  end

  core_ram #(.WIDTH($bits(tenant_state_t)), .DEPTH(1024)) state_ram (
    .clk,
    .write_en(state_write_en),
    .write_address(state_write_address),
    .write_data(state_write_data),
    .read_address(read_tenant),
    .read_data(state_read)
  );

  logic [1:0][11:0] sel_bucket;
  logic [11:0]      sel_signature;
  logic [1:0][9:0]  sel_set;
  logic [31:0]      sel_quotient;
  logic             sel_mapped, sel_record_matches;

  always_ff @(posedge clk) begin
    sel_bucket <= read_bucket;
    sel_signature <= read_hash[35:24];
    sel_set <= read_set;
    sel_quotient <= read_source_hash[51:20];
    sel_mapped <= s_read.kind != OP_LOOKUP || read_mapped;
    sel_record_matches <= r_record_matches;
  end

  // ---------------------------------------------------------------------------
  // SELECT: register the memory words; the block RAM outputs are slow, so only the
  // quotient compare is done on them here
  logic [15:0]       memory_source_match;
  logic [15:0][13:0] memory_elapsed, memory_elapsed_next;
  logic [13:0]       state_elapsed, state_elapsed_next;
  logic [13:0]       sel_now_next;
  logic              select_location_addressed;
  logic [15:0]       select_walked;

  assign select_location_addressed = s_select.kind == OP_PROBE
                                  || (s_select.kind == OP_SCAN && s_select.walk == WALK_SOURCES);
  assign select_walked = 16'b1 << {s_select.index[13], s_select.index[2:0]};

  always_ff @(posedge clk) sel_now_next <= s_read.now + 14'd1;

  // The block RAM outputs arrive late in the cycle, so the quotient compare is held to a
  // balanced tree by kept intermediate wires; otherwise synthesis deepens it to save area.
  (* keep *) logic [255:0] quotient_pairs;
  (* keep *) logic [63:0]  quotient_quads;

  // elapsed ticks of every memory stamp, so MATCH goes straight into the multipliers
  always_comb begin
    // only the valid bit, the quotient and the stamp are used here
    /* verilator lint_off UNUSEDSIGNAL */
    source_entry_t raw;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] stored_quotient;
    for (int i = 0; i < 16; i++) begin
      raw = source_read[i];
      stored_quotient = raw.quotient;
      for (int j = 0; j < 16; j++)
        quotient_pairs[16*i + j] = stored_quotient[2*j +: 2] == sel_quotient[2*j +: 2];
      for (int q = 0; q < 4; q++)
        quotient_quads[4*i + q] = &quotient_pairs[16*i + 4*q +: 4];
      memory_source_match[i] = raw.valid && &quotient_quads[4*i +: 4];
      memory_elapsed[i] = s_select.now - raw.stamp;
      memory_elapsed_next[i] = sel_now_next - raw.stamp;
    end
    state_elapsed = s_select.now - state_read.stamp;
    state_elapsed_next = sel_now_next - state_read.stamp;
  end

  sig_entry_t [1:0][7:0] m_bucket_memory;
  logic [15:0]           m_source_match;
  source_entry_t [15:0]  m_source_memory;
  logic [15:0][13:0]     m_elapsed, m_elapsed_next;
  logic [13:0]           m_state_elapsed, m_state_elapsed_next;
  tenant_config_t        m_config;
  tenant_state_t         m_state_memory;
  logic [1:0][11:0]      m_bucket;
  logic [11:0]           m_signature;
  logic [1:0][9:0]       m_set;
  logic [31:0]           m_quotient;
  logic                  m_mapped, m_record_matches;
  logic                  m_location_addressed;
  logic [15:0]           m_walked;

  always_ff @(posedge clk) begin
    m_location_addressed <= select_location_addressed;
    m_walked <= select_walked;
    m_bucket_memory <= sig_read;
    m_source_match <= memory_source_match;
    m_source_memory <= source_read;
    m_elapsed <= memory_elapsed;
    m_elapsed_next <= memory_elapsed_next;
    m_state_elapsed <= state_elapsed;
    m_state_elapsed_next <= state_elapsed_next;
    m_config <= config_read;
    m_state_memory <= state_read;
    m_bucket <= sel_bucket;
    m_signature <= sel_signature;
    m_set <= sel_set;
    m_quotient <= sel_quotient;
    m_mapped <= sel_mapped;
    m_record_matches <= sel_record_matches;
  end

  // ---------------------------------------------------------------------------
  // MATCH
  // fields of the operation in DECIDE, compared against here
  logic [1:0][11:0] d_bucket;
  logic [11:0]      d_signature;
  logic [1:0][9:0]  d_set;
  logic [31:0]      d_source_quotient;

  forward_t [2:0] forward_from;
  assign forward_from[0] = write_forward;
  assign forward_from[1] = behind1;
  assign forward_from[2] = behind2;

  // memory word behind the refill products: the matched way, or the walked way
  logic          match_location_addressed;
  logic [3:0]    walked_way;
  logic [15:0]   memory_select;
  logic [71:0]   memory_pick_bits;
  source_entry_t memory_pick;
  logic [1:0][13:0] pick_elapsed, pick_elapsed_next;

  always_comb begin
    match_location_addressed = s_match.kind == OP_PROBE
                            || (s_match.kind == OP_SCAN && s_match.walk == WALK_SOURCES);
    walked_way = {s_match.index[13], s_match.index[2:0]};
    memory_select = m_location_addressed ? m_walked : m_source_match;
    memory_pick_bits = '0;
    pick_elapsed = '0;
    pick_elapsed_next = '0;
    for (int i = 0; i < 16; i++)
      if (memory_select[i]) begin
        memory_pick_bits = memory_pick_bits | m_source_memory[i];
        pick_elapsed[i / 8] = pick_elapsed[i / 8] | m_elapsed[i];
        pick_elapsed_next[i / 8] = pick_elapsed_next[i / 8] | m_elapsed_next[i];
      end
  end

  assign memory_pick = memory_pick_bits;

  // refill products, one multiplier pair per half; forwarded stamps bring their own products
  // the half products are combined with AND-OR, not a mux, so that synthesis does not fold
  // the two multipliers into one behind a mux on their inputs
  (* keep *) logic [1:0][31:0] half_product, half_product_next;
  logic             upper_half;
  (* keep *) logic [31:0] memory_tenant_product, memory_tenant_product_next;

  for (genvar h = 0; h < 2; h++) begin : g_source_product
    assign half_product[h] = m_config.source_rate * pick_elapsed[h];
    assign half_product_next[h] = m_config.source_rate * pick_elapsed_next[h];
  end

  assign upper_half = |memory_select[15:8];
  assign memory_tenant_product = m_config.rate * m_state_elapsed;
  assign memory_tenant_product_next = m_config.rate * m_state_elapsed_next;

  sig_entry_t [1:0][7:0] match_bucket;
  logic [15:0]      match_ways, free_ways;
  logic [1:0][3:0]  free_count;
  logic [1:0][2:0]  free_lowest, free_second;
  logic [15:0]      source_free;
  logic             source_found;
  logic [3:0]       source_location;
  source_entry_t    source_entry;
  logic [31:0]      source_product, source_product_next;
  tenant_state_t    match_state;
  logic [31:0]      tenant_product, tenant_product_next;
  logic [31:0]      match_source_quotient;
  logic             source_pick_at_limit, tenant_pick_at_limit;

  always_comb begin
    // a few fields of the older writes and of each way are not compared here
    /* verilator lint_off UNUSEDSIGNAL */
    sig_entry_t       way_view;
    source_entry_t    raw;
    forward_t         older, younger;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t [7:0] view;
    logic [7:0]       way_bits, free_bits;
    logic [7:0]       older_ways [3];
    logic [7:0]       older_free [3];
    logic [3:0]       older_count [3];
    logic [2:0]       older_lowest [3];
    logic [2:0]       older_second [3];
    logic             bucket_from [3][2];
    logic             set_from [3];
    logic             superseded [3];
    logic             mine [3];
    logic             quotient_equal [3];
    logic             delta [3];
    logic [15:0]      overwritten;
    logic             memory_found;
    logic [1:0]       tenant_origin;
    logic [15:0]      way_at_limit;
    logic             older_at_limit [3];
    logic             older_tenant_at_limit [3];
    logic [2:0]       source_take, tenant_take;

    // what each older write did, summarized on its own registers
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      view = older.bucket_data;
      for (int w = 0; w < 8; w++) begin
        way_view = view[w];
        way_bits[w] = way_view.state != ENTRY_FREE && way_view.signature == m_signature;
        free_bits[w] = way_view.state == ENTRY_FREE;
      end
      older_ways[k] = way_bits;
      older_free[k] = free_bits;
      older_count[k] = count8(free_bits);
      older_lowest[k] = lowest8(free_bits);
      older_second[k] = lowest8(free_bits & ~(8'b1 << lowest8(free_bits)));
      delta[k] = s_match.now != older.now;
      quotient_equal[k] = older.source_entry.quotient == m_quotient;
      for (int h = 0; h < 2; h++)
        bucket_from[k][h] = older.bucket_write && older.bucket_half == 1'(h) && older.bucket_index == m_bucket[h];
      set_from[k] = older.source_write && older.source_set == m_set[older.source_half];
    end

    // buckets, youngest write first
    for (int h = 0; h < 2; h++) begin
      view = m_bucket_memory[h];
      for (int w = 0; w < 8; w++) begin
        way_view = view[w];
        way_bits[w] = way_view.state != ENTRY_FREE && way_view.signature == m_signature;
        free_bits[w] = way_view.state == ENTRY_FREE;
      end
      match_bucket[h] = view;
      match_ways[8*h +: 8] = way_bits;
      free_ways[8*h +: 8] = free_bits;
      free_count[h] = count8(free_bits);
      free_lowest[h] = lowest8(free_bits);
      free_second[h] = lowest8(free_bits & ~(8'b1 << lowest8(free_bits)));
      for (int k = 2; k >= 0; k--)
        if (bucket_from[k][h]) begin
          older = forward_from[k];
          match_bucket[h] = older.bucket_data;
          match_ways[8*h +: 8] = older_ways[k];
          free_ways[8*h +: 8] = older_free[k];
          free_count[h] = older_count[k];
          free_lowest[h] = older_lowest[k];
          free_second[h] = older_second[k];
        end
    end

    // source ways: each older write replaced one way, the younger of two on one way wins
    overwritten = '0;
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      superseded[k] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        younger = forward_from[j];
        if (j < k && set_from[j] && younger.source_half == older.source_half
            && younger.source_way == older.source_way)
          superseded[k] = 1'b1;
      end
      if (set_from[k]) overwritten[{older.source_half, older.source_way}] = 1'b1;
      if (match_location_addressed)
        mine[k] = set_from[k] && !superseded[k] && {older.source_half, older.source_way} == walked_way;
      else
        mine[k] = set_from[k] && !superseded[k] && older.source_entry.valid && quotient_equal[k];
    end

    for (int i = 0; i < 16; i++) begin
      raw = m_source_memory[i];
      source_free[i] = !raw.valid;
    end
    for (int k = 2; k >= 0; k--) begin
      older = forward_from[k];
      if (set_from[k]) source_free[{older.source_half, older.source_way}] = !older.source_entry.valid;
    end

    memory_found = match_location_addressed ? memory_pick.valid && !overwritten[walked_way]
                                            : |(m_source_match & ~overwritten);
    source_entry = memory_pick;
    source_found = memory_found;
    source_location = match_location_addressed ? walked_way : lowest16(m_source_match);

    // session limit of every candidate, compared before the pick
    for (int i = 0; i < 16; i++) begin
      raw = m_source_memory[i];
      way_at_limit[i] = raw.sessions >= m_config.source_session_limit;
    end
    source_pick_at_limit = |(memory_select & way_at_limit);
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      older_at_limit[k] = older.source_entry.sessions >= m_config.source_session_limit;
      older_tenant_at_limit[k] = older.tenant_state.sessions >= m_config.session_limit;
    end

    for (int k = 2; k >= 0; k--)
      if (mine[k]) begin
        source_pick_at_limit = older_at_limit[k];
        older = forward_from[k];
        source_entry = older.source_entry;
        source_found = older.source_entry.valid;
        source_location = {older.source_half, older.source_way};
      end

    // tenant state
    tenant_origin = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      older = forward_from[k];
      if (older.tenant_write && older.tenant_index == s_match.tenant) tenant_origin = 2'(k);
    end
    match_state = m_state_memory;
    tenant_pick_at_limit = m_state_memory.sessions >= m_config.session_limit;
    for (int k = 0; k < 3; k++)
      if (tenant_origin == 2'(k)) begin
        older = forward_from[k];
        match_state = older.tenant_state;
        tenant_pick_at_limit = older_tenant_at_limit[k];
      end

    // The multiplier outputs arrive last. Every product source gets a one-hot select made from
    // the forward hits, and the products pass through a single AND-OR.
    for (int k = 0; k < 3; k++) begin
      source_take[k] = mine[k];
      for (int j = 0; j < 3; j++) if (j < k && mine[j]) source_take[k] = 1'b0;
      tenant_take[k] = tenant_origin == 2'(k);
    end
    source_product = (half_product[1] & {32{upper_half && !(|source_take)}})
                   | (half_product[0] & {32{!upper_half && !(|source_take)}});
    source_product_next = (half_product_next[1] & {32{upper_half && !(|source_take)}})
                        | (half_product_next[0] & {32{!upper_half && !(|source_take)}});
    tenant_product = memory_tenant_product & {32{tenant_origin == 2'd3}};
    tenant_product_next = memory_tenant_product_next & {32{tenant_origin == 2'd3}};
    for (int k = 0; k < 3; k++) begin
      older = forward_from[k];
      source_product = source_product
                     | ((delta[k] ? older.source_product_next : older.source_product) & {32{source_take[k]}});
      source_product_next = source_product_next | (older.source_product_next & {32{source_take[k]}});
      tenant_product = tenant_product
                     | ((delta[k] ? older.tenant_product_next : older.tenant_product) & {32{tenant_take[k]}});
      tenant_product_next = tenant_product_next | (older.tenant_product_next & {32{tenant_take[k]}});
    end

    match_source_quotient = match_location_addressed ? source_entry.quotient : m_quotient;
  end

  // pending entry of the operation, with the write now in WRITE applied
  logic [15:0] match_mask;
  logic        match_stale;

  always_comb begin
    match_mask = pend_mask[s_match.pend];
    match_stale = pend_stale[s_match.pend] || (w_mark_valid && w_mark_slot == s_match.slot);
    if (w_mark_insert && m_bucket[w_mark_slot.half] == w_mark_slot.bucket)
      match_mask[{w_mark_slot.half, w_mark_slot.way}] = 1'b0;
  end

  // MATCH to DECIDE
  sig_entry_t [1:0][7:0] d_bucket_data;
  logic [15:0]      d_match_ways, d_free_ways, d_source_free;
  logic [1:0][3:0]  d_free_count;
  logic [1:0][2:0]  d_free_lowest, d_free_second;
  logic             d_source_found;
  logic [3:0]       d_source_location;
  source_entry_t    d_source_entry;
  logic [31:0]      d_source_product, d_source_product_next;
  tenant_state_t    d_state;
  logic [31:0]      d_tenant_product, d_tenant_product_next;
  tenant_config_t   d_config;
  logic [31:0]      d_quotient;
  logic             d_mapped, d_record_matches;
  logic [1:0]       d_bucket_equal, d_set_equal;
  logic             d_signature_equal, d_quotient_equal, d_tenant_equal, d_delta;
  logic             d_tenant_at_limit, d_source_at_limit, d_source_limit_zero;
  logic             d_burst_has_token, d_source_burst_has_token;
  logic [19:0]      d_burst_less_token;
  logic [11:0]      d_source_burst_less_token;
  logic [15:0]      d_mask_read;
  logic             d_stale_read;

  always_ff @(posedge clk) begin
    d_bucket_data <= match_bucket;
    d_match_ways <= match_ways;
    d_free_ways <= free_ways;
    d_free_count <= free_count;
    d_free_lowest <= free_lowest;
    d_free_second <= free_second;
    d_source_free <= source_free;
    d_source_found <= source_found;
    d_source_location <= source_location;
    d_source_entry <= source_entry;
    d_source_product <= source_product;
    d_source_product_next <= source_product_next;
    d_state <= match_state;
    d_tenant_product <= tenant_product;
    d_tenant_product_next <= tenant_product_next;
    d_config <= m_config;
    d_bucket <= m_bucket;
    d_signature <= m_signature;
    d_set <= m_set;
    d_quotient <= m_quotient;
    d_source_quotient <= match_source_quotient;
    d_mapped <= m_mapped;
    d_record_matches <= m_record_matches;
    d_mask_read <= match_mask;
    d_stale_read <= match_stale;

    // limits and bursts compared ahead of DECIDE
    d_tenant_at_limit <= tenant_pick_at_limit;
    d_source_at_limit <= source_found ? source_pick_at_limit : m_config.source_session_limit == 13'd0;
    d_source_limit_zero <= m_config.source_session_limit == 13'd0;
    d_burst_has_token <= m_config.burst >= 20'(ONE_TOKEN);
    d_source_burst_has_token <= m_config.source_burst >= 12'(ONE_TOKEN);
    d_burst_less_token <= m_config.burst - 20'(ONE_TOKEN);
    d_source_burst_less_token <= m_config.source_burst - 12'(ONE_TOKEN);

    // equalities with the operation one ahead, which DECIDE takes from WRITE next cycle
    for (int h = 0; h < 2; h++) begin
      d_bucket_equal[h] <= m_bucket[h] == d_bucket[h];
      d_set_equal[h] <= m_set[h] == d_set[h];
    end
    d_signature_equal <= m_signature == d_signature;
    d_quotient_equal <= m_quotient == d_source_quotient;
    d_tenant_equal <= s_match.tenant == s_decide.tenant;
    d_delta <= s_match.now != s_decide.now;
  end

  // ---------------------------------------------------------------------------
  // DECIDE
  logic [16:0] live_count;
  logic        live_at_limit;

  // write-stage side results, registered into WRITE
  logic           w_verdict_valid;
  verdict_t       w_verdict;
  logic           w_sdram_valid;
  sdram_request_t w_sdram;
  logic [15:0]    w_sdram_insert_slot;
  logic           w_log_valid;
  denial_record_t w_log;
  logic           w_host_done, w_host_found;
  logic           w_stat_valid;
  logic [1:0]     w_stat_kind;
  logic [9:0]     w_stat_tenant;
  logic           w_pend_release, w_pend_keep, w_pend_verdict_sent, w_restart;
  logic [15:0]    w_pend_mask;
  slot_t          w_pend_slot;
  logic [1:0][11:0] w_pend_bucket;
  logic           w_scan_stay;
  logic [7:0]     w_scan_ways_read;
  logic [9:0]     w_probe_tenant;
  logic           w_probe_live;

  forward_t       n_forward;
  logic           n_mark_valid, n_mark_insert;
  slot_t          n_mark_slot;
  logic           n_verdict_valid;
  verdict_t       n_verdict;
  logic           n_sdram_valid;
  sdram_request_t n_sdram;
  logic [15:0]    n_sdram_insert_slot;
  logic           n_log_valid;
  denial_record_t n_log;
  logic           n_host_done, n_host_found;
  logic           n_stat_valid;
  logic [1:0]     n_stat_kind;
  logic [9:0]     n_stat_tenant;
  logic           n_pend_release, n_pend_keep, n_pend_verdict_sent, n_restart;
  logic [15:0]    n_pend_mask;
  slot_t          n_pend_slot;
  logic           n_scan_stay;
  logic [7:0]     n_scan_ways_read;
  logic [9:0]     n_probe_tenant;
  logic           n_probe_live;
  logic           n_live_increment, n_live_decrement;

  always_comb begin
    // the probe marker of the operation is not needed past READ
    /* verilator lint_off UNUSEDSIGNAL */
    op_t              op;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t [1:0][7:0] bucket;
    sig_entry_t [7:0] changed_bucket, memory_word, written_word;
    sig_entry_t       way_entry;
    logic [2:0]       slot_way;
    logic [7:0]       changed_ways;
    logic [31:0]      probe_quotient;
    logic [9:0]       probe_set;
    sig_entry_t [7:0] aged;
    logic [7:0]       wanted, remaining, memory_due, written_due;
    logic [2:0]       read_way;
    logic             advance;
    logic [1:0]       bucket_hit;
    logic [15:0]      ways;
    logic             write_source_hit, write_is_mine, write_at_mine;
    logic             found;
    logic [3:0]       location;
    source_entry_t    entry;
    logic [31:0]      s_product, s_product_next;
    tenant_state_t    state;
    logic [31:0]      t_product, t_product_next;
    logic [24:0]      t_sum_memory, t_sum_written, s_sum_memory, s_sum_written;
    logic             t_over_memory, t_over_written, s_over_memory, s_over_written;
    logic             location_addressed;
    logic [19:0]      t_level;
    logic [11:0]      s_level;
    logic             t_pass, s_pass, t_pass_match, t_pass_written, s_pass_match, s_pass_written;
    logic [31:8]      written_tenant_product, written_source_product;
    logic             stale, is_second, is_delete, is_lookup, tracked;
    logic             verified, failed, resume, resolved, read_next, admission;
    logic [15:0]      mask, candidates, other_candidates, slot_bit;
    logic             any_candidate, checks_pass;
    logic             scan_buckets, scan_sources, scan_tenants, on_slot, clears_slot, scan_read;
    logic [3:0]       next_candidate;
    logic             tcp, opener, owed, close_segment, free_slot, refresh;
    logic             exempt, table_full, source_full;
    deny_reason_t     reason;
    logic             admit, deny;
    logic [1:0][3:0]  source_count;
    logic [1:0]       taken, freed;
    logic             count_greater, count_not_less, count_two_more;
    logic [1:0][2:0]  lowest, source_lowest;
    logic [2:0]       changed_way;
    logic             was_free, now_free;
    logic [15:0]      source_free_now, free_now;
    logic             t_at_limit, s_at_limit;
    logic [19:0]      t_taken;
    logic [11:0]      s_taken;
    logic [12:0]      s_sessions;
    logic             t_plus_full, t_minus_full, s_plus_full, s_minus_full;
    logic [12:0]      idle_sessions;
    logic             s_idle_memory, s_idle_written, s_idle;
    logic             insert_half, source_half;
    logic [2:0]       insert_way, source_way;
    entry_state_t     slot_state;
    logic [3:0]       slot_age;
    logic             policy_forward;

    op = s_decide;

    // defaults
    n_forward = '0;
    n_forward.valid = op.valid;
    n_forward.now = op.now;
    n_mark_valid = 1'b0;
    n_mark_insert = 1'b0;
    n_mark_slot = '0;
    n_verdict_valid = 1'b0;
    n_verdict = {op.desc.port, op.desc.seq, 1'b0};
    n_sdram_valid = 1'b0;
    n_sdram = '0;
    n_log_valid = 1'b0;
    n_log = '0;
    n_host_done = 1'b0;
    n_host_found = 1'b0;
    n_stat_valid = 1'b0;
    n_stat_kind = STAT_ADMITTED;
    n_stat_tenant = op.tenant;
    n_pend_release = 1'b0;
    n_pend_keep = 1'b0;
    n_pend_verdict_sent = 1'b0;
    n_restart = 1'b0;
    n_scan_stay = 1'b0;
    n_scan_ways_read = '0;
    n_probe_tenant = '0;
    n_live_increment = 1'b0;
    n_live_decrement = 1'b0;

    // buckets: the operation one ahead changed at most its own bucket
    for (int h = 0; h < 2; h++) begin
      bucket_hit[h] = write_forward.bucket_write && write_forward.bucket_half == 1'(h) && d_bucket_equal[h];
      bucket[h] = bucket_hit[h] ? write_forward.bucket_data : d_bucket_data[h];
    end
    ways = d_match_ways;
    changed_ways = write_forward.bucket_change;
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < 8; w++)
        if (bucket_hit[h] && changed_ways[w])
          ways[8*h + w] = !write_forward.way_freed
                       && (write_forward.bucket_insert ? d_signature_equal : d_match_ways[8*h + w]);

    free_now = d_free_ways;
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < 8; w++)
        if (bucket_hit[h] && changed_ways[w]) free_now[8*h + w] = write_forward.way_freed;

    // Free ways of each bucket. The change of the operation one ahead moves one count by one,
    // and the three possible half compares are made on the registered counts.
    lowest = d_free_lowest;
    changed_way = write_forward.bucket_way;
    now_free = write_forward.way_freed;
    for (int h = 0; h < 2; h++) begin
      was_free = d_free_ways[8*h + int'(changed_way)];
      taken[h] = bucket_hit[h] && |changed_ways && was_free && !now_free;
      freed[h] = bucket_hit[h] && |changed_ways && !was_free && now_free;
      if (taken[h] && changed_way == d_free_lowest[h]) lowest[h] = d_free_second[h];
      if (freed[h] && (d_free_count[h] == 4'd0 || changed_way < d_free_lowest[h])) lowest[h] = changed_way;
    end
    count_greater = d_free_count[1] > d_free_count[0];
    count_not_less = d_free_count[1] >= d_free_count[0];
    count_two_more = {1'b0, d_free_count[1]} > {1'b0, d_free_count[0]} + 5'd1;

    // source entry: the operation one ahead wrote at most one
    write_source_hit = write_forward.source_write && d_set_equal[write_forward.source_half];
    write_is_mine = write_source_hit && write_forward.source_entry.valid && d_quotient_equal;
    write_at_mine = write_source_hit && {write_forward.source_half, write_forward.source_way} == d_source_location;
    source_free_now = d_source_free;
    if (write_source_hit)
      source_free_now[{write_forward.source_half, write_forward.source_way}] = !write_forward.source_entry.valid;
    for (int h = 0; h < 2; h++) begin
      source_count[h] = count8(source_free_now[8*h +: 8]);
      source_lowest[h] = lowest8(source_free_now[8*h +: 8]);
    end

    found = d_source_found;
    s_at_limit = d_source_at_limit;
    location = d_source_location;
    entry = d_source_entry;
    s_product = d_source_product;
    s_product_next = d_source_product_next;
    location_addressed = op.kind == OP_PROBE || (op.kind == OP_SCAN && op.walk == WALK_SOURCES);
    if (location_addressed) begin
      if (write_at_mine) begin
        found = write_forward.source_entry.valid;
        entry = write_forward.source_entry;
        s_product = d_delta ? write_forward.source_product_next : write_forward.source_product;
        s_product_next = write_forward.source_product_next;
      end
      s_at_limit = d_source_at_limit;
    end else if (write_is_mine) begin
      found = 1'b1;
      location = {write_forward.source_half, write_forward.source_way};
      entry = write_forward.source_entry;
      s_product = d_delta ? write_forward.source_product_next : write_forward.source_product;
      s_product_next = write_forward.source_product_next;
      s_at_limit = write_forward.source_at_limit;
    end else if (write_at_mine) begin
      found = 1'b0;
      s_at_limit = d_source_limit_zero;
    end

    // tenant state
    state = d_state;
    t_product = d_tenant_product;
    t_product_next = d_tenant_product_next;
    t_at_limit = d_tenant_at_limit;
    if (write_forward.tenant_write && d_tenant_equal) begin
      state = write_forward.tenant_state;
      t_at_limit = write_forward.tenant_at_limit;
      t_product = d_delta ? write_forward.tenant_product_next : write_forward.tenant_product;
      t_product_next = write_forward.tenant_product_next;
    end

    // Refill, clamp and compare on the registered and the forwarded word at once. The adders
    // then start from registers and the forward hit only selects.
    written_tenant_product = d_delta ? write_forward.tenant_product_next[31:8] : write_forward.tenant_product[31:8];
    written_source_product = d_delta ? write_forward.source_product_next[31:8] : write_forward.source_product[31:8];
    t_sum_memory = {5'b0, d_state.tokens} + {1'b0, d_tenant_product[31:8]};
    t_sum_written = {5'b0, write_forward.tenant_state.tokens} + {1'b0, written_tenant_product};
    t_over_memory = t_sum_memory > {5'b0, d_config.burst};
    t_over_written = t_sum_written > {5'b0, d_config.burst};
    if (write_forward.tenant_write && d_tenant_equal) begin
      t_level = t_over_written ? d_config.burst : t_sum_written[19:0];
      t_taken = t_over_written ? d_burst_less_token : t_sum_written[19:0] - 20'(ONE_TOKEN);
    end else begin
      t_level = t_over_memory ? d_config.burst : t_sum_memory[19:0];
      t_taken = t_over_memory ? d_burst_less_token : t_sum_memory[19:0] - 20'(ONE_TOKEN);
    end
    // level >= 16 without waiting for the full sum: either part reaches a token, or the low
    // nibbles carry into one. Both possible sources are checked at once and the forward
    // hit only selects.
    t_pass_match = |d_state.tokens[19:4] || |d_tenant_product[31:12]
                || nibble_carry(d_state.tokens[3:0], d_tenant_product[11:8]);
    t_pass_written = |write_forward.tenant_state.tokens[19:4] || |written_tenant_product[31:12]
                  || nibble_carry(write_forward.tenant_state.tokens[3:0], written_tenant_product[11:8]);
    t_pass = d_burst_has_token && (write_forward.tenant_write && d_tenant_equal ? t_pass_written : t_pass_match);
    s_sum_memory = {13'b0, d_source_entry.tokens} + {1'b0, d_source_product[31:8]};
    s_sum_written = {13'b0, write_forward.source_entry.tokens} + {1'b0, written_source_product};
    s_over_memory = !d_source_found || s_sum_memory > {13'b0, d_config.source_burst};
    s_over_written = !write_forward.source_entry.valid || s_sum_written > {13'b0, d_config.source_burst};
    // a write at the matched way by another source leaves this one not found, with full tokens
    if (location_addressed ? write_at_mine : write_is_mine) begin
      s_level = s_over_written ? d_config.source_burst : s_sum_written[11:0];
      s_taken = s_over_written ? d_source_burst_less_token : s_sum_written[11:0] - 12'(ONE_TOKEN);
    end else if (!location_addressed && write_at_mine) begin
      s_level = d_config.source_burst;
      s_taken = d_source_burst_less_token;
    end else begin
      s_level = s_over_memory ? d_config.source_burst : s_sum_memory[11:0];
      s_taken = s_over_memory ? d_source_burst_less_token : s_sum_memory[11:0] - 12'(ONE_TOKEN);
    end
    s_pass_match = !d_source_found || |d_source_entry.tokens[11:4] || |d_source_product[31:12]
                || nibble_carry(d_source_entry.tokens[3:0], d_source_product[11:8]);
    s_pass_written = |write_forward.source_entry.tokens[11:4] || |written_source_product[31:12]
                  || nibble_carry(write_forward.source_entry.tokens[3:0], written_source_product[11:8]);
    if (write_is_mine) s_pass = d_source_burst_has_token && s_pass_written;
    else if (write_at_mine) s_pass = d_source_burst_has_token;
    else s_pass = d_source_burst_has_token && s_pass_match;
    s_sessions = found ? entry.sessions : 13'd0;

    // the limit flags that the operation behind takes with the new counts
    t_plus_full = {1'b0, state.sessions} + 17'd1 >= {1'b0, d_config.session_limit};
    t_minus_full = (state.sessions == 16'd0 ? 16'd0 : state.sessions - 16'd1) >= d_config.session_limit;
    s_plus_full = {1'b0, s_sessions} + 14'd1 >= {1'b0, d_config.source_session_limit};
    s_minus_full = (s_sessions == 13'd0 ? 13'd0 : s_sessions - 13'd1) >= d_config.source_session_limit;

    // pass state
    // the operation one ahead can only have freed the slot, since an insert needs a free first
    stale = d_stale_read || (bucket_hit[op.slot.half] && changed_ways[op.slot.way] && write_forward.way_freed);
    mask = d_mask_read;
    if (w_mark_insert && bucket_hit[w_mark_slot.half])
      mask[{w_mark_slot.half, w_mark_slot.way}] = 1'b0;

    tracked = op.desc.cls != CLASS_UNTRACKED && op.desc.cause == CAUSE_NONE;
    is_second = op.kind == OP_SECOND;
    is_delete = op.kind == OP_DELETE || (is_second && op.pend_kind == PEND_DELETE);
    is_lookup = (op.kind == OP_LOOKUP && tracked && d_mapped) || (is_second && op.pend_kind == PEND_LOOKUP);
    slot_bit = 16'b1 << {op.slot.half, op.slot.way};
    verified = is_second && !stale && d_record_matches;
    failed = is_second && !stale && !d_record_matches;
    resume = (is_lookup || is_delete) && (!is_second || failed);
    // the failed slot is kept out of the wide OR, since it waits for the stale check
    if (!is_second) mask = '0;
    candidates = ways & ~mask;
    other_candidates = is_second ? candidates & ~slot_bit : candidates;
    any_candidate = |other_candidates || (|(candidates & slot_bit) && !failed);
    if (failed) mask = mask | slot_bit;
    // a second pass never reads its own slot again: it either acts on it or marks it failed
    next_candidate = lowest16(other_candidates);
    read_next = resume && any_candidate;
    resolved = resume && !any_candidate;

    tcp = op.desc.tuple.tcp;
    opener = is_lookup && !op.desc.close
          && (!tcp || (op.desc.syn && !op.desc.ack && !op.desc.rst) || op.desc.no_flags);
    owed = !op.verdict_sent && !op.desc.close;
    close_segment = is_lookup && tcp && !opener && (op.desc.fin || op.desc.rst)
                 && (op.desc.final_fcs || op.desc.close);
    admission = resolved && opener;
    policy_forward = untracked_policy && op.desc.cause != CAUSE_BAD_FRAME && op.desc.cause != CAUSE_RUNT
                  && op.desc.cause != CAUSE_ABORTED && op.desc.cause != CAUSE_TINY_FRAGMENT;

    // admission checks, in order
    exempt = d_config.host_exempt && op.desc.port[0];
    table_full = !(|free_now);
    source_full = !found && !(|source_free_now);
    if (!d_config.enabled) reason = DENY_TENANT_DISABLED;
    else if (live_at_limit) reason = DENY_GLOBAL_LIMIT;
    else if (table_full) reason = DENY_TABLE_FULL;
    else if (t_at_limit) reason = DENY_TENANT_SESSIONS;
    else if (!exempt && !t_pass) reason = DENY_TENANT_RATE;
    else if (source_full) reason = DENY_SOURCE_FULL;
    else if (s_at_limit) reason = DENY_SOURCE_SESSIONS;
    else if (!exempt && !s_pass) reason = DENY_SOURCE_RATE;
    else reason = DENY_NONE;
    checks_pass = d_config.enabled && !live_at_limit && !table_full && !t_at_limit && (exempt || t_pass)
                && !source_full && !s_at_limit && (exempt || s_pass);
    admit = op.valid && admission && checks_pass;
    deny = op.valid && admission && !checks_pass;

    if (taken[0] || freed[1]) insert_half = count_not_less;
    else if (freed[0] || taken[1]) insert_half = count_two_more;
    else insert_half = count_greater;
    insert_way = insert_half ? lowest[1] : lowest[0];
    source_half = source_count[1] > source_count[0];
    source_way = source_half ? source_lowest[1] : source_lowest[0];

    // acting on a verified slot or a committed read
    slot_way = op.slot.way;
    changed_bucket = bucket[op.slot.half];
    way_entry = changed_bucket[slot_way];
    slot_state = way_entry.state;
    slot_age = way_entry.age;
    free_slot = 1'b0;
    refresh = 1'b0;
    if (verified && (is_delete || close_segment)) free_slot = 1'b1;
    else if (verified && is_lookup) refresh = 1'b1;
    if (op.kind == OP_COMMIT && !stale && slot_state != ENTRY_FREE) begin
      // a flush read frees only the flushed tenant's entries; others expire on a later walk
      if (op.pend_kind == PEND_FLUSH) free_slot = op.record.valid && op.record.tenant == flush_tenant;
      else free_slot = slot_age == 4'd15;
    end
    free_slot = free_slot && op.valid;

    // verdicts
    if (op.valid && op.kind == OP_LOOKUP && (!tracked || !d_mapped) && owed) begin
      n_verdict_valid = 1'b1;
      n_verdict.forward = policy_forward;
    end
    if (op.valid && is_lookup && owed) begin
      if (verified) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = 1'b1;
      end else if (read_next && tcp && !opener) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = 1'b1;
        n_pend_verdict_sent = 1'b1;
      end else if (resolved && !opener) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = 1'b1;
      end else if (admission) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = admit;
      end
    end

    // pending entry
    if (op.valid && op.pend_valid) begin
      if (is_second && stale) n_restart = 1'b1;
      else if (read_next) begin
        n_pend_keep = 1'b1;
      end else if (!(op.kind == OP_SCAN && op.walk == WALK_BUCKETS)) n_pend_release = 1'b1;
    end

    // host deletes answer when they resolve
    if (op.valid && is_delete && (verified || resolved)) begin
      n_host_done = 1'b1;
      n_host_found = verified;
    end

    // what the operation writes: the data follow from its mode, known early, and only the
    // enables wait for the decision, which keeps the admit fanout small
    scan_buckets = op.kind == OP_SCAN && op.walk == WALK_BUCKETS;
    scan_sources = op.kind == OP_SCAN && op.walk == WALK_SOURCES;
    scan_tenants = op.kind == OP_SCAN && op.walk == WALK_TENANTS;
    on_slot = op.kind == OP_COMMIT || (is_second && d_record_matches);
    clears_slot = op.kind == OP_COMMIT || is_delete || close_segment;

    // scanner bucket step: age, then read the entries due for a tag read
    aged = bucket[op.index[12]];
    for (int w = 0; w < 8; w++) begin
      way_entry = aged[w];
      case (way_entry.state)
        ENTRY_TCP_OPENING: advance = op.advance[2];
        ENTRY_UDP:         advance = op.advance[1];
        ENTRY_TCP_OPEN:    advance = op.advance[0];
        default:           advance = 1'b0;
      endcase
      if (advance && way_entry.age != 4'd15) way_entry.age = way_entry.age + 1'b1;
      aged[w] = way_entry;
    end
    // due ways of both possible words, selected by the forward hit
    memory_word = d_bucket_data[op.index[12]];
    written_word = write_forward.bucket_data;
    for (int w = 0; w < 8; w++) begin
      way_entry = memory_word[w];
      memory_due[w] = tag_read_due(way_entry.state, way_entry.age, op.advance, op.flush);
      way_entry = written_word[w];
      written_due[w] = tag_read_due(way_entry.state, way_entry.age, op.advance, op.flush);
    end
    wanted = bucket_hit[op.index[12]] ? written_due : memory_due;
    remaining = wanted & ~op.ways_read;
    read_way = lowest8(remaining);
    scan_read = op.valid && scan_buckets && |remaining;

    // bucket
    if (scan_buckets) begin
      n_forward.bucket_half = op.index[12];
      n_forward.bucket_index = op.index[11:0];
      n_forward.bucket_data = aged;
    end else if (on_slot) begin
      n_forward.bucket_half = op.slot.half;
      n_forward.bucket_index = op.slot.bucket;
      changed_bucket = bucket[op.slot.half];
      way_entry = changed_bucket[slot_way];
      way_entry.age = 4'd0;
      if (slot_state == ENTRY_TCP_OPENING && op.desc.ack) way_entry.state = ENTRY_TCP_OPEN;
      changed_bucket[slot_way] = clears_slot ? '0 : way_entry;
      n_forward.bucket_data = changed_bucket;
      n_forward.bucket_change = 8'b1 << slot_way;
      n_forward.bucket_way = slot_way;
      n_forward.way_freed = clears_slot || slot_state == ENTRY_FREE;
    end else begin
      n_forward.bucket_half = insert_half;
      n_forward.bucket_index = d_bucket[insert_half];
      changed_bucket = bucket[insert_half];
      changed_bucket[insert_way] = {tcp ? ENTRY_TCP_OPENING : ENTRY_UDP, 4'd0, d_signature};
      n_forward.bucket_data = changed_bucket;
      n_forward.bucket_change = 8'b1 << insert_way;
      n_forward.bucket_way = insert_way;
      n_forward.bucket_insert = 1'b1;
    end
    n_forward.bucket_write = admit || refresh || free_slot || (op.valid && scan_buckets && |op.advance);
    n_mark_valid = admit || free_slot;
    n_mark_insert = admit;
    n_mark_slot = on_slot ? op.slot : {insert_half, d_bucket[insert_half], insert_way};

    // tenant state
    n_forward.tenant_index = op.tenant;
    n_forward.tenant_state = state;
    n_forward.tenant_product = t_product;
    n_forward.tenant_product_next = t_product_next;
    if (scan_tenants) begin
      n_forward.tenant_state = {t_level, op.now, state.sessions};
      n_forward.tenant_at_limit = t_at_limit;
      n_forward.tenant_product = '0;
      n_forward.tenant_product_next = {14'b0, d_config.rate};
    end else if (on_slot) begin
      if (state.sessions != 16'd0) n_forward.tenant_state.sessions = state.sessions - 1'b1;
      n_forward.tenant_at_limit = t_minus_full;
    end else begin
      n_forward.tenant_state.sessions = state.sessions + 1'b1;
      n_forward.tenant_at_limit = t_plus_full;
      if (!exempt) begin
        n_forward.tenant_state.tokens = t_taken;
        n_forward.tenant_state.stamp = op.now;
        n_forward.tenant_product = '0;
        n_forward.tenant_product_next = {14'b0, d_config.rate};
      end
    end
    n_forward.tenant_write = admit || free_slot || (op.valid && scan_tenants);

    // An idle source has no sessions left and its refilled level at the burst. A source step
    // frees it, and so does the decrement that takes its last session. Both words are judged
    // at once, as for the sums, so the forward hit only selects.
    idle_sessions = on_slot ? 13'd1 : 13'd0;
    s_idle_memory = d_source_entry.sessions == idle_sessions
                 && (!d_source_found || s_sum_memory >= {13'b0, d_config.source_burst});
    s_idle_written = write_forward.source_entry.sessions == idle_sessions
                  && (!write_forward.source_entry.valid || s_sum_written >= {13'b0, d_config.source_burst});
    s_idle = (location_addressed ? write_at_mine : write_is_mine) ? s_idle_written : s_idle_memory;

    // source entry
    n_forward.source_half = location[3];
    n_forward.source_way = location[2:0];
    n_forward.source_entry = entry;
    n_forward.source_product = s_product;
    n_forward.source_product_next = s_product_next;
    if (scan_sources) begin
      n_forward.source_set = op.index[12:3];
      n_forward.source_entry.tokens = s_level;
      n_forward.source_entry.stamp = op.now;
      n_forward.source_at_limit = s_at_limit;
      n_forward.source_product = '0;
      n_forward.source_product_next = {14'b0, d_config.source_rate};
      if (s_idle) n_forward.source_entry = '0;
    end else if (on_slot) begin
      n_forward.source_set = d_set[location[3]];
      if (entry.sessions != 13'd0) n_forward.source_entry.sessions = entry.sessions - 1'b1;
      n_forward.source_at_limit = s_minus_full;
      if (s_idle) n_forward.source_entry = '0;
    end else begin
      if (found) begin
        n_forward.source_entry.sessions = entry.sessions + 1'b1;
      end else begin
        n_forward.source_half = source_half;
        n_forward.source_way = source_way;
        n_forward.source_entry = {1'b1, d_quotient, 13'd1, d_config.source_burst, op.now};
        n_forward.source_product = '0;
        n_forward.source_product_next = {14'b0, d_config.source_rate};
      end
      n_forward.source_set = d_set[n_forward.source_half];
      n_forward.source_at_limit = s_plus_full;
      if (!exempt) begin
        n_forward.source_entry.tokens = s_taken;
        n_forward.source_entry.stamp = op.now;
        n_forward.source_product = '0;
        n_forward.source_product_next = {14'b0, d_config.source_rate};
      end
    end
    n_forward.source_write = admit || (free_slot && found) || (op.valid && scan_sources && found);

    // SDRAM: an insert writes its key record, a pass or a bucket step reads one
    n_sdram_valid = admit || (op.valid && op.pend_valid && read_next) || scan_read;
    n_sdram.write = admit;
    n_sdram.tag = op.pend;
    n_sdram_insert_slot = {insert_half, d_bucket[insert_half], insert_way};
    if (scan_buckets) n_sdram.slot = {op.index[12:0], read_way};
    else n_sdram.slot = {next_candidate[3], d_bucket[next_candidate[3]], next_candidate[2:0]};
    n_sdram.data = {8'd0, 12'd0, 1'b1, tcp, op.tenant, op.desc.tuple.local_port,
                    op.desc.tuple.peer_port, op.desc.tuple.local_addr, op.desc.tuple.peer_addr};

    // denial record and counters
    n_log_valid = deny;
    n_log = {op.time_ticks, op.desc.port, reason, op.tenant, op.desc.tuple};
    n_stat_valid = admit || deny || free_slot;
    n_stat_kind = on_slot ? STAT_EXPIRED : (admit ? STAT_ADMITTED : STAT_DENIED);
    n_live_increment = admit;
    n_live_decrement = free_slot;

    // The pending entry loads these only when it is kept. They follow the mode alone and do
    // not wait for the decision.
    n_pend_mask = scan_buckets ? '0 : mask;
    n_pend_slot = scan_buckets ? {op.index[12], op.index[11:0], read_way}
                               : {next_candidate[3], d_bucket[next_candidate[3]], next_candidate[2:0]};

    // scanner walk
    if (scan_read) begin
      n_pend_keep = 1'b1;
      n_scan_stay = more_than_one(remaining);
      n_scan_ways_read = op.ways_read | (8'b1 << read_way);
    end else if (op.valid && scan_buckets) begin
      n_pend_release = 1'b1;
    end

    // probe: the tenant of the entry the next source step refills
    probe_quotient = entry.quotient;
    n_probe_live = found;
    probe_set = op.index[12:3];
    if (op.kind == OP_PROBE) begin
      n_probe_tenant = '0;
      for (int q = 0; q < 32; q++)
        if (probe_quotient[q]) n_probe_tenant = n_probe_tenant ^ (op.index[13] ? inverse_b[q] : inverse_a[q]);
      for (int i = 0; i < 10; i++)
        if (probe_set[i]) n_probe_tenant = n_probe_tenant ^ inverse_set[i];
    end

    // host operations
    if (op.valid && op.kind == OP_HOST) begin
      if (op.host.opcode == HOST_SNAPSHOT) begin
        n_stat_valid = 1'b1;
        n_stat_kind = STAT_SNAPSHOT;
        n_stat_tenant = op.host.args[9:0];
      end else begin
        n_host_done = 1'b1;
      end
    end
  end

  // live count, with the limit comparison kept one step ahead of the operations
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live_count <= '0;
      live_at_limit <= 1'b0;
    end else begin
      live_count <= (live_up & {17{n_live_increment}})
                  | (live_down & {17{n_live_decrement && !n_live_increment}})
                  | (live_count & {17{!n_live_increment && !n_live_decrement}});
      live_at_limit <= (live_plus_at_limit && n_live_increment)
                    || (live_minus_at_limit && n_live_decrement && !n_live_increment)
                    || (live_same_at_limit && !n_live_increment && !n_live_decrement);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) live_entries_gray <= '0;
    else live_entries_gray <= live_count ^ (live_count >> 1);
  end

  // ---------------------------------------------------------------------------
  // pipeline advance
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s_map <= '0;
      s_key <= '0;
      s_read <= '0;
      s_select <= '0;
      s_match <= '0;
      s_decide <= '0;
      s_write <= '0;
      write_forward <= '0;
      behind1 <= '0;
      behind2 <= '0;
      w_mark_valid <= 1'b0;
      w_mark_insert <= 1'b0;
      w_verdict_valid <= 1'b0;
      w_sdram_valid <= 1'b0;
      w_log_valid <= 1'b0;
      w_host_done <= 1'b0;
      w_stat_valid <= 1'b0;
      w_pend_release <= 1'b0;
      w_pend_keep <= 1'b0;
      w_restart <= 1'b0;
    end else begin
      s_map <= arb_op;
      s_key <= s_map;
      s_read <= s_key;
      s_select <= s_read;
      s_select.tenant <= read_tenant;
      s_match <= s_select;
      s_decide <= s_match;
      s_write <= s_decide;
      write_forward <= n_forward;
      behind1 <= write_forward;
      behind2 <= behind1;
      w_mark_valid <= n_mark_valid;
      w_mark_insert <= n_mark_insert;
      w_verdict_valid <= n_verdict_valid;
      w_sdram_valid <= n_sdram_valid;
      w_log_valid <= n_log_valid;
      w_host_done <= n_host_done;
      w_stat_valid <= n_stat_valid;
      w_pend_release <= n_pend_release;
      w_pend_keep <= n_pend_keep;
      w_restart <= n_restart;
    end
  end

  // A second copy of the write fields, without reset so that synthesis keeps it apart, drives
  // the memories. They are spread over the die and would otherwise pull the forwarding
  // registers of the DECIDE loop away from it. The reset sweep covers the copy after reset.
  always_ff @(posedge clk) memory_write <= n_forward;

  always_ff @(posedge clk) begin
    w_mark_slot <= n_mark_slot;
    w_verdict <= n_verdict;
    w_sdram <= n_sdram;
    w_sdram_insert_slot <= n_sdram_insert_slot;
    w_log <= n_log;
    w_host_found <= n_host_found;
    w_stat_kind <= n_stat_kind;
    w_stat_tenant <= n_stat_tenant;
    w_pend_mask <= n_pend_mask;
    w_pend_slot <= n_pend_slot;
    w_pend_bucket <= d_bucket;
    w_pend_verdict_sent <= n_pend_verdict_sent;
    w_scan_stay <= n_scan_stay;
    w_scan_ways_read <= n_scan_ways_read;
    w_probe_tenant <= n_probe_tenant;
    w_probe_live <= n_probe_live;
  end

  // ---------------------------------------------------------------------------
  // WRITE: outputs
  assign verdict_valid = w_verdict_valid;
  assign verdict = w_verdict;
  assign sdram_request_valid = w_sdram_valid;
  // the decision only selects at the port, so the data registers load without waiting for it
  always_comb begin
    sdram_request = w_sdram;
    if (w_sdram.write) sdram_request.slot = w_sdram_insert_slot;
    else sdram_request.data = '0;
  end
  assign log_valid = w_log_valid;
  assign log_record = w_log;
  assign restart_push = w_restart;
  assign restart_entry = s_write.pend;

  // pending table updates
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pend_busy <= '0;
      pend_verdict_sent <= '0;
      pend_stale <= '0;
      for (int p = 0; p < 32; p++) begin
        pend_kind[p] <= PEND_LOOKUP;
        pend_mask[p] <= '0;
        pend_slot[p] <= '0;
        pend_bucket[p][0] <= '0;
        pend_bucket[p][1] <= '0;
        pend_tenant[p] <= '0;
      end
    end else begin
      // an insert or a free marks every read of its slot stale
      for (int p = 0; p < 32; p++) begin
        if (w_mark_valid && pend_slot[p] == w_mark_slot) pend_stale[p] <= 1'b1;
        if (w_mark_insert && pend_bucket[p][w_mark_slot.half] == w_mark_slot.bucket)
          pend_mask[p][{w_mark_slot.half, w_mark_slot.way}] <= 1'b0;
      end

      if (s_write.valid && s_write.pend_valid) begin
        if (w_pend_release) pend_busy[s_write.pend] <= 1'b0;
        if (w_pend_verdict_sent) pend_verdict_sent[s_write.pend] <= 1'b1;
        if (w_pend_keep) begin
          pend_slot[s_write.pend] <= w_pend_slot;
          pend_mask[s_write.pend] <= w_pend_mask;
          pend_stale[s_write.pend] <= 1'b0;
          pend_bucket[s_write.pend] <= w_pend_bucket;
          pend_tenant[s_write.pend] <= s_write.tenant;
        end
      end

      if (arb_allocate) begin
        pend_busy[pend_free_index] <= 1'b1;
        pend_kind[pend_free_index] <= arb_allocate_kind;
        pend_verdict_sent[pend_free_index] <= 1'b0;
        pend_stale[pend_free_index] <= 1'b0;
        pend_tenant[pend_free_index] <= host_key.tenant;
      end
    end
  end

  // only descriptors and host deletes store a key, so the store skips the issue mux
  descriptor_t stored_desc;
  always_comb begin
    stored_desc = desc_head;
    if (host_valid && !host_busy && host_request.opcode == HOST_DELETE) begin
      stored_desc = '0;
      stored_desc.tuple = host_key.tuple;
    end
  end

  always_ff @(posedge clk) begin
    if (arb_allocate) pend_desc[pend_free_index] <= stored_desc;
  end

  // ---------------------------------------------------------------------------
  // host side effects at WRITE
  logic host_op_at_write;
  logic scan_walk_restarts;
  logic [3:0] seed_word;
  assign host_op_at_write = s_write.valid && s_write.kind == OP_HOST;
  assign seed_word = s_write.host.args[3:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      untracked_policy <= 1'b1;
      global_limit <= 17'd32768;
      scan_gap <= 13'd1024;
      age_divider <= 24'h3C0C06;
      connection_seed <= '0;
      tenant_map_seed <= '0;
      source_seed <= '0;
      source_seed_changed <= 1'b0;
      flush_pending <= 1'b0;
      flush_tenant <= '0;
    end else begin
      source_seed_changed <= 1'b0;
      if (host_op_at_write && s_write.host.opcode == HOST_SEED_WRITE) begin
        if (seed_word < 4'd5) connection_seed[32*seed_word +: 32] <= s_write.host.args[63:32];
        else if (seed_word < 4'd7) tenant_map_seed[32*(int'(seed_word) - 5) +: 32] <= s_write.host.args[63:32];
        else if (seed_word < 4'd13) begin
          source_seed[32*(int'(seed_word) - 7) +: 32] <= s_write.host.args[63:32];
          source_seed_changed <= 1'b1;
        end
      end
      if (host_op_at_write && s_write.host.opcode == HOST_GLOBAL_WRITE) begin
        case (s_write.host.args[15:0])
          16'h0004: untracked_policy <= s_write.host.args[32];
          16'h0005: global_limit <= s_write.host.args[48:32];
          16'h0007: scan_gap <= s_write.host.args[44:32];
          16'h0008: age_divider <= s_write.host.args[55:32];
          default: ;
        endcase
      end
      if (host_op_at_write && s_write.host.opcode == HOST_FLUSH) begin
        flush_pending <= 1'b1;
        flush_tenant <= s_write.host.args[9:0];
      end
      if (scan_walk_restarts) flush_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // scanner walk
  logic scan_at_write;
  assign scan_at_write = s_write.valid && s_write.kind == OP_SCAN;
  assign scan_walk_restarts = scan_at_write && s_write.walk == WALK_TENANTS && s_write.index[9:0] == 10'd1023;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_walk <= WALK_BUCKETS;
      scan_index <= '0;
      scan_ways_read <= '0;
      probe_state <= 2'd0;
      probe_tenant <= '0;
      probe_live <= 1'b0;
      probe_disturbed <= 1'b0;
      probe_freeing <= 1'b0;
      flush_mode <= 1'b0;
      for (int s = 0; s < 3; s++) walk_count[s] <= '0;
    end else begin
      if (take_scan && scan_probe) begin
        probe_state <= 2'd1;
        probe_disturbed <= 1'b0;
        probe_freeing <= 1'b0;
      end else if (take_scan) probe_state <= 2'd0;
      else if (probe_state == 2'd2 && (probe_live ? probe_freeing : probe_disturbed)) probe_state <= 2'd0;
      if (s_read.valid && s_read.after_probe && read_set[scan_index[13]] == scan_index[12:3]) begin
        if (s_read.kind == OP_LOOKUP || s_read.kind == OP_SECOND) probe_disturbed <= 1'b1;
        if (s_read.kind == OP_SECOND || s_read.kind == OP_COMMIT) probe_freeing <= 1'b1;
      end
      if (s_write.valid && s_write.kind == OP_PROBE) begin
        probe_state <= 2'd2;
        probe_tenant <= w_probe_tenant;
        probe_live <= w_probe_live;
      end
      if (scan_at_write) begin
        if (s_write.walk == WALK_BUCKETS && w_scan_stay) begin
          scan_ways_read <= w_scan_ways_read;
        end else begin
          scan_ways_read <= '0;
          scan_index <= scan_index + 1'b1;
          case (s_write.walk)
            WALK_BUCKETS: if (s_write.index[12:0] == 13'h1FFF) begin
              scan_walk <= WALK_SOURCES;
              scan_index <= '0;
              flush_mode <= 1'b0;
            end
            WALK_SOURCES: if (s_write.index == 14'h3FFF) begin
              scan_walk <= WALK_TENANTS;
              scan_index <= '0;
            end
            default: if (scan_walk_restarts) begin
              scan_walk <= WALK_BUCKETS;
              scan_index <= '0;
              flush_mode <= flush_pending;
              for (int s = 0; s < 3; s++)
                walk_count[s] <= walk_count[s] >= age_divider[8*s +: 8] - 8'd1 ? 8'd0 : walk_count[s] + 8'd1;
            end
          endcase
        end
      end
    end
  end

  logic [31:0] flush_reads;
  always_comb begin
    for (int p = 0; p < 32; p++) flush_reads[p] = pend_busy[p] && pend_kind[p] == PEND_FLUSH;
  end
  always_ff @(posedge clk or posedge rst) begin
    if (rst) flush_running <= 1'b0;
    else flush_running <= flush_pending || flush_mode || |flush_reads;
  end

  // ---------------------------------------------------------------------------
  // statistics: read-modify-write behind WRITE, ordered with the snapshots
  typedef struct packed {
    logic [47:0] expired;
    logic [47:0] denied;
    logic [47:0] admitted;
  } counters_t;

  counters_t   stats_read, stats_raw;
  logic        st1_valid, st2_valid;
  logic [1:0]  st1_kind, st2_kind;
  logic [9:0]  st1_tenant, st2_tenant;
  logic        st3_write, st4_write, st5_write;
  logic [9:0]  st3_tenant, st4_tenant, st5_tenant;
  counters_t   st3_counters, st4_counters, st5_counters;
  counters_t   st2_counters, st2_updated;
  logic        snapshot_valid;
  counters_t   snapshot_counters;

  // read at WRITE, register the block RAM word, add, write two cycles later
  core_ram #(.WIDTH($bits(counters_t)), .DEPTH(1024)) stats_ram (
    .clk,
    .write_en(sweep_active || st3_write),
    .write_address(sweep_active ? sweep_index[9:0] : st3_tenant),
    .write_data(sweep_active ? '0 : st3_counters),
    .read_address(w_stat_tenant),
    .read_data(stats_read)
  );

  always_comb begin
    st2_counters = stats_raw;
    if (st5_write && st5_tenant == st2_tenant) st2_counters = st5_counters;
    if (st4_write && st4_tenant == st2_tenant) st2_counters = st4_counters;
    if (st3_write && st3_tenant == st2_tenant) st2_counters = st3_counters;
    st2_updated = st2_counters;
    case (st2_kind)
      STAT_ADMITTED: st2_updated.admitted = st2_counters.admitted + 48'd1;
      STAT_DENIED:   st2_updated.denied = st2_counters.denied + 48'd1;
      STAT_EXPIRED:  st2_updated.expired = st2_counters.expired + 48'd1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
      st3_write <= 1'b0;
      st4_write <= 1'b0;
      st5_write <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      st1_valid <= w_stat_valid;
      st2_valid <= st1_valid;
      st3_write <= st2_valid && st2_kind != STAT_SNAPSHOT;
      st4_write <= st3_write;
      st5_write <= st4_write;
      snapshot_valid <= st2_valid && st2_kind == STAT_SNAPSHOT;
    end
  end

  always_ff @(posedge clk) begin
    st1_kind <= w_stat_kind;
    st1_tenant <= w_stat_tenant;
    stats_raw <= stats_read;
    st2_kind <= st1_kind;
    st2_tenant <= st1_tenant;
    st3_tenant <= st2_tenant;
    st3_counters <= st2_updated;
    st4_tenant <= st3_tenant;
    st4_counters <= st3_counters;
    st5_tenant <= st4_tenant;
    st5_counters <= st4_counters;
    snapshot_counters <= st2_counters;
  end

  // host results
  assign host_result_valid = w_host_done || snapshot_valid;
  always_comb begin
    host_result = '0;
    host_result.done = host_result_valid;
    host_result.found = w_host_done && w_host_found;
    if (snapshot_valid) host_result.data = snapshot_counters;
  end

endmodule
