// Request window of the SDRAM controller.
// Requests wait here until the engine can open their bank. Each entry remembers which older
// entries of the same slot it must follow (at least one of the pair being a write) and which
// entries are older, so the pick is the oldest ready entry of the current direction. The
// direction flips between read and write groups so the data bus turns around less often.
module sdram_queue
  import cac_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int WRITE_HIGH = 6,
  parameter int WRITE_GROUP = 8,
  parameter int WRITE_WAIT_LIMIT = 64
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           request_valid,
  input  sdram_request_t request,
  output logic           request_take,

  // banks that the engine can activate within its look-ahead
  input  logic [3:0]     bank_free,

  output logic           pick_valid,
  output sdram_request_t pick,
  input  logic           pick_take
);

  localparam int ID_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [DEPTH-1:0] entry_mask_t;

  // entry state
  entry_mask_t                 valid;
  entry_mask_t                 is_write;
  logic [SLOT_BITS-1:0]        slot [DEPTH];
  logic [PENDING_BITS-1:0]     tag [DEPTH];
  key_record_t                 data [DEPTH];
  entry_mask_t                 older [DEPTH];
  entry_mask_t                 depends [DEPTH];
  entry_mask_t                 eligible;

  logic [COUNT_BITS-1:0]       read_count, write_count;
  logic                        write_mode;
  logic [$clog2(WRITE_GROUP+1)-1:0] group_count;
  logic [$clog2(WRITE_WAIT_LIMIT+1)-1:0] write_wait;

  // free entry for the next request
  entry_mask_t free_onehot;
  logic [ID_BITS-1:0] free_id;
  logic any_free;

  always_comb begin
    free_onehot = '0;
    free_id = '0;
    any_free = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_id = ID_BITS'(i);
        any_free = 1'b1;
      end
    end
    if (any_free) free_onehot[free_id] = 1'b1;
  end

  assign request_take = request_valid && any_free;

  // oldest eligible entry of the current direction
  entry_mask_t candidate, oldest;
  logic [ID_BITS-1:0] oldest_id;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      candidate[i] = eligible[i] && valid[i] && (is_write[i] == write_mode);
    for (int i = 0; i < DEPTH; i++)
      oldest[i] = candidate[i] && !(|(candidate & older[i]));
    oldest_id = '0;
    for (int i = 0; i < DEPTH; i++)
      if (oldest[i]) oldest_id = ID_BITS'(i);
  end

  // The choice is registered and moves into the pick register in the next cycle. A new
  // choice waits until both are empty, so the registered eligibility it uses already
  // reflects the previous pick, its bank and its dependants.
  logic choose, choice_valid;
  entry_mask_t choice;
  logic [ID_BITS-1:0] choice_id;

  assign choose = !choice_valid && !pick_valid && (|candidate);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      choice_valid <= 1'b0;
      choice <= '0;
      choice_id <= '0;
    end else begin
      choice_valid <= choose;
      choice <= choose ? oldest : '0;
      choice_id <= oldest_id;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick <= '0;
    end else if (choice_valid) begin
      pick_valid <= 1'b1;
      pick.write <= is_write[choice_id];
      pick.slot <= slot[choice_id];
      pick.tag <= tag[choice_id];
      pick.data <= data[choice_id];
    end else if (pick_take) begin
      pick_valid <= 1'b0;
    end
  end

  // entry fields
  entry_mask_t same_slot;
  entry_mask_t leaving;

  assign leaving = choice;

  always_comb begin
    for (int j = 0; j < DEPTH; j++)
      same_slot[j] = valid[j] && !leaving[j] && slot[j] == request.slot
                     && (is_write[j] || request.write);
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      slot[free_id] <= request.slot;
      tag[free_id] <= request.tag;
      data[free_id] <= request.data;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid <= '0;
      is_write <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        older[i] <= '0;
        depends[i] <= '0;
      end
    end else begin
      valid <= (valid & ~leaving) | (request_take ? free_onehot : '0);
      if (request_take) is_write[free_id] <= request.write;

      // a leaving entry releases its dependants, a new entry is younger than all
      for (int i = 0; i < DEPTH; i++) begin
        depends[i] <= depends[i] & ~leaving;
        if (request_take) begin
          older[i][free_id] <= 1'b0;
          depends[i][free_id] <= 1'b0;
        end
      end
      if (request_take) begin
        older[free_id] <= valid & ~leaving;
        depends[free_id] <= same_slot;
      end
    end
  end

  // eligibility, one cycle behind
  logic [3:0] bank_open_soon;
  entry_mask_t blocked, blocked_by_read;

  always_comb begin
    bank_open_soon = bank_free;
    if (pick_valid) bank_open_soon[pick.slot[1:0]] = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      blocked[i] = |depends[i];
      blocked_by_read[i] = |(depends[i] & ~is_write);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eligible <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        eligible[i] <= valid[i] && !leaving[i] && !blocked[i] && bank_open_soon[slot[i][1:0]];
    end
  end

  // counts by direction
  logic load_read, load_write, pick_read, pick_write;

  assign load_read = request_take && !request.write;
  assign load_write = request_take && request.write;
  assign pick_read = choice_valid && !is_write[choice_id];
  assign pick_write = choice_valid && is_write[choice_id];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_count <= '0;
      write_count <= '0;
    end else begin
      read_count <= read_count + COUNT_BITS'(load_read) - COUNT_BITS'(pick_read);
      write_count <= write_count + COUNT_BITS'(load_write) - COUNT_BITS'(pick_write);
    end
  end

  // direction policy
  // Reads stay first until enough writes collect, a read waits on a write to its slot, or a
  // write has waited too long. A write group ends when it is drained, reaches its size, or
  // a write waits on a read to its slot.
  logic read_waits_on_write, write_waits_on_read;
  logic to_write, to_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_waits_on_write <= 1'b0;
      write_waits_on_read <= 1'b0;
    end else begin
      read_waits_on_write <= |(valid & ~is_write & blocked);
      write_waits_on_read <= |(valid & is_write & blocked_by_read);
    end
  end

  logic writes_waited, group_full;

  assign writes_waited = write_wait >= $bits(write_wait)'(WRITE_WAIT_LIMIT);
  assign group_full = group_count >= $bits(group_count)'(WRITE_GROUP);

  assign to_write = write_count != 0
                    && (write_count >= COUNT_BITS'(WRITE_HIGH) || read_count == 0
                        || read_waits_on_write || writes_waited);
  assign to_read = read_count != 0 && (write_count == 0 || group_full || write_waits_on_read);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_mode <= 1'b0;
      group_count <= '0;
      write_wait <= '0;
    end else if (!write_mode) begin
      group_count <= '0;
      if (to_write) begin
        write_mode <= 1'b1;
        write_wait <= '0;
      end else if (write_count != 0 && !writes_waited) begin
        write_wait <= write_wait + 1'b1;
      end
    end else begin
      write_wait <= '0;
      if (to_read) write_mode <= 1'b0;
      else if (pick_write) group_count <= group_count + 1'b1;
    end
  end

endmodule
