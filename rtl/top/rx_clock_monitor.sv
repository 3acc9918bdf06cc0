// Receive clock loss detector, on the control clock.
// The receive clock drives a free-running divider whose top bit toggles every eight
// cycles. The control side declares the clock missing when no toggle arrives within
// TIMEOUT cycles, and present again after RECOVER_EDGES toggles with no timeout between.
module rx_clock_monitor #(
  parameter int TIMEOUT = 64,
  parameter int RECOVER_EDGES = 16
) (
  input  logic rx_clk,

  input  logic clk,
  input  logic rst,
  output logic present
);

  // The divider has no reset, because the receive reset that this monitor drives is
  // held for as long as the clock is missing and would stop the divider for good.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) divider <= divider + 1'b1;

  logic heartbeat, heartbeat_last, toggled;

  sync_bit heartbeat_sync (.clk(clk), .rst(rst), .in(divider[3]), .out(heartbeat));

  assign toggled = heartbeat != heartbeat_last;

  // timeout and recovery counters
  logic [$clog2(TIMEOUT+1)-1:0]       idle;
  logic [$clog2(RECOVER_EDGES+1)-1:0] edges;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      heartbeat_last <= 1'b0;
      idle           <= '0;
      edges          <= '0;
      present        <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat;

      if (toggled) begin
        idle <= '0;
      end else if (idle == $bits(idle)'(TIMEOUT)) begin
        edges   <= '0;
        present <= 1'b0;
      end else begin
        idle <= idle + 1'b1;
      end

      if (!present && toggled) begin
        if (edges == $bits(edges)'(RECOVER_EDGES - 1)) present <= 1'b1;
        else edges <= edges + 1'b1;
      end
    end
  end

endmodule
