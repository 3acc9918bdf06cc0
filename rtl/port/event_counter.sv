// Small Gray-coded event counters of one clock domain, read by the host's counter bank
module event_counter
  import cac_pkg::*;
#(
  parameter int COUNTERS = 8
) (
  input  logic                                clk,
  input  logic [COUNTERS-1:0]                 increment,
  output logic [COUNTERS-1:0][EVENT_BITS-1:0] gray
);

  // No reset: the counts run from configuration, so the host's differences stay exact
  // through a reset of this domain or of the control domain. Each count is held only as
  // its Gray code, so an event changes exactly one register bit. The increments come from
  // registers that this domain's reset sets asynchronously, so a reset that lands on an
  // event's clock edge can only leave that one bit old or new: the event is counted or
  // not, and the count never jumps.
  function automatic logic [EVENT_BITS-1:0] gray_step(logic [EVENT_BITS-1:0] value);
    logic [EVENT_BITS-1:0] binary;
    binary[EVENT_BITS-1] = value[EVENT_BITS-1];
    for (int bit_index = EVENT_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ value[bit_index];
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  initial gray = '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (increment[i]) gray[i] <= gray_step(gray[i]);
    end
  end

`ifndef SYNTHESIS
  // The host's bound on the events between two of its samples rests on this spacing.
  int unsigned since [COUNTERS];

  initial foreach (since[i]) since[i] = EVENT_SPACING;

  always @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (increment[i] && since[i] < EVENT_SPACING)
        $error("event_counter: events of counter %0d only %0d cycles apart, %0d assumed",
               i, since[i], EVENT_SPACING);
      if (increment[i])                  since[i] <= 1;
      else if (since[i] < EVENT_SPACING) since[i] <= since[i] + 1;
    end
  end
`endif

endmodule
