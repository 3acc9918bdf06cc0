// Configuration flash controller, page buffer and keyed reboot.
// The host fills or reads a 256-byte page buffer and starts one command at a time: read
// a page, program a page or erase a 64 KB block. The controller sends write enable
// before a program or erase, then polls the flash status until write-in-progress clears.
// Programs and erases are refused unless they fall inside the update region, and the
// only opcodes that can reach the flash are the five in the list below.
module host_flash #(
  parameter int TIMEOUT_BITS = 29
) (
  input  logic        clk,
  input  logic        rst,

  // register bus of the host unit
  input  logic        write_strobe,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic [15:0] read_address,
  output logic [31:0] read_value,
  output logic        read_hit,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic        program_n
);

  localparam logic [15:0] ADDR_FLASH_ADDRESS = 16'h0030;
  localparam logic [15:0] ADDR_FLASH_COMMAND = 16'h0031;
  localparam logic [15:0] ADDR_FLASH_STATUS  = 16'h0032;
  localparam logic [15:0] ADDR_REBOOT        = 16'h0033;
  localparam logic [9:0]  PAGE_BLOCK         = 10'h004;

  localparam logic [31:0] REBOOT_KEY = 32'h424F4F54;
  localparam int REBOOT_CYCLES = 64;
  localparam int DESELECT_CYCLES = 8;

  // every opcode this controller can send
  localparam logic [7:0] OPCODE_READ         = 8'h03;
  localparam logic [7:0] OPCODE_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OPCODE_PROGRAM      = 8'h02;
  localparam logic [7:0] OPCODE_ERASE        = 8'hD8;
  localparam logic [7:0] OPCODE_STATUS       = 8'h05;

  localparam logic [1:0] COMMAND_READ    = 2'd1;
  localparam logic [1:0] COMMAND_PROGRAM = 2'd2;
  localparam logic [1:0] COMMAND_ERASE   = 2'd3;

  // Update region 0x400000 to 0x7FFFFF, the second 4 MB of the 16 MB flash. An
  // uncompressed LFE5U-85F bitstream is 1.93 MB plus 2.3 KB for each initialized block
  // RAM, at most about 2.4 MB, so the golden image below and each update fit with room.
  localparam logic [1:0] UPDATE_REGION = 2'b01;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_WRITE_ENABLE,
    STEP_COMMAND,
    STEP_POLL,
    STEP_DESELECT
  } step_t;

  // register writes
  logic        address_write, command_write, reboot_write, page_write;
  logic [23:0] flash_address;
  logic [1:0]  last_command;
  logic        busy, refused, reboot_refused, timed_out;
  logic [7:0]  flash_status;
  logic        command_valid, command_allowed, start;
  logic [31:0] next_in;

  assign address_write = write_strobe && write_address == ADDR_FLASH_ADDRESS;
  assign command_write = write_strobe && write_address == ADDR_FLASH_COMMAND;
  assign reboot_write  = write_strobe && write_address == ADDR_REBOOT;
  assign page_write    = write_strobe && write_address[15:6] == PAGE_BLOCK && !busy;

  assign command_valid = write_data[31:2] == '0 && write_data[1:0] != 2'd0;

  always_comb begin
    case (write_data[1:0])
      COMMAND_READ:    command_allowed = 1'b1;
      COMMAND_PROGRAM: command_allowed = flash_address[23:22] == UPDATE_REGION
                                      && flash_address[7:0] == '0;
      COMMAND_ERASE:   command_allowed = flash_address[23:22] == UPDATE_REGION
                                      && flash_address[15:0] == '0;
      default:         command_allowed = 1'b0;
    endcase
  end

  assign start = command_write && !busy && command_valid && command_allowed;

  // Page buffer. The host uses it only while we are idle and the controller only while
  // busy, so one write port and one read port, both switched by busy, fit a single
  // block RAM in its 36-bit mode. Host reads of the page while busy return no set value.
  (* ram_style = "block" *) logic [31:0] page [64];
  logic [5:0]  page_index, store_index, load_index;
  logic [31:0] page_word, store_data;
  logic        page_store;

  assign store_index = busy ? page_index : write_address[5:0];
  assign load_index  = busy ? page_index : read_address[5:0];
  assign store_data  = busy ? next_in : write_data;

  always_ff @(posedge clk) begin
    if (page_write || page_store) page[store_index] <= store_data;
    page_word <= page[load_index];
  end

  // Shift engine. One bit slot is two clock cycles, CCLK low then high, so CCLK runs
  // at half the control clock. MISO is taken at the falling edge after the slot that
  // it belongs to, a full slot after the flash changed it, which leaves about 30 ns
  // for the CCLK and MISO pin paths at 25 MHz.
  step_t       step, after_deselect;
  logic [1:0]  operation;
  logic [11:0] slot, slots;
  logic        high_half;
  logic [31:0] shift_out;
  logic [30:0] shift_in;
  logic [3:0]  deselect_count;
  logic [TIMEOUT_BITS-1:0] poll_cycles;
  logic        data_slot, word_done;

  assign next_in    = {shift_in, flash_miso};
  assign data_slot  = slot > 12'd32;
  assign word_done  = data_slot && slot[4:0] == 5'd0;
  assign page_store = step == STEP_COMMAND && operation == COMMAND_READ && !high_half && word_done;

  always_ff @(posedge clk or posedge rst) begin
    // A reset may cut an erase short on our side only, while the flash goes on with
    // it. We therefore poll the status first and stay busy until the flash is idle.
    if (rst) begin
      step           <= STEP_DESELECT;
      after_deselect <= STEP_POLL;
      operation      <= '0;
      slot           <= '0;
      slots          <= 12'd16;
      high_half      <= 1'b0;
      shift_out      <= {OPCODE_STATUS, 24'h0};
      shift_in       <= '0;
      deselect_count <= 4'(DESELECT_CYCLES - 1);
      poll_cycles    <= '0;
      page_index     <= '0;
      flash_sck      <= 1'b0;
      flash_cs_n     <= 1'b1;
      flash_mosi     <= 1'b0;
      flash_status   <= '0;
      timed_out      <= 1'b0;
    end else begin
      if (step != STEP_IDLE) poll_cycles <= poll_cycles + 1'b1;

      case (step)
        STEP_IDLE:
          if (start) begin
            operation   <= write_data[1:0];
            page_index  <= '0;
            slot        <= '0;
            high_half   <= 1'b0;
            timed_out   <= 1'b0;
            poll_cycles <= '0;
            flash_cs_n  <= 1'b0;
            if (write_data[1:0] == COMMAND_READ) begin
              step      <= STEP_COMMAND;
              slots     <= 12'd2080;
              shift_out <= {OPCODE_READ, flash_address};
            end else begin
              step      <= STEP_WRITE_ENABLE;
              slots     <= 12'd8;
              shift_out <= {OPCODE_WRITE_ENABLE, 24'h0};
            end
          end

        STEP_DESELECT: begin
          deselect_count <= deselect_count - 1'b1;
          if (deselect_count == '0) begin
            step       <= after_deselect;
            flash_cs_n <= after_deselect == STEP_IDLE;
            slot       <= '0;
            high_half  <= 1'b0;
          end
        end

        default:
          if (high_half) begin
            flash_sck <= 1'b1;
            high_half <= 1'b0;
            slot      <= slot + 1'b1;
          end else begin
            flash_sck <= 1'b0;
            high_half <= 1'b1;
            if (slot != '0) shift_in <= next_in[30:0];

            if (slot != slots) begin
              flash_mosi <= shift_out[31];
              if (slot[4:0] == 5'd31) begin
                shift_out <= page_word;
                if (operation == COMMAND_PROGRAM) page_index <= page_index + 1'b1;
              end else begin
                shift_out <= {shift_out[30:0], 1'b0};
              end
            end

            if (page_store) page_index <= page_index + 1'b1;

            // last slot taken: deselect and pick the next transfer
            if (slot == slots) begin
              flash_cs_n     <= 1'b1;
              flash_mosi     <= 1'b0;
              step           <= STEP_DESELECT;
              deselect_count <= 4'(DESELECT_CYCLES - 1);
              after_deselect <= STEP_IDLE;

              case (step)
                STEP_WRITE_ENABLE: begin
                  after_deselect <= STEP_COMMAND;
                  slots          <= operation == COMMAND_PROGRAM ? 12'd2080 : 12'd32;
                  shift_out      <= {operation == COMMAND_PROGRAM ? OPCODE_PROGRAM : OPCODE_ERASE,
                                     flash_address};
                  page_index     <= '0;
                end
                STEP_COMMAND:
                  if (operation != COMMAND_READ) begin
                    after_deselect <= STEP_POLL;
                    slots          <= 12'd16;
                    shift_out      <= {OPCODE_STATUS, 24'h0};
                  end
                STEP_POLL: begin
                  flash_status <= next_in[7:0];
                  if (next_in[0] && poll_cycles[TIMEOUT_BITS-1]) begin
                    timed_out <= 1'b1;
                  end else if (next_in[0]) begin
                    after_deselect <= STEP_POLL;
                    shift_out      <= {OPCODE_STATUS, 24'h0};
                  end
                end
                default: ;
              endcase
            end
          end
      endcase
    end
  end

  assign busy = step != STEP_IDLE;

  // status bits and reboot
  logic [$clog2(REBOOT_CYCLES):0] reboot_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flash_address  <= '0;
      last_command   <= '0;
      refused        <= 1'b0;
      reboot_refused <= 1'b0;
      reboot_count   <= '0;
      program_n      <= 1'b1;
    end else begin
      // The address is frozen while busy, because the erase or program header is built
      // from it after the region check at the start.
      if (address_write && !busy) flash_address <= write_data[23:0];

      if (command_write && !busy) begin
        last_command <= write_data[1:0];
        refused      <= !(command_valid && command_allowed);
      end

      if (reboot_write) begin
        if (busy || write_data != REBOOT_KEY) begin
          reboot_refused <= 1'b1;
        end else begin
          reboot_refused <= 1'b0;
          reboot_count   <= ($clog2(REBOOT_CYCLES) + 1)'(REBOOT_CYCLES);
        end
      end else if (reboot_count != '0) begin
        reboot_count <= reboot_count - 1'b1;
      end

      program_n <= !(reboot_count != '0);
    end
  end

  // read path
  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (read_address)
      ADDR_FLASH_ADDRESS: read_value = {8'b0, flash_address};
      ADDR_FLASH_COMMAND: read_value = {30'b0, last_command};
      ADDR_FLASH_STATUS:  read_value = {16'b0, flash_status, 4'b0, timed_out, reboot_refused,
                                        refused, busy};
      default:
        if (read_address[15:6] == PAGE_BLOCK) read_value = page_word;
        else read_hit = 1'b0;
    endcase
  end

endmodule
