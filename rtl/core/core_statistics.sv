// Per-tenant statistics of the core: admitted, denied and expired counters of 48 bits.
// WRITE hands over one count or snapshot a slot. The word is read at the end of cycle A of
// WRITE, selected and incremented over the next slot, and written back at the end of cycle A
// of the slot after; the writes of the two operations ahead come from the add stage and the
// register behind it.
module core_statistics
  import cac_pkg::*;
(
  input  logic       clk,
  input  logic       reset_stats,

  // reset sweep
  input  logic       sweep_active,
  input  logic [9:0] sweep_index,

  // count of the operation in WRITE
  input  logic       write_valid,
  input  logic       stat_valid,
  input  logic [1:0] stat_kind,
  input  logic [9:0] stat_tenant,

  output logic       snapshot_strobe,
  output counters_t  snapshot_counters
);

  // slot phase and read enable, 0 and 1 in cycle A
  (* keep *) logic phase_stats;
  (* keep *) logic read_cycle_stats;

  always_ff @(posedge clk or posedge reset_stats) begin
    if (reset_stats) begin
      phase_stats <= 1'b0;
      read_cycle_stats <= 1'b1;
    end else begin
      phase_stats <= !phase_stats;
      read_cycle_stats <= !read_cycle_stats;
    end
  end

  // read-modify-write, one slot apart, ordered with the snapshots
  counters_t   stats_word;
  logic        stats_valid, stats_add_write, stats_behind_write;
  logic [1:0]  stats_kind;
  logic [9:0]  stats_tenant, stats_add_tenant, stats_behind_tenant;
  counters_t   stats_add_counters, stats_behind_counters;
  counters_t   stats_counters, stats_updated;
  counters_t   stats_selected;
  logic        stats_write_enable;
  logic [9:0]  stats_write_address;
  counters_t   stats_write_data;

  core_ram #(.WIDTH($bits(counters_t)), .DEPTH(1024)) stats_ram (
    .clk,
    .write_en(stats_write_enable),
    .write_address(stats_write_address),
    .write_data(stats_write_data),
    .read_en(read_cycle_stats),
    .read_address(stat_tenant),
    .read_data(stats_word)
  );

  always_comb begin
    stats_counters = stats_word;
    if (stats_behind_write && stats_behind_tenant == stats_tenant) stats_counters = stats_behind_counters;
    if (stats_add_write && stats_add_tenant == stats_tenant) stats_counters = stats_add_counters;
  end

  always_ff @(posedge clk) if (!phase_stats) stats_selected <= stats_counters;

  always_comb begin
    stats_updated = stats_selected;
    case (stats_kind)
      STAT_ADMITTED: stats_updated.admitted = stats_selected.admitted + 48'd1;
      STAT_DENIED:   stats_updated.denied = stats_selected.denied + 48'd1;
      STAT_EXPIRED:  stats_updated.expired = stats_selected.expired + 48'd1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge reset_stats) begin
    if (reset_stats) begin
      stats_valid <= 1'b0;
      stats_add_write <= 1'b0;
      stats_behind_write <= 1'b0;
      stats_write_enable <= 1'b0;
      snapshot_strobe <= 1'b0;
    end else begin
      stats_write_enable <= sweep_active || (phase_stats && stats_valid && stats_kind != STAT_SNAPSHOT);
      snapshot_strobe <= phase_stats && stats_valid && stats_kind == STAT_SNAPSHOT;
      if (phase_stats) begin
        stats_valid <= write_valid && stat_valid;
        stats_add_write <= stats_valid && stats_kind != STAT_SNAPSHOT;
        stats_behind_write <= stats_add_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_stats) begin
      stats_kind <= stat_kind;
      stats_tenant <= stat_tenant;
      stats_add_tenant <= stats_tenant;
      stats_add_counters <= stats_updated;
      stats_behind_tenant <= stats_add_tenant;
      stats_behind_counters <= stats_add_counters;
      snapshot_counters <= stats_selected;
    end
    if (sweep_active) begin
      stats_write_address <= sweep_index;
      stats_write_data <= '0;
    end else if (phase_stats) begin
      stats_write_address <= stats_tenant;
      stats_write_data <= stats_updated;
    end
  end

endmodule
