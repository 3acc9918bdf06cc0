// MDIO master for one management bus, clause 22 frames only.
// A start sends one 64-bit frame (preamble, start, opcode, PHY, register, turnaround,
// data) with MDC at clk / (2 * HALF_PERIOD). Our bits change with the falling edge of
// MDC, and the PHY's bits of a read are taken at the rising edge that ends them.
module host_mdio #(
  parameter int HALF_PERIOD = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_number,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int READ_RELEASE_BIT = 46;
  localparam int READ_DATA_BIT = 48;

  // The PHY drives a read bit at most 300 ns after the rising edge before it. The
  // synchronizer adds two cycles, which still leaves the sample well past that.
  logic mdio_sync;

  sync_bit mdio_in_sync (.clk(clk), .rst(1'b0), .in(mdio_in), .out(mdio_sync));

  logic [$clog2(HALF_PERIOD)-1:0] divider;
  logic [5:0]  bit_index;
  logic [63:0] frame;
  logic        reading;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      divider   <= '0;
      bit_index <= '0;
      frame     <= '0;
      reading   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;

      if (start) begin
        busy      <= 1'b1;
        reading   <= !write;
        divider   <= '0;
        bit_index <= '0;
        frame     <= {32'hFFFFFFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register_number,
                      write ? 2'b10 : 2'b00, write ? write_data : 16'h0000};
      end
    end else begin
      divider <= divider + 1'b1;

      // falling edge: next bit out
      if (divider == '0 && !mdc) begin
        mdio_out <= frame[63];
        mdio_oe  <= !reading || bit_index < 6'(READ_RELEASE_BIT);
        frame    <= {frame[62:0], 1'b0};
      end

      if (divider == ($clog2(HALF_PERIOD))'(HALF_PERIOD - 1)) begin
        divider <= '0;
        mdc     <= !mdc;

        // rising edge: the bit is taken
        if (!mdc) begin
          if (reading && bit_index >= 6'(READ_DATA_BIT))
            read_data <= {read_data[14:0], mdio_sync};
        end else begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 6'(FRAME_BITS - 1)) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end
    end
  end

endmodule
