// Frame counters of one port. The ports send each counter as a small Gray-coded event
// count on their own clock. We synchronize every count, and each cycle one counter in a
// fixed round robin takes the difference from the count it saw last time and adds it to
// its 32-bit total. The totals sit in distributed RAM, with a second copy written alongside
// as the register read port. Nothing here takes a reset, so a control reset neither clears
// nor disturbs the totals.
module host_stats_bank
  import cac_pkg::*;
(
  input  logic                        clk,
  input  logic [11:0][EVENT_BITS-1:0] events_gray,

  input  logic [3:0]                  read_counter,
  output logic [31:0]                 read_count
);

  localparam int COUNTERS = 12;

  // synchronize and decode
  logic [EVENT_BITS-1:0] seen [COUNTERS];

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [EVENT_BITS-1:0] synced;

    sync_bit #(.WIDTH(EVENT_BITS)) event_sync (
      .clk(clk), .rst(1'b0), .in(events_gray[counter]), .out(synced)
    );
    gray_decode #(.WIDTH(EVENT_BITS)) event_decode (.gray(synced), .binary(seen[counter]));
  end

  // totals and last samples, sixteen words of distributed RAM
  logic [31:0]           total [16];
  logic [31:0]           total_copy [16];
  logic [EVENT_BITS-1:0] last [16];

  logic [3:0]            service, fetched_index, written_index;
  logic [EVENT_BITS-1:0] fetched_seen, fetched_last, written_seen;
  logic [31:0]           fetched_total, written_total;
  logic [2:0]            settle;

  initial begin
    for (int i = 0; i < 16; i++) begin
      total[i]      = '0;
      total_copy[i] = '0;
      last[i]       = '0;
    end
    service       = '0;
    fetched_index = '0;
    fetched_seen  = '0;
    fetched_last  = '0;
    fetched_total = '0;
    written_index = '0;
    written_seen  = '0;
    written_total = '0;
    settle        = '0;
  end

  // Writes start once the synchronizers hold a sample taken after configuration. In the
  // device they start from zero anyway, but a four-state simulation would otherwise add
  // their unknown first value into a total and keep it there.
  always_ff @(posedge clk) begin
    if (settle != 3'd7) settle <= settle + 1'b1;
  end

  // fetch, add and write back, one counter a cycle
  always_ff @(posedge clk) begin
    service <= service == 4'(COUNTERS - 1) ? '0 : service + 1'b1;

    fetched_index <= service;
    fetched_seen  <= seen[service];
    fetched_last  <= last[service];
    fetched_total <= total[service];

    written_index <= fetched_index;
    written_seen  <= fetched_seen;
    written_total <= fetched_total + 32'(EVENT_BITS'(fetched_seen - fetched_last));

    if (settle == 3'd7) begin
      last[written_index]       <= written_seen;
      total[written_index]      <= written_total;
      total_copy[written_index] <= written_total;
    end
  end

  assign read_count = total_copy[read_counter];

`ifndef SYNTHESIS
  // A difference above the bound means that events may have wrapped the count unseen.
  logic [EVENT_BITS-1:0] difference;

  assign difference = fetched_seen - fetched_last;

  always @(posedge clk) begin
    if (settle == 3'd7 && difference > EVENT_BITS'(EVENTS_PER_SERVICE))
      $error("%m: counter %0d moved by %0d events in one service, at most %0d expected",
             fetched_index, difference, EVENTS_PER_SERVICE);
  end
`endif

endmodule
