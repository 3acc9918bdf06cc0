// Core, transmit and control state for the reset cases of resets.cpp, bound into cac_top
`timescale 1ns / 1ps

module resets_probe (
  input logic        clk_core,
  input logic        rst_core,
  input logic        clk_ctrl,
  input logic        rst_ctrl,
  input logic        clk_tx,
  input logic        rst_tx,
  input logic [3:0]  rst_rx,
  input logic        core_ready,
  input logic [3:0]  desc_read,
  input logic [3:0]  desc_empty,
  input logic [3:0]  head_valid,
  input logic [3:0]  head_request,
  input logic [3:0]  port_enable,
  input logic [1:0]  mdc,
  input logic        phy_reset_n,
  input logic [3:0]  tx_ctl_pins,
  input logic [3:0]  tx_enable,
  input logic [3:0]  tx_error,
  input logic [3:0]  frame_open,
  input logic [3:0]  descriptor_pending,
  input logic [27:0] seq_counts,
  input logic [27:0] described_counts,
  input logic [27:0] released_counts,
  input logic        global_reset
);

  import "DPI-C" function void tb_resets_heads(input int present);
  import "DPI-C" function void tb_resets_core(input int state);
  import "DPI-C" function void tb_resets_reset(input int domain, input int asserted, input int open,
                                               input int seqs, input int described, input int released);
  import "DPI-C" function void tb_resets_control(input int edge_number, input int phy_reset, input int mdc_pins);
  import "DPI-C" function void tb_resets_tx(input int state);
  import "DPI-C" function void tb_resets_enable(input int mask);

`ifdef RESETS_NO_HEADS
  initial tb_resets_heads(0);
`else
  initial tb_resets_heads(1);
`endif

  // core side, reported when it changes
  int core_state = -1;

  always @(posedge clk_core) begin
    int state;
    state = int'({rst_core, core_ready, desc_empty, desc_read, head_request, head_valid});
    if (state != core_state) tb_resets_core(state);
    core_state = state;
  end

  // Each receive side's open frame, held descriptor, sequence count and described count, and
  // each transmit side's released count, as they stood when the global reset came. The
  // reset clears them at the instant it asserts, so the copy stops following them first.
  logic [7:0]  open_before;
  logic [27:0] seq_before, described_before, released_before;

  always @(descriptor_pending or frame_open or seq_counts or described_counts or released_counts or global_reset) begin
    if (!global_reset) begin
      open_before      = {descriptor_pending, frame_open};
      seq_before       = seq_counts;
      described_before = described_counts;
      released_before  = released_counts;
    end
  end

  function automatic void report_reset(int domain, logic asserted);
    tb_resets_reset(domain, int'(asserted), int'(open_before), int'(seq_before), int'(described_before),
                    int'(released_before));
  endfunction

  // reset edges, with the state above
  always @(rst_core) report_reset(1, rst_core);
  always @(rst_ctrl) report_reset(0, rst_ctrl);
  always @(rst_tx) report_reset(2, rst_tx);

  logic [3:0] rx_reset_seen = 4'b0000;

  always @(rst_rx) begin
    for (int p = 0; p < 4; p++)
      if (rst_rx[p] !== rx_reset_seen[p]) report_reset(4 + p, rst_rx[p]);
    rx_reset_seen = rst_rx;
  end

  // PHY reset pins and MDC at release of the control reset and at the next two edges
  int control_edges = 3;

  always @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      control_edges = 0;
    end else if (control_edges < 3) begin
      control_edges++;
      tb_resets_control(control_edges, int'(phy_reset_n), int'(mdc));
    end
  end

  always @(negedge rst_ctrl) tb_resets_control(0, int'(phy_reset_n), int'(mdc));

  // Transmit MACs by direction, and the TX_CTL pins from the third cycle of a reset on. The
  // pins leave through I/O registers without a reset, so the first two cycles are free.
  int tx_state = -1;
  int tx_reset_cycles = 0;

  always @(posedge clk_tx) begin
    int state;
    tx_reset_cycles = rst_tx ? tx_reset_cycles + 1 : 0;
    state = int'({tx_reset_cycles > 2 && tx_ctl_pins != 4'b0000, tx_error, tx_enable});
    if (state != tx_state) tb_resets_tx(state);
    tx_state = state;
  end

  always @(port_enable) tb_resets_enable(int'(port_enable));

endmodule

bind cac_top resets_probe probe (
  .clk_core(clk_core), .rst_core(rst_core), .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
  .clk_tx(clk_tx), .rst_tx(rst_tx), .rst_rx(rst_rx),
  .core_ready(core_ready), .desc_read(desc_read), .desc_empty(desc_empty),
`ifdef RESETS_NO_HEADS
  .head_valid(4'b0000), .head_request(4'b0000),
`else
  .head_valid(admission_core.head_valid), .head_request(admission_core.head_request),
`endif
  .port_enable(port_enable), .mdc(mdc), .phy_reset_n(phy_reset_n), .tx_ctl_pins(tx_ctl),
  .tx_enable({g_direction[3].direction_unit.tx_enable, g_direction[2].direction_unit.tx_enable,
              g_direction[1].direction_unit.tx_enable, g_direction[0].direction_unit.tx_enable}),
  .tx_error({g_direction[3].direction_unit.tx_error, g_direction[2].direction_unit.tx_error,
             g_direction[1].direction_unit.tx_error, g_direction[0].direction_unit.tx_error}),
  .frame_open({g_direction[3].direction_unit.receive.frame_open, g_direction[2].direction_unit.receive.frame_open,
               g_direction[1].direction_unit.receive.frame_open, g_direction[0].direction_unit.receive.frame_open}),
  .descriptor_pending({g_direction[3].direction_unit.receive.pending, g_direction[2].direction_unit.receive.pending,
                       g_direction[1].direction_unit.receive.pending, g_direction[0].direction_unit.receive.pending}),
  .seq_counts({g_direction[3].direction_unit.receive.seq_count[6:0], g_direction[2].direction_unit.receive.seq_count[6:0],
               g_direction[1].direction_unit.receive.seq_count[6:0], g_direction[0].direction_unit.receive.seq_count[6:0]}),
  .described_counts({g_direction[3].direction_unit.receive.described_count[6:0],
                     g_direction[2].direction_unit.receive.described_count[6:0],
                     g_direction[1].direction_unit.receive.described_count[6:0],
                     g_direction[0].direction_unit.receive.described_count[6:0]}),
  .released_counts({g_direction[3].direction_unit.transmit.released[6:0],
                    g_direction[2].direction_unit.transmit.released[6:0],
                    g_direction[1].direction_unit.transmit.released[6:0],
                    g_direction[0].direction_unit.transmit.released[6:0]}),
  .global_reset(resets.global_rst)
);
