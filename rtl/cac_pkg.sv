// Shared formats of the admission engine: descriptors, verdicts, table entries, records
package cac_pkg;

  // ports and directions
  localparam int PORTS = 4;
  localparam int SEQ_BITS = 7;
  localparam int VERDICT_STORE_DEPTH = 1 << SEQ_BITS;

  // port statistics: event counts that cross to the host, and the most events of one
  // counter between two services of the host's counter bank (data path chapter)
  localparam int EVENT_BITS = 5;
  localparam int EVENT_SPACING = 2;
  localparam int EVENTS_PER_SERVICE = 17;

  // table geometry
  localparam int TENANT_BITS = 10;
  localparam int BUCKET_BITS = 12;
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int SIG_BITS = 12;
  localparam int SLOT_BITS = 1 + BUCKET_BITS + WAY_BITS;
  localparam int SOURCE_SET_BITS = 10;
  localparam int SOURCE_QUOTIENT_BITS = 32;
  localparam int MAP_SET_BITS = 9;
  localparam int PENDING_ENTRIES = 32;
  localparam int PENDING_BITS = 5;

  // service quota: pair key, service map, sessions and quota classes
  localparam int PAIRS = 2048;
  localparam int PAIR_BITS = 11;
  localparam int PAIR_KEY_BITS = 28;
  localparam int SERVICE_TABLES = 5;
  localparam int SERVICE_SET_BITS = 9;
  localparam int SERVICE_QUOTIENT_BITS = 19;
  localparam int QUOTA_CLASSES = 32;
  localparam int QUOTA_CLASS_BITS = 5;
  localparam int SERVICE_COUNT_BITS = 16;

  // FEATURES register; release 1.0 reads zero at its address
  localparam logic [31:0] FEATURES_VALUE = 32'h0000_0001;

  // VERSION register, the release as major [15:8] and minor [7:0]; releases 1.0 and 1.1 read
  // zero at its address
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0103;

  // side is 1 for an opener from a host-side port; port is the destination port on that side
  typedef struct packed {
    logic [TENANT_BITS-1:0] tenant;
    logic                   side;
    logic                   tcp;
    logic [15:0]            port;
  } pair_key_t;

  typedef struct packed {
    logic                             valid;
    logic [SERVICE_QUOTIENT_BITS-1:0] quotient;
    logic [PAIR_BITS-1:0]             pair;
    logic [QUOTA_CLASS_BITS-1:0]      quota_class;
  } service_entry_t;

  // the key record's service field, written by the insert and read by every decrement
  typedef struct packed {
    logic                 counted;
    logic [PAIR_BITS-1:0] pair;
  } service_field_t;

  // Set bit j of table k is the parity of the pair key under mask [k][j]. Table 0 takes key
  // bit j itself from the low nine bits, so its set and the quotient give back the key.
  // Mask [k][j] is at row 9k + j, so the rows run from table 4, set bit 8 down to table 0,
  // set bit 0.
  localparam logic [SERVICE_TABLES*SERVICE_SET_BITS*PAIR_KEY_BITS-1:0] PAIR_SET_MASK = {
    {28'h0040542, 28'hC0C0291, 28'h0182043, 28'hC290034, 28'h4460019, 28'h090800B, 28'h9400807, 28'h2804003, 28'h6001001},
    {28'h4048181, 28'h00C2091, 28'h8141043, 28'h826002C, 28'h048081A, 28'h484020E, 28'h1040407, 28'hF004003, 28'h6010001},
    {28'hC0501C0, 28'h40C0483, 28'h0140861, 28'h8282025, 28'h4488013, 28'h890020D, 28'h1104007, 28'h2220003, 28'h4201001},
    {28'h4044144, 28'h40D0092, 28'h0142045, 28'h8300226, 28'h8600815, 28'h0A0100D, 28'h1400407, 28'hB020003, 28'h2008001},
    {28'h8048100, 28'h40E0080, 28'h8140240, 28'h0280820, 28'h4482010, 28'h0881008, 28'h5400404, 28'hA104002, 28'h6010001}
  };

  function automatic logic [SERVICE_QUOTIENT_BITS-1:0] pair_quotient(pair_key_t key);
    return {key.tenant, key.side, key.tcp, key.port[15:SERVICE_SET_BITS]};
  endfunction

  function automatic logic [SERVICE_SET_BITS-1:0] pair_set(pair_key_t key, int table_index);
    logic [SERVICE_SET_BITS-1:0] result;
    logic [SERVICE_TABLES*SERVICE_SET_BITS*PAIR_KEY_BITS-1:0] masks;
    masks = PAIR_SET_MASK >> (table_index * SERVICE_SET_BITS * PAIR_KEY_BITS);
    for (int j = 0; j < SERVICE_SET_BITS; j++) begin
      result[j] = ^(key & masks[PAIR_KEY_BITS-1:0]);
      masks = masks >> PAIR_KEY_BITS;
    end
    return result;
  endfunction

  // time base: one tick is 2**14 core cycles
  localparam int TICK_SHIFT = 14;
  localparam int STAMP_BITS = 14;

  // token fields, in 1/16 token
  localparam int TENANT_TOKEN_BITS = 20;
  localparam int SOURCE_TOKEN_BITS = 12;
  localparam int RATE_BITS = 18;
  localparam int TENANT_SESSION_BITS = 16;
  localparam int SOURCE_SESSION_BITS = 13;
  localparam int ONE_TOKEN = 16;

  localparam int CONN_KEY_BITS = 107;
  localparam int CONN_SEED_BITS = CONN_KEY_BITS + 36 - 1;
  localparam int MAP_KEY_BITS = 25;
  localparam int MAP_SEED_BITS = MAP_KEY_BITS + 2 * MAP_SET_BITS - 1;
  localparam int SOURCE_ROUND_SEED_BITS = 41;

  typedef enum logic [1:0] {
    CLASS_UNTRACKED = 2'd0,
    CLASS_TCP       = 2'd1,
    CLASS_UDP       = 2'd2
  } frame_class_t;

  // why a frame is untracked; the first three follow the untracked policy, the rest always drop
  typedef enum logic [2:0] {
    CAUSE_NONE          = 3'd0,
    CAUSE_NOT_TRACKABLE = 3'd1,
    CAUSE_LATER_FRAGMENT = 3'd2,
    CAUSE_UNMAPPED      = 3'd3,
    CAUSE_BAD_FRAME     = 3'd4,
    CAUSE_RUNT          = 3'd5,
    CAUSE_ABORTED       = 3'd6,
    CAUSE_TINY_FRAGMENT = 3'd7
  } untracked_cause_t;

  // network-side view: peer is the network-side end, local the host-side end
  typedef struct packed {
    logic        tcp;
    logic [31:0] peer_addr;
    logic [31:0] local_addr;
    logic [15:0] peer_port;
    logic [15:0] local_port;
  } five_tuple_t;

  typedef struct packed {
    logic             close;
    logic [1:0]       port;
    logic [SEQ_BITS-1:0] seq;
    frame_class_t     cls;
    untracked_cause_t cause;
    logic             final_fcs;
    logic             sel_vni;
    logic [23:0]      sel_id;
    five_tuple_t      tuple;
    logic             syn;
    logic             ack;
    logic             fin;
    logic             rst;
    logic             no_flags;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  typedef struct packed {
    logic [1:0]          port;
    logic [SEQ_BITS-1:0] seq;
    logic                forward;
  } verdict_t;

  localparam int VERDICT_BITS = $bits(verdict_t);

  typedef enum logic [1:0] {
    ENTRY_FREE        = 2'd0,
    ENTRY_UDP         = 2'd1,
    ENTRY_TCP_OPENING = 2'd2,
    ENTRY_TCP_OPEN    = 2'd3
  } entry_state_t;

  typedef struct packed {
    entry_state_t        state;
    logic [3:0]          age;
    logic [SIG_BITS-1:0] signature;
  } sig_entry_t;

  typedef struct packed {
    logic                   half;
    logic [BUCKET_BITS-1:0] bucket;
    logic [WAY_BITS-1:0]    way;
  } slot_t;

  // connection key as hashed: tenant, protocol, tuple
  typedef struct packed {
    logic [TENANT_BITS-1:0] tenant;
    five_tuple_t            tuple;
  } conn_key_t;

  // 16-byte record at the slot's SDRAM address; spare bits read back as written
  typedef struct packed {
    logic [7:0]             reserved;
    service_field_t         service;
    logic                   valid;
    logic                   tcp;
    logic [TENANT_BITS-1:0] tenant;
    logic [15:0]            local_port;
    logic [15:0]            peer_port;
    logic [31:0]            local_addr;
    logic [31:0]            peer_addr;
  } key_record_t;

  typedef struct packed {
    logic                            valid;
    logic [SOURCE_QUOTIENT_BITS-1:0] quotient;
    logic [SOURCE_SESSION_BITS-1:0]  sessions;
    logic [SOURCE_TOKEN_BITS-1:0]    tokens;
    logic [STAMP_BITS-1:0]           stamp;
  } source_entry_t;

  typedef struct packed {
    logic                   valid;
    logic                   vni;
    logic [23:0]            id;
    logic [TENANT_BITS-1:0] tenant;
  } map_entry_t;

  typedef struct packed {
    logic                           enabled;
    logic                           host_exempt;
    logic [RATE_BITS-1:0]           rate;
    logic [TENANT_TOKEN_BITS-1:0]   burst;
    logic [TENANT_SESSION_BITS-1:0] session_limit;
    logic [RATE_BITS-1:0]           source_rate;
    logic [SOURCE_TOKEN_BITS-1:0]   source_burst;
    logic [SOURCE_SESSION_BITS-1:0] source_session_limit;
  } tenant_config_t;

  typedef struct packed {
    logic [TENANT_TOKEN_BITS-1:0]   tokens;
    logic [STAMP_BITS-1:0]          stamp;
    logic [TENANT_SESSION_BITS-1:0] sessions;
  } tenant_state_t;

  typedef enum logic [3:0] {
    DENY_NONE            = 4'd0,
    DENY_TENANT_DISABLED = 4'd1,
    DENY_GLOBAL_LIMIT    = 4'd2,
    DENY_TABLE_FULL      = 4'd3,
    DENY_TENANT_SESSIONS = 4'd4,
    DENY_TENANT_RATE     = 4'd5,
    DENY_SOURCE_FULL     = 4'd6,
    DENY_SOURCE_SESSIONS = 4'd7,
    DENY_SOURCE_RATE     = 4'd8,
    DENY_SERVICE_QUOTA   = 4'd9
  } deny_reason_t;

  typedef struct packed {
    logic [14:0]            time_ticks;
    logic [1:0]             port;
    deny_reason_t           reason;
    logic [TENANT_BITS-1:0] tenant;
    five_tuple_t            tuple;
  } denial_record_t;

  // core to SDRAM controller; reads answer with their tag
  typedef struct packed {
    logic                   write;
    logic [SLOT_BITS-1:0]   slot;
    logic [PENDING_BITS-1:0] tag;
    key_record_t            data;
  } sdram_request_t;

  typedef struct packed {
    logic [PENDING_BITS-1:0] tag;
    key_record_t             data;
  } sdram_response_t;

  // host operations carried from the control domain into the core
  typedef enum logic [3:0] {
    HOST_NOP          = 4'd0,
    HOST_MAP_WRITE    = 4'd1,
    HOST_CONFIG_WRITE = 4'd2,
    HOST_STATE_WRITE  = 4'd3,
    HOST_SNAPSHOT     = 4'd4,
    HOST_DELETE       = 4'd5,
    HOST_FLUSH        = 4'd6,
    HOST_SEED_WRITE   = 4'd7,
    HOST_GLOBAL_WRITE = 4'd8,
    HOST_SERVICE_WRITE = 4'd9,
    HOST_QUOTA_WRITE  = 4'd10,
    HOST_SERVICE_READ = 4'd11
  } host_opcode_t;

  localparam int HOST_ARG_WORDS = 5;

  typedef struct packed {
    host_opcode_t                  opcode;
    logic [HOST_ARG_WORDS*32-1:0]  args;
  } host_request_t;

  typedef struct packed {
    logic         done;
    logic         found;
    logic [143:0] data;
  } host_result_t;

  // flat slot number, also the key record address
  function automatic logic [SLOT_BITS-1:0] slot_index(slot_t slot);
    return {slot.half, slot.bucket, slot.way};
  endfunction

  // ---------------------------------------------------------------------------
  // core pipeline: operations, what they write, counters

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

  // scanner schedule: a step due this many slots goes ahead of returned reads, and the lag
  // behind the schedule saturates here
  localparam int SCAN_OVERDUE_SLOTS = 64;
  localparam int SCAN_LAG_MAX = 65535;

  // statistics counters
  localparam logic [1:0] STAT_ADMITTED = 2'd0;
  localparam logic [1:0] STAT_DENIED   = 2'd1;
  localparam logic [1:0] STAT_EXPIRED  = 2'd2;
  localparam logic [1:0] STAT_SNAPSHOT = 2'd3;

  typedef struct packed {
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
    logic [13:0]      now;
    logic             bucket_write;
    logic             bucket_half;
    logic [11:0]      bucket_index;
    sig_entry_t [7:0] bucket_data;
    logic [7:0]       bucket_change;
    logic             bucket_insert;
    logic [2:0]       bucket_way;
    logic             way_freed;
    logic             way_taken;
    logic             way_released;
    logic             source_write;
    logic             source_half;
    logic [9:0]       source_set;
    logic [2:0]       source_way;
    source_entry_t    source_entry;
    logic             source_taken;
    logic             source_released;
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

  typedef struct packed {
    logic [47:0] expired;
    logic [47:0] denied;
    logic [47:0] admitted;
  } counters_t;

  // small functions, written for shallow logic: a 4-bit count is one LUT per bit, and the
  // lowest set bit of a byte is two levels
  function automatic logic [2:0] count4(input logic [3:0] value);
    case (value)
      4'b0000: return 3'd0;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: return 3'd1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: return 3'd3;
      4'b1111: return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] value);
    return {1'b0, count4(value[3:0])} + {1'b0, count4(value[7:4])};
  endfunction

  // lowest set bit of four, from the low three: all three clear means bit 3
  function automatic logic [1:0] lowest4(input logic [2:0] value);
    return {!(value[0] || value[1]), !value[0] && (value[1] || !value[2])};
  endfunction

  // bit 7 is implied when the others are clear
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] lowest8(input logic [7:0] value);
    logic low_empty;
    low_empty = !(|value[3:0]);
    return {low_empty, low_empty ? lowest4(value[6:4]) : lowest4(value[2:0])};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the byte without its lowest set bit
  function automatic logic [7:0] rest8(input logic [7:0] value);
    return value & (value - 8'd1);
  endfunction

  function automatic logic more_than_one8(input logic [7:0] value);
    return |rest8(value);
  endfunction

endpackage
