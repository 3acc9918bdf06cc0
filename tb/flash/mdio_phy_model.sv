// Clause 22 management interface of the two PHYs on one MDIO bus.
// Each PHY has 32 registers (register 2 reads its identifier) and answers a read by
// driving the bus OUTPUT_DELAY_NS after each rising edge of MDC, the slowest that
// clause 22 allows. The bus is resolved in the testbench, and errors counts anything
// the master gets wrong: MDC faster than 2.5 MHz, a frame that does not parse, or the
// master driving while a PHY drives.
`timescale 1ns / 1ps

module mdio_phy_model #(
  parameter logic [4:0] FIRST_PHY = 5'd0,
  parameter logic [15:0] IDENTIFIER = 16'h0022,
  parameter real OUTPUT_DELAY_NS = 300.0,
  parameter real PERIOD_MIN_NS = 400.0
) (
  input  wire  mdc,
  input  wire  mdio,
  input  wire  master_oe,
  output logic phy_oe,
  output logic phy_out
);

  logic [15:0] registers [2][32];
  int          errors = 0;
  int          frames = 0;

  logic [63:0] history;
  int          ones;
  int          position;
  logic        reading, addressed;
  logic [4:0]  phy, register_number;
  logic [15:0] data;
  real         last_rise = -1.0;
  int          which;

  initial begin
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 32; r++) registers[p][r] = 16'(p * 256 + r);
    registers[0][2] = IDENTIFIER;
    registers[1][2] = IDENTIFIER;
    phy_oe    = 1'b0;
    phy_out   = 1'b1;
    ones      = 0;
    position  = -1;
    reading   = 1'b0;
    addressed = 1'b0;
  end

  function automatic void error(string message);
    errors = errors + 1;
    $display("ERROR mdio at %0t: %s", $realtime, message);
  endfunction

  always @(posedge mdc) begin
    if (last_rise >= 0.0 && $realtime - last_rise < PERIOD_MIN_NS - 0.01)
      error($sformatf("MDC period %0.1f ns", $realtime - last_rise));
    last_rise = $realtime;

    // position -1: hunting for 32 ones and the start bits
    if (position < 0) begin
      if (mdio) ones = ones + 1;
      else if (ones >= 32) begin
        position = 33;
        ones = 0;
      end else ones = 0;
    end else begin
      position = position + 1;
      if (position == 34) begin
        if (!mdio) error("start bits not 01");
      end else if (position == 35 || position == 36) begin
        history = {history[62:0], mdio};
      end else if (position <= 46) begin
        history = {history[62:0], mdio};
        if (position == 46) begin
          {phy, register_number} = history[9:0];
          reading   = history[11:10] == 2'b10;
          if (history[11:10] != 2'b10 && history[11:10] != 2'b01) error("opcode not read or write");
          addressed = phy == FIRST_PHY || phy == FIRST_PHY + 1;
          which     = int'(phy == FIRST_PHY + 1);
          if (reading && addressed) data = registers[which][register_number];
        end
      end else if (position == 47) begin
        if (reading && master_oe) error("master drives the first turnaround bit of a read");
        if (!reading && !mdio) error("write turnaround not 10");
        if (reading && addressed) phy_drive(1'b0);
      end else if (position == 48) begin
        if (!reading && mdio) error("write turnaround not 10");
        if (reading && addressed) phy_drive(data[15]);
      end else if (position <= 64) begin
        if (reading) begin
          if (addressed && position < 64) phy_drive(data[63 - position]);
        end else begin
          data = {data[14:0], mdio};
        end
        if (position == 64) begin
          if (!reading && addressed) registers[which][register_number] = data;
          frames   = frames + 1;
          position = -1;
          ones     = 0;
          if (reading && addressed) release_bus();
        end
      end
    end
  end

  always @(master_oe or phy_oe)
    if (master_oe && phy_oe) error("master and PHY drive the bus together");

  task automatic phy_drive(logic value);
    fork
      begin
        #(OUTPUT_DELAY_NS);
        phy_oe  = 1'b1;
        phy_out = value;
      end
    join_none
  endtask

  task automatic release_bus();
    fork
      begin
        #(OUTPUT_DELAY_NS);
        phy_oe  = 1'b0;
        phy_out = 1'b1;
      end
    join_none
  endtask

endmodule
