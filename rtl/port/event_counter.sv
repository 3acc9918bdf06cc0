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
  // through a reset of this domain or of the control domain.
  logic [COUNTERS-1:0][EVENT_BITS-1:0] count;

  initial begin
    count = '0;
    gray  = '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (increment[i]) begin
        count[i] <= count[i] + 1'b1;
        gray[i]  <= (count[i] + 1'b1) ^ ((count[i] + 1'b1) >> 1);
      end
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
