// Connection admission core: one in-order pipeline that owns every table.
// Cycles pair up into two-cycle issue slots (A, then B). ARB issues at most one operation a
// slot, and each stage takes one slot, with its head register loaded at the end of B and, where
// the logic needs both cycles, a mid-stage register loaded at the end of A. Tables are read at
// the end of A in READ and written at the end of A in WRITE four slots later, and forwarding
// from WRITE and two write-behind registers gives exactly the result of running the operations
// one at a time in issue order, so a check, its increment and its insert are one step. The
// admission, scanner and statistics units have their own modules, and this one keeps ARB, the
// pending table, the tenant map, the signature table and the decision.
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

  // slots without an issue after a host write
  localparam int HOST_HOLD = 7;

  function automatic logic [4:0] lowest32(input logic [31:0] value);
    logic [2:0] empty;
    logic [1:0] group;
    for (int g = 0; g < 3; g++) empty[g] = !(|value[8*g +: 8]);
    group = {empty[0] && empty[1], empty[0] && (!empty[1] || empty[2])};
    return {group, lowest8(value[8*group +: 8])};
  endfunction

  // at least two bits set, as an OR tree of the halves
  function automatic logic two_set32(input logic [31:0] value);
    logic [15:0] any2, two2;
    logic [7:0]  any4, two4;
    logic [3:0]  any8, two8;
    logic [1:0]  any16, two16;
    for (int i = 0; i < 16; i++) begin
      any2[i] = value[2*i] || value[2*i+1];
      two2[i] = value[2*i] && value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      any4[i] = any2[2*i] || any2[2*i+1];
      two4[i] = two2[2*i] || two2[2*i+1] || (any2[2*i] && any2[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      any8[i] = any4[2*i] || any4[2*i+1];
      two8[i] = two4[2*i] || two4[2*i+1] || (any4[2*i] && any4[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      any16[i] = any8[2*i] || any8[2*i+1];
      two16[i] = two8[2*i] || two8[2*i+1] || (any8[2*i] && any8[2*i+1]);
    end
    return two16[0] || two16[1] || (any16[0] && any16[1]);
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

  function automatic logic [17:0] map_hash(input logic [24:0] key, input logic [63:0] seed);
    logic [17:0] result;
    for (int j = 0; j < 18; j++) result[j] = ^(key & seed[j +: 25]);
    return result;
  endfunction

  // connection hash, split as the key arrives: the tuple part over a seed window, 18 bits a
  // cycle, and the tenant part once the map lookup has given the tenant
  function automatic logic [17:0] tuple_hash(input logic [96:0] tuple, input logic [113:0] window);
    logic [17:0] result;
    for (int j = 0; j < 18; j++) result[j] = ^(tuple & window[j +: 97]);
    return result;
  endfunction

  function automatic logic [35:0] tenant_hash(input logic [9:0] tenant, input logic [159:0] seed);
    logic [35:0] result;
    for (int j = 0; j < 36; j++) result[j] = ^(tenant & seed[j + 97 +: 10]);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // reset tree: a registered root and one branch per stage group
  localparam int BRANCHES = 8;

  logic                          reset_root;
  (* keep *) logic [BRANCHES-1:0] reset_branch;
  logic reset_arb, reset_front, reset_tables, reset_match, reset_decide, reset_write, reset_stats;
  logic reset_control;

  // each branch keeps its own feedback, so synthesis cannot merge the branches into one flop
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_root <= 1'b1;
      reset_branch <= '1;
    end else begin
      reset_root <= 1'b0;
      reset_branch <= reset_branch & {BRANCHES{reset_root}};
    end
  end

  assign reset_arb     = reset_branch[0];
  assign reset_front   = reset_branch[1];
  assign reset_tables  = reset_branch[2];
  assign reset_match   = reset_branch[3];
  assign reset_decide  = reset_branch[4];
  assign reset_write   = reset_branch[5];
  assign reset_stats   = reset_branch[6];
  assign reset_control = reset_branch[7];

  // slot phase, 0 in cycle A and 1 in cycle B, one copy per stage group
  (* keep *) logic phase_arb, phase_map, phase_key, phase_read, phase_select, phase_match;
  (* keep *) logic phase_decide, phase_write;
  // read clock enables of the block RAMs, 1 in cycle A
  (* keep *) logic       read_cycle_map, read_cycle_tenant, read_cycle_service, read_cycle_session;
  (* keep *) logic [1:0] read_cycle_signature, read_cycle_source;

  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) phase_arb <= 1'b0;
    else phase_arb <= !phase_arb;
  end

  always_ff @(posedge clk or posedge reset_front) begin
    if (reset_front) begin
      phase_map <= 1'b0;
      phase_key <= 1'b0;
      phase_read <= 1'b0;
      read_cycle_map <= 1'b1;
    end else begin
      phase_map <= !phase_map;
      phase_key <= !phase_key;
      phase_read <= !phase_read;
      read_cycle_map <= !read_cycle_map;
    end
  end

  always_ff @(posedge clk or posedge reset_tables) begin
    if (reset_tables) begin
      phase_select <= 1'b0;
      read_cycle_tenant <= 1'b1;
      read_cycle_service <= 1'b1;
      read_cycle_signature <= '1;
      read_cycle_source <= '1;
    end else begin
      phase_select <= !phase_select;
      read_cycle_tenant <= !read_cycle_tenant;
      read_cycle_service <= !read_cycle_service;
      for (int h = 0; h < 2; h++) begin
        read_cycle_signature[h] <= !read_cycle_signature[h];
        read_cycle_source[h] <= !read_cycle_source[h];
      end
    end
  end

  always_ff @(posedge clk or posedge reset_match) begin
    if (reset_match) begin
      phase_match <= 1'b0;
      read_cycle_session <= 1'b1;
    end else begin
      phase_match <= !phase_match;
      read_cycle_session <= !read_cycle_session;
    end
  end

  always_ff @(posedge clk or posedge reset_decide) begin
    if (reset_decide) phase_decide <= 1'b0;
    else phase_decide <= !phase_decide;
  end

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) phase_write <= 1'b0;
    else phase_write <= !phase_write;
  end

  // ---------------------------------------------------------------------------
  // time base, in cycles: a tick stays 2^14 cycles
  logic [13:0] cycle_count;
  logic [14:0] tick;

  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) begin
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
  logic [159:0] connection_seed;
  logic [63:0]  tenant_map_seed;
  logic         source_seed_write;

  logic              hash_busy, hash_engine_busy;
  logic [31:0][9:0]  inverse_a, inverse_b;
  logic [9:0][9:0]   inverse_set;

  // pipeline registers, stage heads; the valid bits are kept apart and take the reset
  op_t  s_map, s_key, s_read, s_select, s_match, s_decide;
  // WRITE needs only the kind, pending entry, tenant, walk and host fields of the operation
  /* verilator lint_off UNUSEDSIGNAL */
  op_t  s_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic map_valid, key_valid, read_valid, select_valid, match_valid, decide_valid, write_valid;

  // what the operations ahead wrote: WRITE and the two write-behind registers
  forward_t write_forward, behind1, behind2;

  // half and way of the slot that the operation in WRITE inserted or freed; its bucket is
  // compared a slot early
  logic       w_mark_valid, w_mark_insert;
  logic [3:0] w_mark_way;

  // ---------------------------------------------------------------------------
  // reset sweep: every table memory gets zeros, one address a cycle, through the write
  // registers of the WRITE stage
  logic       sweep_active;
  logic [9:0] sweep_index;

  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) begin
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
  // verify-pending table: flops for what every entry is compared on, and distributed RAM,
  // each with one writer, for the fields that a returned read or a restart looks up by entry
  logic [31:0] pend_busy;
  logic [31:0] pend_flush;
  logic [31:0] pend_stale;
  logic [15:0] pend_mask [32];
  slot_t       pend_slot [32];
  logic [1:0][11:0] pend_bucket [32];
  logic [1:0]  pend_kind [32];
  logic        pend_verdict_sent [32];
  slot_t       pend_read_slot [32];
  logic [9:0]  pend_tenant [32];
  descriptor_t pend_desc [32];

  // ---------------------------------------------------------------------------
  // returned reads and restarts
  // Each queue has a registered head that is loaded together with its pending entry's
  // fields, so ARB issues a second pass, commit or restart from flops. Pops happen at the slot
  // edge. A response can arrive in any cycle and goes straight to an empty head. A restart is
  // pushed at the end of cycle A and reaches the head at the slot edge, which is still before
  // ARB next chooses, so it takes no bypass.
  op_t             response_op, response_fields;
  logic            response_loaded, response_load;
  sdram_response_t response_queued, response_next;
  logic            response_queue_empty, response_queue_push, response_queue_pop;
  logic            response_pop;
  op_t             restart_op, restart_fields;
  logic            restart_loaded, restart_load;
  logic [4:0]      restart_next;
  logic [1:0]      restart_kind;
  logic            restart_queue_empty, restart_queue_pop;
  logic            restart_pop;
  logic            restart_push;
  logic [4:0]      restart_entry;
  logic [1:0]      restart_entry_kind;

  assign response_load = !response_loaded || response_pop;
  assign response_queue_pop = response_load && !response_queue_empty;
  assign response_queue_push = sdram_response_valid && !(response_load && response_queue_empty);
  assign response_next = response_queue_empty ? sdram_response : response_queued;

  core_fifo #(.WIDTH($bits(sdram_response_t)), .DEPTH_BITS(5)) response_queue (
    .clk, .rst(reset_arb),
    .push(response_queue_push), .push_data(sdram_response),
    .pop(response_queue_pop), .head(response_queued), .empty(response_queue_empty)
  );

  assign restart_load = !restart_loaded || restart_pop;
  assign restart_queue_pop = restart_load && !restart_queue_empty;

  // A restart carries its entry's kind, so the head's kind is not a second table read behind
  // the queue's own.
  core_fifo #(.WIDTH(7), .DEPTH_BITS(5)) restart_queue (
    .clk, .rst(reset_arb),
    .push(restart_push), .push_data({restart_entry_kind, restart_entry}),
    .pop(restart_queue_pop), .head({restart_kind, restart_next}), .empty(restart_queue_empty)
  );

  // the pending entry's fields do not change while its read or restart waits
  always_comb begin
    logic [4:0] entry;
    entry = response_next.tag;
    response_fields = '0;
    response_fields.pend_valid = 1'b1;
    response_fields.pend = entry;
    response_fields.pend_kind = pend_kind[entry];
    response_fields.verdict_sent = pend_verdict_sent[entry];
    response_fields.slot = pend_read_slot[entry];
    response_fields.record = response_next.data;
    response_fields.kind = pend_kind[entry] == PEND_LOOKUP || pend_kind[entry] == PEND_DELETE ? OP_SECOND : OP_COMMIT;
    // a commit takes its tuple and tenant from the record instead, which ARB selects
    response_fields.desc = pend_desc[entry];
    response_fields.tenant = pend_tenant[entry];

    entry = restart_next;
    restart_fields = '0;
    restart_fields.pend_valid = 1'b1;
    restart_fields.pend = entry;
    restart_fields.pend_kind = restart_kind;
    restart_fields.verdict_sent = pend_verdict_sent[entry];
    restart_fields.kind = restart_kind == PEND_DELETE ? OP_DELETE : OP_LOOKUP;
    restart_fields.desc = pend_desc[entry];
    restart_fields.tenant = pend_tenant[entry];
  end

  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      response_loaded <= 1'b0;
      restart_loaded <= 1'b0;
    end else begin
      if (response_load) response_loaded <= !response_queue_empty || sdram_response_valid;
      if (restart_load) restart_loaded <= !restart_queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) response_op <= response_fields;
    if (restart_load) restart_op <= restart_fields;
  end

  // ---------------------------------------------------------------------------
  // scanner, offering a step to ARB
  op_t        scan_op;
  logic       scan_request, scan_overdue, scan_needs_entry, probe_clear;
  logic [1:0] probe_state;
  logic       flush_pending;
  logic [9:0] flush_tenant;
  logic       host_busy;
  logic [2:0] hold_count;

  // ---------------------------------------------------------------------------
  // ARB
  // Cycle A chooses among restarts, the scanner, host operations and the descriptors from
  // registers that are stable through the slot, and registers the choice with the free pending
  // entry and the room in the output FIFOs. Cycle B issues. A returned read goes first, and
  // while one waits nothing of lower priority issues, also when it arrived during cycle A.
  // An overdue scanner step is the exception. Cycle A decides it ahead of every returned
  // read, so cycle B issues it whatever has loaded meanwhile.
  // operations in MAP to WRITE, counted as they will be after the slot edge
  // The stages' valid bits change only at the slot edge, so their sum is registered in cycle A
  // and only the issue itself is added at the edge.
  logic [3:0] in_flight, in_flight_ahead;
  logic       take_any;

  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      in_flight <= '0;
      in_flight_ahead <= '0;
    end else if (phase_arb) begin
      in_flight <= in_flight_ahead + 4'(take_any);
    end else begin
      in_flight_ahead <= 4'(map_valid) + 4'(key_valid) + 4'(read_valid) + 4'(select_valid)
                       + 4'(match_valid) + 4'(decide_valid);
    end
  end

  logic        response_allowed;
  logic [4:0]  pend_free_index;
  logic        choice_restart, choice_host, choice_scan, choice_desc, choice_any;
  logic        choice_overdue;
  logic        hold_clear;
  logic [1:0]  desc_port;
  logic [1:0]  round_robin;

  logic can_issue;
  assign can_issue = ready && hold_clear && !hash_busy;

  // descriptor heads, one word a direction, loaded and taken below
  logic [3:0]  head_valid, head_request;
  descriptor_t head_word [4];

  // The room flags are registered every cycle from the count and the FIFO spaces of the
  // cycle before, two places more careful than the rule needs: by cycle A the count can have
  // grown by one at the slot edge and each FIFO lost one place to a push. That keeps the
  // spaces' subtract and compare off ARB's choice, which is far from both FIFOs.
  logic        room_early, read_room_early;

  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      room_early <= 1'b0;
      read_room_early <= 1'b0;
    end else begin
      room_early <= verdict_space > 6'(in_flight) + 6'd3 && sdram_request_space > 6'(in_flight) + 6'd3;
      read_room_early <= sdram_request_space > 6'(in_flight) + 6'd3;
    end
  end

`ifndef SYNTHESIS
  // The early flags must imply the rule as ARB would form it in cycle A. The argument
  // holds while a FIFO loses at most one place a cycle, which a testbench that sets the
  // spaces directly can break, so such a cycle is not checked.
  logic [5:0] verdict_space_before, request_space_before;
  logic       spaces_steady;

  always @(posedge clk) begin
    verdict_space_before <= verdict_space;
    request_space_before <= sdram_request_space;
  end

  assign spaces_steady = 7'(verdict_space) + 7'd1 >= 7'(verdict_space_before)
                      && 7'(sdram_request_space) + 7'd1 >= 7'(request_space_before);

  always @(posedge clk) begin
    if (!reset_arb && !phase_arb && spaces_steady && room_early
        && !(verdict_space > 6'(in_flight) + 6'd1 && sdram_request_space > 6'(in_flight) + 6'd1))
      $error("core: room flag set with %0d verdict and %0d request places for %0d in flight",
             verdict_space, sdram_request_space, in_flight);
    if (!reset_arb && !phase_arb && spaces_steady && read_room_early
        && !(sdram_request_space > 6'(in_flight) + 6'd1))
      $error("core: read room flag set with %0d request places for %0d in flight",
             sdram_request_space, in_flight);
  end
`endif

  logic        room_now, read_room_now, pend_available_now, pend_spare_now;
  logic [4:0]  pend_free_now;
  logic [1:0]  desc_port_now;
  // the descriptor on offer, taken whole before its fields are read, which Icarus needs
  descriptor_t desc_offered;
  logic        choice_restart_now, choice_host_now, choice_scan_now, choice_desc_now;
  logic        scan_allocates_now, other_allocates_now, scan_first_now;

  always_comb begin
    logic [3:0] desc_waiting;
    logic       host_allowed, scan_ready;

    room_now = room_early;
    read_room_now = read_room_early;
    pend_available_now = |(~pend_busy);
    // The last free entry is the scanner's, so that a bucket step never waits for the
    // chains of failed verifies of 32 lookups, only for its own last tag read.
    pend_spare_now = two_set32(~pend_busy);
    pend_free_now = lowest32(~pend_busy);

    desc_waiting = head_valid;
    desc_port_now = round_robin;
    for (int i = 3; i >= 0; i--)
      if (desc_waiting[2'(round_robin + 2'(i))]) desc_port_now = 2'(round_robin + 2'(i));
    desc_offered = head_word[desc_port_now];

    host_allowed = host_valid && !host_busy
                && !(host_request.opcode == HOST_FLUSH && (flush_running || flush_pending))
                && !(host_request.opcode == HOST_DELETE && !pend_spare_now);
    scan_ready = scan_request && (!scan_needs_entry || pend_available_now);

    // An overdue step or its probe goes ahead of returned reads and restarts once it can
    // issue, and while its probe is out nothing else issues. That lets the probe be redone
    // at most once after the step fell overdue.
    scan_first_now = scan_overdue && (probe_state != 2'd0 || (scan_ready && room_now));

    // a bucket step's entry, formed beside the priority chain, which is ARB's longest path
    scan_allocates_now = can_issue && probe_state == 2'd0 && scan_ready && room_now && scan_needs_entry
                      && (scan_overdue || (!response_loaded && !restart_loaded));

    choice_restart_now = 1'b0;
    choice_host_now = 1'b0;
    choice_scan_now = 1'b0;
    choice_desc_now = 1'b0;
    other_allocates_now = 1'b0;
    if (can_issue && scan_first_now) begin
      choice_scan_now = probe_state == 2'd0 || (probe_state == 2'd2 && room_now && probe_clear);
    end else if (can_issue && !response_loaded) begin
      if (restart_loaded && room_now) choice_restart_now = 1'b1;
      else if (probe_state == 2'd2) choice_scan_now = room_now && probe_clear;
      else if (probe_state == 2'd0) begin
        if (scan_ready && room_now) begin
          choice_scan_now = 1'b1;
        // A due step that waits for room or an entry still holds back host operations and
        // descriptors, so that a host operation can hold a step only if it came first.
        end else if (!scan_request && host_allowed && (room_now || host_request.opcode != HOST_DELETE)) begin
          choice_host_now = 1'b1;
          other_allocates_now = host_request.opcode == HOST_DELETE;
        end else if (!scan_request && |desc_waiting && pend_spare_now && room_now) begin
          choice_desc_now = 1'b1;
          other_allocates_now = desc_offered.cls != CLASS_UNTRACKED
                             && desc_offered.cause == CAUSE_NONE;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      response_allowed <= 1'b0;
      pend_free_index <= '0;
      choice_restart <= 1'b0;
      choice_host <= 1'b0;
      choice_scan <= 1'b0;
      choice_desc <= 1'b0;
      choice_any <= 1'b0;
      choice_overdue <= 1'b0;
      desc_port <= '0;
    end else if (!phase_arb) begin
      response_allowed <= read_room_now && !scan_first_now;
      pend_free_index <= pend_free_now;
      choice_restart <= choice_restart_now;
      choice_host <= choice_host_now;
      choice_scan <= choice_scan_now;
      choice_desc <= choice_desc_now;
      choice_any <= choice_restart_now || choice_host_now || choice_scan_now || choice_desc_now;
      choice_overdue <= can_issue && scan_first_now && choice_scan_now;
      desc_port <= desc_port_now;
    end
  end

  // The operation mux selects with the picks, which leave the phase out. Its output is used
  // only at the slot edge, and the phase on every select made a long path from ARB's phase.
  logic pick_response, pick_restart, pick_host, pick_scan, pick_desc;
  logic take_response, take_restart, take_host, take_scan, take_desc;
  assign pick_response = can_issue && response_loaded && response_allowed;
  assign pick_restart = choice_restart && !response_loaded;
  assign pick_host = choice_host && !response_loaded;
  assign pick_scan = (choice_scan && !response_loaded) || choice_overdue;
  assign pick_desc = choice_desc && !response_loaded;
  assign take_response = phase_arb && pick_response;
  assign take_restart = phase_arb && pick_restart;
  assign take_host = phase_arb && pick_host;
  assign take_scan = phase_arb && pick_scan;
  assign take_desc = phase_arb && pick_desc;
  // Formed apart from the picks, which drive the whole operation mux and sit spread over it,
  // so that the issue count and the valid bit of MAP stay beside ARB.
  assign take_any = phase_arb && (choice_overdue || (response_loaded ? can_issue && response_allowed : choice_any));

  assign response_pop = take_response;
  assign restart_pop = take_restart;
  assign host_ready = take_host;

  // Descriptor heads. A head is loaded from its FIFO's output through the clock enable alone
  // and refills only while the core is ready. The FIFO's empty flag, its data and the read
  // request each run between two registers, so no path from a direction's region reaches
  // ARB's choice. That costs two cycles from the flag to a valid head. The FIFO's flag shows
  // a pop one cycle after it, so a request is never followed by another at once.
  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      head_valid <= '0;
      head_request <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        head_request[d] <= ready && !desc_empty[d] && !head_valid[d] && !head_request[d];
        if (head_request[d]) head_valid[d] <= 1'b1;
        else if (take_desc && desc_port == 2'(d)) head_valid[d] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++)
      if (head_request[d]) head_word[d] <= desc_data[d];
  end

  assign desc_read = head_request;

`ifndef SYNTHESIS
  // a request pops a word that the FIFO holds into a head that is free
  always @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (!reset_arb && head_request[d] && head_valid[d])
        $error("core: descriptor head %0d loaded while valid", d);
      if (!reset_arb && head_request[d] && desc_empty[d])
        $error("core: descriptor head %0d requested from an empty FIFO", d);
    end
  end
`endif

  logic host_write_op;
  assign host_write_op = host_request.opcode == HOST_MAP_WRITE || host_request.opcode == HOST_CONFIG_WRITE
                      || host_request.opcode == HOST_STATE_WRITE || host_request.opcode == HOST_SEED_WRITE
                      || host_request.opcode == HOST_GLOBAL_WRITE || host_request.opcode == HOST_SERVICE_WRITE
                      || host_request.opcode == HOST_QUOTA_WRITE;

  // the operation ARB issues
  op_t         arb_op;
  descriptor_t desc_head;
  logic        arb_allocate;
  logic [1:0]  arb_allocate_kind;
  conn_key_t   host_key;

  assign host_key = host_request.args[CONN_KEY_BITS-1:0];

  // the chosen head, registered with the choice; it cannot change before the take
  always_ff @(posedge clk) if (!phase_arb) desc_head <= desc_offered;

  // every source forms its operation, and one AND-OR picks the one taken
  always_comb begin
    op_t host_op, desc_op, response_pick;
    logic tracked;

    host_op = '0;
    host_op.host = host_request;
    // A service read names its pair where a decrement finds its record's, so the quota takes
    // both from one field. Every host operation carries ARG0's low bits there, and only a
    // service read uses them.
    host_op.record.service.pair = host_request.args[PAIR_BITS-1:0];
    if (host_request.opcode == HOST_DELETE) begin
      host_op.kind = OP_DELETE;
      host_op.pend_valid = 1'b1;
      host_op.pend = pend_free_index;
      host_op.pend_kind = PEND_DELETE;
      host_op.desc.tuple = host_key.tuple;
      host_op.tenant = host_key.tenant;
    end else begin
      host_op.kind = OP_HOST;
    end

    tracked = desc_head.cls != CLASS_UNTRACKED && desc_head.cause == CAUSE_NONE;
    desc_op = '0;
    desc_op.kind = OP_LOOKUP;
    desc_op.desc = desc_head;
    desc_op.pend_valid = tracked;
    desc_op.pend = pend_free_index;
    desc_op.pend_kind = PEND_LOOKUP;

    // a commit finds its source and tenant from the record
    response_pick = response_op;
    if (response_op.kind == OP_COMMIT) begin
      response_pick.desc = '0;
      response_pick.desc.tuple = {response_op.record.tcp, response_op.record.peer_addr,
                                  response_op.record.local_addr, response_op.record.peer_port,
                                  response_op.record.local_port};
      response_pick.tenant = response_op.record.tenant;
    end

    arb_op = (response_pick & {$bits(op_t){pick_response}}) | (restart_op & {$bits(op_t){pick_restart}})
           | (host_op & {$bits(op_t){pick_host}}) | (scan_op & {$bits(op_t){pick_scan}})
           | (desc_op & {$bits(op_t){pick_desc}});
    arb_op.after_probe = probe_state != 2'd0;
    arb_op.now = tick[13:0];
    arb_op.time_ticks = tick;

    arb_allocate_kind = choice_host ? PEND_DELETE : (choice_scan ? scan_op.pend_kind : PEND_LOOKUP);
  end

  // The pending entry is allocated in cycle B unless a returned read is loaded by then and
  // goes first, which an overdue step never lets it do. Cycle A knows that already (the head
  // loads at its end from the queue or the SDRAM port), so the write enable of the pending
  // table comes straight from a register.
  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) arb_allocate <= 1'b0;
    else arb_allocate <= !phase_arb
                      && ((scan_allocates_now && (scan_overdue || (response_queue_empty && !sdram_response_valid)))
                          || (other_allocates_now && response_queue_empty && !sdram_response_valid));
  end

`ifndef SYNTHESIS
  // one operation a slot, an entry allocated exactly when an allocating operation issues, and
  // nothing but the step while an overdue step's probe is out
  always @(posedge clk) begin
    if (!reset_arb && phase_arb) begin
      if (int'(pick_response) + int'(pick_restart) + int'(pick_host) + int'(pick_scan) + int'(pick_desc) > 1)
        $error("core: ARB picked %b (returned read, restart, host, scanner, descriptor)",
               {pick_response, pick_restart, pick_host, pick_scan, pick_desc});
      if (take_any != (pick_response || pick_restart || pick_host || pick_scan || pick_desc))
        $error("core: ARB issue flag %0d against its picks", take_any);
      if (arb_allocate != (take_any && arb_op.pend_valid && !pick_response && !pick_restart))
        $error("core: pending entry allocation %0d for an issue of kind %0d", arb_allocate,
               take_any ? 32'(arb_op.kind) : -1);
      if (take_any && !take_scan && scan_overdue && probe_state != 2'd0)
        $error("core: kind %0d issued while an overdue source step's probe is out", arb_op.kind);
    end
  end
`endif

  // issue trace, at the slot edge of the issue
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
    if (take_any && arb_op.kind != OP_PROBE)
      cac_issue(trace_kind, arb_op.pend_valid ? 32'(arb_op.pend) : -1, 32'(arb_op.now), trace_payload);
  end
`endif

  // ARB state, at the slot edge

  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      round_robin <= '0;
      hold_count <= '0;
      hold_clear <= 1'b1;
      host_busy <= 1'b0;
    end else begin
      if (host_result_valid) host_busy <= 1'b0;
      if (phase_arb) begin
        if (take_desc) round_robin <= desc_port + 2'd1;
        if (take_host && host_write_op) hold_count <= 3'(HOST_HOLD);
        else if (hold_count != 3'd0) hold_count <= hold_count - 1'b1;
        hold_clear <= !(take_host && host_write_op) && hold_count <= 3'd1;
        if (take_host) host_busy <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAP: read both tenant map tables, hash the tuple and the peer address
  logic [17:0]      map_set;
  map_entry_t [3:0] map_read;
  logic             record_matches;

  assign map_set = map_hash({s_map.desc.sel_vni, s_map.desc.sel_id}, tenant_map_seed);

  assign record_matches = s_map.record.valid && s_map.record.tenant == s_map.tenant
                       && {s_map.record.tcp, s_map.record.peer_addr, s_map.record.local_addr,
                           s_map.record.peer_port, s_map.record.local_port} == s_map.desc.tuple;

  // The tuple part of the connection hash shares one network over the two cycles: the seed
  // window is rows 0 to 17 in cycle A and rows 18 to 35 in cycle B.
  logic [113:0] hash_window;
  logic [17:0]  tuple_hash_half, tuple_hash_low;

  always_ff @(posedge clk) hash_window <= phase_map ? connection_seed[0 +: 114] : connection_seed[18 +: 114];
  assign tuple_hash_half = tuple_hash(s_map.desc.tuple, hash_window);
  always_ff @(posedge clk) if (!phase_map) tuple_hash_low <= tuple_hash_half;

  // Declared ahead of the map tables, whose generate block uses them: read_slang makes a name
  // used there before its declaration a new, undriven wire of the block.
  // The write enables are registers of WRITE that hold for the slot, combined at each block
  // RAM with cycle A and the quarter or way. The sweep writes every memory in every cycle.
  logic                  write_cycle, table_write_all;
  logic                  w_bucket_write, w_bucket_half, w_map_host;
  logic [1:0]            map_write_which;

  // map write port, loaded as a host map write enters WRITE
  logic [8:0] map_write_set;
  map_entry_t map_write_entry;

  for (genvar t = 0; t < 2; t++) begin : g_map_table
    for (genvar w = 0; w < 2; w++) begin : g_map_way
      core_ram #(.WIDTH($bits(map_entry_t)), .DEPTH(512)) map_ram (
        .clk,
        .write_en(table_write_all || (write_cycle && w_map_host && map_write_which == 2'(2*t + w))),
        .write_address(map_write_set),
        .write_data(map_write_entry),
        .read_en(read_cycle_map),
        .read_address(map_set[9*t +: 9]),
        .read_data(map_read[2*t + w])
      );
    end
  end

  logic [35:0] k_tuple_hash;
  logic        k_record_matches;

  always_ff @(posedge clk) begin
    if (phase_map) begin
      k_tuple_hash <= {tuple_hash_half, tuple_hash_low};
      k_record_matches <= record_matches;
    end
  end

  // ---------------------------------------------------------------------------
  // KEY: compare the map entries with the selector in cycle A, add the tenant's part of both
  // hashes in cycle B and hand READ its addresses in registers
  logic [9:0] key_found_tenant, key_tenant;
  logic       key_mapped, key_hit;

  // balanced compare on the block RAM words
  (* keep *) logic [51:0] map_pairs;
  (* keep *) logic [15:0] map_quads;

  always_comb begin
    map_entry_t  candidate;
    logic [25:0] stored, wanted;
    logic [3:0]  hits;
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
      hits[e] = &map_quads[4*e +: 4];
    end
    key_hit = |hits;
    key_found_tenant = '0;
    for (int e = 0; e < 4; e++) begin
      candidate = map_read[e];
      if (hits[e]) key_found_tenant = key_found_tenant | candidate.tenant;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_key) begin
      key_tenant <= s_key.kind == OP_LOOKUP ? key_found_tenant : s_key.tenant;
      key_mapped <= s_key.kind != OP_LOOKUP || key_hit;
    end
  end

  logic [35:0]      key_hash;
  logic [51:0]      key_source_hash;
  logic [1:0][11:0] key_bucket;
  logic [1:0][9:0]  key_set;

  always_comb begin
    logic fixed_bucket, fixed_set;
    logic [11:0] fixed_bucket_index;

    key_hash = k_tuple_hash ^ tenant_hash(key_tenant, connection_seed);

    // commits and scanner steps address their bucket or set directly
    fixed_bucket = 1'b0;
    fixed_set = 1'b0;
    fixed_bucket_index = s_key.index[11:0];
    case (s_key.kind)
      OP_COMMIT: begin
        fixed_bucket = 1'b1;
        fixed_bucket_index = s_key.slot.bucket;
      end
      OP_SCAN, OP_PROBE: begin
        fixed_bucket = 1'b1;
        fixed_set = 1'b1;
      end
      default: ;
    endcase

    key_bucket[0] = fixed_bucket ? fixed_bucket_index : key_hash[11:0];
    key_bucket[1] = fixed_bucket ? fixed_bucket_index : key_hash[23:12];
    key_set[0] = fixed_set ? s_key.index[12:3] : key_source_hash[19:10];
    key_set[1] = fixed_set ? s_key.index[12:3] : key_source_hash[9:0];
  end

  // READ stage registers: the block RAM addresses, one copy per table half
  logic [1:0][11:0] read_bucket;
  logic [1:0][9:0]  read_set;
  logic [9:0]       read_tenant;
  logic [11:0]      read_signature;
  logic [31:0]      read_quotient;
  logic             read_mapped, read_record_matches;

  always_ff @(posedge clk) begin
    if (phase_key) begin
      read_bucket <= key_bucket;
      read_set <= key_set;
      read_tenant <= key_tenant;
      read_signature <= key_hash[35:24];
      read_quotient <= key_source_hash[51:20];
      read_mapped <= key_mapped;
      read_record_matches <= k_record_matches;
    end
  end

  // ---------------------------------------------------------------------------
  // READ: the signature table, read at the end of cycle A, written at the end of cycle A of
  // WRITE from its own registers
  sig_entry_t [1:0][7:0][3:0]     sig_word;

  logic [1:0][11:0]      sig_write_address;
  sig_entry_t [1:0][7:0] sig_write_data;

  // signature table: per half and way four 1K x 18 block RAMs, one for each quarter of the
  // buckets
  for (genvar h = 0; h < 2; h++) begin : g_sig_half
    for (genvar w = 0; w < 8; w++) begin : g_sig_way
      for (genvar q = 0; q < 4; q++) begin : g_sig_quarter
        core_ram #(.WIDTH(18), .DEPTH(1024)) sig_ram (
          .clk,
          .write_en(table_write_all || (write_cycle && w_bucket_write && w_bucket_half == 1'(h)
                                        && sig_write_address[h][11:10] == 2'(q))),
          .write_address(sig_write_address[h][9:0]),
          .write_data(sig_write_data[h][w]),
          .read_en(read_cycle_signature[h]),
          .read_address(read_bucket[h][9:0]),
          .read_data(sig_word[h][w][q])
        );
      end
    end
  end

  // SELECT stage registers
  logic [1:0][11:0] sel_bucket;
  logic [11:0]      sel_signature;
  logic [1:0][9:0]  sel_set;
  logic [31:0]      sel_quotient;
  logic             sel_mapped, sel_record_matches;
  logic [13:0]      sel_now_next;

  always_ff @(posedge clk) begin
    if (phase_read) begin
      sel_bucket <= read_bucket;
      sel_signature <= read_signature;
      sel_set <= read_set;
      sel_quotient <= read_quotient;
      sel_mapped <= read_mapped;
      sel_record_matches <= read_record_matches;
      sel_now_next <= s_read.now + 14'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // SELECT, cycle A: compares beside each block RAM, a match and a free bit from every
  // signature RAM
  logic [1:0][7:0][3:0] select_sig_match, select_sig_free;

  for (genvar h = 0; h < 2; h++) begin : g_select_half
    for (genvar w = 0; w < 8; w++) begin : g_select_way
      for (genvar q = 0; q < 4; q++) begin : g_select_quarter
        always_ff @(posedge clk) begin
          if (!phase_select) begin
            select_sig_match[h][w][q] <= sig_word[h][w][q].state != ENTRY_FREE
                                      && sig_word[h][w][q].signature == sel_signature;
            select_sig_free[h][w][q] <= sig_word[h][w][q].state == ENTRY_FREE;
          end
        end
      end
    end
  end

  // SELECT, cycle A, continued: the writes that MATCH will take from write-behind 1 and 2 are
  // now in WRITE and write-behind 1, so their compares with this operation are made a slot early
  forward_t [1:0] forward_early;
  assign forward_early[0] = write_forward;
  assign forward_early[1] = behind1;

  logic [7:0]  select_older_ways [2];
  logic [3:0]  select_older_count [2];
  logic [2:0]  select_older_lowest [2];
  logic [2:0]  select_older_second [2];
  logic [1:0]  select_bucket_from [2];

  always_ff @(posedge clk) begin
    // a few fields of the older writes are not compared here
    /* verilator lint_off UNUSEDSIGNAL */
    sig_entry_t way_view;
    forward_t   older;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t [7:0] older_ways;
    logic [7:0] free_bits;
    if (!phase_select) begin
      for (int j = 0; j < 2; j++) begin
        older = forward_early[j];
        older_ways = older.bucket_data;
        for (int w = 0; w < 8; w++) begin
          way_view = older_ways[w];
          select_older_ways[j][w] <= way_view.state != ENTRY_FREE && way_view.signature == sel_signature;
          free_bits[w] = way_view.state == ENTRY_FREE;
        end
        select_older_count[j] <= count8(free_bits);
        select_older_lowest[j] <= lowest8(free_bits);
        select_older_second[j] <= lowest8(rest8(free_bits));
        for (int h = 0; h < 2; h++)
          select_bucket_from[j][h] <= older.bucket_write && older.bucket_half == 1'(h)
                                   && older.bucket_index == sel_bucket[h];
      end
    end
  end

  // SELECT, cycle B: the pending entry, with every update up to the operation three ahead
  logic [15:0] select_mask_read;
  logic        select_stale_read;

  assign select_mask_read = pend_mask[s_select.pend];
  assign select_stale_read = pend_stale[s_select.pend];

  // MATCH stage registers
  sig_entry_t [1:0][7:0] m_sig_word;
  logic [1:0][7:0]       m_sig_match, m_sig_free;
  logic [1:0][11:0]      m_bucket;
  logic [11:0]           m_signature;
  logic [1:0][9:0]       m_set;
  logic [31:0]           m_quotient;
  logic                  m_mapped, m_record_matches;
  logic [15:0]           m_mask_read;
  logic                  m_stale_read;
  logic [7:0]            m_older_ways [2];
  logic [3:0]            m_older_count [2];
  logic [2:0]            m_older_lowest [2];
  logic [2:0]            m_older_second [2];
  logic [1:0]            m_bucket_from [2];
  logic                  m_mark_bucket_equal, m_mark_slot_equal;

  always_ff @(posedge clk) begin
    // the bucket bits below the depth are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] bucket;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] sig_match, sig_free;
    sig_entry_t [63:0] sig_words;
    logic [15:0] depth_match, depth_free;
    sig_entry_t [15:0] depth_words;
    if (phase_select) begin
      // The words and compare bits cross to MATCH already picked by depth. Icarus takes only
      // one variable index into a packed array, so they are indexed flat.
      sig_words = sig_word;
      sig_match = select_sig_match;
      sig_free = select_sig_free;
      for (int h = 0; h < 2; h++) begin
        bucket = sel_bucket[h];
        for (int w = 0; w < 8; w++) begin
          depth_words[8*h + w] = sig_words[{1'(h), 3'(w), bucket[11:10]}];
          depth_match[8*h + w] = sig_match[{1'(h), 3'(w), bucket[11:10]}];
          depth_free[8*h + w] = sig_free[{1'(h), 3'(w), bucket[11:10]}];
        end
      end
      m_sig_word <= depth_words;
      m_sig_match <= depth_match;
      m_sig_free <= depth_free;
      m_bucket <= sel_bucket;
      m_signature <= sel_signature;
      m_set <= sel_set;
      m_quotient <= sel_quotient;
      m_mapped <= sel_mapped;
      m_record_matches <= sel_record_matches;
      m_mask_read <= select_mask_read;
      m_stale_read <= select_stale_read;
      for (int j = 0; j < 2; j++) begin
        m_older_ways[j] <= select_older_ways[j];
        m_older_count[j] <= select_older_count[j];
        m_older_lowest[j] <= select_older_lowest[j];
        m_older_second[j] <= select_older_second[j];
        m_bucket_from[j] <= select_bucket_from[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MATCH, cycle A: the free-way summaries of the memory word, and the compares with the write
  // now in WRITE (two ahead), which join those of write-behind 1 and 2 made in SELECT
  forward_t [2:0] forward_from;
  assign forward_from[0] = write_forward;
  assign forward_from[1] = behind1;
  assign forward_from[2] = behind2;

  sig_entry_t [1:0][7:0] match_bucket_memory;
  logic [1:0][3:0]  match_memory_count;
  logic [1:0][2:0]  match_memory_lowest, match_memory_second;
  logic [15:0]      match_candidates [4];
  logic [3:0]       match_slot_candidate;
  logic [3:0]       match_younger_count;
  logic [2:0]       match_younger_lowest, match_younger_second;
  logic [1:0][3:0]  match_bucket_take;
  logic [15:0]      match_mask;
  logic             match_stale;

  always_ff @(posedge clk) begin
    // a few fields of the write two ahead are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    sig_entry_t  way_view;
    forward_t    younger;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t [7:0] younger_ways;
    logic [7:0]  free_bits, ways_bits;
    logic [1:0]  bucket_from;
    logic [15:0] mask, mask_applied, memory_ways, memory_free, other_bits;
    logic [3:0]  slot_way;
    logic        slot_masked;
    logic [15:0] candidates [4];

    younger = write_forward;
    if (!phase_match) begin
      match_bucket_memory <= m_sig_word;
      memory_ways = m_sig_match;
      memory_free = m_sig_free;

      for (int h = 0; h < 2; h++) begin
        free_bits = memory_free[8*h +: 8];
        match_memory_count[h] <= count8(free_bits);
        match_memory_lowest[h] <= lowest8(free_bits);
        match_memory_second[h] <= lowest8(rest8(free_bits));
      end

      // the write two ahead
      younger_ways = younger.bucket_data;
      for (int w = 0; w < 8; w++) begin
        way_view = younger_ways[w];
        ways_bits[w] = way_view.state != ENTRY_FREE && way_view.signature == m_signature;
        free_bits[w] = way_view.state == ENTRY_FREE;
      end
      match_younger_count <= count8(free_bits);
      match_younger_lowest <= lowest8(free_bits);
      match_younger_second <= lowest8(rest8(free_bits));
      for (int h = 0; h < 2; h++)
        bucket_from[h] = younger.bucket_write && younger.bucket_half == 1'(h) && younger.bucket_index == m_bucket[h];

      // youngest write first, as one-hot selects
      for (int h = 0; h < 2; h++)
        match_bucket_take[h] <= {m_bucket_from[1][h] && !m_bucket_from[0][h] && !bucket_from[h],
                                 m_bucket_from[0][h] && !bucket_from[h],
                                 bucket_from[h],
                                 !bucket_from[h] && !m_bucket_from[0][h] && !m_bucket_from[1][h]};

      // pending entry of the operation, with the insert of the operation in WRITE applied, and
      // the candidates of the next verify read of every possible bucket word
      mask = m_mask_read;
      if (w_mark_insert && m_mark_bucket_equal) mask[w_mark_way] = 1'b0;
      match_mask <= mask;
      match_stale <= m_stale_read || (w_mark_valid && m_mark_slot_equal);
      // the slot a second pass verifies is kept apart, since it waits for the stale check
      mask_applied = s_match.kind == OP_SECOND ? mask : 16'b0;
      other_bits = s_match.kind == OP_SECOND ? ~(16'b1 << {s_match.slot.half, s_match.slot.way}) : 16'hFFFF;
      candidates[0] = memory_ways & ~mask_applied;
      candidates[1] = {ways_bits, ways_bits} & ~mask_applied;
      candidates[2] = {m_older_ways[0], m_older_ways[0]} & ~mask_applied;
      candidates[3] = {m_older_ways[1], m_older_ways[1]} & ~mask_applied;
      for (int k = 0; k < 4; k++) match_candidates[k] <= candidates[k] & other_bits;

      // the slot's own bit, taken straight from the registers to keep the mask patch off its path
      slot_way = {s_match.slot.half, s_match.slot.way};
      slot_masked = s_match.kind == OP_SECOND && m_mask_read[slot_way]
                 && !(w_mark_insert && m_mark_bucket_equal && w_mark_way == slot_way);
      match_slot_candidate[0] <= memory_ways[slot_way] && !slot_masked;
      match_slot_candidate[1] <= ways_bits[s_match.slot.way] && !slot_masked;
      match_slot_candidate[2] <= m_older_ways[0][s_match.slot.way] && !slot_masked;
      match_slot_candidate[3] <= m_older_ways[1][s_match.slot.way] && !slot_masked;
    end
  end

  // MATCH, cycle B: take the youngest of the older writes, or the memory word, and summarize
  // the candidates of the next verify read
  sig_entry_t [1:0][7:0] match_bucket;
  logic [1:0][2:0]  free_lowest, free_second;
  logic             count_greater, count_not_less, count_two_more, free_none, free_one;
  logic [1:0]       free_empty;
  logic [1:0]       other_any, other_many;
  logic [1:0][2:0]  other_lowest, other_second;
  logic             slot_candidate;
  sig_entry_t       slot_entry;

  always_comb begin
    // a few fields of the older writes are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    forward_t    older;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][3:0] count;
    logic [7:0]  bits;
    logic [3:0]  older_count [3];
    logic [2:0]  older_lowest [3];
    logic [2:0]  older_second [3];
    logic [3:0]  take;
    sig_entry_t [7:0] slot_half;

    older_count[0] = match_younger_count;
    older_lowest[0] = match_younger_lowest;
    older_second[0] = match_younger_second;
    for (int k = 1; k < 3; k++) begin
      older_count[k] = m_older_count[k - 1];
      older_lowest[k] = m_older_lowest[k - 1];
      older_second[k] = m_older_second[k - 1];
    end

    // buckets, through one AND-OR per half
    for (int h = 0; h < 2; h++) begin
      take = match_bucket_take[h];
      match_bucket[h] = match_bucket_memory[h] & {144{take[0]}};
      count[h] = match_memory_count[h] & {4{take[0]}};
      free_lowest[h] = match_memory_lowest[h] & {3{take[0]}};
      free_second[h] = match_memory_second[h] & {3{take[0]}};
      for (int k = 0; k < 3; k++) begin
        older = forward_from[k];
        match_bucket[h] = match_bucket[h] | (older.bucket_data & {144{take[k + 1]}});
        count[h] = count[h] | (older_count[k] & {4{take[k + 1]}});
        free_lowest[h] = free_lowest[h] | (older_lowest[k] & {3{take[k + 1]}});
        free_second[h] = free_second[h] | (older_second[k] & {3{take[k + 1]}});
      end
    end
    count_greater = count[1] > count[0];
    count_not_less = count[1] >= count[0];
    count_two_more = {1'b0, count[1]} > {1'b0, count[0]} + 5'd1;
    free_empty = {count[1] == 4'd0, count[0] == 4'd0};
    free_none = &free_empty;
    free_one = (count[0] == 4'd1 && count[1] == 4'd0) || (count[0] == 4'd0 && count[1] == 4'd1);
    slot_half = match_bucket[s_match.slot.half];
    slot_entry = slot_half[s_match.slot.way];

    // Candidates of the next verify read, before the change of the operation one ahead. Every
    // possible bucket word is summarized, and the youngest write only selects at the end.
    other_any = '0;
    other_many = '0;
    other_lowest = '0;
    other_second = '0;
    for (int h = 0; h < 2; h++) begin
      take = match_bucket_take[h];
      for (int k = 0; k < 4; k++) begin
        bits = match_candidates[k][8*h +: 8];
        other_any[h] = other_any[h] || (take[k] && |bits);
        other_many[h] = other_many[h] || (take[k] && more_than_one8(bits));
        other_lowest[h] = other_lowest[h] | (lowest8(bits) & {3{take[k]}});
        other_second[h] = other_second[h] | (lowest8(rest8(bits)) & {3{take[k]}});
      end
    end
    take = match_bucket_take[s_match.slot.half];
    slot_candidate = |(take & match_slot_candidate);
  end

  // DECIDE stage registers
  sig_entry_t [1:0][7:0] d_bucket_data;
  logic [1:0][2:0]  d_free_lowest, d_free_second;
  // the limits and bursts of the configuration are checked in the admission unit
  /* verilator lint_off UNUSEDSIGNAL */
  tenant_config_t   d_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             d_count_greater, d_count_not_less, d_count_two_more, d_free_none, d_free_one;
  logic [1:0]       d_free_empty;
  logic [1:0]       d_other_any, d_other_many;
  logic [1:0][2:0]  d_other_lowest, d_other_second;
  logic             d_slot_candidate;
  sig_entry_t       d_slot_entry;
  logic [1:0][11:0] d_bucket;
  logic [11:0]      d_signature;
  logic [1:0][9:0]  d_set;
  logic [31:0]      d_quotient;
  logic             d_mapped, d_record_matches;
  logic [1:0]       d_bucket_equal;
  logic             d_signature_equal;
  logic [15:0]      d_mask_read;
  logic             d_stale_read;

  always_ff @(posedge clk) begin
    if (phase_match) begin
      d_bucket_data <= match_bucket;
      d_free_lowest <= free_lowest;
      d_free_second <= free_second;
      d_count_greater <= count_greater;
      d_count_not_less <= count_not_less;
      d_count_two_more <= count_two_more;
      d_free_none <= free_none;
      d_free_one <= free_one;
      d_free_empty <= free_empty;
      d_other_any <= other_any;
      d_other_many <= other_many;
      d_other_lowest <= other_lowest;
      d_other_second <= other_second;
      d_slot_candidate <= slot_candidate;
      d_slot_entry <= slot_entry;
      d_bucket <= m_bucket;
      d_signature <= m_signature;
      d_set <= m_set;
      d_quotient <= m_quotient;
      d_mapped <= m_mapped;
      d_record_matches <= m_record_matches;
      d_mask_read <= match_mask;
      d_stale_read <= match_stale;

      // equalities with the operation one ahead, which DECIDE takes from WRITE next slot
      for (int h = 0; h < 2; h++) d_bucket_equal[h] <= m_bucket[h] == d_bucket[h];
      d_signature_equal <= m_signature == d_signature;
    end
  end

  // ---------------------------------------------------------------------------
  // DECIDE, cycle A: apply the bucket write of the operation one ahead (in WRITE); the admission
  // unit does the same for its source and tenant words and runs the checks. The operation one
  // ahead read the same memory words, so its own write tells whether it took a free way or freed
  // a live one, and the free-way and candidate summaries change by that one way only.
  logic        live_at_limit;

  sig_entry_t [1:0][7:0] decide_bucket;
  logic             decide_insert_half;
  logic [2:0]       decide_insert_way;
  logic             decide_table_full, decide_source_full;
  logic             decide_source_half;
  logic [2:0]       decide_source_way;
  logic [1:0]       decide_other_any;
  logic [1:0][2:0]  decide_other_lowest;
  logic             decide_slot_candidate, decide_insert_mode;
  logic [15:0]      decide_mask;
  logic             decide_stale;
  entry_state_t     decide_slot_state;
  logic [3:0]       decide_slot_age;
  logic [11:0]      decide_slot_signature;
  sig_entry_t [7:0] decide_slot_word, decide_aged_word;
  logic             decide_found;
  logic [3:0]       decide_location;
  source_entry_t    decide_entry;
  logic [31:0]      decide_source_product, decide_source_product_next;
  logic             decide_source_at_limit;
  logic             decide_tenant_hit;
  tenant_state_t    decide_state;
  logic [31:0]      decide_tenant_product, decide_tenant_product_next;
  logic             decide_tenant_at_limit;
  logic [19:0]      decide_tenant_level_memory, decide_tenant_level_written;
  logic [11:0]      decide_source_level_memory, decide_source_level_written;
  logic [1:0]       decide_source_level_case;
  logic             decide_tenant_pass, decide_source_pass, decide_source_idle;
  logic             decide_tenant_plus_full, decide_tenant_minus_full;
  logic             decide_source_plus_full, decide_source_minus_full;
  logic [7:0]       decide_scan_remaining;
  logic             decide_is_second, decide_is_delete, decide_is_lookup, decide_tracked, decide_opener;
  logic             decide_owed, decide_close_segment, decide_on_slot, decide_clears_slot, decide_exempt;
  logic             decide_scan_buckets, decide_scan_sources, decide_scan_tenants, decide_flush_match;
  logic             decide_record_equal, decide_record_differs, decide_admit_first, decide_admit_second;

  always_ff @(posedge clk) begin
    // the probe marker of the operation is not needed past READ
    /* verilator lint_off UNUSEDSIGNAL */
    op_t              op;
    forward_t         wf;
    sig_entry_t       way_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t [7:0] written_word;
    sig_entry_t [1:0][7:0] bucket_now;
    logic [1:0]       bucket_hit;
    logic [1:0]       taken, freed;
    logic [1:0][2:0]  lowest;
    logic             insert_half;
    logic [2:0]       changed_way;
    logic [7:0]       way_changes;
    logic             changed_valid, added, removed, rest_any, base_any;
    logic [2:0]       rest_lowest, base_lowest;
    logic             is_second, tcp, tracked, is_lookup, opener;
    logic [15:0]      mask;

    op = s_decide;
    wf = write_forward;
    if (!phase_decide) begin
      is_second = op.kind == OP_SECOND;

      // mode of the operation
      tcp = op.desc.tuple.tcp;
      tracked = op.desc.cls != CLASS_UNTRACKED && op.desc.cause == CAUSE_NONE;
      is_lookup = (op.kind == OP_LOOKUP && tracked && d_mapped) || (is_second && op.pend_kind == PEND_LOOKUP);
      opener = is_lookup && !op.desc.close
            && (!tcp || (op.desc.syn && !op.desc.ack && !op.desc.rst) || op.desc.no_flags);
      decide_is_second <= is_second;
      decide_is_delete <= op.kind == OP_DELETE || (is_second && op.pend_kind == PEND_DELETE);
      decide_is_lookup <= is_lookup;
      decide_tracked <= tracked;
      decide_opener <= opener;
      decide_owed <= !op.verdict_sent && !op.desc.close;
      decide_close_segment <= is_lookup && tcp && !opener && (op.desc.fin || op.desc.rst)
                           && (op.desc.final_fcs || op.desc.close);
      decide_on_slot <= op.kind == OP_COMMIT || (is_second && d_record_matches);
      decide_record_equal <= is_second && d_record_matches;
      decide_record_differs <= is_second && !d_record_matches;
      // what an opener's admission needs besides the candidates, the stale bit and the checks
      // of cycle A; the live count and the configuration hold through the slot
      decide_admit_first <= decide_valid && opener && !is_second && d_config.enabled && !live_at_limit;
      decide_admit_second <= decide_valid && opener && is_second && !d_record_matches
                          && d_config.enabled && !live_at_limit;
      decide_clears_slot <= op.kind == OP_COMMIT || op.kind == OP_DELETE || (is_second && op.pend_kind == PEND_DELETE)
                         || (is_lookup && tcp && !opener && (op.desc.fin || op.desc.rst)
                             && (op.desc.final_fcs || op.desc.close));
      decide_exempt <= d_config.host_exempt && op.desc.port[0];
      decide_scan_buckets <= op.kind == OP_SCAN && op.walk == WALK_BUCKETS;
      decide_scan_sources <= op.kind == OP_SCAN && op.walk == WALK_SOURCES;
      decide_scan_tenants <= op.kind == OP_SCAN && op.walk == WALK_TENANTS;
      decide_insert_mode <= !(op.kind == OP_SCAN && op.walk == WALK_BUCKETS)
                         && !(op.kind == OP_COMMIT || (is_second && d_record_matches));
      decide_flush_match <= op.record.valid && op.record.tenant == flush_tenant;

      // buckets: the operation one ahead changed at most its own bucket, and at most one way
      for (int h = 0; h < 2; h++) begin
        bucket_hit[h] = wf.bucket_write && wf.bucket_half == 1'(h) && d_bucket_equal[h];
        bucket_now[h] = bucket_hit[h] ? wf.bucket_data : d_bucket_data[h];
        decide_bucket[h] <= bucket_now[h];
        taken[h] = bucket_hit[h] && wf.way_taken;
        freed[h] = bucket_hit[h] && wf.way_released;
      end

      // free ways: the three possible half compares were made on the registered counts
      changed_way = wf.bucket_way;
      lowest = d_free_lowest;
      for (int h = 0; h < 2; h++) begin
        if (taken[h] && changed_way == d_free_lowest[h]) lowest[h] = d_free_second[h];
        if (freed[h] && (d_free_empty[h] || changed_way < d_free_lowest[h])) lowest[h] = changed_way;
      end
      if (taken[0] || freed[1]) insert_half = d_count_not_less;
      else if (freed[0] || taken[1]) insert_half = d_count_two_more;
      else insert_half = d_count_greater;
      decide_insert_half <= insert_half;
      decide_insert_way <= insert_half ? lowest[1] : lowest[0];
      decide_table_full <= (d_free_none && !(|freed)) || (d_free_one && |taken);

      // candidates of the next verify read, by half: an insert may add the changed way, and a
      // free removes it; cycle B picks the half
      changed_valid = bucket_hit[wf.bucket_half] && (wf.way_taken || wf.way_released);
      for (int h = 0; h < 2; h++) begin
        added = bucket_hit[h] && wf.way_taken && d_signature_equal
             && !(is_second && op.slot.half == 1'(h) && op.slot.way == changed_way);
        removed = bucket_hit[h] && wf.way_released;
        rest_any = d_other_any[h] && !(d_other_lowest[h] == changed_way && !d_other_many[h]);
        rest_lowest = d_other_lowest[h] == changed_way ? d_other_second[h] : d_other_lowest[h];
        base_any = removed ? rest_any : d_other_any[h];
        base_lowest = removed ? rest_lowest : d_other_lowest[h];
        decide_other_any[h] <= base_any || added;
        decide_other_lowest[h] <= added && (!base_any || changed_way < base_lowest) ? changed_way : base_lowest;
      end
      if (changed_valid && {wf.bucket_half, changed_way} == {op.slot.half, op.slot.way})
        decide_slot_candidate <= wf.way_taken && d_signature_equal;
      else
        decide_slot_candidate <= d_slot_candidate;
      mask = d_mask_read;
      if (bucket_hit[wf.bucket_half] && wf.way_taken) mask[{wf.bucket_half, changed_way}] = 1'b0;
      decide_mask <= is_second ? mask : 16'b0;

      // the operation one ahead can only have freed the slot, since an insert needs a free first
      written_word = wf.bucket_data;
      way_changes = wf.bucket_change;
      decide_stale <= d_stale_read || (bucket_hit[op.slot.half] && way_changes[op.slot.way] && wf.way_freed);
      way_entry = bucket_hit[op.slot.half] ? written_word[op.slot.way] : d_slot_entry;
      decide_slot_state <= way_entry.state;
      decide_slot_age <= way_entry.age;
      decide_slot_signature <= way_entry.signature;
      decide_slot_word <= bucket_now[op.slot.half];
    end
  end

  // service quota results of DECIDE: the pair for the insert's record, and from cycle A the
  // quota check
  service_field_t service_field;
  logic           service_full;

  // ---------------------------------------------------------------------------
  // DECIDE, cycle B: the stale decision, the verdict, and the write fields
  logic           w_verdict_strobe, w_sdram_strobe, w_log_strobe, w_host_strobe;
  verdict_t       w_verdict;
  sdram_request_t w_sdram;
  logic [15:0]    w_sdram_insert_slot;
  denial_record_t w_log;
  logic           w_host_found, w_service_read;
  logic           w_stat_valid;
  logic [1:0]     w_stat_kind;
  logic [9:0]     w_stat_tenant;
  logic           w_pend_release, w_pend_keep, w_pend_verdict_sent, w_restart;
  logic [15:0]    w_pend_mask;
  slot_t          w_pend_slot;
  logic [1:0][11:0] w_pend_bucket;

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
  logic           n_live_increment, n_live_decrement;
  logic           scan_read;
  logic [2:0]     scan_read_way;

  always_comb begin
    // the probe marker of the operation is not needed past READ
    /* verilator lint_off UNUSEDSIGNAL */
    op_t              op;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t       way_entry;
    logic             stale, verified, failed, resume, resolved, read_next, admission, any_candidate;
    logic [15:0]      slot_bit;
    logic             checks_pass, free_slot, refresh;
    deny_reason_t     reason;
    logic             admit, deny;
    logic [19:0]      t_level, t_taken;
    logic [11:0]      s_level, s_taken;
    logic             policy_forward;
    logic [2:0]       slot_way;
    logic [3:0]       next_candidate;
    sig_entry_t [7:0] slot_bucket, insert_bucket;

    op = s_decide;
    next_candidate = decide_other_any[0] ? {1'b0, decide_other_lowest[0]} : {1'b1, decide_other_lowest[1]};

    // defaults
    n_forward = '0;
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
    n_live_increment = 1'b0;
    n_live_decrement = 1'b0;

    // levels of the word the forward hit selected, and the level less one token
    t_level = decide_tenant_hit ? decide_tenant_level_written : decide_tenant_level_memory;
    t_taken = t_level - 20'(ONE_TOKEN);
    case (decide_source_level_case)
      2'd1: s_level = decide_source_level_written;
      2'd2: s_level = d_config.source_burst;
      default: s_level = decide_source_level_memory;
    endcase
    s_taken = s_level - 12'(ONE_TOKEN);

    // pass state
    stale = decide_stale;
    slot_bit = 16'b1 << {op.slot.half, op.slot.way};
    verified = decide_record_equal && !stale;
    failed = decide_record_differs && !stale;
    resume = (decide_is_lookup || decide_is_delete) && (!decide_is_second || failed);
    // a second pass never reads its own slot again: it either acts on it or marks it failed
    any_candidate = |decide_other_any || (decide_slot_candidate && !failed);
    read_next = resume && any_candidate;
    resolved = resume && !any_candidate;
    admission = resolved && decide_opener;
    policy_forward = untracked_policy && op.desc.cause != CAUSE_BAD_FRAME && op.desc.cause != CAUSE_RUNT
                  && op.desc.cause != CAUSE_ABORTED && op.desc.cause != CAUSE_TINY_FRAGMENT;

    // admission checks, in order
    if (!d_config.enabled) reason = DENY_TENANT_DISABLED;
    else if (live_at_limit) reason = DENY_GLOBAL_LIMIT;
    else if (decide_table_full) reason = DENY_TABLE_FULL;
    else if (decide_tenant_at_limit) reason = DENY_TENANT_SESSIONS;
    else if (!decide_exempt && !decide_tenant_pass) reason = DENY_TENANT_RATE;
    else if (decide_source_full) reason = DENY_SOURCE_FULL;
    else if (decide_source_at_limit) reason = DENY_SOURCE_SESSIONS;
    else if (!decide_exempt && !decide_source_pass) reason = DENY_SOURCE_RATE;
    else if (service_full) reason = DENY_SERVICE_QUOTA;
    else reason = DENY_NONE;
    checks_pass = d_config.enabled && !live_at_limit && !decide_table_full && !decide_tenant_at_limit
                && (decide_exempt || decide_tenant_pass) && !decide_source_full && !decide_source_at_limit
                && (decide_exempt || decide_source_pass) && !service_full;
    // admission && checks_pass, from the terms registered in cycle A
    admit = !(|decide_other_any)
         && ((decide_admit_first && !decide_slot_candidate) || (decide_admit_second && !stale))
         && !decide_table_full && !decide_tenant_at_limit && (decide_exempt || decide_tenant_pass)
         && !decide_source_full && !decide_source_at_limit && (decide_exempt || decide_source_pass)
         && !service_full;
    deny = decide_valid && admission && !checks_pass;

    // acting on a verified slot or a committed read
    slot_way = op.slot.way;
    free_slot = 1'b0;
    refresh = 1'b0;
    if (verified && (decide_is_delete || decide_close_segment)) free_slot = 1'b1;
    else if (verified && decide_is_lookup) refresh = 1'b1;
    if (op.kind == OP_COMMIT && !stale && decide_slot_state != ENTRY_FREE) begin
      // a flush read frees only the flushed tenant's entries; others expire on a later walk
      if (op.pend_kind == PEND_FLUSH) free_slot = decide_flush_match;
      else free_slot = decide_slot_age == 4'd15;
    end
    free_slot = free_slot && decide_valid;

    // verdicts
    if (decide_valid && op.kind == OP_LOOKUP && (!decide_tracked || !d_mapped) && decide_owed) begin
      n_verdict_valid = 1'b1;
      n_verdict.forward = policy_forward;
    end
    if (decide_valid && decide_is_lookup && decide_owed) begin
      if (verified) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = 1'b1;
      end else if (read_next && op.desc.tuple.tcp && !decide_opener) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = 1'b1;
        n_pend_verdict_sent = 1'b1;
      end else if (resolved && !decide_opener) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = 1'b1;
      end else if (admission) begin
        n_verdict_valid = 1'b1;
        n_verdict.forward = admit;
      end
    end

    // pending entry
    if (decide_valid && op.pend_valid) begin
      if (decide_is_second && stale) n_restart = 1'b1;
      else if (read_next) begin
        n_pend_keep = 1'b1;
      end else if (!decide_scan_buckets) n_pend_release = 1'b1;
    end

    // host deletes answer when they resolve
    if (decide_valid && decide_is_delete && (verified || resolved)) begin
      n_host_done = 1'b1;
      n_host_found = verified;
    end

    // what the operation writes: the data follow from its mode, known early, and only the
    // enables wait for the decision, which keeps the admit fanout small
    scan_read = decide_valid && decide_scan_buckets && |decide_scan_remaining;

    // bucket: the word of each mode is formed, and the mode picks one through an AND-OR
    way_entry.state = decide_slot_state;
    if (decide_slot_state == ENTRY_TCP_OPENING && op.desc.ack) way_entry.state = ENTRY_TCP_OPEN;
    way_entry.age = 4'd0;
    way_entry.signature = decide_slot_signature;
    if (decide_clears_slot) way_entry = '0;
    slot_bucket = decide_slot_word;
    slot_bucket[slot_way] = way_entry;
    insert_bucket = decide_bucket[decide_insert_half];
    insert_bucket[decide_insert_way] = {op.desc.tuple.tcp ? ENTRY_TCP_OPENING : ENTRY_UDP, 4'd0, d_signature};
    n_forward.bucket_data = (decide_aged_word & {144{decide_scan_buckets}}) | (slot_bucket & {144{decide_on_slot}})
                          | (insert_bucket & {144{decide_insert_mode}});
    if (decide_scan_buckets) begin
      n_forward.bucket_half = op.index[12];
      n_forward.bucket_index = op.index[11:0];
    end else if (decide_on_slot) begin
      n_forward.bucket_half = op.slot.half;
      n_forward.bucket_index = op.slot.bucket;
      n_forward.bucket_change = 8'b1 << slot_way;
      n_forward.bucket_way = slot_way;
      n_forward.way_freed = decide_clears_slot || decide_slot_state == ENTRY_FREE;
      n_forward.way_released = decide_clears_slot && decide_slot_state != ENTRY_FREE;
    end else begin
      n_forward.bucket_half = decide_insert_half;
      n_forward.bucket_index = d_bucket[decide_insert_half];
      n_forward.bucket_change = 8'b1 << decide_insert_way;
      n_forward.bucket_way = decide_insert_way;
      n_forward.bucket_insert = 1'b1;
      n_forward.way_taken = 1'b1;
    end
    n_forward.bucket_write = admit || refresh || free_slot || (decide_valid && decide_scan_buckets && |op.advance);
    n_mark_valid = admit || free_slot;
    n_mark_insert = admit;
    n_mark_slot = decide_on_slot ? op.slot : {decide_insert_half, d_bucket[decide_insert_half], decide_insert_way};

    // tenant state
    n_forward.tenant_index = op.tenant;
    n_forward.tenant_state = decide_state;
    n_forward.tenant_product = decide_tenant_product;
    n_forward.tenant_product_next = decide_tenant_product_next;
    if (decide_scan_tenants) begin
      n_forward.tenant_state = {t_level, op.now, decide_state.sessions};
      n_forward.tenant_at_limit = decide_tenant_at_limit;
      n_forward.tenant_product = '0;
      n_forward.tenant_product_next = {14'b0, d_config.rate};
    end else if (decide_on_slot) begin
      if (decide_state.sessions != 16'd0) n_forward.tenant_state.sessions = decide_state.sessions - 1'b1;
      n_forward.tenant_at_limit = decide_tenant_minus_full;
    end else begin
      n_forward.tenant_state.sessions = decide_state.sessions + 1'b1;
      n_forward.tenant_at_limit = decide_tenant_plus_full;
      if (!decide_exempt) begin
        n_forward.tenant_state.tokens = t_taken;
        n_forward.tenant_state.stamp = op.now;
        n_forward.tenant_product = '0;
        n_forward.tenant_product_next = {14'b0, d_config.rate};
      end
    end
    n_forward.tenant_write = admit || free_slot || (decide_valid && decide_scan_tenants);

    // source entry
    n_forward.source_half = decide_location[3];
    n_forward.source_way = decide_location[2:0];
    n_forward.source_entry = decide_entry;
    n_forward.source_product = decide_source_product;
    n_forward.source_product_next = decide_source_product_next;
    if (decide_scan_sources) begin
      n_forward.source_set = op.index[12:3];
      n_forward.source_entry.tokens = s_level;
      n_forward.source_entry.stamp = op.now;
      n_forward.source_at_limit = decide_source_at_limit;
      n_forward.source_product = '0;
      n_forward.source_product_next = {14'b0, d_config.source_rate};
      if (decide_source_idle) n_forward.source_entry = '0;
      n_forward.source_released = decide_source_idle;
    end else if (decide_on_slot) begin
      n_forward.source_set = d_set[decide_location[3]];
      if (decide_entry.sessions != 13'd0) n_forward.source_entry.sessions = decide_entry.sessions - 1'b1;
      n_forward.source_at_limit = decide_source_minus_full;
      if (decide_source_idle) n_forward.source_entry = '0;
      n_forward.source_released = decide_source_idle;
    end else begin
      if (decide_found) begin
        n_forward.source_entry.sessions = decide_entry.sessions + 1'b1;
      end else begin
        n_forward.source_half = decide_source_half;
        n_forward.source_way = decide_source_way;
        n_forward.source_entry = {1'b1, d_quotient, 13'd1, d_config.source_burst, op.now};
        n_forward.source_product = '0;
        n_forward.source_product_next = {14'b0, d_config.source_rate};
        n_forward.source_taken = 1'b1;
      end
      n_forward.source_set = d_set[n_forward.source_half];
      n_forward.source_at_limit = decide_source_plus_full;
      if (!decide_exempt) begin
        n_forward.source_entry.tokens = s_taken;
        n_forward.source_entry.stamp = op.now;
        n_forward.source_product = '0;
        n_forward.source_product_next = {14'b0, d_config.source_rate};
      end
    end
    n_forward.source_write = admit || (free_slot && decide_found) || (decide_valid && decide_scan_sources && decide_found);

    // SDRAM: an insert writes its key record, a pass or a bucket step reads one
    n_sdram_valid = admit || (decide_valid && op.pend_valid && read_next) || scan_read;
    n_sdram.write = admit;
    n_sdram.tag = op.pend;
    n_sdram_insert_slot = {decide_insert_half, d_bucket[decide_insert_half], decide_insert_way};
    if (decide_scan_buckets) n_sdram.slot = {op.index[12:0], scan_read_way};
    else n_sdram.slot = {next_candidate[3], d_bucket[next_candidate[3]], next_candidate[2:0]};
    n_sdram.data = {8'd0, service_field, 1'b1, op.desc.tuple.tcp, op.tenant, op.desc.tuple.local_port,
                    op.desc.tuple.peer_port, op.desc.tuple.local_addr, op.desc.tuple.peer_addr};

    // denial record and counters
    n_log_valid = deny;
    n_log = {op.time_ticks, op.desc.port, reason, op.tenant, op.desc.tuple};
    n_stat_valid = admit || deny || free_slot;
    n_stat_kind = decide_on_slot ? STAT_EXPIRED : (admit ? STAT_ADMITTED : STAT_DENIED);
    n_live_increment = admit;
    n_live_decrement = free_slot;

    // The pending entry loads these only when it is kept. They follow the mode alone and do
    // not wait for the decision.
    n_pend_mask = decide_scan_buckets ? '0 : (failed ? decide_mask | slot_bit : decide_mask);
    n_pend_slot = decide_scan_buckets ? {op.index[12], op.index[11:0], scan_read_way}
                                      : {next_candidate[3], d_bucket[next_candidate[3]], next_candidate[2:0]};

    // scanner walk
    if (scan_read) begin
      n_pend_keep = 1'b1;
    end else if (decide_valid && decide_scan_buckets) begin
      n_pend_release = 1'b1;
    end

    // host operations
    if (decide_valid && op.kind == OP_HOST) begin
      if (op.host.opcode == HOST_SNAPSHOT) begin
        n_stat_valid = 1'b1;
        n_stat_kind = STAT_SNAPSHOT;
        n_stat_tenant = op.host.args[9:0];
      end else begin
        n_host_done = 1'b1;
      end
    end
  end

  // SELECT cycle B compares its slot and buckets with the slot that the operation in DECIDE
  // (two ahead) will mark, so MATCH takes both equalities from registers.
  always_ff @(posedge clk) begin
    if (phase_select) begin
      m_mark_bucket_equal <= sel_bucket[decide_insert_half] == d_bucket[decide_insert_half];
      m_mark_slot_equal <= n_mark_slot == s_select.slot;
    end
  end

  // ---------------------------------------------------------------------------
  // pipeline advance at the slot edge
  always_ff @(posedge clk or posedge reset_front) begin
    if (reset_front) begin
      map_valid <= 1'b0;
      key_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (phase_map) begin
      map_valid <= take_any;
      key_valid <= map_valid;
      read_valid <= key_valid;
    end
  end

  always_ff @(posedge clk or posedge reset_tables) begin
    if (reset_tables) select_valid <= 1'b0;
    else if (phase_select) select_valid <= read_valid;
  end

  always_ff @(posedge clk or posedge reset_match) begin
    if (reset_match) match_valid <= 1'b0;
    else if (phase_match) match_valid <= select_valid;
  end

  always_ff @(posedge clk or posedge reset_decide) begin
    if (reset_decide) decide_valid <= 1'b0;
    else if (phase_decide) decide_valid <= match_valid;
  end

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      write_valid <= 1'b0;
      w_mark_valid <= 1'b0;
      w_mark_insert <= 1'b0;
      w_verdict_strobe <= 1'b0;
      w_sdram_strobe <= 1'b0;
      w_log_strobe <= 1'b0;
      w_host_strobe <= 1'b0;
      w_stat_valid <= 1'b0;
      w_pend_release <= 1'b0;
      w_pend_keep <= 1'b0;
      w_restart <= 1'b0;
    end else begin
      // the output strobes are asserted in cycle A of WRITE
      w_verdict_strobe <= phase_write && n_verdict_valid;
      w_sdram_strobe <= phase_write && n_sdram_valid;
      w_log_strobe <= phase_write && n_log_valid;
      w_host_strobe <= phase_write && n_host_done;
      if (phase_write) begin
        write_valid <= decide_valid;
        w_mark_valid <= n_mark_valid;
        w_mark_insert <= n_mark_insert;
        w_stat_valid <= n_stat_valid;
        w_pend_release <= n_pend_release;
        w_pend_keep <= n_pend_keep;
        w_restart <= n_restart;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_map) s_map <= arb_op;
    if (phase_key) s_key <= s_map;
    if (phase_read) begin
      s_read <= s_key;
      s_read.tenant <= key_tenant;
    end
    if (phase_select) s_select <= s_read;
    if (phase_match) s_match <= s_select;
    if (phase_decide) s_decide <= s_match;
    if (phase_write) begin
      s_write <= s_decide;
      write_forward <= n_forward;
      behind1 <= write_forward;
      behind2 <= behind1;
      w_mark_way <= {n_mark_slot.half, n_mark_slot.way};
      w_verdict <= n_verdict;
      w_sdram <= n_sdram;
      w_sdram_insert_slot <= n_sdram_insert_slot;
      w_log <= n_log;
      w_host_found <= n_host_found;
      w_service_read <= s_decide.host.opcode == HOST_SERVICE_READ;
      w_stat_kind <= n_stat_kind;
      w_stat_tenant <= n_stat_tenant;
      w_pend_mask <= n_pend_mask;
      w_pend_slot <= n_pend_slot;
      w_pend_bucket <= d_bucket;
      w_pend_verdict_sent <= n_pend_verdict_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE: the memory write registers. They load at the slot edge with the operation entering
  // WRITE and write at the end of its cycle A; the reset sweep runs through them too.
  logic host_at_decide;
  assign host_at_decide = decide_valid && s_decide.kind == OP_HOST;

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      write_cycle <= 1'b1;
      table_write_all <= 1'b0;
      w_bucket_write <= 1'b0;
      w_map_host <= 1'b0;
    end else begin
      write_cycle <= !write_cycle;
      table_write_all <= sweep_active;
      if (phase_write) begin
        w_bucket_write <= n_forward.bucket_write;
        w_map_host <= host_at_decide && s_decide.host.opcode == HOST_MAP_WRITE;
      end
    end
  end

`ifndef SYNTHESIS
  // the premise of MATCH's early set compare with WRITE, checked where the write is taken
  always @(posedge clk) begin
    if (phase_write && n_forward.source_write && n_forward.source_set != d_set[n_forward.source_half])
      $error("core: source write to set %0d of half %0d, the operation's own set there is %0d",
             n_forward.source_set, n_forward.source_half, d_set[n_forward.source_half]);
  end
`endif

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      for (int h = 0; h < 2; h++) begin
        sig_write_address[h] <= {2'b00, sweep_index};
        sig_write_data[h] <= '0;
      end
      map_write_set <= sweep_index[8:0];
      map_write_entry <= '0;
    end else if (phase_write) begin
      w_bucket_half <= n_forward.bucket_half;
      map_write_which <= {s_decide.host.args[10], s_decide.host.args[11]};
      for (int h = 0; h < 2; h++) begin
        sig_write_address[h] <= n_forward.bucket_index;
        sig_write_data[h] <= n_forward.bucket_data;
      end
      map_write_set <= s_decide.host.args[8:0];
      map_write_entry <= {s_decide.host.args[67:64], s_decide.host.args[63:32]};
    end
  end

  // WRITE: outputs
  assign verdict_valid = w_verdict_strobe;
  assign verdict = w_verdict;
  assign sdram_request_valid = w_sdram_strobe;
  // the decision only selects at the port, so the data registers load without waiting for it
  always_comb begin
    sdram_request = w_sdram;
    if (w_sdram.write) sdram_request.slot = w_sdram_insert_slot;
    else sdram_request.data = '0;
  end
  assign log_valid = w_log_strobe;
  assign log_record = w_log;
  assign restart_push = write_valid && w_restart && !phase_write;
  assign restart_entry = s_write.pend;
  assign restart_entry_kind = s_write.pend_kind;

  // Pending table marks. WRITE's slot is compared with all 32 entries, so the bucket compares
  // are made in DECIDE cycle B and WRITE only matches the half and way. Nothing writes an
  // entry's slot or buckets between DECIDE cycle B and WRITE cycle A.
  logic [31:0] w_mark_slot_equal, w_mark_mask_equal;

  always_ff @(posedge clk) begin
    // the way of an entry's slot is matched in WRITE
    /* verilator lint_off UNUSEDSIGNAL */
    slot_t            entry_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][11:0] entry_bucket;
    if (phase_write) begin
      for (int p = 0; p < 32; p++) begin
        entry_slot = pend_slot[p];
        entry_bucket = pend_bucket[p];
        w_mark_slot_equal[p] <= entry_slot.bucket == (decide_on_slot ? s_decide.slot.bucket
                                                                     : d_bucket[entry_slot.half]);
        w_mark_mask_equal[p] <= entry_bucket[decide_insert_half] == d_bucket[decide_insert_half];
      end
    end
  end

  // Pending table updates: WRITE's at the end of its cycle A, together with the SDRAM request,
  // so that a read returning in cycle B already finds the slot and tenant of its entry. ARB
  // takes an entry at the slot edge.
  always_ff @(posedge clk or posedge reset_arb) begin
    // the bucket of an entry's slot was compared in DECIDE
    /* verilator lint_off UNUSEDSIGNAL */
    slot_t entry_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    if (reset_arb) begin
      pend_busy <= '0;
      pend_flush <= '0;
      pend_stale <= '0;
      for (int p = 0; p < 32; p++) begin
        pend_mask[p] <= '0;
        pend_slot[p] <= '0;
        pend_bucket[p][0] <= '0;
        pend_bucket[p][1] <= '0;
      end
    end else if (!phase_arb) begin
      // an insert or a free marks every read of its slot stale
      for (int p = 0; p < 32; p++) begin
        entry_slot = pend_slot[p];
        if (w_mark_valid && w_mark_slot_equal[p] && {entry_slot.half, entry_slot.way} == w_mark_way)
          pend_stale[p] <= 1'b1;
        if (w_mark_insert && w_mark_mask_equal[p]) pend_mask[p][w_mark_way] <= 1'b0;
      end

      if (write_valid && s_write.pend_valid) begin
        if (w_pend_release) pend_busy[s_write.pend] <= 1'b0;
        if (w_pend_keep) begin
          pend_slot[s_write.pend] <= w_pend_slot;
          pend_mask[s_write.pend] <= w_pend_mask;
          pend_stale[s_write.pend] <= 1'b0;
          pend_bucket[s_write.pend] <= w_pend_bucket;
        end
      end
    end else begin
      if (arb_allocate) begin
        pend_busy[pend_free_index] <= 1'b1;
        pend_flush[pend_free_index] <= arb_allocate_kind == PEND_FLUSH;
        pend_stale[pend_free_index] <= 1'b0;
      end
    end
  end

  // An entry's verdict flag, slot and tenant are written when its pass keeps it, always before
  // a read of it can return or it can restart.
  always_ff @(posedge clk) begin
    if (!phase_arb && write_valid && s_write.pend_valid && w_pend_keep) begin
      pend_verdict_sent[s_write.pend] <= s_write.verdict_sent || w_pend_verdict_sent;
      pend_read_slot[s_write.pend] <= w_pend_slot;
      pend_tenant[s_write.pend] <= s_write.tenant;
    end
  end

  // only descriptors and host deletes store a key, so the store skips the issue mux
  descriptor_t stored_desc;
  always_comb begin
    stored_desc = desc_head;
    if (choice_host) begin
      stored_desc = '0;
      stored_desc.tuple = host_key.tuple;
    end
  end

  always_ff @(posedge clk) begin
    if (arb_allocate) begin
      pend_kind[pend_free_index] <= arb_allocate_kind;
      pend_desc[pend_free_index] <= stored_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // host side effects at WRITE, at the slot edge
  logic host_op_at_write;
  logic [3:0] seed_word;
  assign host_op_at_write = write_valid && s_write.kind == OP_HOST && phase_write;
  assign seed_word = s_write.host.args[3:0];
  assign source_seed_write = host_op_at_write && s_write.host.opcode == HOST_SEED_WRITE
                          && seed_word >= 4'd7 && seed_word < 4'd13;

  // The rebuild starts one cycle after the seed write. ARB sees it through a register set
  // from the write itself, so the flag is up from the slot edge that ends the WRITE slot, as
  // early as the start, and clears one cycle after the engine's last column. The flag then
  // leaves from a register beside ARB and not from the hash engine.
  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) hash_busy <= 1'b1;
    else hash_busy <= source_seed_write || hash_engine_busy;
  end

  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) begin
      untracked_policy <= 1'b1;
      connection_seed <= '0;
      tenant_map_seed <= '0;
    end else begin
      if (host_op_at_write && s_write.host.opcode == HOST_SEED_WRITE) begin
        if (seed_word < 4'd5) connection_seed[32*seed_word +: 32] <= s_write.host.args[63:32];
        else if (seed_word < 4'd7) tenant_map_seed[32*(int'(seed_word) - 5) +: 32] <= s_write.host.args[63:32];
      end
      if (host_op_at_write && s_write.host.opcode == HOST_GLOBAL_WRITE) begin
        case (s_write.host.args[15:0])
          16'h0004: untracked_policy <= s_write.host.args[32];
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // admission
  core_admission admission (
    .clk,
    .reset_control,
    .reset_decide,
    .reset_write,
    .phase_map,
    .phase_select,
    .phase_match,
    .phase_decide,
    .phase_write,
    .read_cycle_tenant,
    .read_cycle_source,
    .host_op_at_write,
    .source_seed_write,
    .write_op(s_write),
    .peer_address(s_map.desc.tuple.peer_addr),
    .key_tenant,
    .key_source_hash,
    .hash_engine_busy,
    .inverse_a,
    .inverse_b,
    .inverse_set,
    .read_set,
    .read_tenant,
    .select_op(s_select),
    .match_op(s_match),
    .decide_op(s_decide),
    .sel_set,
    .sel_quotient,
    .sel_now_next,
    .write_forward,
    .behind1,
    .behind2,
    .m_set,
    .m_quotient,
    .d_set,
    .d_record_matches,
    .d_config,
    .decide_found,
    .decide_location,
    .decide_entry,
    .decide_source_product,
    .decide_source_product_next,
    .decide_source_at_limit,
    .decide_source_half,
    .decide_source_way,
    .decide_source_full,
    .decide_tenant_hit,
    .decide_state,
    .decide_tenant_product,
    .decide_tenant_product_next,
    .decide_tenant_at_limit,
    .decide_tenant_level_memory,
    .decide_tenant_level_written,
    .decide_source_level_memory,
    .decide_source_level_written,
    .decide_source_level_case,
    .decide_tenant_pass,
    .decide_source_pass,
    .decide_source_idle,
    .decide_tenant_plus_full,
    .decide_tenant_minus_full,
    .decide_source_plus_full,
    .decide_source_minus_full,
    .live_increment(n_live_increment),
    .live_decrement(n_live_decrement),
    .live_at_limit,
    .live_entries_gray,
    .sweep_active,
    .sweep_index,
    .write_cycle,
    .table_write_all,
    .next_forward(n_forward),
    .host_at_decide
  );

  // ---------------------------------------------------------------------------
  // service quota: the pair hash in KEY, the map from READ, the counts from MATCH
  // A commit, a second pass on its verified record and a host operation take their pair from
  // the record's service field; every other operation looks its pair up in the map.
  logic                          select_fixed;
  logic [SERVICE_COUNT_BITS-1:0] service_write_count;

  assign select_fixed = s_select.kind == OP_COMMIT || s_select.kind == OP_HOST
                     || (s_select.kind == OP_SECOND && sel_record_matches);

  // the MATCH registers and the count of DECIDE are not needed outside
  /* verilator lint_off PINCONNECTEMPTY */
  core_service service (
    .clk,
    .reset_write,
    .phase_key,
    .phase_read,
    .phase_select,
    .phase_match,
    .phase_decide,
    .phase_write,
    .read_cycle_map(read_cycle_service),
    .read_cycle_session,
    .key_side(s_key.desc.port[0]),
    .key_tcp(s_key.desc.tuple.tcp),
    .key_local_port(s_key.desc.tuple.local_port),
    .key_peer_port(s_key.desc.tuple.peer_port),
    .key_tenant,
    .select_fixed,
    .select_service(s_select.record.service),
    .match_hit(),
    .match_pair(),
    .match_class(),
    .decide_service(service_field),
    .decide_count(),
    .decide_full(service_full),
    .decide_increment(n_live_increment),
    .decide_decrement(n_live_decrement),
    .host_at_decide,
    .decide_opcode(s_decide.host.opcode),
    .decide_table(s_decide.host.args[11:9]),
    .write_count(service_write_count),
    .write_cycle,
    .table_write_all,
    .sweep_active,
    .sweep_index,
    .map_write_set,
    .map_write_entry(service_entry_t'(map_write_entry))
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // scanner
  core_scanner scanner (
    .clk,
    .reset_arb,
    .reset_control,
    .phase_arb,
    .phase_decide,
    .phase_write,
    .pend_free_index,
    .take_scan,
    .scan_op,
    .scan_request,
    .scan_overdue,
    .scan_needs_entry,
    .probe_state,
    .probe_clear,
    .map_valid,
    .key_valid,
    .read_valid,
    .map_after_probe(s_map.after_probe),
    .key_after_probe(s_key.after_probe),
    .read_op(s_read),
    .read_set,
    .decide_op(s_decide),
    .write_forward,
    .host_at_decide,
    .probe_entry(decide_entry),
    .bucket_memory(d_bucket_data),
    .bucket_equal(d_bucket_equal),
    .probe_found(decide_found),
    .scan_read,
    .inverse_a,
    .inverse_b,
    .inverse_set,
    .aged_word(decide_aged_word),
    .scan_remaining(decide_scan_remaining),
    .scan_read_way,
    .write_valid,
    .write_op(s_write),
    .host_op_at_write,
    .flush_reads(pend_busy & pend_flush),
    .flush_pending,
    .flush_tenant,
    .flush_running
  );

  // ---------------------------------------------------------------------------
  // statistics, behind WRITE
  logic      snapshot_strobe;
  counters_t snapshot_counters;

  core_statistics statistics (
    .clk,
    .reset_stats,
    .sweep_active,
    .sweep_index,
    .write_valid,
    .stat_valid(w_stat_valid),
    .stat_kind(w_stat_kind),
    .stat_tenant(w_stat_tenant),
    .snapshot_strobe,
    .snapshot_counters
  );

  // host results: a delete or write answers from WRITE, a snapshot from the statistics
  assign host_result_valid = w_host_strobe || snapshot_strobe;
  always_comb begin
    host_result = '0;
    host_result.done = host_result_valid;
    host_result.found = w_host_strobe && w_host_found;
    if (snapshot_strobe) host_result.data = snapshot_counters;
    else if (w_host_strobe && w_service_read) host_result.data[SERVICE_COUNT_BITS-1:0] = service_write_count;
  end

endmodule
