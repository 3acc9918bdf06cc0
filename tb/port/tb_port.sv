// Testbench of one forwarding direction: RGMII PHY on a drifting receive clock, a core
// model that answers descriptors late and out of order, and a frame-level scoreboard.
`timescale 1ns/1fs

module tb_port;
  import cac_pkg::*;
  import port_frames::*;

  parameter int PORT = 0;

  localparam realtime TX_HALF = 4.0;
  localparam realtime CORE_HALF = 20.0 / 3.0;
  localparam logic [15:0] VXLAN_PORT = 16'd4789;

  localparam int TAKE_MUST = 0;
  localparam int TAKE_NEVER = 1;
  localparam int TAKE_EITHER = 2;

  // case settings, with their defaults
  int seed = 1;
  int frame_count = 200;
  int size_min = 64;
  int size_max = 2000;
  int ppm = 0;
  int drift = 0;
  int gap = 12;
  int bad_fcs = 0;
  int rx_error = 0;
  int runt = 0;
  int oversize = 0;
  int untracked = 10;
  int vxlan = 10;
  int tags = 30;
  int deny = 20;
  int delay_max = 800;
  int reorder = 50;
  int read_stall = 20;
  int early = 0;

  // kept counts set apart before the first frame, and the reset that follows
  int    kept_released = 0;
  int    kept_read = 0;
  int    skew_seq = 0;
  int    skew_described = 0;
  int    skew_words = 0;
  string skew_reset = "";

  int    event_frame[$];
  string event_kind[$];
  int    event_argument[$];

  // errors and notes
  int errors = 0;
  bit debug = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  logic tx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  bit   rx_running = 1'b1;
  real  rx_ppm = 0.0;
  realtime rx_half = TX_HALF;

  always #(TX_HALF) tx_clk = !tx_clk;
  always #(CORE_HALF) core_clk = !core_clk;

  // The receive clock follows ppm, or with drift sweeps from -ppm to +ppm and back every
  // 400 us, and stops low while rx_running is clear.
  initial begin
    forever begin
      wait (rx_running);
      if (drift != 0) begin
        automatic real phase = ($realtime / 400000.0) - $floor($realtime / 400000.0);
        rx_ppm = ppm * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
      end else begin
        rx_ppm = ppm;
      end
      rx_half = TX_HALF / (1.0 + rx_ppm * 1.0e-6);
      #(rx_half) rx_clk = 1'b1;
      #(rx_half) rx_clk = 1'b0;
    end
  end

  // resets, synchronized as the device does
  logic rx_rst_in = 1'b1;
  logic tx_rst_in = 1'b1;
  logic core_rst_in = 1'b1;
  logic rx_rst, tx_rst, core_rst;

  reset_sync rx_reset_sync (.clk(rx_clk), .rst_in(rx_rst_in), .rst_out(rx_rst));
  reset_sync tx_reset_sync (.clk(tx_clk), .rst_in(tx_rst_in), .rst_out(tx_rst));
  reset_sync core_reset_sync (.clk(core_clk), .rst_in(core_rst_in), .rst_out(core_rst));

  // device under test
  logic [3:0]          rgmii_rxd = '0;
  logic                rgmii_rx_ctl = 1'b0;
  logic [3:0]          rgmii_txd;
  logic                rgmii_tx_ctl, rgmii_txc;
  logic                desc_read = 1'b0;
  descriptor_t         desc_data;
  logic                desc_empty;
  logic                verdict_valid = 1'b0;
  logic [SEQ_BITS-1:0] verdict_seq = '0;
  logic                verdict_forward = 1'b0;
  logic                port_enable = 1'b0;
  logic [EVENT_BITS-1:0] rx_stats_gray [8];
  logic [EVENT_BITS-1:0] tx_stats_gray [4];

  port_direction #(.PORT(PORT)) dut (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txc(rgmii_txc),
    .core_clk(core_clk), .core_rst(core_rst), .desc_read(desc_read), .desc_data(desc_data),
    .desc_empty(desc_empty),
    .verdict_valid(verdict_valid), .verdict_seq(verdict_seq), .verdict_forward(verdict_forward),
    .port_enable(port_enable), .vxlan_port(VXLAN_PORT),
    .rx_stats_gray(rx_stats_gray), .tx_stats_gray(tx_stats_gray)
  );

  function automatic logic [EVENT_BITS-1:0] from_gray(logic [EVENT_BITS-1:0] value);
    logic [EVENT_BITS-1:0] result;
    result[EVENT_BITS-1] = value[EVENT_BITS-1];
    for (int i = EVENT_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Event counts, added up twice. On their own clocks, every cycle, a count moves by at
  // most one, which the frame watch below relies on. The host unit's counter bank on a
  // 50 MHz control clock adds them the way the device does, and its totals must match.
  int unsigned           rx_total [8] = '{default: 0};
  int unsigned           tx_total [4] = '{default: 0};
  logic [EVENT_BITS-1:0] rx_last [8] = '{default: '0};
  logic [EVENT_BITS-1:0] tx_last [4] = '{default: '0};

  always @(negedge rx_clk) begin
    foreach (rx_total[i]) begin
      automatic logic [EVENT_BITS-1:0] step = from_gray(rx_stats_gray[i]) - rx_last[i];
      if (step > 1) fail($sformatf("RX event count %0d moved by %0d in one cycle", i, step));
      rx_total[i] += step;
      rx_last[i]  = from_gray(rx_stats_gray[i]);
    end
  end

  // A global reset drops the buffer with its frames, so TX_FLUSHED must stay put after
  // one until a transmit or core reset of its own.
  bit flush_forbidden = 1'b0;

  always @(negedge tx_clk) begin
    foreach (tx_total[i]) begin
      automatic logic [EVENT_BITS-1:0] step = from_gray(tx_stats_gray[i]) - tx_last[i];
      if (step > 1) fail($sformatf("TX event count %0d moved by %0d in one cycle", i, step));
      if (i == 3 && step != 0 && flush_forbidden) fail("TX_FLUSHED moved after a global reset");
      tx_total[i] += step;
      tx_last[i]  = from_gray(tx_stats_gray[i]);
    end
  end

  logic                  ctrl_clk = 1'b0;
  logic [11:0][EVENT_BITS-1:0] bank_events;
  logic [3:0]            bank_counter = '0;
  logic [31:0]           bank_count;

  always #(10.0) ctrl_clk = !ctrl_clk;

  for (genvar i = 0; i < 8; i++) begin : g_bank_rx
    assign bank_events[i] = rx_stats_gray[i];
  end
  for (genvar i = 0; i < 4; i++) begin : g_bank_tx
    assign bank_events[8 + i] = tx_stats_gray[i];
  end

  host_stats_bank bank (
    .clk(ctrl_clk), .events_gray(bank_events), .read_counter(bank_counter), .read_count(bank_count)
  );

  // case file: "key value" lines, and "at FRAME EVENT [ARGUMENT]" lines
  task automatic read_case(string path);
    int file = $fopen(path, "r");
    string line, key, kind;
    int value, frame_index, argument, fields;
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if (line.substr(0, 2) == "at ") begin
        argument = 0;
        fields = $sscanf(line, "at %d %s %d", frame_index, kind, argument);
        if (fields < 2) fail($sformatf("bad event line: %s", line));
        event_frame.push_back(frame_index);
        event_kind.push_back(kind);
        event_argument.push_back(argument);
        continue;
      end
      if ($sscanf(line, "%s", key) == 1 && key == "skew_reset") begin
        if ($sscanf(line, "%s %s", key, kind) != 2) fail($sformatf("bad case line: %s", line));
        skew_reset = kind;
        continue;
      end
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        fail($sformatf("bad case line: %s", line));
        continue;
      end
      case (key)
        "port":       if (value != PORT) fail($sformatf("case is for port %0d, build is %0d", value, PORT));
        "seed":       seed = value;
        "frames":     frame_count = value;
        "size_min":   size_min = value;
        "size_max":   size_max = value;
        "ppm":        ppm = value;
        "drift":      drift = value;
        "gap":        gap = value;
        "bad_fcs":    bad_fcs = value;
        "rx_error":   rx_error = value;
        "runt":       runt = value;
        "oversize":   oversize = value;
        "untracked":  untracked = value;
        "vxlan":      vxlan = value;
        "tags":       tags = value;
        "deny":       deny = value;
        "delay_max":  delay_max = value;
        "reorder":    reorder = value;
        "read_stall": read_stall = value;
        "early":      early = value;
        "kept_released":  kept_released = value;
        "kept_read":      kept_read = value;
        "skew_seq":       skew_seq = value;
        "skew_described": skew_described = value;
        "skew_words":     skew_words = value;
        default:      fail($sformatf("unknown case key %s", key));
      endcase
    end
    $fclose(file);
  endtask

  // traffic
  frame        frames[$];
  random_source generator;

  task automatic make_frames();
    for (int i = 0; i < frame_count; i++) begin
      frame_kind_t kind;
      int size, pick, tag_count;
      pick = generator.range(0, 99);
      if (pick < runt)                              size = generator.range(8, 63);
      else if (pick < runt + oversize)              size = generator.range(2001, 2100);
      else if (generator.percent(25))                  size = size_min;
      else if (generator.percent(15))                  size = size_max;
      else                                          size = generator.range(size_min, size_max);
      if (generator.percent(untracked))               kind = generator.percent(50) ? KIND_ARP : KIND_IPV6;
      else if (generator.percent(vxlan) && size >= 112) kind = generator.percent(60) ? KIND_VXLAN_TCP : KIND_VXLAN_UDP;
      else                                          kind = generator.percent(60) ? KIND_TCP : KIND_UDP;
      tag_count = generator.percent(tags) ? generator.range(1, 2) : 0;
      frames.push_back(build(i, kind, size, tag_count, VXLAN_PORT, generator));
      if (frames[i].length() >= 64 && frames[i].length() <= 2000) begin
        pick = generator.range(0, 99);
        if (pick < bad_fcs)                 frames[i].bad_fcs = 1'b1;
        else if (pick < bad_fcs + rx_error) frames[i].error_at = generator.range(0, frames[i].length() - 1);
        if (frames[i].bad_fcs) begin
          int last = frames[i].length() - 1;
          frames[i].data[last] ^= 8'h5A;
        end
      end
    end
  endtask

  // descriptors as the core model read them, and the verdicts it gave
  descriptor_t descriptors[$];
  realtime     descriptor_time[$];
  int          verdict_of[$];
  realtime     verdict_time[$];

  // pending verdicts; an early one, sent before its descriptor, has no descriptor index
  int          pending_index[$];
  int          pending_seq[$];
  bit          pending_forward[$];
  realtime     pending_due[$];
  bit          early_owed [128];
  int          early_descriptor [128];
  realtime     early_time [128];
  int          first_cycle_verdicts = 0;
  int          first_cycle_reads = 0;

  // reset and enable windows, for the rules of the scoreboard
  realtime window_start[$];
  realtime window_end[$];
  string   window_kind[$];
  realtime enable_changed = 0.0;
  realtime rx_reset_fell = -1.0e9;

  always @(negedge rx_rst) rx_reset_fell = $realtime;
  always @(port_enable) enable_changed = $realtime;

  // Every global reset starts a round. Sequence numbers restart at 0, and frames of the
  // round before that are still buffered are gone: no descriptor, no transmit count. The
  // counts are sampled while the reset is still asserted, when no event can be in flight.
  realtime     global_start[$];
  int unsigned global_rx_frames[$];
  int unsigned global_tx_frames[$];
  int          seq_origin = 0;
  int unsigned origin_frames = 0;

  function automatic int round_of(realtime time_value);
    int round = 0;
    foreach (global_start[i]) if (global_start[i] < time_value) round++;
    return round;
  endfunction

  // RGMII PHY: low nibble and RX_DV ahead of the rising edge, high nibble and RX_DV xor
  // RX_ER ahead of the falling edge, both centered between the edges. After a stopped
  // clock restarts low, the next low nibble goes out before its first rising edge.
  task automatic phy_byte(bit valid, bit error_flag, logic [7:0] value);
    if (rx_clk) @(negedge rx_clk);
    #(rx_half / 2.0);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rx_clk);
    #(rx_half / 2.0);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error_flag;
  endtask

  task automatic phy_idle(int count);
    repeat (count) phy_byte(1'b0, 1'b0, 8'h00);
  endtask

  // The sequence number of a frame comes from the RX_FRAMES counter, read ten receive
  // cycles after the SFD, when the counter has long moved for an accepted frame.
  int unsigned seen_frames = 0;
  int unsigned seen_disabled = 0;
  int unsigned seen_no_room = 0;

  task automatic watch_take(frame f, bit in_reset_window);
    int unsigned taken, disabled, no_room;
    int          first_seq = seq_origin;
    int unsigned first_frame = origin_frames;
    repeat (10) @(posedge rx_clk);
    taken    = rx_total[0];
    disabled = rx_total[6];
    no_room  = rx_total[7];
    if (taken - seen_frames > 1) fail($sformatf("frame %0d: RX_FRAMES moved by %0d", f.number, taken - seen_frames));
    if (taken != seen_frames) begin
      f.seq = int'((first_seq + seen_frames - first_frame) % 128);
      if (f.early) begin
        early_owed[f.seq]       = 1'b1;
        early_time[f.seq]       = -1.0;
        early_descriptor[f.seq] = -1;
        pending_index.push_back(-1);
        pending_seq.push_back(f.seq);
        pending_forward.push_back(1'b1);
        pending_due.push_back($realtime);
      end
    end
    if (!in_reset_window && (taken - seen_frames) + (disabled - seen_disabled) + (no_room - seen_no_room) != 1)
      fail($sformatf("frame %0d: not counted once at its SFD (frames %0d, disabled %0d, no room %0d)",
                     f.number, taken - seen_frames, disabled - seen_disabled, no_room - seen_no_room));
    seen_frames   = taken;
    seen_disabled = disabled;
    seen_no_room  = no_room;
  endtask

  // lost receive clock: the detector asserts the domain reset 1.28 us after the last edge
  // and releases it about 1 us after the clock returns
  task automatic lose_clock(realtime duration);
    realtime stopped;
    rx_running = 1'b0;
    @(negedge rx_clk);
    stopped = $realtime;
    if (duration > 1280.0) begin
      #(1280.0);
      rx_rst_in = 1'b1;
      #(duration - 1280.0);
      rx_running = 1'b1;
      fork
        begin
          #(1024.0);
          rx_rst_in = 1'b0;
          @(negedge rx_rst);
          window_start.push_back(stopped);
          window_end.push_back($realtime);
          window_kind.push_back("rx");
        end
      join_none
    end else begin
      #(duration);
      rx_running = 1'b1;
      window_start.push_back(stopped);
      window_end.push_back($realtime);
      window_kind.push_back("stall");
    end
  endtask

  task automatic pulse_reset(string kind, realtime duration);
    realtime started = $realtime;
    case (kind)
      "rx_reset": rx_rst_in = 1'b1;
      "tx_reset": begin
        tx_rst_in = 1'b1;
        flush_forbidden = 1'b0;
      end
      "core_reset": begin
        core_rst_in = 1'b1;
        flush_forbidden = 1'b0;
      end
      default: begin
        rx_rst_in   = 1'b1;
        tx_rst_in   = 1'b1;
        core_rst_in = 1'b1;
        port_enable = 1'b0;
        global_start.push_back(started);
        flush_forbidden = 1'b1;
      end
    endcase
    #(duration);

    // new round
    if (kind == "global_reset") begin
      global_rx_frames.push_back(rx_total[0]);
      global_tx_frames.push_back(tx_total[0] + tx_total[1] + tx_total[2] + tx_total[3]);
      seq_origin    = 0;
      origin_frames = rx_total[0];
      early_owed    = '{default: 1'b0};
    end

    // a transmit reset lasts until a verdict waits for it, so one goes out in its first cycle
    if (kind == "tx_reset") begin
      fork
        wait (pending_index.size() > 0);
        #(50000.0);
      join_any
      disable fork;
    end
    rx_rst_in   = 1'b0;
    tx_rst_in   = 1'b0;
    core_rst_in = 1'b0;
    window_start.push_back(started);
    window_end.push_back($realtime + 40.0);
    window_kind.push_back(kind);
  endtask

  // Kept counts set apart, as a reset that lands on a clock edge could leave them. The
  // transmit side's released count and read pointer are deposited, the receive side's
  // sequence count, described count and write pointer ahead of them by the skews, and the
  // finished-frame count equal to the released count. Every next value, Gray copy and mark
  // goes with its count, so each side is consistent in itself.
  localparam int POINTER_BITS = 13;

  task automatic show_kept_counts(string label);
    $display("%0.1f kept counts %s: seq_count %0d, described_count %0d, write_pointer %0d, frames_done %0d, released %0d, read_pointer %0d",
             $realtime, label, dut.receive.seq_count, dut.receive.described_count, dut.receive.write_pointer,
             dut.receive.frames_done, dut.transmit.released, dut.transmit.read_pointer);
  endtask

  task automatic set_kept_counts();
    logic [7:0]              released = 8'(kept_released);
    logic [7:0]              seq = 8'(kept_released + skew_seq);
    logic [POINTER_BITS-1:0] read = POINTER_BITS'(kept_read);
    logic [POINTER_BITS-1:0] write = POINTER_BITS'(kept_read + skew_words);

    // The transmitter fetches from where its last reset left it, so moved pointers need
    // the transmit reset of a global reset behind them.
    if (skew_reset != "global_reset" && (kept_read != 0 || skew_words != 0))
      fail("buffer pointers can be set apart only ahead of a global reset");

    dut.transmit.start_mark        = dut.transmit.start_mark - dut.transmit.read_pointer + read;
    dut.transmit.backlog_mark      = dut.transmit.backlog_mark - dut.transmit.read_pointer + read;
    dut.transmit.read_pointer      = read;
    dut.transmit.read_pointer_next = read + 1'b1;
    dut.transmit.read_gray         = read ^ (read >> 1);
    dut.transmit.released          = released;
    dut.transmit.released_next     = released + 1'b1;
    dut.transmit.released_gray     = released ^ (released >> 1);

    dut.receive.frames_done      = released;
    dut.receive.frames_done_gray = released ^ (released >> 1);
    dut.receive.seq_count        = seq;
    dut.receive.described_count  = seq + 8'(skew_described);
    dut.receive.write_pointer    = write;

    seq_origin    = int'(seq % 128);
    origin_frames = rx_total[0];
    show_kept_counts("set apart");
  endtask

  task automatic send_frame(frame f, string kind, int argument);
    int cut_at = f.length() / 2;
    bit started_in_reset = rx_rst_in || rx_rst;
    repeat (7) phy_byte(1'b1, 1'b0, 8'h55);
    phy_byte(1'b1, 1'b0, 8'hD5);
    f.sfd_time = $realtime;
    if (debug) $display("%0.1f frame %0d SFD, %0d bytes", $realtime, f.number, f.length());

    // A frame whose RX_DV rose during a receive reset is ignored and counted nowhere. One
    // whose SFD comes while the receive side settles may be taken or counted as no room.
    if (started_in_reset)                           f.take_rule = TAKE_NEVER;
    else if ($realtime - enable_changed < 200.0)    f.take_rule = TAKE_EITHER;
    else if (!port_enable)                          f.take_rule = TAKE_NEVER;
    else if ($realtime - rx_reset_fell < 400.0)     f.take_rule = TAKE_EITHER;
    else                                            f.take_rule = TAKE_MUST;
    f.early = kind == "" && f.take_rule == TAKE_MUST && f.good() && f.tracked() && generator.percent(early);
    fork
      watch_take(f, started_in_reset);
    join_none

    for (int i = 0; i < f.length(); i++) begin
      if (i == cut_at) begin
        case (kind)
          "rx_stop": begin
            f.aborted = argument > 1280;
            if (f.aborted) f.sent_bytes = i;
            lose_clock(realtime'(argument));
          end
          "rx_reset", "global_reset": begin
            // the reset cuts the frame, the PHY then drops the rest of it, and the next
            // frame's RX_DV rises in the first receive cycle after the reset
            f.aborted = 1'b1;
            f.dropped = kind == "global_reset";
            f.sent_bytes = i;
            fork
              pulse_reset(kind, realtime'(argument));
            join_none
            phy_byte(1'b0, 1'b0, 8'h00);
            @(negedge rx_rst);
            f.end_time = $realtime;
            if (kind == "global_reset") begin
              fork
                begin
                  #(2000.0);
                  port_enable = 1'b1;
                end
              join_none
            end
            return;
          end
          "tx_reset", "core_reset": fork pulse_reset(kind, realtime'(argument)); join_none
          "disable": begin
            fork
              begin
                automatic realtime started = $realtime;
                port_enable = 1'b0;
                #(realtime'(argument));
                port_enable = 1'b1;
                window_start.push_back(started);
                window_end.push_back($realtime);
                window_kind.push_back("disable");
              end
            join_none
          end
          default: ;
        endcase
      end
      phy_byte(1'b1, i == f.error_at, f.data[i]);
      if (i == (f.length() < 64 ? f.length() - 1 : 63)) f.start_ready_time = $realtime;
    end
    if (!f.aborted) f.sent_bytes = f.length();
    f.end_time = $realtime;
    phy_idle(gap);
  endtask

  // last verdict or transmitted byte, for the drain at the end
  realtime last_activity = 0.0;

  // largest buffer fill that the room check saw at an SFD, in words
  int largest_fill = 0;

  always @(posedge rx_clk)
    if (dut.receive.mac_start && int'(dut.receive.used_words) > largest_fill)
      largest_fill = int'(dut.receive.used_words);

  // core model: read descriptors, answer them late and out of order
  // A read in the first cycle after a core reset must find the FIFO empty, because its
  // stale entries have not been read away yet.
  initial begin
    bit core_reset_last = 1'b1;
    forever begin
      @(posedge core_clk);
      #1.0;
      desc_read = 1'b0;
      if (core_rst) begin
        pending_index.delete();
        pending_seq.delete();
        pending_forward.delete();
        pending_due.delete();
      end else if (core_reset_last) begin
        if (!desc_empty) fail("descriptor FIFO not empty in the first core cycle after reset");
        desc_read = 1'b1;
        first_cycle_reads++;
      end else if (!desc_empty && !generator.percent(read_stall)) begin
        automatic descriptor_t d = desc_data;
        desc_read = 1'b1;
        descriptors.push_back(d);
        descriptor_time.push_back($realtime);
        if (debug) $display("%0.1f descriptor %h", $realtime, d);
        verdict_time.push_back(-1.0);
        if (d.close) begin
          verdict_of.push_back(-1);
        end else if (early_owed[d.seq]) begin
          // answered before it arrived
          early_owed[d.seq] = 1'b0;
          verdict_of.push_back(1);
          if (early_time[d.seq] >= 0.0) verdict_time[descriptors.size() - 1] = early_time[d.seq];
          else early_descriptor[d.seq] = descriptors.size() - 1;
        end else begin
          int forward;
          if (d.cause >= CAUSE_BAD_FRAME)      forward = 0;
          else if (d.cause != CAUSE_NONE)      forward = 1;
          else                                 forward = generator.percent(deny) ? 0 : 1;
          verdict_of.push_back(forward);
          pending_index.push_back(descriptors.size() - 1);
          pending_seq.push_back(int'(d.seq));
          pending_forward.push_back(forward != 0);
          pending_due.push_back($realtime + realtime'(generator.range(0, delay_max)));
        end
      end
      core_reset_last = core_rst;
    end
  end

  // In the first cycle after a transmit reset the oldest pending verdict goes out, due or not.
  initial begin
    bit transmit_reset_last = 1'b1;
    forever begin
      @(posedge tx_clk);
      #1.0;
      verdict_valid = 1'b0;
      if (!tx_rst && pending_index.size() > 0) begin
        automatic int pick = -1;
        // verdicts of later frames first, when both are due
        if (transmit_reset_last) begin
          pick = 0;
          first_cycle_verdicts++;
        end else if (generator.percent(reorder)) begin
          for (int i = pending_index.size() - 1; i >= 0; i--)
            if (pending_due[i] <= $realtime) begin
              pick = i;
              break;
            end
        end else begin
          for (int i = 0; i < pending_index.size(); i++)
            if (pending_due[i] <= $realtime) begin
              pick = i;
              break;
            end
        end
        if (pick >= 0) begin
          automatic int index = pending_index[pick];
          automatic int seq = pending_seq[pick];
          verdict_valid   = 1'b1;
          verdict_seq     = 7'(seq);
          verdict_forward = pending_forward[pick];
          if (index >= 0) begin
            verdict_time[index] = $realtime;
          end else begin
            early_time[seq] = $realtime;
            if (early_descriptor[seq] >= 0) verdict_time[early_descriptor[seq]] = $realtime;
          end
          last_activity = $realtime;
          if (debug) $display("%0.1f verdict seq %0d forward %0d", $realtime, seq, verdict_forward);
          pending_index.delete(pick);
          pending_seq.delete(pick);
          pending_forward.delete(pick);
          pending_due.delete(pick);
        end
      end
      transmit_reset_last = tx_rst;
    end
  end

  // transmit monitor: TX_EN and the low nibble in the high half of TXC, TX_EN xor TX_ER and
  // the high nibble in the low half
  byte unsigned sent_data[$][$];
  bit           sent_error[$][$];
  realtime      sent_start[$];
  realtime      sent_end[$];
  bit           sent_sfd[$];
  int           gaps_short = 0;
  int           gaps_normal = 0;
  int           gaps_other = 0;

  initial begin
    bit          active = 1'b0;
    int          preamble = 0;
    bit          in_data = 1'b0;
    int          idle = 0;
    bit          seen_frame = 1'b0;
    byte unsigned bytes[$];
    bit           flags[$];
    forever begin
      logic [3:0] low, high;
      logic       enable, second;
      @(posedge tx_clk);
      #2.0;
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge tx_clk);
      #2.0;
      high   = rgmii_txd;
      second = rgmii_tx_ctl;

      if (!enable && second) fail("TX_ER without TX_EN");
      if (enable) begin
        last_activity = $realtime;
        if (!active) begin
          if (debug) $display("%0.1f transmit start", $realtime);
          active   = 1'b1;
          preamble = 0;
          in_data  = 1'b0;
          bytes.delete();
          flags.delete();
          sent_start.push_back($realtime);
          if (seen_frame) begin
            if (idle == 8)       gaps_short++;
            else if (idle == 12) gaps_normal++;
            else                 gaps_other++;
            if (idle < 8) fail($sformatf("inter-frame gap of %0d bytes", idle));
          end
        end
        if (!in_data) begin
          if ({high, low} == 8'hD5 && preamble == 7) in_data = 1'b1;
          else if ({high, low} == 8'h55 && preamble < 7) preamble++;
          else fail($sformatf("bad preamble byte %02x after %0d", {high, low}, preamble));
        end else begin
          bytes.push_back({high, low});
          flags.push_back(enable ^ second);
        end
        idle = 0;
      end else begin
        if (active) begin
          sent_data.push_back(bytes);
          sent_error.push_back(flags);
          sent_sfd.push_back(in_data);
          sent_end.push_back($realtime);
          seen_frame = 1'b1;
          active = 1'b0;
        end
        idle++;
      end
    end
  end

  // scoreboard
  function automatic bit listed(string kinds, string kind);
    for (int k = 0; k + kind.len() <= kinds.len(); k++)
      if (kinds.substr(k, k + kind.len() - 1) == kind) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_window(realtime time_value, string kinds, realtime lead_time, realtime trail_time);
    for (int i = 0; i < window_kind.size(); i++)
      if (listed(kinds, window_kind[i]) && time_value > window_start[i] - lead_time
          && time_value < window_end[i] + trail_time)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit overlaps(frame f, string kinds);
    for (int i = 0; i < window_kind.size(); i++)
      if (listed(kinds, window_kind[i]) && window_start[i] < f.end_time && window_end[i] > f.sfd_time)
        return 1'b1;
    return 1'b0;
  endfunction

  // expected fate of each accepted frame, in sequence
  localparam int OUT_ABSENT = 0;
  localparam int OUT_EXACT = 1;
  localparam int OUT_ERROR_END = 2;
  localparam int OUT_TRUNCATED = 3;
  localparam int OUT_OPTIONAL = 4;
  localparam int OUT_STALLED = 5;

  function automatic bit output_matches(frame f, int fate, int index);
    int expected_length = f.oversize() ? 2000 : f.length();
    int data_seen = 0;
    bit error_seen = 1'b0;
    if (fate == OUT_STALLED)
      return output_matches(f, OUT_EXACT, index) || output_matches(f, OUT_TRUNCATED, index);
    if (fate == OUT_EXACT || fate == OUT_ERROR_END) begin
      if (sent_data[index].size() != expected_length) return 1'b0;
      for (int i = 0; i < expected_length; i++) begin
        if (sent_data[index][i] != f.data[i]) return 1'b0;
        if (sent_error[index][i] != (fate == OUT_ERROR_END && i == expected_length - 1)) return 1'b0;
      end
      return 1'b1;
    end
    // truncated: the bytes sent without TX_ER are a prefix of the frame
    foreach (sent_data[index][i]) begin
      if (sent_error[index][i]) begin
        error_seen = 1'b1;
      end else begin
        if (data_seen >= expected_length || sent_data[index][i] != f.data[data_seen]) return 1'b0;
        data_seen++;
      end
    end
    if (fate == OUT_TRUNCATED && !error_seen) return 1'b0;
    return data_seen > 0 || error_seen;
  endfunction

  task automatic check_descriptor(frame f, descriptor_t d);
    bit short_frame = f.sent_bytes <= 128;
    string name = $sformatf("frame %0d (seq %0d)", f.number, f.seq);
    if (d.port != 2'(PORT)) fail($sformatf("%s: descriptor port %0d", name, d.port));
    if (d.close) fail($sformatf("%s: close message in place of its descriptor", name));
    if (f.aborted && (short_frame || d.cause == CAUSE_ABORTED)) begin
      if (d.cause != CAUSE_ABORTED) fail($sformatf("%s: aborted frame has cause %0d", name, d.cause));
      return;
    end
    if (f.runt()) begin
      if (d.cause != CAUSE_RUNT) fail($sformatf("%s: runt has cause %0d", name, d.cause));
      return;
    end
    if (short_frame && !f.good()) begin
      if (d.cause != CAUSE_BAD_FRAME) fail($sformatf("%s: bad short frame has cause %0d", name, d.cause));
      return;
    end
    if (d.final_fcs != (short_frame && f.good())) fail($sformatf("%s: final_fcs %0d", name, d.final_fcs));
    if (!f.tracked()) begin
      if (d.cause != CAUSE_NOT_TRACKABLE || d.cls != CLASS_UNTRACKED)
        fail($sformatf("%s: untracked frame has class %0d cause %0d", name, d.cls, d.cause));
      return;
    end
    begin
      logic [31:0] peer_addr  = PORT % 2 == 0 ? f.source_addr : f.destination_addr;
      logic [31:0] local_addr = PORT % 2 == 0 ? f.destination_addr : f.source_addr;
      logic [15:0] peer_port  = PORT % 2 == 0 ? f.source_port : f.destination_port;
      logic [15:0] local_port = PORT % 2 == 0 ? f.destination_port : f.source_port;
      bit vxlan_frame = f.kind == KIND_VXLAN_TCP || f.kind == KIND_VXLAN_UDP;
      logic [23:0] selector = vxlan_frame ? f.vni : (f.tags > 0 ? {12'd0, f.vlan_id} : 24'd0);
      if (d.cause != CAUSE_NONE || d.cls != (f.tcp() ? CLASS_TCP : CLASS_UDP) || d.tuple.tcp != f.tcp()
          || d.tuple.peer_addr != peer_addr || d.tuple.local_addr != local_addr
          || d.tuple.peer_port != peer_port || d.tuple.local_port != local_port
          || d.sel_vni != vxlan_frame || d.sel_id != selector)
        fail($sformatf("%s: descriptor %h does not describe the frame", name, d));
      if (f.tcp() && {d.syn, d.ack, d.fin, d.rst} != {f.tcp_flags[1], f.tcp_flags[4], f.tcp_flags[0], f.tcp_flags[2]})
        fail($sformatf("%s: TCP flags %b", name, {d.syn, d.ack, d.fin, d.rst}));
    end
  endtask

  // Frames taken after a global reset must all be described, so its window has no tail.
  function automatic bit may_lack_descriptor(frame f);
    return in_window(f.sfd_time, "core_reset", 30000.0, 3000.0)
           || in_window(f.sfd_time, "global_reset", 30000.0, 0.0);
  endfunction

  task automatic score();
    frame accepted[$];
    int   descriptor_for[$];
    int   pointer = 0;
    int   closes_expected = 0, closes_seen = 0;
    int   output_index = 0;
    int   fates[$];
    int   counts[6] = '{default: 0};

    // accepted frames against the take rules
    foreach (frames[i]) begin
      if (frames[i].seq >= 0) begin
        accepted.push_back(frames[i]);
        descriptor_for.push_back(-1);
        if (frames[i].take_rule == TAKE_NEVER) fail($sformatf("frame %0d accepted while disabled", i));
      end else if (frames[i].take_rule == TAKE_MUST) begin
        fail($sformatf("frame %0d not accepted", i));
      end
    end

    // Exactly one descriptor per accepted frame, in sequence and read in the frame's own
    // round, except where a core reset read stale entries away or a global reset dropped
    // the frame before it was described.
    foreach (descriptors[k]) begin
      descriptor_t d = descriptors[k];
      int round = round_of(descriptor_time[k]);
      if (d.close) continue;
      while (pointer < accepted.size()
             && (round_of(accepted[pointer].sfd_time) < round
                 || (round_of(accepted[pointer].sfd_time) == round && accepted[pointer].seq != int'(d.seq)))) begin
        if (!may_lack_descriptor(accepted[pointer]))
          fail($sformatf("frame %0d (seq %0d) got no descriptor", accepted[pointer].number, accepted[pointer].seq));
        pointer++;
      end
      if (pointer == accepted.size() || round_of(accepted[pointer].sfd_time) != round) begin
        fail($sformatf("descriptor for seq %0d matches no accepted frame of its round", d.seq));
        continue;
      end
      descriptor_for[pointer] = k;
      check_descriptor(accepted[pointer], d);
      pointer++;
    end
    for (; pointer < accepted.size(); pointer++)
      if (!may_lack_descriptor(accepted[pointer]))
        fail($sformatf("frame %0d (seq %0d) got no descriptor", accepted[pointer].number, accepted[pointer].seq));

    // close messages: one for each long good TCP frame with FIN or RST that is no opener
    foreach (accepted[i]) if (accepted[i].closes() && descriptor_for[i] >= 0) closes_expected++;
    foreach (descriptors[k]) begin
      if (!descriptors[k].close) continue;
      closes_seen++;
      if (descriptors[k].cls != CLASS_TCP || !(descriptors[k].fin || descriptors[k].rst)
          || (descriptors[k].syn && !descriptors[k].ack && !descriptors[k].rst))
        fail($sformatf("close message %h for a frame that may not close", descriptors[k]));
    end
    if (closes_seen != closes_expected)
      fail($sformatf("%0d close messages, expected %0d", closes_seen, closes_expected));

    // what the transmitter must do with each accepted frame
    foreach (accepted[i]) begin
      frame f = accepted[i];
      int k = descriptor_for[i];
      int fate;
      bit forward = k >= 0 && verdict_of[k] == 1 && verdict_time[k] >= 0.0;
      bit reset_near = in_window(f.end_time, "tx_reset core_reset global_reset", 40000.0, 0.0)
                       || in_window(f.sfd_time, "tx_reset core_reset", 40000.0, 3000.0)
                       || in_window(f.sfd_time, "global_reset", 40000.0, 0.0);
      if (!forward)                                  fate = reset_near ? OUT_OPTIONAL : OUT_ABSENT;
      else if (reset_near)                           fate = OUT_OPTIONAL;
      else if (f.aborted)                            fate = OUT_TRUNCATED;
      else if (overlaps(f, "stall rx"))              fate = OUT_STALLED;
      else if (f.good())                             fate = OUT_EXACT;
      else                                           fate = OUT_ERROR_END;
      if (!forward && k >= 0 && verdict_of[k] == 1 && !reset_near)
        fail($sformatf("frame %0d: forward verdict never sent", f.number));
      fates.push_back(fate);
      counts[fate]++;
    end

    // Output equals the accepted frames less the dropped ones, in order. Each transmitted
    // frame is looked up from the next expected one on, and the expected frames it passes
    // over must be ones that may be missing.
    foreach (sent_data[j]) begin
      int found = -1;
      for (int m = output_index; m < accepted.size() && found < 0; m++)
        if (fates[m] != OUT_ABSENT && output_matches(accepted[m], fates[m], j)) found = m;
      if (found < 0) begin
        fail($sformatf("transmitted frame %0d (%0d bytes) matches no expected frame", j, sent_data[j].size()));
        continue;
      end
      for (int m = output_index; m < found; m++)
        if (fates[m] != OUT_ABSENT && fates[m] != OUT_OPTIONAL)
          fail($sformatf("frame %0d (seq %0d) missing from the output", accepted[m].number, accepted[m].seq));
      if (round_of(sent_start[j]) != round_of(accepted[found].sfd_time))
        fail($sformatf("frame %0d, taken before a global reset, left after it", accepted[found].number));

      // a frame leaving when a global reset comes is cut short without TX_ER
      foreach (global_start[g])
        if (sent_start[j] < global_start[g] && sent_end[j] > global_start[g]
            && sent_data[j].size() < (accepted[found].oversize() ? 2000 : accepted[found].length())
            && sent_error[j].sum() with (int'(item)) != 0)
          fail($sformatf("frame %0d, cut by a global reset, left with TX_ER", accepted[found].number));

      if (fates[found] != OUT_OPTIONAL) begin
        int k = descriptor_for[found];
        if (sent_start[j] < verdict_time[k])
          fail($sformatf("frame %0d started before its verdict", accepted[found].number));
        if (sent_start[j] < accepted[found].start_ready_time)
          fail($sformatf("frame %0d started before 64 bytes had arrived", accepted[found].number));
      end
      output_index = found + 1;
    end
    for (; output_index < accepted.size(); output_index++) begin
      int fate = fates[output_index];
      if (fate != OUT_ABSENT && fate != OUT_OPTIONAL)
        fail($sformatf("frame %0d (seq %0d) missing at the end", accepted[output_index].number, accepted[output_index].seq));
    end

    // first frame taken after each receive or global reset
    foreach (window_kind[w]) begin
      if (window_kind[w] != "rx" && window_kind[w] != "rx_reset" && window_kind[w] != "global_reset") continue;
      foreach (accepted[i]) begin
        if (accepted[i].sfd_time < window_end[w]) continue;
        $display("first frame taken after the %s at %0.1f ns: frame %0d, seq %0d expected, %s",
                 window_kind[w] == "rx" ? "lost receive clock" : window_kind[w], window_start[w],
                 accepted[i].number, accepted[i].seq,
                 descriptor_for[i] >= 0 ? $sformatf("descriptor seq %0d", descriptors[descriptor_for[i]].seq) : "no descriptor");
        break;
      end
    end

    $display("frames sent %0d, accepted %0d, descriptors %0d, transmitted %0d",
             frames.size(), accepted.size(), descriptors.size(), sent_data.size());
    $display("fates: absent %0d, exact %0d, error end %0d, truncated %0d, optional %0d, stalled %0d",
             counts[OUT_ABSENT], counts[OUT_EXACT], counts[OUT_ERROR_END], counts[OUT_TRUNCATED],
             counts[OUT_OPTIONAL], counts[OUT_STALLED]);
    $display("close messages %0d, gaps of 12 bytes %0d, of 8 bytes %0d, other %0d",
             closes_seen, gaps_normal, gaps_short, gaps_other);
    $display("largest buffer fill at an SFD %0d words", largest_fill);
    $display("reads in the first core cycle after a reset %0d, verdicts in the first transmit cycle %0d",
             first_cycle_reads, first_cycle_verdicts);
  endtask

  // counters against each other once the direction is idle
  task automatic check_counters();
    int unsigned rx [8];
    int unsigned tx [4];
    int unsigned expected [6] = '{default: 0};
    // the bank services every counter within 14 control cycles
    repeat (20) @(posedge ctrl_clk);
    for (int i = 0; i < 12; i++) begin
      @(negedge ctrl_clk);
      bank_counter = 4'(i);
      #(1.0);
      if (i < 8) rx[i] = bank_count;
      else       tx[i - 8] = bank_count;
    end
    foreach (rx[i])
      if (rx[i] != rx_total[i]) fail($sformatf("bank RX counter %0d is %0d, the events add up to %0d", i, rx[i], rx_total[i]));
    foreach (tx[i])
      if (tx[i] != tx_total[i]) fail($sformatf("bank TX counter %0d is %0d, the events add up to %0d", i, tx[i], tx_total[i]));
    foreach (frames[i]) begin
      frame f = frames[i];
      if (f.seq < 0 || f.dropped) continue;
      if (f.aborted)               expected[5]++;
      else if (f.oversize())       expected[4]++;
      else if (f.runt())           expected[3]++;
      else if (f.error_at >= 0)    expected[2]++;
      else if (f.bad_fcs)          expected[1]++;
    end
    for (int i = 1; i <= 5; i++)
      if (rx[i] != expected[i]) fail($sformatf("RX counter %0d is %0d, expected %0d", i, rx[i], expected[i]));

    // Each round's frames are counted in at most one transmit counter, and those still
    // buffered when a global reset ends the round in none. The last round counts them all.
    begin
      int unsigned rx_before = 0;
      int unsigned tx_before = 0;
      string       dropped_list = "";
      foreach (global_start[g]) begin
        int unsigned rx_round = global_rx_frames[g] - rx_before;
        int unsigned tx_round = global_tx_frames[g] - tx_before;
        if (tx_round > rx_round)
          fail($sformatf("%0d transmit counts for %0d frames taken before the global reset at %0.1f ns",
                         tx_round, rx_round, global_start[g]));
        else
          dropped_list = {dropped_list, $sformatf(" %0d", rx_round - tx_round)};
        rx_before = global_rx_frames[g];
        tx_before = global_tx_frames[g];
      end
      if (tx[0] + tx[1] + tx[2] + tx[3] - tx_before != rx[0] - rx_before)
        fail($sformatf("transmit counters %0d+%0d+%0d+%0d do not add up to RX_FRAMES %0d less %0d dropped at global resets",
                       tx[0], tx[1], tx[2], tx[3], rx[0], rx_before - tx_before));
      if (global_start.size() > 0) $display("frames dropped with the buffer at each global reset:%s", dropped_list);
    end
    $display("RX counters %0d %0d %0d %0d %0d %0d %0d %0d, TX counters %0d %0d %0d %0d",
             rx[0], rx[1], rx[2], rx[3], rx[4], rx[5], rx[6], rx[7], tx[0], tx[1], tx[2], tx[3]);
  endtask

  initial begin
    string path;
    realtime limit;
    if (!$value$plusargs("case=%s", path)) begin
      $display("ERROR: no +case=FILE");
      $finish;
    end
    read_case(path);
    debug = $test$plusargs("debug");
    generator = new(longint'(seed));
    make_frames();

    // global reset, then the port is enabled
    #(100.0);
    rx_rst_in   = 1'b0;
    tx_rst_in   = 1'b0;
    core_rst_in = 1'b0;
    #(500.0);

    // kept counts set apart, then the reset that must clear them or keep them
    if (skew_reset != "") begin
      set_kept_counts();
      #(20.0);
      case (skew_reset)
        "global_reset": begin
          pulse_reset("global_reset", 500.0);
          #(2000.0);
        end
        "rx_reset": pulse_reset("rx_reset", 500.0);
        "rx_stop": begin
          lose_clock(3000.0);
          @(negedge rx_rst);
        end
        default: fail($sformatf("unknown skew_reset %s", skew_reset));
      endcase
      #(100.0);
      show_kept_counts({"after the ", skew_reset});
    end

    port_enable = 1'b1;
    #(1000.0);

    limit = 100000.0 + frame_count * 40000.0;
    fork
      begin
        foreach (frames[i]) begin
          automatic string kind = "";
          automatic int argument = 0;
          foreach (event_frame[e]) if (event_frame[e] == i) begin
            kind = event_kind[e];
            argument = event_argument[e];
          end
          send_frame(frames[i], kind, argument);
        end
        // drain: every verdict out and the transmitter quiet
        phy_idle(100);
        wait (pending_index.size() == 0);
        while ($realtime - last_activity < 20000.0) #(1000.0);
      end
      begin
        #(limit);
        fail("time-out");
      end
    join_any
    disable fork;

    score();
    check_counters();
    if (errors == 0) $display("PASS %s", path);
    else             $display("FAIL %s: %0d errors", path, errors);
    $finish;
  end

endmodule
