`timescale 1ns / 1ps

// Drives one SDRAM model with a short command sequence that breaks one rule (or none, for
// SCENARIO 0) and checks that the model reports that rule. A sequence may break a second
// rule on the way (a read of unwritten data, say), which is then reported as well.
module sdram_model_probe #(
  parameter int SCENARIO = 0,
  parameter string EXPECT = ""
) (
  output int failures
);

  localparam int POWERUP = 100;

  logic clk = 1'b0;
  bit running = 1'b1;
  always #5 clk = running ? ~clk : clk;

  logic        cke = 1'b0;
  logic [3:0]  command = 4'b1111;
  logic [1:0]  ba = '0;
  logic [12:0] addr = '0;
  logic [3:0]  dqm = 4'hf;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [31:0] dq;

  assign dq = dq_drive ? dq_out : 32'bz;

  sdram_model #(.POWERUP_CYCLES(POWERUP), .STOP_ON_ERROR(1'b0)) model (
    .clk(clk), .cke(cke), .cs_n(command[3]), .ras_n(command[2]), .cas_n(command[1]),
    .we_n(command[0]), .ba(ba), .addr(addr), .dqm(dqm), .dq(dq)
  );

  localparam logic [3:0] NOP = 4'b0111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100,
                         PRECHARGE = 4'b0010, REFRESH = 4'b0001, MODE = 4'b0000;

  // inputs change at the falling edge, half a cycle before the model samples them
  task automatic issue(logic [3:0] c, logic [1:0] b = 2'd0, logic [12:0] a = '0);
    @(negedge clk);
    command = c;
    ba = b;
    addr = a;
    dq_drive = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) issue(NOP);
  endtask

  task automatic write_burst(logic [1:0] b, logic [7:0] column, bit auto_precharge,
                             logic [31:0] first);
    issue(WRITE, b, {2'b00, auto_precharge, 2'b00, column});
    dq_drive = 1'b1;
    dq_out = first;
    for (int k = 1; k < 4; k++) begin
      issue(NOP);
      dq_drive = 1'b1;
      dq_out = first + 32'(k);
    end
  endtask

  task automatic initialize(int cas_latency = 2);
    repeat (POWERUP + 1) @(negedge clk);
    cke = 1'b1;
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(2);
    issue(REFRESH);
    idle(7);
    issue(REFRESH);
    idle(7);
    issue(MODE, 2'd0, {6'd0, 3'(cas_latency), 1'b0, 3'b010});
    dqm = 4'h0;
    idle(2);
  endtask

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  int read_errors = 0;

  initial begin
    failures = 0;
    case (SCENARIO)
      0: begin
        initialize();
        issue(ACTIVE, 2'd1, 13'd77);
        idle(1);
        write_burst(2'd1, 8'd8, 1'b1, 32'h1000_0000);
        idle(6);
        issue(ACTIVE, 2'd1, 13'd77);
        idle(1);
        issue(READ, 2'd1, {5'b00100, 8'd8});
        issue(NOP);
        // beat k is sampled just after the edge CAS latency + k after the READ
        @(posedge clk);
        for (int k = 0; k < 4; k++) begin
          @(posedge clk);
          #1;
          if (dq !== 32'h1000_0000 + 32'(k)) read_errors++;
        end
        idle(8);
        for (int n = 0; n < 3; n++) begin
          issue(REFRESH);
          idle(700);
        end
      end
      1: begin
        repeat (POWERUP + 2) @(negedge clk);
        cke = 1'b1;
        issue(ACTIVE, 2'd0, 13'd1);
      end
      2: begin
        repeat (10) @(negedge clk);
        cke = 1'b1;
        issue(PRECHARGE, 2'd0, 13'h0400);
      end
      3: begin
        initialize();
        issue(ACTIVE, 2'd0, 13'd1);
        issue(READ, 2'd0, 13'h0400);
      end
      4: begin
        initialize();
        issue(ACTIVE, 2'd0, 13'd1);
        idle(1);
        write_burst(2'd0, 8'd0, 1'b1, 32'h0);
        idle(1);
        issue(ACTIVE, 2'd0, 13'd2);
      end
      5: begin
        initialize();
        issue(ACTIVE, 2'd0, 13'd1);
        issue(ACTIVE, 2'd1, 13'd1);
      end
      6: begin
        initialize();
        issue(ACTIVE, 2'd0, 13'd1);
        idle(1);
        issue(PRECHARGE, 2'd0, 13'h0000);
      end
      7: begin
        initialize();
        issue(ACTIVE, 2'd0, 13'd1);
        idle(5);
        write_burst(2'd0, 8'd0, 1'b0, 32'h0);
        issue(PRECHARGE, 2'd0, 13'h0000);
      end
      8: begin
        initialize();
        issue(PRECHARGE, 2'd0, 13'h0400);
        idle(2);
        issue(MODE, 2'd0, 13'h0022);
        issue(ACTIVE, 2'd0, 13'd1);
      end
      9: begin
        initialize();
        issue(REFRESH);
        idle(3);
        issue(ACTIVE, 2'd0, 13'd1);
      end
      10: begin
        initialize();
        issue(ACTIVE, 2'd2, 13'd5);
        idle(1);
        issue(READ, 2'd2, 13'h0410);
        idle(6);
      end
      11: begin
        initialize();
        idle(781 * 10);
      end
      12: begin
        initialize();
        issue(ACTIVE, 2'd0, 13'd1);
        idle(1);
        issue(ACTIVE, 2'd1, 13'd1);
        issue(READ, 2'd0, 13'h0400);
        idle(3);
        write_burst(2'd1, 8'd0, 1'b1, 32'h0);
      end
      13: begin
        initialize();
        issue(ACTIVE, 2'd3, 13'd1);
        idle(6);
        issue(REFRESH);
      end
      14: begin
        initialize(3);
      end
      default: ;
    endcase
    idle(4);

    if (EXPECT.len() == 0) begin
      if (model.errors != 0 || read_errors != 0) begin
        $display("FAIL scenario %0d: %0d model errors, %0d wrong read beats", SCENARIO,
                 model.errors, read_errors);
        failures = 1;
      end else begin
        $display("pass scenario %0d: legal sequence, no error, read data as written", SCENARIO);
      end
    end else begin
      string found = "";
      foreach (model.error_log[i]) if (contains(model.error_log[i], EXPECT)) found = model.error_log[i];
      if (found.len() == 0) begin
        $display("FAIL scenario %0d: expected \"%s\", got %0d other errors", SCENARIO, EXPECT,
                 model.errors);
        failures = 1;
      end else begin
        $display("pass scenario %0d: \"%s\" (%0d errors)", SCENARIO, found, model.errors);
      end
    end
    running = 1'b0;
  end

endmodule

module tb_sdram_model;

  localparam int SCENARIOS = 15;
  int failures [SCENARIOS];

  sdram_model_probe #(0, "") legal (failures[0]);
  sdram_model_probe #(1, "before the initialization sequence ends") no_init (failures[1]);
  sdram_model_probe #(2, "command during the power-up wait") early (failures[2]);
  sdram_model_probe #(3, "within tRCD") rcd (failures[3]);
  sdram_model_probe #(4, "before tRP or tRC") rp (failures[4]);
  sdram_model_probe #(5, "within tRRD") rrd (failures[5]);
  sdram_model_probe #(6, "before tRAS or tWR") ras (failures[6]);
  sdram_model_probe #(7, "before tRAS or tWR") wr (failures[7]);
  sdram_model_probe #(8, "within tMRD") mrd (failures[8]);
  sdram_model_probe #(9, "within tRFC") rfc (failures[9]);
  sdram_model_probe #(10, "read of unwritten data") unwritten (failures[10]);
  sdram_model_probe #(11, "average intervals late") refresh (failures[11]);
  sdram_model_probe #(12, "meets read data") turnaround (failures[12]);
  sdram_model_probe #(13, "REFRESH with a bank not idle") refresh_open (failures[13]);
  sdram_model_probe #(14, "CAS latency differs") mode (failures[14]);

  initial begin
    int total = 0;
    #200us;
    foreach (failures[i]) total += failures[i];
    $display("sdram_model checks: %0d of %0d scenarios failed", total, SCENARIOS);
    if (total != 0) $fatal(1, "tb_sdram_model FAILED");
    $display("tb_sdram_model PASSED");
    $finish;
  end

endmodule
