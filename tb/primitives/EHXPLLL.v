// Simulation model of the ECP5 EHXPLLL, static configuration only.
// The model measures the CLKI period and, once it has been steady for LOCK_CYCLES
// periods, runs every enabled output at VCO / DIV with the phase given by CPHASE and
// FPHASE relative to the feedback output, which lines up with CLKI. Lock drops when
// CLKI stops or RST is asserted. Dynamic phase steps, standby and the real lock time
// (milliseconds on the device) are not modelled.
`timescale 1ns / 1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter integer LOCK_CYCLES = 32
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // feedback divider and phase of the output that closes the loop
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_EIGHTHS =
    (FEEDBK_PATH == "CLKOS")  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
    (FEEDBK_PATH == "CLKOS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
    (FEEDBK_PATH == "CLKOS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                8 * CLKOP_CPHASE + CLKOP_FPHASE;

  wire reset = RST && PLLRST_ENA == "ENABLED";

  // reference measurement
  real    last_edge;
  real    ref_period;
  integer steady;
  reg     locked;
  reg     start;
  real    start_time;
  real    vco;

  initial begin
    last_edge  = -1.0;
    ref_period = 0.0;
    steady     = 0;
    locked     = 1'b0;
    start      = 1'b0;
    start_time = 0.0;
    vco        = 0.0;
    CLKOP      = 1'b0;
    CLKOS      = 1'b0;
    CLKOS2     = 1'b0;
    CLKOS3     = 1'b0;
  end

  always @(posedge CLKI) begin
    if (last_edge >= 0.0) begin
      if (ref_period > 0.0 && ($realtime - last_edge) > 0.99 * ref_period &&
          ($realtime - last_edge) < 1.01 * ref_period)
        steady = steady + 1;
      else
        steady = 0;
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;

    if (!locked && !reset && steady >= LOCK_CYCLES) begin
      locked     = 1'b1;
      vco        = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      start_time = $realtime;
      start      = 1'b1;
    end
  end

  // loss of reference or reset
  always begin
    #(ref_period > 0.0 ? ref_period : 100.0);
    if (reset || (locked && $realtime - last_edge > 3.0 * ref_period)) begin
      locked = 1'b0;
      start  = 1'b0;
      steady = 0;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKFB;

  // first rising edge of an output after lock, from its phase relative to the feedback;
  // the VCO period is frozen at lock
  function real first_edge(input integer divider, input integer cphase, input integer fphase);
    real offset;
    begin
      offset = (8 * cphase + fphase - FEEDBACK_EIGHTHS) * vco / 8.0;
      while (offset < 0.0) offset = offset + divider * vco;
      first_edge = start_time + offset;
    end
  endfunction

  // Each output schedules its edges against absolute times, so periods that are not a
  // whole number of time steps do not accumulate rounding.
  real    op_next, os_next, os2_next, os3_next;
  integer op_count, os_count, os2_count, os3_count;

  always begin
    wait (start);
    if (CLKOP_ENABLE == "ENABLED") begin
      op_next  = first_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      op_count = 0;
      while (start) begin
        #(op_next - $realtime);
        CLKOP    = start ? ~CLKOP : 1'b0;
        op_count = op_count + 1;
        op_next  = first_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) +
                   op_count * CLKOP_DIV * vco / 2.0;
      end
    end
    CLKOP = 1'b0;
    wait (!start);
  end

  always begin
    wait (start);
    if (CLKOS_ENABLE == "ENABLED") begin
      os_next  = first_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      os_count = 0;
      while (start) begin
        #(os_next - $realtime);
        CLKOS    = start ? ~CLKOS : 1'b0;
        os_count = os_count + 1;
        os_next  = first_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) +
                   os_count * CLKOS_DIV * vco / 2.0;
      end
    end
    CLKOS = 1'b0;
    wait (!start);
  end

  always begin
    wait (start);
    if (CLKOS2_ENABLE == "ENABLED") begin
      os2_next  = first_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      os2_count = 0;
      while (start) begin
        #(os2_next - $realtime);
        CLKOS2    = start ? ~CLKOS2 : 1'b0;
        os2_count = os2_count + 1;
        os2_next  = first_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) +
                    os2_count * CLKOS2_DIV * vco / 2.0;
      end
    end
    CLKOS2 = 1'b0;
    wait (!start);
  end

  always begin
    wait (start);
    if (CLKOS3_ENABLE == "ENABLED") begin
      os3_next  = first_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
      os3_count = 0;
      while (start) begin
        #(os3_next - $realtime);
        CLKOS3    = start ? ~CLKOS3 : 1'b0;
        os3_count = os3_count + 1;
        os3_next  = first_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) +
                    os3_count * CLKOS3_DIV * vco / 2.0;
      end
    end
    CLKOS3 = 1'b0;
    wait (!start);
  end

endmodule
