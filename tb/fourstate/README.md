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

## Synthesized netlist through the first frames

The same check runs on the synthesized design, and it goes on past reset until every port
has forwarded its first frames. In the RTL an `if` on an unknown takes its else branch, so a
register that samples an unknown strobe can look clean there and still carry X in the
device. The netlist has no `if` left where that matters: every enable is a multiplexer.

`make -C tb/fourstate test-netlist` builds into `build/fourstate_netlist/` (or the `BUILD`
given on the command line) in three steps:

| Step | What it does |
|---|---|
| `netlist.tcl` | reads the design exactly as `scripts/synth.tcl` does, then runs the coarse part of `synth` without FSM recoding and `alumacc`, every optimization with `-keepdc`, `memory -nomap -nordff` (memories stay arrays, their read registers stay flip-flops), `pmuxtree` and the other mux maps, and `dffunmap`, and writes `cac_top.v`: about 20,700 word-level cells, among them 2,620 flip-flops, 1,108 flip-flops with an asynchronous reset, 7,224 multiplexers, 207 memories and the 8 instantiated DP16KD |
| `netlist_checks.py` | adds the checks below and writes `cac_top_checked.v` |
| Icarus Verilog | compiles it with `tb/primitives` and `tb_fourstate_netlist.sv`, and runs it |

The run fails on a missing tool, a Yosys or compile error, a crash, a time-out (30 minutes,
`NETLIST_TIMEOUT`), any `ERROR` line or a missing `PASS fourstate_netlist` line. A block RAM
model that meets an unknown address stops the run, which then prints its counts and a
`FAIL` line. `run.log` holds everything, and `+vcd` on the `vvp` command line writes
`fourstate_netlist.vcd`.

### What write_verilog leaves and how it is checked

Three kinds of cell are still written with an `if` or can still drop an X, so
`netlist_checks.py` adds a check to each. A check reports from the moment the domains leave
reset. The script stops with an error on any other `if` or clocked block, so an enable that
is not a multiplexer cannot slip through.

| Cell | Written as | Check at its clock edge |
|---|---|---|
| inferred memory, 227 write statements | `if (enable) memory[address] <= data` | enable not 0 while the enable or the address has an X |
| flip-flop with an asynchronous reset, 57 controls by clock | `if (reset) q <= value; else q <= d;` | reset neither 0 nor 1 |
| DP16KD write port, 8 | the model writes an unknown word on an unknown write enable | clock enable not 0 while the clock enable, write enable or chip selects have an X, or the write enable is not 0 while the address has an X |

A simulator applies an asynchronous reset only on an edge of its control. The PLL model's
lock is low from time 0, so the global reset is high before any flip-flop waits on it. The
transmit, core, control and SDRAM synchronizers are still set by their first clock edge, but
the receive clocks are stopped during the card reset, and in the device those domains rely on
the level: their reset synchronizers, the receive side's kept counts (cleared by the
transmit reset through a synchronizer on the receive clock) and the descriptor FIFOs' kept write pointers. The script
therefore gives each flip-flop with an asynchronous reset a second block that applies the
reset's level once, when the testbench's `power_on` rises at 1 ns.

### Stimulus

| Time | Event |
|---|---|
| 0 to 9 us | as in the RTL run above, with `power_on` at 1 ns |
| 10 us | SPI read of ID, which must be `CAC1` |
| from 16.7 us | STATUS read every 6.7 us until bits 0 and 1 are set (110.5 us, 14 reads) |
| 117.4 us | PORT_ENABLE written with 0xF, then on every port a 64-byte ARP request and an 80-byte UDP datagram of VLAN 999, which no tenant maps |
| until all 8 frames are out, at most 40 us | end 2 us later |

UNTRACKED_POLICY keeps its reset value 1, so both frames of each port are forwarded. The SPI
host runs mode 0 at 10 MHz. No SDRAM or flash model runs, because Icarus takes neither
(associative arrays, DPI), so flash MISO floats high and SDRAM data floats.

### Checks

| Check | Rule |
|---|---|
| pins and unit handshakes of the RTL run | as in the table above, on every change from the release of the domain resets to the end, except `log_space`, which does not survive synthesis |
| descriptor heads of `admission_core` | as in the RTL run, at every core edge |
| netlist checks | none reported |
| SPI reads | every bit of a read word known |
| frames | each port sends exactly the frames received on its pair, byte for byte with the FCS, without TX_ER and in order |
| SDRAM commands | no READ or WRITE, since nothing checks the data; the initialization is counted |
| receive resets | released by the time the core is ready |

### Results and bad inputs

On 3a1bc48, and with the same figures on 411b6a0, the run passes:

```
core and SDRAM ready at 110500.0 ns after 14 STATUS reads (STATUS 0000003f)
frame 1 out of port 2 at 120010.0 ns: 80 bytes as sent on port 3
55176 checks of the pins and unit handshakes from 2052.0 ns to 122100.0 ns
9004 checks of the heads and descriptor reads at core edges, 0 with the core not ready and a head or read set
0 memory writes, 0 asynchronous controls and 0 block RAM writes unknown in the netlist checks
PASS fourstate_netlist
```

On 8717b4f, whose parser strobes `emit_pending` and `desc_valid` have no initial value, it
fails. The receive side takes `desc_valid` into its kept `pending` on every receive edge, so
`pending` is X from the first edge, and the descriptor FIFO's write enable is X once the
receive reset ends:

```
ERROR 5170.1 ns: memory g_direction[2].direction_unit.descriptor_fifo.storage: enable x address 00000
ERROR 5212.0 ns: desc_empty is 1x11
core and SDRAM ready at 110500.0 ns after 14 STATUS reads (STATUS 000000Xf)
ERROR 117500.0 ns: block RAM g_direction[0].direction_unit.buffer.g_block[0].ram port A: clock enable 1 write enable x address 00000000000000 (first of its kind)
ERROR: DP16KD tb_fourstate_netlist.dut.g_direction[0].direction_unit.buffer.g_block[0].ram.unknown_write: port A may write at an unknown address at 117516.0 ns
141978 memory writes, 0 asynchronous controls and 14 block RAM writes unknown in the netlist checks
FAIL fourstate_netlist: stopped at 117516.0 ns before the end of the run, 201580 errors before
```

Two copies of 3a1bc48 were run as bad inputs for the other two netlist checks:

| Bad input | The run reported |
|---|---|
| `receive_rst` of `port_direction` without its asynchronous set | `ERROR 2158.7 ns: desc_empty is xxxx`, `ERROR 4004.0 ns: asynchronous reset g_direction[0].direction_unit.receive_rst: x`, block RAM and memory writes unknown from 4.0 us, the block RAM model stopped at 5,194 ns, `FAIL` |
| the buffer write of `port_receive` ORed with a register that never gets a value | `ERROR 4012.0 ns: block RAM g_direction[0].direction_unit.buffer.g_block[0].ram port A: clock enable 1 write enable x address 00000000000000`, 58,451 block RAM writes unknown, `FAIL`. Every frame still left with the right bytes, so only this check sees it |

Run times from an empty build folder on an otherwise idle machine, one core each:

| Step | 3a1bc48 | 8717b4f |
|---|---|---|
| netlist written (Yosys) | 28 s | 28 s |
| checks added and compiled (Icarus) | 19 s | 11 s |
| simulation, 122.1 us and 117.5 us | 1 min 45 s | 1 min 24 s |
| whole `make test-netlist` | 2 min 32 s | 2 min 3 s |

Bring-up to core ready takes 110 of the 122 simulated microseconds.

### Not covered

The netlist is the generic one, not the ECP5 mapping that is placed, so LUT, carry and
block RAM mapping of the inferred memories are outside the run. An X on a data bus that no
checked net, memory write or frame byte depends on goes unseen, and the DP16KD read ports
are not checked. The run has no SDRAM or flash traffic, no tracked frame, no MDIO access and
no reset after bring-up. The checks start when the transmit, core, control and SDRAM resets
are released, so the outputs during reset are not checked. Note that the RTL run above has no
power-on step: there the receive reset synchronizers stay X until their clocks start, and the
descriptor FIFOs' kept write pointers stay X through the whole run (`write_gray` was read at
50 us). No checked net shows it, because `desc_empty` is held by the unfinished drain.
