// Simulation model of the ECP5 DP16KD block RAM, written from its documented behavior for
// the settings that synth_ecp5 gives it: both ports of one width, no output register,
// default chip-select decode and clock polarity. Any other setting stops the simulation.
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off BLKSEQ */

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer ADDRESS_BITS = WIDTH == 1 ? 14 : WIDTH == 2 ? 13 : WIDTH == 4 ? 12 :
                                    WIDTH == 9 ? 11 : WIDTH == 18 ? 10 : 9;
  localparam integer WORDS = 1 << ADDRESS_BITS;

  // settings outside the model
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B ||
        !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" ||
        CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        (WIDTH == 36 && WRITEMODE_A != "NORMAL") ||
        (INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0) begin
      $display("ERROR: DP16KD %m: setting not modelled (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // In the 36-bit mode port A writes {DIB, DIA} with byte enables on ADA[3:0], and port B
  // reads {DOB, DOA}. In the 18-bit mode ADA[1:0] and ADB[1:0] are the byte enables.
  wire [35:0] write_word_a = WIDTH == 36 ? {data_b, data_a} : {18'h0, data_a};
  wire [35:0] write_word_b = {18'h0, data_b};
  wire [ADDRESS_BITS-1:0] word_a = address_a[13 -: ADDRESS_BITS];
  wire [ADDRESS_BITS-1:0] word_b = address_b[13 -: ADDRESS_BITS];

  function [35:0] lane_mask(input [3:0] enables);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
        lane_mask[bit_index] = WIDTH == 36 ? enables[bit_index / 9] :
                               WIDTH == 18 ? enables[(bit_index / 9) & 1] : 1'b1;
    end
  endfunction

  wire [35:0] mask_a = lane_mask(address_a[3:0]);
  wire [35:0] mask_b = lane_mask(address_b[3:0]);

  reg [WIDTH-1:0] storage [0:WORDS-1];
  reg [35:0]      out_a = 36'h0, out_b = 36'h0;

  integer index;
  initial for (index = 0; index < WORDS; index = index + 1) storage[index] = {WIDTH{1'b0}};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDTH == 36 ? out_a[35:18] : out_b[17:0];

  // Both ports are handled in one process, so that a read and a write of the same word at
  // the same instant are seen together whichever clock edge the simulator takes first.
  // The device gives no defined data for such a read, so the model returns the inverse of
  // what it read, and a netlist that relies on the old or the new word there sees neither.
  reg        level_a = 1'b0, level_b = 1'b0;
  reg        edge_a, edge_b, write_a, write_b, read_a, read_b;
  reg [35:0] old_word, new_word;
  realtime   write_time_a = -1.0, write_time_b = -1.0, read_time_a = -1.0, read_time_b = -1.0;
  reg [ADDRESS_BITS-1:0] write_word_at_a, write_word_at_b, read_word_at_a, read_word_at_b;
  reg [35:0] write_mask_at_a, write_mask_at_b;
  integer    collisions = 0;

  // +collisions lists the first such read of every block RAM
  reg report_collisions = 1'b0;

  initial report_collisions = $test$plusargs("collisions");

  task collision(input [8*8-1:0] what);
    begin
      if (collisions == 0 && report_collisions)
        $display("DP16KD %m: %0s at %0t, read data made undefined", what, $realtime);
      collisions = collisions + 1;
    end
  endtask

  always @(posedge CLKA or negedge CLKA or posedge CLKB or negedge CLKB) begin
    edge_a = CLKA === 1'b1 && level_a !== 1'b1;
    edge_b = CLKB === 1'b1 && level_b !== 1'b1;
    level_a = CLKA === 1'b1;
    level_b = CLKB === 1'b1;
    if ((edge_a && RSTA) || (edge_b && RSTB)) begin
      $display("ERROR: DP16KD %m: output reset is not modelled");
      $finish;
    end
    write_a = edge_a && CEA && select_a && (WIDTH == 36 || WEA);
    write_b = edge_b && CEB && select_b && WEB && WIDTH != 36;
    read_a = edge_a && CEA && select_a && WIDTH != 36;
    read_b = edge_b && CEB && select_b;

    // reads, with the port's own write mode
    if (read_a) begin
      old_word = storage[word_a];
      new_word = (old_word & ~mask_a) | (write_word_a & mask_a);
      if (!write_a) out_a <= old_word;
      else if (WRITEMODE_A == "WRITETHROUGH") out_a <= new_word;
      else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= old_word;
      read_time_a = $realtime;
      read_word_at_a = word_a;
    end
    if (read_b) begin
      old_word = storage[word_b];
      new_word = (old_word & ~mask_b) | (write_word_b & mask_b);
      if (WIDTH == 36) out_a <= old_word;
      else if (!write_b) out_b <= old_word;
      else if (WRITEMODE_B == "WRITETHROUGH") out_b <= new_word;
      else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= old_word;
      read_time_b = $realtime;
      read_word_at_b = word_b;
    end

    // writes
    if (write_a) begin
      storage[word_a] = (storage[word_a] & ~mask_a) | (write_word_a & mask_a);
      write_time_a = $realtime;
      write_word_at_a = word_a;
      write_mask_at_a = mask_a;
    end
    if (write_b) begin
      storage[word_b] = (storage[word_b] & ~mask_b) | (write_word_b & mask_b);
      write_time_b = $realtime;
      write_word_at_b = word_b;
      write_mask_at_b = mask_b;
    end

    // the other port at the same instant, in this pass or an earlier one
    if ((edge_a || edge_b) && write_time_a == $realtime && read_time_b == $realtime &&
        write_word_at_a == read_word_at_b && |write_mask_at_a[WIDTH-1:0]) begin
      collision("A write");
      if (WIDTH == 36) out_a <= ~storage[read_word_at_b];
      else out_b <= ~storage[read_word_at_b];
    end
    if ((edge_a || edge_b) && write_time_b == $realtime && read_time_a == $realtime &&
        write_word_at_b == read_word_at_a && |write_mask_at_b[WIDTH-1:0]) begin
      collision("B write");
      out_a <= ~storage[read_word_at_a];
    end
    if ((edge_a || edge_b) && write_time_a == $realtime && write_time_b == $realtime &&
        write_word_at_a == write_word_at_b) begin
      $display("ERROR: DP16KD %m: both ports wrote word %0d at %0t", write_word_at_a, $realtime);
      $finish;
    end
  end

endmodule
