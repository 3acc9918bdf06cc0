// SPI slave of the register bus, oversampled by the control clock.
// The pins pass a two-flop synchronizer and every action happens on a detected rising
// edge of SCK. MISO moves to the next bit right after the rising edge that the master
// samples on, which leaves most of an SCK period of setup at 10 MHz, where updating on
// the falling edge would not fit the synchronizer delay.
module host_spi (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // register access, one 32-bit word at a time
  output logic [15:0] read_address,
  input  logic [31:0] read_data,
  output logic        read_done,
  output logic [15:0] read_done_address,
  output logic        write_strobe,
  output logic [15:0] write_address,
  output logic [31:0] write_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_TURNAROUND,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_t;

  // The pin synchronizer has no reset, so it follows the pins during a reset. A
  // transfer whose chip select fell before the reset ended is then ignored until the
  // select has been seen high, and one that starts in the first cycle after is served.
  logic sck, cs_n, mosi;

  sync_bit #(.WIDTH(3)) pin_sync (
    .clk(clk), .rst(1'b0),
    .in({spi_sck, spi_cs_n, spi_mosi}),
    .out({sck, cs_n, mosi})
  );

  logic sck_last, armed, rise;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sck_last <= 1'b0;
      armed    <= 1'b0;
    end else begin
      sck_last <= sck;
      if (cs_n) armed <= 1'b1;
    end
  end

  assign rise = sck && !sck_last && !cs_n && armed;

  // transfer state
  phase_t      phase;
  logic [4:0]  bit_count;
  logic        reading;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [15:0] address;
  logic [15:0] shifting_address;
  logic [31:0] next_in;

  assign next_in = {shift_in[30:0], mosi};
  assign read_address = address;
  assign spi_miso = shift_out[31];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase            <= PHASE_COMMAND;
      bit_count        <= '0;
      reading          <= 1'b0;
      shift_in         <= '0;
      shift_out        <= '0;
      address          <= '0;
      shifting_address <= '0;
      read_done        <= 1'b0;
      read_done_address <= '0;
      write_strobe     <= 1'b0;
      write_address    <= '0;
      write_data       <= '0;
    end else begin
      read_done    <= 1'b0;
      write_strobe <= 1'b0;

      if (cs_n) begin
        phase     <= PHASE_COMMAND;
        bit_count <= '0;
        shift_out <= '0;
      end else if (rise) begin
        shift_in  <= next_in[30:0];
        shift_out <= {shift_out[30:0], 1'b0};
        bit_count <= bit_count + 1'b1;

        case (phase)
          PHASE_COMMAND:
            if (bit_count == 5'd7) begin
              bit_count <= '0;
              reading   <= next_in[7:0] == COMMAND_READ;
              if (next_in[7:0] == COMMAND_READ || next_in[7:0] == COMMAND_WRITE)
                phase <= PHASE_ADDRESS;
              else
                phase <= PHASE_IGNORE;
            end

          PHASE_ADDRESS:
            if (bit_count == 5'd15) begin
              bit_count <= '0;
              address   <= next_in[15:0];
              if (reading) phase <= PHASE_TURNAROUND;
              else         phase <= PHASE_DATA;
            end

          // first read word is loaded as the turnaround byte ends
          PHASE_TURNAROUND:
            if (bit_count == 5'd7) begin
              bit_count        <= '0;
              shift_out        <= read_data;
              shifting_address <= address;
              address          <= address + 1'b1;
              phase            <= PHASE_DATA;
            end

          PHASE_DATA:
            if (bit_count == 5'd31) begin
              if (reading) begin
                read_done         <= 1'b1;
                read_done_address <= shifting_address;
                shift_out         <= read_data;
                shifting_address  <= address;
              end else begin
                write_strobe  <= 1'b1;
                write_address <= address;
                write_data    <= next_in;
              end
              address <= address + 1'b1;
            end

          default: ;
        endcase
      end
    end
  end

endmodule
