// Receive MAC framing at 1 Gb/s.
// It strips the preamble and SFD, passes the frame bytes (FCS included) and ends each frame
// with its status: FCS check, receive error, runt under 64 bytes, or a cut at 2,000 bytes.
// After reset it waits for an idle line, so a frame already under way is never picked up.
module receive_mac (
  input  logic       clk,
  input  logic       rst,

  input  logic       rx_valid,
  input  logic       rx_error,
  input  logic [7:0] rx_data,

  output logic       frame_start,
  output logic       data_valid,
  output logic [7:0] data,
  output logic       frame_end,
  output logic       end_fcs_error,
  output logic       end_receive_error,
  output logic       end_runt,
  output logic       end_oversize
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 2000;
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;

  // reflected CRC-32 over the frame and its FCS leaves this constant
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [10:0] length;
  logic [31:0] crc;
  logic        error_seen;
  logic [31:0] crc_next;

  assign crc_next = crc_update(crc, rx_data);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= WAIT_IDLE;
      length            <= '0;
      crc               <= '1;
      error_seen        <= 1'b0;
      frame_start       <= 1'b0;
      data_valid        <= 1'b0;
      data              <= '0;
      frame_end         <= 1'b0;
      end_fcs_error     <= 1'b0;
      end_receive_error <= 1'b0;
      end_runt          <= 1'b0;
      end_oversize      <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      data_valid  <= 1'b0;
      frame_end   <= 1'b0;

      case (state)
        WAIT_IDLE:
          if (!rx_valid) state <= IDLE;

        IDLE:
          if (rx_valid && rx_data == PREAMBLE_BYTE) state <= PREAMBLE;
          else if (rx_valid)                        state <= DISCARD;

        PREAMBLE:
          if (!rx_valid) begin
            state <= IDLE;
          end else if (rx_data == SFD_BYTE) begin
            state       <= FRAME;
            frame_start <= 1'b1;
            length      <= '0;
            crc         <= '1;
            error_seen  <= 1'b0;
          end else if (rx_data != PREAMBLE_BYTE) begin
            state <= DISCARD;
          end

        FRAME:
          if (!rx_valid || length == 11'(MAX_FRAME)) begin
            state             <= IDLE;
            frame_end         <= 1'b1;
            end_oversize      <= rx_valid;
            end_runt          <= length < 11'(MIN_FRAME);
            end_fcs_error     <= crc != CRC_RESIDUE;
            end_receive_error <= error_seen;
            if (rx_valid) state <= DISCARD;
          end else begin
            data_valid <= 1'b1;
            data       <= rx_data;
            length     <= length + 1'b1;
            crc        <= crc_next;
            error_seen <= error_seen | rx_error;
          end

        DISCARD:
          if (!rx_valid) state <= IDLE;

        default:
          state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
