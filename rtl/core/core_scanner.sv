// Expiry scanner of the core: the walk over the buckets, the source sets and the tenants.
// Steps keep a schedule of one every scan gap + 1 slots, and one that issued late pulls the
// next ones no closer than min(scan gap, 32) + 1 slots after it, so a walk catches up. ARB
// issues a due step as an operation of the pipeline, and ahead of returned reads once it is
// overdue. A bucket step ages the word in DECIDE and asks for a tag read of every due way,
// one read a step, and a source step first sends a probe that finds the tenant of the walked
// entry. A tenant flush is a bucket walk that reads every live entry of the flushed tenant.
module core_scanner
  import cac_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_arb,
  input  logic                  reset_control,
  input  logic                  phase_arb,
  input  logic                  phase_decide,
  input  logic                  phase_write,

  // ARB
  input  logic [4:0]            pend_free_index,
  input  logic                  take_scan,
  output op_t                   scan_op,
  output logic                  scan_request,
  output logic                  scan_overdue,
  output logic                  scan_needs_entry,
  output logic [1:0]            probe_state,
  output logic                  probe_clear,

  // operations between ARB and READ, which a probe must wait for
  input  logic                  map_valid,
  input  logic                  key_valid,
  input  logic                  read_valid,
  input  logic                  map_after_probe,
  input  logic                  key_after_probe,
  // only the kind and the probe marker of the operation in READ are needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                   read_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][9:0]       read_set,

  // DECIDE: the bucket words, the write one ahead and the source entry of a probe
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                   decide_op,
  input  forward_t              write_forward,
  input  source_entry_t         probe_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  sig_entry_t [1:0][7:0] bucket_memory,
  input  logic [1:0]            bucket_equal,
  input  logic                  probe_found,
  input  logic                  scan_read,
  input  logic [31:0][9:0]      inverse_a,
  input  logic [31:0][9:0]      inverse_b,
  input  logic [9:0][9:0]       inverse_set,
  output sig_entry_t [7:0]      aged_word,
  output logic [7:0]            scan_remaining,
  output logic [2:0]            scan_read_way,

  // WRITE
  input  logic                  write_valid,
  // only the kind, walk, index and host request of the operation in WRITE are needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                   write_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  host_op_at_write,
  input  logic [31:0]           flush_reads,
  output logic                  flush_pending,
  output logic [9:0]            flush_tenant,
  output logic                  flush_running
);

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

  // host settings
  logic [12:0] scan_gap;
  logic [23:0] age_divider;

  // walk state
  logic [1:0]  scan_walk;
  logic [13:0] scan_index;
  logic [7:0]  scan_ways_read;
  logic [13:0] scan_since;
  logic [15:0] scan_lag;
  logic        scan_due;
  logic        scan_inflight;
  logic [9:0]  probe_tenant;
  logic        probe_live;
  logic        probe_disturbed;
  logic        probe_freeing;
  logic        probe_unchecked;
  logic [7:0]  walk_count [3];
  logic        flush_mode;
  logic        scan_probe;

  assign probe_unchecked = (map_valid && map_after_probe) || (key_valid && key_after_probe)
                        || (read_valid && read_op.after_probe);

  // Between a probe and its source step only returned reads and restarts issue, and the step
  // waits until they have passed READ. The probe is redone when one of them has the walked
  // set and could insert into a way the probe saw free, or free a live entry at its last
  // decrement (second pass or commit). After such a free an insert can give the way to
  // another tenant's source, and the step would refill it with the probed tenant's rate.
  assign probe_clear = !probe_unchecked && !(probe_live ? probe_freeing : probe_disturbed);

  assign scan_probe = scan_walk == WALK_SOURCES && probe_state == 2'd0;
  assign scan_needs_entry = scan_walk == WALK_BUCKETS;
  assign scan_request = scan_due && !scan_inflight;

  // ages advance on walk n of a state with divider d when n mod d = d - 1
  logic [2:0] walk_advance;
  always_comb begin
    for (int s = 0; s < 3; s++)
      walk_advance[2 - s] = age_divider[8*s +: 8] != 8'd0 && walk_count[s] == age_divider[8*s +: 8] - 8'd1;
  end

  // the step offered to ARB
  always_comb begin
    scan_op = '0;
    scan_op.kind = OP_SCAN;
    scan_op.walk = scan_walk;
    scan_op.index = scan_index;
    scan_op.ways_read = scan_ways_read;
    case (scan_walk)
      WALK_BUCKETS: begin
        scan_op.flush = flush_mode;
        scan_op.advance = scan_ways_read == 8'd0 ? walk_advance : 3'b000;
        scan_op.pend_valid = 1'b1;
        scan_op.pend = pend_free_index;
        scan_op.pend_kind = flush_mode ? PEND_FLUSH : PEND_EXPIRY;
      end
      WALK_SOURCES: begin
        // a source step needs its tenant, which a probe finds first
        if (scan_probe) scan_op.kind = OP_PROBE;
        scan_op.tenant = probe_tenant;
      end
      default: scan_op.tenant = scan_index[9:0];
    endcase
  end

  // Schedule. In every slot, scan_since counts the slots between the last step and this one
  // and scan_lag how late the last step issued against its due slot, so a step is due once
  //   scan_since + scan_lag >= scan gap  and  scan_since >= min(scan gap, 32).
  // Reset leaves both at zero, as if a step had issued in the slot before.
  localparam int OVERDUE_BITS = $clog2(SCAN_OVERDUE_SLOTS);

  logic                    step_taken;
  logic                    gap_write_at_write;
  logic [12:0]             gap_next, gap_ahead;
  logic [16:0]             reach_ahead;
  logic [13:0]             since_ahead;
  logic                    since_past_floor;
  logic                    due_next;
  logic [15:0]             lag_ahead;
  logic [OVERDUE_BITS-1:0] overdue_count;

  assign step_taken = take_scan && !scan_probe;

  // the gap that ARB sees in the next slot, a global write included
  assign gap_write_at_write = write_valid && write_op.kind == OP_HOST
                           && write_op.host.opcode == HOST_GLOBAL_WRITE && write_op.host.args[15:0] == 16'h0007;
  assign gap_next = gap_write_at_write ? write_op.host.args[44:32] : scan_gap;

  // The registers change only at the slot edge, so cycle A registers the gap, the sums of the
  // next slot and the lag of a step taken in this one, and the slot edge only compares. The
  // reach leaves out the saturation of scan_since, which changes no due test.
  always_ff @(posedge clk) begin
    logic [16:0] late;

    if (!phase_arb) begin
      gap_ahead <= gap_next;
      reach_ahead <= 17'(scan_since) + 17'(scan_lag) + 17'd1;
      since_ahead <= scan_since + 14'(scan_since != '1);
      since_past_floor <= scan_since >= 14'd31;

      // a step issues only when due, so this never goes below zero
      late = 17'(scan_since) + 17'(scan_lag) - 17'(scan_gap);
      lag_ahead <= late > 17'(SCAN_LAG_MAX) ? 16'(SCAN_LAG_MAX) : late[15:0];
    end
  end

  assign due_next = reach_ahead >= 17'(gap_ahead) && (since_past_floor || since_ahead >= 14'(gap_ahead));

  // pacing, at the slot edge
  always_ff @(posedge clk or posedge reset_arb) begin
    if (reset_arb) begin
      scan_since <= '0;
      scan_lag <= '0;
      scan_due <= 1'b0;
      scan_overdue <= 1'b0;
      overdue_count <= '0;
      scan_inflight <= 1'b0;
    end else if (phase_arb) begin
      if (step_taken) begin
        scan_since <= '0;
        scan_lag <= lag_ahead;
        scan_due <= gap_ahead == 13'd0;
      end else begin
        scan_since <= since_ahead;
        scan_due <= due_next;
      end

      // slots since the due slot, through a source step's probe window
      if (!step_taken && scan_due && due_next) begin
        if (!scan_overdue) overdue_count <= overdue_count + 1'b1;
        if (overdue_count == OVERDUE_BITS'(SCAN_OVERDUE_SLOTS - 1)) scan_overdue <= 1'b1;
      end else begin
        overdue_count <= '0;
        scan_overdue <= 1'b0;
      end

      if (take_scan) scan_inflight <= 1'b1;
      else if (write_valid && (write_op.kind == OP_SCAN || write_op.kind == OP_PROBE)) scan_inflight <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The schedule counted in whole slots from reset, against which the registers must agree.
  // The reference saturates the slots since the last step as the register does.
  longint slot_number, last_step_slot, reference_lag, reference_due_slot;
  logic   reference_due;

  always_comb begin
    longint since, gap;
    since = slot_number - last_step_slot - 1;
    if (since > 16383) since = 16383;
    gap = longint'(scan_gap);
    reference_due = since + reference_lag >= gap && since >= (gap < 32 ? gap : 32);
  end

  always @(posedge clk) begin
    if (reset_arb) begin
      slot_number <= 0;
      last_step_slot <= -1;
      reference_lag <= 0;
      reference_due_slot <= -1;
    end else if (phase_arb) begin
      if (scan_due != reference_due)
        $error("core: scanner due flag %0d in slot %0d, the schedule gives %0d (last step in slot %0d, lag %0d, gap %0d)",
               scan_due, slot_number, reference_due, last_step_slot, reference_lag, scan_gap);
      if (take_scan && !scan_due)
        $error("core: scanner %s issued in slot %0d before its due slot", scan_probe ? "probe" : "step", slot_number);
      if (scan_overdue != (scan_due && reference_due_slot >= 0 && slot_number - reference_due_slot >= SCAN_OVERDUE_SLOTS))
        $error("core: scanner overdue flag %0d in slot %0d, due since slot %0d", scan_overdue, slot_number,
               reference_due_slot);

      if (!scan_due) reference_due_slot <= -1;
      else if (reference_due_slot < 0) reference_due_slot <= slot_number;
      if (step_taken) begin
        longint since;
        since = slot_number - last_step_slot - 1;
        if (since > 16383) since = 16383;
        reference_lag <= since + reference_lag - longint'(scan_gap) > SCAN_LAG_MAX ? SCAN_LAG_MAX
                       : since + reference_lag - longint'(scan_gap);
        last_step_slot <= slot_number;
        reference_due_slot <= -1;
      end
      slot_number <= slot_number + 1;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // DECIDE, cycle A: a bucket step ages both possible words and finds their due ways, and the
  // forward hit selects
  always_ff @(posedge clk) begin
    // the probe marker of the operation is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    op_t              op;
    forward_t         wf;
    /* verilator lint_on UNUSEDSIGNAL */
    sig_entry_t       way_entry;
    sig_entry_t [7:0] memory_word, written_word, aged;
    sig_entry_t [1:0][7:0] aged_words;
    logic             advance, half, hit;
    logic [7:0]       memory_due, written_due, wanted;

    op = decide_op;
    wf = write_forward;
    if (!phase_decide) begin
      half = op.index[12];
      hit = wf.bucket_write && wf.bucket_half == half && bucket_equal[half];
      written_word = wf.bucket_data;

      // ages
      for (int v = 0; v < 2; v++) begin
        aged = v == 1 ? wf.bucket_data : bucket_memory[op.index[12]];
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
        aged_words[v] = aged;
      end
      aged_word <= aged_words[hit];

      // due ways
      memory_word = bucket_memory[op.index[12]];
      for (int w = 0; w < 8; w++) begin
        way_entry = memory_word[w];
        memory_due[w] = tag_read_due(way_entry.state, way_entry.age, op.advance, op.flush);
        way_entry = written_word[w];
        written_due[w] = tag_read_due(way_entry.state, way_entry.age, op.advance, op.flush);
      end
      wanted = hit ? written_due : memory_due;
      scan_remaining <= wanted & ~op.ways_read;
    end
  end

  assign scan_read_way = lowest8(scan_remaining);

  // ---------------------------------------------------------------------------
  // DECIDE, cycle B: the ways a bucket step has read, and the tenant that a probe found
  logic       next_scan_stay, write_scan_stay;
  logic [7:0] next_scan_ways_read, write_scan_ways_read;
  logic [9:0] next_probe_tenant, write_probe_tenant;
  logic       write_probe_live;

  always_comb begin
    logic [31:0] probe_quotient;
    logic [9:0]  probe_set;

    next_scan_stay = 1'b0;
    next_scan_ways_read = '0;
    if (scan_read) begin
      next_scan_stay = more_than_one8(scan_remaining);
      next_scan_ways_read = decide_op.ways_read | (8'b1 << scan_read_way);
    end

    probe_quotient = probe_entry.quotient;
    probe_set = decide_op.index[12:3];
    next_probe_tenant = '0;
    if (decide_op.kind == OP_PROBE) begin
      for (int q = 0; q < 32; q++)
        if (probe_quotient[q]) next_probe_tenant = next_probe_tenant ^ (decide_op.index[13] ? inverse_b[q] : inverse_a[q]);
      for (int i = 0; i < 10; i++)
        if (probe_set[i]) next_probe_tenant = next_probe_tenant ^ inverse_set[i];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_write) begin
      write_scan_stay <= next_scan_stay;
      write_scan_ways_read <= next_scan_ways_read;
      write_probe_tenant <= next_probe_tenant;
      write_probe_live <= probe_found;
    end
  end

  // ---------------------------------------------------------------------------
  // host settings and the flush request, at the slot edge of WRITE
  logic scan_at_write, scan_walk_restarts;

  assign scan_at_write = write_valid && write_op.kind == OP_SCAN;
  assign scan_walk_restarts = scan_at_write && phase_write && write_op.walk == WALK_TENANTS
                           && write_op.index[9:0] == 10'd1023;

  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) begin
      scan_gap <= 13'd512;
      age_divider <= 24'h3C0C06;
      flush_pending <= 1'b0;
      flush_tenant <= '0;
    end else begin
      if (host_op_at_write && write_op.host.opcode == HOST_GLOBAL_WRITE) begin
        case (write_op.host.args[15:0])
          16'h0007: scan_gap <= write_op.host.args[44:32];
          16'h0008: age_divider <= write_op.host.args[55:32];
          default: ;
        endcase
      end
      if (host_op_at_write && write_op.host.opcode == HOST_FLUSH) begin
        flush_pending <= 1'b1;
        flush_tenant <= write_op.host.args[9:0];
      end
      if (scan_walk_restarts) flush_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // walk, at the slot edge
  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) begin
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
    end else if (phase_write) begin
      if (take_scan && scan_probe) begin
        probe_state <= 2'd1;
        probe_disturbed <= 1'b0;
        probe_freeing <= 1'b0;
      end else if (take_scan) probe_state <= 2'd0;
      else if (probe_state == 2'd2 && (probe_live ? probe_freeing : probe_disturbed)) probe_state <= 2'd0;
      if (read_valid && read_op.after_probe && read_set[scan_index[13]] == scan_index[12:3]) begin
        if (read_op.kind == OP_LOOKUP || read_op.kind == OP_SECOND) probe_disturbed <= 1'b1;
        if (read_op.kind == OP_SECOND || read_op.kind == OP_COMMIT) probe_freeing <= 1'b1;
      end
      if (write_valid && write_op.kind == OP_PROBE) begin
        probe_state <= 2'd2;
        probe_tenant <= write_probe_tenant;
        probe_live <= write_probe_live;
      end
      if (scan_at_write) begin
        if (write_op.walk == WALK_BUCKETS && write_scan_stay) begin
          scan_ways_read <= write_scan_ways_read;
        end else begin
          scan_ways_read <= '0;
          scan_index <= scan_index + 1'b1;
          case (write_op.walk)
            WALK_BUCKETS: if (write_op.index[12:0] == 13'h1FFF) begin
              scan_walk <= WALK_SOURCES;
              scan_index <= '0;
              flush_mode <= 1'b0;
            end
            WALK_SOURCES: if (write_op.index == 14'h3FFF) begin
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

  always_ff @(posedge clk or posedge reset_control) begin
    if (reset_control) flush_running <= 1'b0;
    else flush_running <= flush_pending || flush_mode || |flush_reads;
  end

endmodule
