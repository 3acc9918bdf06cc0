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
    logic [11:0]            service;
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
    DENY_SOURCE_RATE     = 4'd8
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
    HOST_GLOBAL_WRITE = 4'd8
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

endpackage
