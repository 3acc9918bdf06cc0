`timescale 1ns / 1ps

// Behavioral SDR SDRAM, 4 banks of 8,192 rows by 256 columns of 32 bits, that checks
// every command against the timing parameters and the state of its banks. It models CAS
// latency 2 or 3 with bursts of four, auto precharge, and read data that is valid from
// tAC after a clock edge until tOH after the next one. Every violation, a command before
// the initialization sequence and a read of a word never written are reported as errors.
module sdram_model #(
  // Timing in clock cycles, assumed figures for a generic 100 MHz part at CAS latency 2.
  // They must be replaced by the data sheet values of the part that is fitted.
  parameter int CAS_LATENCY = 2,
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_WR = 2,
  parameter int T_RRD = 2,
  parameter int T_MRD = 2,
  parameter int T_RFC = 7,
  parameter int POWERUP_CYCLES = 10000,
  parameter int TURNAROUND = 1,

  // refresh: 8,192 rows every 64 ms, and at most REFRESH_POSTPONE average intervals late
  parameter real CLOCK_NS = 10.0,
  parameter int REFRESH_ROWS = 8192,
  parameter real REFRESH_PERIOD_NS = 64.0e6,
  parameter int REFRESH_POSTPONE = 8,

  // output timing of read data, assumed
  parameter real T_AC_NS = 6.0,
  parameter real T_OH_NS = 2.5,

  // 0 counts errors in `errors` and goes on, 1 stops the simulation at the first
  parameter bit STOP_ON_ERROR = 1'b1
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int BURST = 4;
  localparam longint FOREVER = 64'd1 << 40;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // error reporting
  int errors = 0;
  int reads_unwritten = 0;
  string error_log [$];

  function automatic void report(string message);
    errors++;
    error_log.push_back(message);
    $display("ERROR sdram_model %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (STOP_ON_ERROR) $fatal(1, "sdram_model stops at its first error");
  endfunction

  // storage, sparse; a word exists once written, with a mask of the bytes written
  logic [31:0] words [int];
  logic [3:0]  written [int];

  function automatic int word_index(logic [1:0] b, logic [12:0] row, logic [7:0] column);
    return int'({b, row, column});
  endfunction

  // statistics for the testbench
  longint cycle = 0;
  longint command_count [16];
  longint data_cycles = 0;
  longint refreshes = 0;            // since the last initialization
  longint refresh_total = 0;
  longint longest_refresh_gap = 0;

  // initialization
  typedef enum int { POWER_UP, WAIT_PRECHARGE, WAIT_REFRESH, WAIT_MODE, READY } init_t;
  init_t init_state = POWER_UP;
  int init_refreshes = 0;

  // bank state; times are cycle numbers, FOREVER when not yet set
  logic       open   [4];
  logic [12:0] open_row [4];
  longint last_active [4];
  longint idle_from [4];          // a new ACTIVE or REFRESH may follow from this cycle
  longint precharge_from [4];     // earliest legal PRECHARGE
  longint column_from [4];        // tRCD after ACTIVE
  longint auto_precharge_at [4];  // pending auto precharge start, FOREVER when none
  longint last_active_any = -FOREVER;
  longint last_refresh = -FOREVER;
  longint last_mode = -FOREVER;
  longint refresh_origin = 0;       // start of the refresh accounting
  longint refresh_gap_from = 0;
  bit refresh_counting = 1'b0;      // off while the controller is in reset
  bit refresh_late = 1'b0;

  // bursts in progress
  logic       burst_write;
  logic [1:0] burst_bank;
  logic [12:0] burst_row;
  logic [7:0] burst_column;
  longint     burst_start = -FOREVER;   // cycle of the column command
  longint     read_bus_end = -FOREVER;  // last cycle that carries read data

  // refresh ages: the time each of the last REFRESH_ROWS refreshes happened
  longint refresh_ring [REFRESH_ROWS];
  int refresh_head = 0;
  bit retention_reported = 1'b0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      open_row[b] = '0;
      last_active[b] = -FOREVER;
      idle_from[b] = 0;
      precharge_from[b] = 0;
      column_from[b] = FOREVER;
      auto_precharge_at[b] = FOREVER;
    end
    for (int i = 0; i < REFRESH_ROWS; i++) refresh_ring[i] = 0;
    for (int i = 0; i < 16; i++) command_count[i] = 0;
  end

  localparam longint REFRESH_INTERVAL =
    longint'(REFRESH_PERIOD_NS / CLOCK_NS) / longint'(REFRESH_ROWS);
  localparam longint RETENTION_CYCLES = longint'(REFRESH_PERIOD_NS / CLOCK_NS);

  // read data on the bus
  logic [31:0] out_value = '0;
  logic        out_enable = 1'b0;

  assign dq = out_enable ? out_value : 32'bz;

  // precharge of one bank, explicit or automatic, starting in cycle `at`
  function automatic void precharge_bank(int b, longint at, string what);
    if (at < precharge_from[b]) begin
      report($sformatf("%s of bank %0d %0d cycles before tRAS or tWR allow it",
                       what, b, precharge_from[b] - at));
    end
    open[b] = 1'b0;
    column_from[b] = FOREVER;
    auto_precharge_at[b] = FOREVER;
    if (at + T_RP > idle_from[b]) idle_from[b] = at + T_RP;
  endfunction

  function automatic bit all_idle(longint now);
    for (int b = 0; b < 4; b++) begin
      if (open[b] || now < idle_from[b] || auto_precharge_at[b] != FOREVER) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_ready(string what);
    if (init_state != READY) report($sformatf("%s before the initialization sequence ends", what));
    if (cycle < last_mode + T_MRD) report($sformatf("%s within tMRD of LOAD MODE", what));
    if (cycle < last_refresh + T_RFC) report($sformatf("%s within tRFC of REFRESH", what));
  endfunction

  // a new burst cuts the one before it short, which the controller must never do
  function automatic void check_burst_free(string what);
    if (cycle < burst_start + BURST) begin
      report($sformatf("%s interrupts the burst started %0d cycles earlier", what,
                       cycle - burst_start));
    end
  endfunction

  // one data beat of a burst, at `beat` cycles after its column command
  function automatic void write_beat(int beat);
    int index;
    logic [3:0] mask;
    index = word_index(burst_bank, burst_row, burst_column + 8'(beat));
    mask = ~dqm;
    if (mask != 0) begin
      logic [31:0] old = words.exists(index) ? words[index] : '0;
      for (int i = 0; i < 4; i++) if (mask[i]) old[i*8 +: 8] = dq[i*8 +: 8];
      words[index] = old;
      written[index] = (written.exists(index) ? written[index] : 4'b0) | mask;
    end
  endfunction

  function automatic logic [31:0] read_word(logic [1:0] b, logic [12:0] row, logic [7:0] column);
    int index;
    index = word_index(b, row, column);
    if (!written.exists(index) || written[index] != 4'hf) begin
      reads_unwritten++;
      report($sformatf("read of unwritten data, bank %0d row %0d column %0d", b, row, column));
      return 32'hdead_beef;
    end
    return words[index];
  endfunction

  // read data leaves tAC after the edge before its cycle and stays until tOH after it
  task automatic drive_read(logic [31:0] value);
    out_value <= #(T_AC_NS) value;
    out_enable <= #(T_AC_NS) 1'b1;
  endtask

  logic [31:0] read_queue [longint];

  always @(posedge clk) begin
    logic [3:0] command;
    int b;

    cycle++;

    // read data of this cycle and the next: release the old beat, present the new one
    if (out_enable) out_enable <= #(T_OH_NS) 1'b0;
    if (read_queue.exists(cycle + 1)) begin
      drive_read(read_queue[cycle + 1]);
      read_queue.delete(cycle + 1);
    end

    // write data beats of the burst in progress
    if (burst_write && cycle > burst_start && cycle < burst_start + BURST) begin
      write_beat(int'(cycle - burst_start));
    end

    // auto precharges that start now
    for (int i = 0; i < 4; i++) begin
      if (auto_precharge_at[i] != FOREVER && cycle >= auto_precharge_at[i]) begin
        precharge_bank(i, auto_precharge_at[i], "auto precharge");
      end
    end

    // retention of the oldest refreshed row
    if (init_state == READY && !retention_reported &&
        cycle - refresh_ring[refresh_head] > RETENTION_CYCLES) begin
      retention_reported = 1'b1;
      report($sformatf("a row went unrefreshed for more than %0.1f ms", REFRESH_PERIOD_NS / 1.0e6));
    end

    // Refreshes must keep pace with the average interval. A controller in reset drops CKE,
    // and then only the retention rule holds until it initializes the part again.
    if (!cke) refresh_counting = 1'b0;
    if (refresh_counting && !refresh_late &&
        cycle - refresh_origin > (refreshes + 1 + REFRESH_POSTPONE) * REFRESH_INTERVAL) begin
      refresh_late = 1'b1;
      report($sformatf("refresh more than %0d average intervals late", REFRESH_POSTPONE));
    end

    command = (cke && !cs_n) ? {cs_n, ras_n, cas_n, we_n} : CMD_NOP;
    b = int'(ba);
    command_count[command]++;

    if (init_state == POWER_UP && cycle >= POWERUP_CYCLES) init_state = WAIT_PRECHARGE;
    if (init_state == POWER_UP && command != CMD_NOP) begin
      report("command during the power-up wait");
    end

    case (command)
      CMD_NOP: ;

      CMD_ACTIVE: begin
        check_ready("ACTIVE");
        if (open[b]) report($sformatf("ACTIVE to bank %0d with row %0d open", b, open_row[b]));
        if (cycle < idle_from[b]) report($sformatf("ACTIVE to bank %0d before tRP or tRC", b));
        if (cycle < last_active[b] + T_RC) report($sformatf("ACTIVE to bank %0d within tRC", b));
        if (cycle < last_active_any + T_RRD) report("ACTIVE within tRRD of the last one");
        open[b] = 1'b1;
        open_row[b] = addr;
        last_active[b] = cycle;
        last_active_any = cycle;
        column_from[b] = cycle + T_RCD;
        precharge_from[b] = cycle + T_RAS;
      end

      CMD_READ, CMD_WRITE: begin
        bit write;
        string name;
        write = command == CMD_WRITE;
        if (write) name = "WRITE";
        else name = "READ";
        check_ready(name);
        check_burst_free(name);
        if (!open[b]) report($sformatf("%s to bank %0d with no open row", name, b));
        else if (cycle < column_from[b]) report($sformatf("%s to bank %0d within tRCD", name, b));
        if (addr[1:0] != 2'b00) report("burst does not start at a multiple of four columns");
        if (write && cycle < read_bus_end + 1 + TURNAROUND) begin
          report("WRITE data meets read data on the bus");
        end

        burst_write = write;
        burst_bank = ba;
        burst_row = open_row[b];
        burst_column = addr[7:0];
        burst_start = cycle;

        if (write) begin
          write_beat(0);
          if (cycle + BURST - 1 + T_WR > precharge_from[b]) precharge_from[b] = cycle + BURST - 1 + T_WR;
        end else begin
          for (int k = 0; k < BURST; k++) begin
            read_queue[cycle + CAS_LATENCY + k] = read_word(ba, open_row[b], addr[7:0] + 8'(k));
          end
          read_bus_end = cycle + CAS_LATENCY + BURST - 1;
          if (cycle + BURST > precharge_from[b]) precharge_from[b] = cycle + BURST;
        end
        data_cycles += BURST;

        if (addr[10]) auto_precharge_at[b] = precharge_from[b];
      end

      CMD_TERMINATE: report("BURST TERMINATE is not expected from the controller");

      CMD_PRECHARGE: begin
        if (addr[10]) begin
          for (int i = 0; i < 4; i++) if (open[i]) precharge_bank(i, cycle, "PRECHARGE");
        end else if (open[b]) begin
          precharge_bank(b, cycle, "PRECHARGE");
        end
        if (init_state == WAIT_PRECHARGE && addr[10]) begin
          init_state = WAIT_REFRESH;
          init_refreshes = 0;
        end
      end

      CMD_REFRESH: begin
        if (init_state == POWER_UP || init_state == WAIT_PRECHARGE) begin
          report("REFRESH before PRECHARGE ALL in the initialization sequence");
        end
        if (!all_idle(cycle)) report("REFRESH with a bank not idle");
        if (cycle < last_refresh + T_RFC) report("REFRESH within tRFC of the last one");
        if (cycle < last_mode + T_MRD) report("REFRESH within tMRD of LOAD MODE");

        if (init_state == READY && refresh_counting) begin
          if (cycle - refresh_gap_from > longest_refresh_gap) begin
            longest_refresh_gap = cycle - refresh_gap_from;
          end
          refresh_gap_from = cycle;
          refreshes++;
        end
        if (init_state == WAIT_REFRESH) init_refreshes++;
        refresh_total++;
        refresh_ring[refresh_head] = cycle;
        refresh_head = (refresh_head + 1) % REFRESH_ROWS;
        last_refresh = cycle;
        for (int i = 0; i < 4; i++) idle_from[i] = cycle + T_RFC;
      end

      CMD_MODE: begin
        if (!all_idle(cycle)) report("LOAD MODE with a bank not idle");
        if (init_state == POWER_UP || init_state == WAIT_PRECHARGE) begin
          report("LOAD MODE before PRECHARGE ALL in the initialization sequence");
        end
        if (init_state == WAIT_REFRESH && init_refreshes < 2) begin
          report("LOAD MODE after fewer than two REFRESH commands");
        end
        if (addr[2:0] != 3'b010) report("mode register burst length is not four");
        if (addr[3]) report("mode register burst type is not sequential");
        if (addr[6:4] != 3'(CAS_LATENCY)) report("mode register CAS latency differs from the model");
        if (addr[9]) report("mode register selects single writes");
        last_mode = cycle;

        // a new initialization also starts the refresh accounting again
        if (init_state != READY) begin
          for (int i = 0; i < REFRESH_ROWS; i++) refresh_ring[i] = cycle;
        end
        init_state = READY;
        refreshes = 0;
        refresh_origin = cycle;
        refresh_gap_from = cycle;
        refresh_counting = 1'b1;
        refresh_late = 1'b0;
      end

      default: report($sformatf("unknown command %b", command));
    endcase
  end

endmodule
