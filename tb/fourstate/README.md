# Four-state reset check

The testbench runs `cac_top` in Icarus Verilog with every file of `rtl/files.f` and the
primitive models of `tb/primitives`, through the card reset and PLL lock and on for
60 us. It checks that nothing the device drives is unknown once the domains have left
reset. Verilator cannot show this, because it has no X and starts every register at zero.

`make -C tb/fourstate test` builds into `build/fourstate/` and fails if any checked net
is X (or Z where it must be driven), if the transmit, core, control or SDRAM reset is
still asserted at 30 us, if a receive reset is still asserted at the end, or if the run
stops without its `PASS fourstate` line. `run.log` holds the first 40 errors, and a run
with `vvp -n tb_fourstate.vvp +vcd` writes `fourstate.vcd`.

## Stimulus

| Time | Event |
|---|---|
| 0 | 25 MHz reference running, card reset asserted |
| 0 | RGMII receive clocks, RX_CTL and RXD at X (the PHYs are held in reset), SPI SCK and MOSI at X, SPI select and flash MISO undriven and pulled up as in the constraints, MDIO and SDRAM DQ undriven |
| 2 us | card reset released |
| 4 us, then PHY reset high | each PHY starts its receive clock (125 MHz, each within 50 ppm) with RX_CTL and RXD low |
| 9 us | SPI host drives the select high and SCK and MOSI low |
| 60 us | end |

Checking starts in the cycle in which the last of the transmit, core, control and SDRAM
resets is released (2.05 us in the current design) and runs on every change of a
checked output and every nanosecond.

## Checked nets

| Net | Rule |
|---|---|
| `program_n`, `host_irq`, `flash_cs_n`, `flash_mosi` | 0 or 1 |
| `phy0_txc` to `phy3_txc`, `phy0_tx_ctl` to `phy3_tx_ctl`, `phy0_reset_n` to `phy3_reset_n` | 0 or 1 |
| `phy0_txd` to `phy3_txd` | 0 or 1 while the port's TX_CTL is not 0, otherwise free |
| `phy_a_mdc`, `phy_b_mdc` | 0 or 1 |
| `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_addr`, `sdram_dqm` | 0 or 1, the address and bank also while no command is issued |
| `spi_miso`, `phy_a_mdio`, `phy_b_mdio`, `sdram_dq` | 0, 1 or Z, never X |
| inside `cac_top`: `port_enable`, `vxlan_port`, `desc_read`, `desc_empty`, `verdict_valid`, `verdict_space`, `verdict_empty`, `verdict_out_valid`, `sdram_request_valid`, `sdram_request_space`, `sdram_response_valid`, `sdram_ready`, `host_valid`, `host_ready`, `host_result_valid`, `core_ready`, `flush_running`, `log_valid`, `log_space`, `live_entries_gray`, `rx_clock_present` | 0 or 1 |

ARB's descriptor heads are checked on their own clock. From the first core clock edge
after the core reset ends, at every core edge, `head_valid` and `head_request` of
`admission_core` and `desc_read` must be 0 or 1, and all three must be zero while
`core_ready` is low, because the core takes no descriptor before its tables are cleared
and the SDRAM is initialized. The core is not ready before about 110 us, so the whole run
checks the time before it.

The nets inside `cac_top` are checked because the pins alone miss an unknown enable.
With the ports disabled after reset and no traffic, an X on `port_enable` or on a
verdict FIFO flag never reaches a pin, since an `if` on X takes the else branch in
simulation.

## Results and bad inputs

On the heads of 0777a57 the run passes with 84,450 checks of the outputs and 4,347 checks
of the heads and descriptor reads from 2,038.7 ns, none unknown and none set, in 2 minutes
10 seconds. Two copies of `core.sv` were run as bad inputs:

| Bad input | The run reported |
|---|---|
| `head_valid` and `head_request` without a reset | `ERROR 2052.0 ns: head_valid is xxxx` at the first core edge after the reset, every one of the 4,347 core-edge checks flagged, and `FAIL fourstate` |
| `head_request` alone without a reset | passes, with the same figures as the design. Its next value is `ready && ...`, and `ready` is cleared by the core's reset tree while the core clock already runs during the card reset, so the register holds 0 long before the reset ends. The check cannot tell this copy from the design, and no X can come of it after reset |

## Not covered

The run sends no frame and no SPI transfer, so it shows only the state right after
reset. It does not check the data buses between the units, the outputs during reset, or
any reset of one domain alone.
