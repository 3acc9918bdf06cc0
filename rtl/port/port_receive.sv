// Receive side of one direction: frame admission, sequence numbers, buffer writes, the
// parser's byte stream and the descriptor FIFO. A frame is taken at its SFD only when the
// buffer has room for a whole 2,000-byte frame, the descriptor FIFO for three messages and
// the verdict store for one more sequence number; otherwise it is dropped whole and counted.
// The write pointer, the counts and the open-frame flag survive a reset of this domain alone,
// so after one we close the open frame with an abort marker and send an untracked
// descriptor with cause aborted for every frame that still owes one. They clear while
// kept_clear is asserted, which port_direction drives from the transmit reset, asserted only
// with the global reset, so both ends of the direction start that round from zero.
module port_receive
  import cac_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ADDRESS_BITS = 12
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    kept_clear,

  // framing from the receive MAC
  input  logic                    mac_start,
  input  logic                    mac_valid,
  input  logic [7:0]              mac_data,
  input  logic                    mac_end,
  input  logic                    mac_fcs_error,
  input  logic                    mac_receive_error,
  input  logic                    mac_runt,
  input  logic                    mac_oversize,

  input  logic                    port_enable,

  // packet buffer write port and the counts that cross to and from the transmit side
  output logic                    buffer_write,
  output logic [ADDRESS_BITS-1:0] buffer_address,
  output logic [8:0]              buffer_data,
  output logic [ADDRESS_BITS:0]   write_gray,
  input  logic [ADDRESS_BITS:0]   read_gray,
  output logic [7:0]              frames_done_gray,
  input  logic [7:0]              released_gray,

  // parser
  output logic                    parse_valid,
  output logic [7:0]              parse_data,
  output logic                    parse_start,
  output logic [SEQ_BITS-1:0]     parse_seq,
  output logic                    parse_end,
  output logic                    parse_good,
  output logic                    parse_runt,
  output logic                    parse_aborted,
  input  logic                    parsed_valid,
  input  descriptor_t             parsed,

  // descriptor FIFO write side
  output logic                    descriptor_write,
  output descriptor_t             descriptor,
  input  logic                    descriptor_full,
  input  logic [5:0]              descriptor_space,

  output logic [7:0][EVENT_BITS-1:0] stats_gray
);

  localparam int BUFFER_WORDS = 1 << ADDRESS_BITS;
  localparam int FRAME_WORDS = 2002;
  localparam int OUTSTANDING_LIMIT = 64;
  localparam int DESCRIPTOR_RESERVE = 3;

  // end marker codes, the low bits of a marker word {1, 0, 0000, code}
  localparam logic [2:0] END_GOOD = 3'd0;
  localparam logic [2:0] END_BAD = 3'd1;
  localparam logic [2:0] END_RUNT = 3'd2;
  localparam logic [2:0] END_CUT = 3'd3;
  localparam logic [2:0] END_ABORTED = 3'd4;

  function automatic logic [ADDRESS_BITS:0] pointer_to_gray(logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic descriptor_t aborted_descriptor(logic [SEQ_BITS-1:0] seq);
    descriptor_t result;
    result       = '0;
    result.port  = 2'(PORT);
    result.seq   = seq;
    result.cls   = CLASS_UNTRACKED;
    result.cause = CAUSE_ABORTED;
    return result;
  endfunction

  // crossings into this domain
  logic [ADDRESS_BITS:0] read_gray_sync;
  logic [7:0]            released_gray_sync;
  logic                  enabled;

  sync_bit #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clk(clk), .rst(rst), .in(read_gray), .out(read_gray_sync)
  );
  sync_bit #(.WIDTH(8)) released_sync (
    .clk(clk), .rst(rst), .in(released_gray), .out(released_gray_sync)
  );
  sync_bit enable_sync (
    .clk(clk), .rst(rst), .in(port_enable), .out(enabled)
  );

  logic [ADDRESS_BITS:0] read_pointer_decoded;
  logic [7:0]            released_decoded;

  gray_decode #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_decode (
    .gray(read_gray_sync), .binary(read_pointer_decoded)
  );
  gray_decode #(.WIDTH(8)) released_decode (.gray(released_gray_sync), .binary(released_decoded));

  // state kept through a reset of this domain
  logic [ADDRESS_BITS:0] write_pointer;
  logic [7:0]            seq_count;
  logic [7:0]            described_count;
  logic [7:0]            frames_done;
  logic [2:0]            done_delay;
  logic                  frame_open;
  logic                  pending;
  descriptor_t           pending_descriptor;
  logic                  owed_left;

  initial begin
    write_pointer    = '0;
    write_gray       = '0;
    seq_count        = '0;
    described_count  = '0;
    frames_done      = '0;
    frames_done_gray = '0;
    done_delay       = '0;
    frame_open       = 1'b0;
    pending          = 1'b0;
  end

  // recovery after reset
  typedef enum logic [1:0] {SETTLING, CLOSING, DESCRIBING, RUNNING} phase_t;

  phase_t     phase;
  logic [2:0] settle_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase        <= SETTLING;
      settle_count <= '0;
    end else begin
      case (phase)
        SETTLING:
          if (settle_count == 3'd7) phase <= CLOSING;
          else settle_count <= settle_count + 1'b1;
        CLOSING:
          phase <= DESCRIBING;
        DESCRIBING:
          if (!owed_left && !pending) phase <= RUNNING;
        default: ;
      endcase
    end
  end

  // admission checks
  logic room_ok, space_ok, window_ok;
  logic [ADDRESS_BITS:0] used_words;
  logic [7:0] outstanding;

  logic [ADDRESS_BITS:0] read_pointer;
  logic [7:0]            released;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pointer <= '0;
      released     <= '0;
    end else begin
      read_pointer <= read_pointer_decoded;
      released     <= released_decoded;
    end
  end

  logic [5:0] space;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      used_words  <= '0;
      outstanding <= '0;
      space       <= '0;
    end else begin
      used_words  <= write_pointer - read_pointer;
      outstanding <= seq_count - released;
      space       <= descriptor_space;
    end
  end

  // the checks lag the pointers by three cycles, covered by a margin of four words
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      room_ok   <= 1'b0;
      space_ok  <= 1'b0;
      window_ok <= 1'b0;
    end else begin
      room_ok   <= used_words <= (ADDRESS_BITS + 1)'(BUFFER_WORDS - FRAME_WORDS - 4);
      space_ok  <= space >= 6'(DESCRIPTOR_RESERVE);
      window_ok <= outstanding < 8'(OUTSTANDING_LIMIT);
    end
  end

  // buffer writes, at most one word a cycle
  logic running, take, write_byte, write_end, write_abort;
  logic [2:0] end_code;

  assign running     = phase == RUNNING;
  assign take        = running && mac_start && enabled && room_ok && space_ok && window_ok;
  assign write_byte  = running && frame_open && mac_valid;
  assign write_end   = running && frame_open && mac_end;
  assign write_abort = phase == CLOSING && frame_open;

  always_comb begin
    if (mac_oversize)                               end_code = END_CUT;
    else if (mac_runt)                              end_code = END_RUNT;
    else if (mac_fcs_error || mac_receive_error)    end_code = END_BAD;
    else                                            end_code = END_GOOD;
  end

  logic                    word_write;
  logic [8:0]              word;

  assign word_write = take || write_byte || write_end || write_abort;

  always_comb begin
    if (take)            word = {2'b11, seq_count[SEQ_BITS-1:0]};
    else if (write_byte) word = {1'b0, mac_data};
    else if (write_end)  word = {2'b10, 4'b0000, end_code};
    else                 word = {2'b10, 4'b0000, END_ABORTED};
  end

  // The buffer registers the write, and the published write pointer follows a cycle behind
  // the internal one to match. A reset of this domain alone does not reach these registers,
  // so a word caught by one is still written and counted once the clock runs again.
  assign buffer_write   = word_write;
  assign buffer_address = write_pointer[ADDRESS_BITS-1:0];
  assign buffer_data    = word;

  always_ff @(posedge clk or posedge kept_clear) begin
    if (kept_clear) write_gray <= '0;
    else            write_gray <= pointer_to_gray(write_pointer);
  end

  // parser stream
  assign parse_start   = take;
  assign parse_seq     = seq_count[SEQ_BITS-1:0];
  assign parse_valid   = write_byte;
  assign parse_data    = mac_data;
  assign parse_end     = write_end;
  assign parse_good    = end_code == END_GOOD;
  assign parse_runt    = end_code == END_RUNT;
  assign parse_aborted = 1'b0;

  // Descriptors from the parser, or aborted ones owed after a reset, wait in a register
  // until the FIFO takes them. The register is kept through a reset of this domain alone, so
  // a descriptor caught by one is written once the reset is over and the FIFO pointers have
  // settled.
  logic owed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) owed_left <= 1'b0;
    else     owed_left <= described_count != seq_count;
  end

  assign owed             = phase == DESCRIBING && owed_left && !pending;
  assign descriptor_write = pending && phase != SETTLING;
  assign descriptor       = pending_descriptor;

  always_ff @(posedge clk) begin
    if (parsed_valid || owed)
      pending_descriptor <= parsed_valid ? parsed : aborted_descriptor(described_count[SEQ_BITS-1:0]);
  end

  // Kept state updates. The events that step them come from registers that this domain's
  // reset sets asynchronously, so a global reset that lands on a clock edge may leave these
  // counts apart from each other and from the transmit side's. They are therefore cleared
  // asynchronously while both sides are in reset; a reset of this domain alone (a lost
  // receive clock) keeps them.
  always_ff @(posedge clk or posedge kept_clear) begin
    if (kept_clear) begin
      pending <= 1'b0;
    end else if (parsed_valid || owed) begin
      pending <= 1'b1;
    end else if (descriptor_write && !descriptor_full) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or posedge kept_clear) begin
    if (kept_clear) begin
      write_pointer    <= '0;
      seq_count        <= '0;
      frame_open       <= 1'b0;
      done_delay       <= '0;
      frames_done      <= '0;
      frames_done_gray <= '0;
      described_count  <= '0;
    end else begin
      if (word_write) write_pointer <= write_pointer + 1'b1;

      if (take) begin
        seq_count  <= seq_count + 1'b1;
        frame_open <= 1'b1;
      end else if (write_end || write_abort) begin
        frame_open <= 1'b0;
      end

      // a finished frame is published three cycles after its marker, two after the write
      // pointer that covers the marker, so the transmit side never sees it complete first
      done_delay <= {done_delay[1:0], write_end || write_abort};
      if (done_delay[2]) begin
        frames_done      <= frames_done + 1'b1;
        frames_done_gray <= (frames_done + 1'b1) ^ ((frames_done + 1'b1) >> 1);
      end

      if ((parsed_valid && !parsed.close) || owed) described_count <= described_count + 1'b1;
    end
  end

  // statistics
  logic [7:0] stat_event;

  assign stat_event[0] = take;
  assign stat_event[1] = write_end && end_code == END_BAD && !mac_receive_error;
  assign stat_event[2] = write_end && end_code == END_BAD && mac_receive_error;
  assign stat_event[3] = write_end && end_code == END_RUNT;
  assign stat_event[4] = write_end && end_code == END_CUT;
  assign stat_event[5] = write_abort;
  assign stat_event[6] = mac_start && !enabled;
  assign stat_event[7] = mac_start && enabled && !take;

  event_counter #(.COUNTERS(8)) stats (.clk(clk), .increment(stat_event), .gray(stats_gray));

endmodule
