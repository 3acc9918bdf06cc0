// Transmit side of one direction: reads the packet buffer, holds each frame until its
// verdict, and sends forwarded frames strictly in sequence through the transmit MAC.
// A frame starts once its verdict is known and 64 of its bytes (or all of it) are buffered.
// A frame that runs dry mid-way carries error symbols and is cut after STALL_LIMIT byte
// times (16, or 128 ns), which only a stopped receive clock can cause.
// After a reset of this side, or when hold is raised for a core reset, we discard every
// frame buffered up to that point, because its verdict may be lost, and resume at the next.
module port_transmit
  import cac_pkg::*;
#(
  parameter int ADDRESS_BITS = 12,
  parameter int GAP_WATERMARK = 256,
  parameter int STALL_LIMIT = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    kept_clear,
  input  logic                    hold,

  // packet buffer read port and the counts that cross to and from the receive side
  output logic [ADDRESS_BITS-1:0] buffer_address,
  output logic [ADDRESS_BITS-1:1] buffer_address_next,
  input  logic [8:0]              buffer_data,
  input  logic [ADDRESS_BITS:0]   write_gray,
  output logic [ADDRESS_BITS:0]   read_gray,
  input  logic [7:0]              frames_done_gray,
  output logic [7:0]              released_gray,

  input  logic                    verdict_valid,
  input  logic [SEQ_BITS-1:0]     verdict_seq,
  input  logic                    verdict_forward,

  output logic                    tx_enable,
  output logic                    tx_error,
  output logic [7:0]              tx_data,

  output logic [3:0][EVENT_BITS-1:0] stats_gray
);

  // Gap shrink. A receiver 150 ppm fast that sends 2,000-byte frames with 12-byte gaps
  // gains 2,020 x 150e-6 = 0.3 byte a frame on us, and one 8-byte gap wins back 4 bytes.
  // GAP_WATERMARK (256 words, 2 us of line time) sits below the backlog that one verdict
  // wait leaves behind (about 450 bytes), so drift never adds to the latency, and far
  // below the 2,090 words at which the receive side starts refusing frames.
  localparam int NORMAL_GAP = 12;
  localparam int SHORT_GAP = 8;

  // start word, 64 bytes and the word after them
  localparam int START_WORDS = 66;
  localparam int QUEUE_DEPTH = 7;
  localparam logic [2:0] END_GOOD = 3'd0;

  function automatic logic [ADDRESS_BITS:0] pointer_to_gray(logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // buffer words: {0, byte}, start {1, 1, seq}, end marker {1, 0, 0000, code}
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_start(logic [8:0] word);
    return word[8:7] == 2'b11;
  endfunction

  function automatic logic is_end(logic [8:0] word);
    return word[8:7] == 2'b10;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // crossings from the receive side
  logic [ADDRESS_BITS:0] write_pointer;
  logic [7:0]            frames_done;
  logic [ADDRESS_BITS:0] write_gray_sync;
  logic [7:0]            frames_done_gray_sync;

  sync_bit #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
    .clk(clk), .rst(rst), .in(write_gray), .out(write_gray_sync)
  );
  sync_bit #(.WIDTH(8)) frames_done_sync (
    .clk(clk), .rst(rst), .in(frames_done_gray), .out(frames_done_gray_sync)
  );

  logic [ADDRESS_BITS:0] write_pointer_decoded;
  logic [7:0]            frames_done_decoded;

  gray_decode #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_decode (
    .gray(write_gray_sync), .binary(write_pointer_decoded)
  );
  gray_decode #(.WIDTH(8)) frames_done_decode (.gray(frames_done_gray_sync), .binary(frames_done_decoded));

  // converted a cycle later, to keep the Gray decode out of the pop path
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      frames_done   <= '0;
    end else begin
      write_pointer <= write_pointer_decoded;
      frames_done   <= frames_done_decoded;
    end
  end

  // state kept through a reset of this side while kept_clear is low: the buffer position and
  // the frames released, cleared while kept_clear is asserted. port_direction drives
  // kept_clear with this side's reset, which comes only with the global reset.
  logic [ADDRESS_BITS:0] read_pointer, read_pointer_next;
  logic [ADDRESS_BITS:0] start_mark, backlog_mark;
  logic [7:0]            released, released_next;
  logic                  between_frames;

  initial begin
    read_pointer      = '0;
    read_pointer_next = (ADDRESS_BITS + 1)'(1);
    start_mark        = (ADDRESS_BITS + 1)'(START_WORDS);
    backlog_mark      = (ADDRESS_BITS + 1)'(GAP_WATERMARK + 1);
    read_gray         = '0;
    released          = '0;
    released_next     = 8'd1;
    released_gray     = '0;
    between_frames    = 1'b1;
  end

  // The states that pop only while no hold is up share the top bit, which keeps pop shallow.
  typedef enum logic [2:0] {
    SETTLE = 3'd0, PREAMBLE = 3'd1, DATA = 3'd2, FINISH = 3'd3,
    SEEK = 3'd4, IDLE = 3'd5, DROP = 3'd6, SKIP = 3'd7
  } state_t;

  state_t state;
  logic   pop;

  // Read-ahead queue, refilled from the buffer one word a cycle. The block RAMs read every
  // cycle into their own output registers, two cycles after the address, and the word then
  // passes two plain registers, the first of them behind the half select and with no other
  // load. A read therefore reaches the queue four cycles after it is issued. The fill level
  // is kept as a thermometer code.
  logic [ADDRESS_BITS:0]  fetch_pointer;
  logic [8:0]             queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] filled;
  logic                   reading, returned_valid, captured_valid, fetched_valid;
  logic [8:0]             captured, fetched;
  logic                   fetch, room;
  logic [8:0]             head, next;
  logic                   has_head, has_next;
  logic [QUEUE_DEPTH-1:0] claimed;

  // Words read and not yet popped, a thermometer code like the fill. A read is issued only
  // while they leave room in the queue.
  assign room = !claimed[QUEUE_DEPTH-1];

  // more: words beyond the fetch pointer, judged against the write pointer a cycle ago
  logic                  more;
  logic [ADDRESS_BITS:0] fetch_pointer_next;

  assign fetch          = state != SETTLE && more && room;
  assign buffer_address = fetch_pointer[ADDRESS_BITS-1:0];

  // the word pair address of the next cycle, for the copy that the buffer keeps
  always_comb begin
    if (state == SETTLE) buffer_address_next = read_pointer[ADDRESS_BITS-1:1];
    else if (fetch)      buffer_address_next = fetch_pointer_next[ADDRESS_BITS-1:1];
    else                 buffer_address_next = fetch_pointer[ADDRESS_BITS-1:1];
  end

  assign head     = queue[0];
  assign next     = queue[1];
  assign has_head = filled[0];
  assign has_next = filled[1];

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      fetch_pointer      <= read_pointer;
      fetch_pointer_next <= read_pointer_next;
    end else if (fetch) begin
      fetch_pointer      <= fetch_pointer_next;
      fetch_pointer_next <= fetch_pointer_next + 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 more <= 1'b0;
    else if (state == SETTLE) more <= 1'b0;
    else if (fetch)          more <= write_pointer != fetch_pointer_next;
    else                     more <= write_pointer != fetch_pointer;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      filled         <= '0;
      claimed        <= '0;
      reading        <= 1'b0;
      returned_valid <= 1'b0;
      captured_valid <= 1'b0;
      fetched_valid  <= 1'b0;
    end else if (state == SETTLE) begin
      filled         <= '0;
      claimed        <= '0;
      reading        <= 1'b0;
      returned_valid <= 1'b0;
      captured_valid <= 1'b0;
      fetched_valid  <= 1'b0;
    end else begin
      reading        <= fetch;
      returned_valid <= reading;
      captured_valid <= returned_valid;
      fetched_valid  <= captured_valid;
      if (fetched_valid && !pop)      filled <= {filled[QUEUE_DEPTH-2:0], 1'b1};
      else if (pop && !fetched_valid) filled <= {1'b0, filled[QUEUE_DEPTH-1:1]};
      if (fetch && !pop)              claimed <= {claimed[QUEUE_DEPTH-2:0], 1'b1};
      else if (pop && !fetch)         claimed <= {1'b0, claimed[QUEUE_DEPTH-1:1]};
    end
  end

  // Each entry takes the fetched word when it is the first free one after this cycle's
  // pop. Both outcomes are formed ahead, and pop, the latest signal here, only picks one.
  logic [8:0] popped_entry [QUEUE_DEPTH];
  logic [8:0] kept_entry [QUEUE_DEPTH];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fetched_valid && filled[i] && (i == QUEUE_DEPTH - 1 || !filled[i+1])) popped_entry[i] = fetched;
      else if (i < QUEUE_DEPTH - 1)                                            popped_entry[i] = queue[i+1];
      else                                                                     popped_entry[i] = queue[i];

      if (fetched_valid && !filled[i] && (i == 0 || filled[i-1])) kept_entry[i] = fetched;
      else                                                        kept_entry[i] = queue[i];
    end
  end

  always_ff @(posedge clk) begin
    captured <= buffer_data;
    fetched  <= captured;
    for (int i = 0; i < QUEUE_DEPTH; i++) queue[i] <= pop ? popped_entry[i] : kept_entry[i];
  end

  // verdict store, one entry per sequence number
  logic [VERDICT_STORE_DEPTH-1:0] verdict_known;
  logic [VERDICT_STORE_DEPTH-1:0] verdict_pass;
  logic                           captured_verdict;
  logic [SEQ_BITS-1:0]            captured_seq;
  logic                           captured_forward;
  logic                           incoming_valid;
  logic [SEQ_BITS-1:0]            incoming_seq;
  logic                           incoming_forward;
  logic                           incoming_in_window;
  logic                           release_frame;

  // The verdict bus leaves one register beside the verdict FIFO and reaches all four
  // directions. Each direction takes it into a register of its own with nothing in front,
  // loaded only on its own verdicts so that synthesis cannot merge the four copies into one
  // register that all four stores hang on. This costs the verdict one transmit cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) captured_verdict <= 1'b0;
    else     captured_verdict <= verdict_valid;
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      captured_seq     <= verdict_seq;
      captured_forward <= verdict_forward;
    end
  end

  // Only the 64 sequence numbers from the oldest unreleased frame on can be in flight, so
  // a verdict behind that window belongs to a frame discarded after a reset and is ignored.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      incoming_valid     <= 1'b0;
      incoming_in_window <= 1'b0;
    end else begin
      incoming_valid     <= captured_verdict;
      incoming_in_window <= 7'(captured_seq - released[SEQ_BITS-1:0]) < 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    incoming_seq     <= captured_seq;
    incoming_forward <= captured_forward;
  end

  // a released frame clears its entry a cycle later, to keep the pop logic off the store
  logic                clear_valid;
  logic [SEQ_BITS-1:0] clear_seq;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) clear_valid <= 1'b0;
    else     clear_valid <= release_frame;
  end

  always_ff @(posedge clk) begin
    clear_seq <= released[SEQ_BITS-1:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      verdict_known <= '0;
    end else begin
      if (incoming_valid && incoming_in_window) verdict_known[incoming_seq] <= 1'b1;
      if (clear_valid) verdict_known[clear_seq] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid && incoming_in_window) verdict_pass[incoming_seq] <= incoming_forward;
  end

  // Head frame lookups, registered. The store is read in two steps (sixteen entries, then
  // eight groups), so a lookup is fresh once the head has stayed put for two cycles. The
  // second step is the narrower one because the start rule below adds its own logic to it.
  logic        lookup_settling, lookup_fresh, lookup_known, lookup_pass;
  logic [7:0]  group_known, group_pass;
  logic [2:0]  group_select;
  logic        enough_buffered, head_complete, backlog_high;

  // The start and gap thresholds ride along with the read pointer, so each check is a
  // single subtraction whose sign says whether the fill is below the threshold. The fill
  // never exceeds the buffer size, so the difference cannot wrap into the positive half.
  logic [ADDRESS_BITS:0] start_shortfall, backlog_shortfall;

  assign start_shortfall   = write_pointer - start_mark;
  assign backlog_shortfall = write_pointer - backlog_mark;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_known[g] <= verdict_known[{3'(g), head[3:0]}];
      group_pass[g]  <= verdict_pass[{3'(g), head[3:0]}];
    end
    group_select <= head[SEQ_BITS-1:4];
    lookup_known <= group_known[group_select];
    lookup_pass  <= group_pass[group_select];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_settling <= 1'b0;
      lookup_fresh    <= 1'b0;
      enough_buffered <= 1'b0;
      head_complete   <= 1'b0;
      backlog_high    <= 1'b0;
    end else begin
      lookup_settling <= has_head && !pop;
      lookup_fresh    <= lookup_settling && has_head && !pop;
      enough_buffered <= !start_shortfall[ADDRESS_BITS];
      head_complete   <= frames_done != released;
      backlog_high    <= !backlog_shortfall[ADDRESS_BITS];
    end
  end

  // transmit state machine
  logic [2:0]            settle_count;
  logic [ADDRESS_BITS:0] seek_left;
  logic                  boundary_reached;
  logic [2:0]            preamble_count;
  logic [4:0]            stall_count;
  logic                  stall_last;
  logic                  errored;
  logic [3:0]            gap_count;
  logic                  gap_done;
  logic                  send_enable, send_error;
  logic [7:0]            send_data;
  state_t                state_next;
  logic                  cut, finish, stalled;
  logic [3:0]            stat_event;

  // The start rule of a frame whose verdict is known, formed from the next values of its
  // inputs so that pop sees a single flag. The gap count ignores a finish or cut in this
  // cycle, which never precedes an IDLE cycle with a fresh lookup.
  logic start_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) start_ready <= 1'b0;
    else     start_ready <= group_known[group_select]
                            && (!group_pass[group_select]
                                || ((gap_done || gap_count == 4'd1)
                                    && (!start_shortfall[ADDRESS_BITS] || frames_done != released)));
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (state == IDLE && lookup_fresh
        && start_ready != (lookup_known && (!lookup_pass || (gap_done && (enough_buffered || head_complete)))))
      $error("port_transmit: start_ready disagrees with the start rule");
  end
`endif

  // A hold that rises and falls while a frame is leaving would go unseen, and we would
  // then wait for a verdict that the core reset lost. So stop keeps every hold until we
  // settle, and the write pointer at the end of the hold marks where the seek goes. When
  // the hold is still up as we settle, the seek goes to the pointer at its release.
  logic                  stop, seek_from_hold;
  logic [ADDRESS_BITS:0] hold_pointer, seek_distance;

  always_ff @(posedge clk) begin
    if (hold) hold_pointer <= write_pointer;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stop           <= 1'b0;
      seek_from_hold <= 1'b0;
    end else begin
      stop <= hold || (stop && state != SETTLE);
      if (state != SETTLE) seek_from_hold <= stop && !hold;
      else if (hold)       seek_from_hold <= 1'b0;
    end
  end

  // formed a cycle ahead, while the read pointer stands still in SETTLE
  always_ff @(posedge clk) begin
    seek_distance <= (seek_from_hold ? hold_pointer : write_pointer) - read_pointer;
  end

  // Words leave the queue in these cases only. Pop is written out per state, apart from
  // the case statement, because it is the deepest net of this side.
  assign pop = (state == SEEK && !stop && !(boundary_reached && between_frames) && has_head)
               || (state == IDLE && !stop && has_head && is_start(head) && lookup_fresh && start_ready)
               || ((state == DROP || state == SKIP) && !stop && has_head)
               || (state == DATA && has_head && has_next && !is_end(head))
               || state == FINISH;

  always_comb begin
    state_next  = state;
    send_enable = 1'b0;
    send_error  = 1'b0;
    send_data   = 8'h00;
    cut         = 1'b0;
    finish      = 1'b0;
    stalled     = 1'b0;

    case (state)
      SETTLE: ;

      SEEK:
        if (stop) state_next = SETTLE;
        else if (boundary_reached && between_frames) state_next = IDLE;

      IDLE:
        if (stop) begin
          state_next = SETTLE;
        end else if (has_head && !is_start(head)) begin
          state_next = SKIP;
        end else if (has_head && lookup_fresh && lookup_known) begin
          if (!lookup_pass)                                        state_next = DROP;
          else if (gap_done && (enough_buffered || head_complete)) state_next = PREAMBLE;
        end

      DROP, SKIP:
        if (stop) begin
          state_next = SETTLE;
        end else if (has_head && is_end(head)) begin
          state_next = IDLE;
        end

      PREAMBLE: begin
        send_enable = 1'b1;
        send_data   = preamble_count == 3'd7 ? 8'hD5 : 8'h55;
        if (preamble_count == 3'd7) state_next = DATA;
      end

      DATA:
        if (has_head && is_end(head)) begin
          // frame closed with no bytes at all
          send_enable = 1'b1;
          send_error  = 1'b1;
          state_next  = FINISH;
        end else if (has_head && has_next) begin
          send_enable = 1'b1;
          send_data   = head[7:0];
          if (next[8]) begin
            send_error = errored || !is_end(next) || next[2:0] != END_GOOD;
            if (is_end(next)) state_next = FINISH;
            else              state_next = SKIP;
            cut        = is_start(next);
          end
        end else begin
          // ran dry: error symbols until the data returns or the limit is reached
          send_enable = 1'b1;
          send_error  = 1'b1;
          stalled     = 1'b1;
          if (stall_last) begin
            state_next = SKIP;
            cut        = 1'b1;
          end
        end

      FINISH: begin
        finish     = 1'b1;
        state_next = IDLE;
      end

      default:
        state_next = SETTLE;
    endcase
  end

  // the same as pop of an end marker, written out per state to keep it shallow
  assign release_frame = is_end(head) && has_head
                         && (state == FINISH
                             || (!stop && (state == DROP || state == SKIP
                                           || (state == SEEK && !(boundary_reached && between_frames)))));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= SETTLE;
      settle_count     <= '0;
      seek_left        <= '0;
      boundary_reached <= 1'b0;
      preamble_count   <= '0;
      stall_count      <= '0;
      stall_last       <= 1'b0;
      errored          <= 1'b0;
      gap_count        <= '0;
      gap_done         <= 1'b1;
      tx_enable        <= 1'b0;
      tx_error         <= 1'b0;
      tx_data          <= '0;
    end else begin
      state     <= state_next;
      tx_enable <= send_enable;
      tx_error  <= send_error;
      tx_data   <= send_data;

      if (state != SETTLE) settle_count <= '0;

      if (state == SETTLE) begin
        // wait for the pointer synchronizers and for the core side to finish its flush
        if (settle_count != 3'd7) settle_count <= settle_count + 1'b1;
        else if (!hold) begin
          state            <= SEEK;
          seek_left        <= seek_distance[ADDRESS_BITS] ? '0 : seek_distance;
          boundary_reached <= seek_distance[ADDRESS_BITS] || seek_distance == '0;
        end
      end

      // everything written before the seek began is discarded
      if (state == SEEK && pop) begin
        seek_left <= seek_left - 1'b1;
        if (seek_left == 1) boundary_reached <= 1'b1;
      end

      if (state == PREAMBLE) preamble_count <= preamble_count + 1'b1;
      else                   preamble_count <= '0;

      if (stalled) begin
        stall_count <= stall_count + 1'b1;
        stall_last  <= stall_count == 5'(STALL_LIMIT - 2);
        errored     <= 1'b1;
      end else if (state != DATA) begin
        stall_count <= '0;
        stall_last  <= 1'b0;
        errored     <= 1'b0;
      end

      // the gap counts idle byte times after the last byte, shrunk while the backlog is high
      if (finish) begin
        gap_count <= 4'(backlog_high ? SHORT_GAP - 2 : NORMAL_GAP - 2);
        gap_done  <= 1'b0;
      end else if (cut) begin
        gap_count <= 4'(backlog_high ? SHORT_GAP - 1 : NORMAL_GAP - 1);
        gap_done  <= 1'b0;
      end else if (!gap_done) begin
        gap_count <= gap_count - 1'b1;
        gap_done  <= gap_count == 4'd1;
      end
    end
  end

  // Kept state updates, with the incremented values ready in advance. The read pointer and
  // the start and backlog marks follow a registered copy of pop, to keep the fanout of pop
  // low. Nothing reads them within two cycles of a pop, apart from the receive side, for
  // which the buffer then looks fuller for one cycle, and the gap choice at a frame end,
  // which may count one word too many against the watermark.
  logic popped;

  initial popped = 1'b0;

  //
  // pop and release_frame come from registers that this side's reset sets asynchronously,
  // so a global reset that lands on a clock edge may leave these registers apart from each
  // other and from the receive side's counts. They are therefore cleared asynchronously,
  // to the values they start from, while both sides of the direction are in reset.
  always_ff @(posedge clk or posedge kept_clear) begin
    if (kept_clear) begin
      popped            <= 1'b0;
      read_pointer      <= '0;
      read_pointer_next <= (ADDRESS_BITS + 1)'(1);
      start_mark        <= (ADDRESS_BITS + 1)'(START_WORDS);
      backlog_mark      <= (ADDRESS_BITS + 1)'(GAP_WATERMARK + 1);
      read_gray         <= '0;
      between_frames    <= 1'b1;
      released          <= '0;
      released_next     <= 8'd1;
      released_gray     <= '0;
    end else begin
      popped <= pop;
      if (popped) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
        start_mark        <= start_mark + 1'b1;
        backlog_mark      <= backlog_mark + 1'b1;
        read_gray         <= pointer_to_gray(read_pointer_next);
      end
      if (pop) begin
        if (is_end(head))   between_frames <= 1'b1;
        if (is_start(head)) between_frames <= 1'b0;
      end
      if (release_frame) begin
        released      <= released_next;
        released_next <= released_next + 1'b1;
        released_gray <= released_next ^ (released_next >> 1);
      end
    end
  end

  // statistics
  logic finish_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) finish_error <= 1'b0;
    else if (state == DATA) finish_error <= send_error;
  end

  // written out per state rather than through pop, which is the deepest net here
  assign stat_event[0] = state == FINISH && !finish_error;
  assign stat_event[1] = state == DROP && !stop && has_head && is_end(head);
  assign stat_event[2] = (state == FINISH && finish_error) || cut;
  assign stat_event[3] = (state == SEEK && !stop && !(boundary_reached && between_frames)
                          && has_head && is_end(head))
                         || (state == IDLE && !stop && has_head && !is_start(head));

  event_counter #(.COUNTERS(4)) stats (.clk(clk), .increment(stat_event), .gray(stats_gray));

endmodule
