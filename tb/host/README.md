# Host unit testbench

The testbench runs `host` alone in Verilator with a C++ harness. An SPI master drives
the register bus in mode 0 at 9.87 MHz unless a case sets another period, so its edges
drift across the 50 MHz control clock. A core model on the 75 MHz core clock takes every
host operation, answers it after a set latency, keeps its own copy of the four global
registers and pushes denial records. The 48 port event counts step on a port clock of
125 MHz + 100 ppm (7.999 ns), one Gray step per event, as the ports' own counters do, so
a case checks the host's 32-bit sums against the number of events it sent. The harness also checks that MISO changes 40 to
90 ns after the SCK rising edge, as the interface chapter requires.

`make -C tb/host test` builds the model into `build/tb_host` and runs every
`tests/cases/host_*.txt`. It fails if any case fails or if no case is found.
`make -C tb/host coverage` runs the same cases on a build with line coverage and prints
the share of coverage points that were hit at least once.

## Case commands

Numbers may be decimal or `0x` hexadecimal. In `read` and `expect_op`, `-` matches any
value. Operations of opcode 8 only update the core's copy of the globals unless
`strict_globals 1` queues them for `expect_op` too. A case fails if an operation reaches
the core and no `expect_op` checks it.

| Command | Action |
|---|---|
| `reset ctrl\|core\|both [cycles]` | assert the resets, release after the given cycles (8) and return in the first cycle after |
| `arm_reset ctrl\|core\|both BIT [cycles] [bait]` | the next transfer asserts the reset after data bit BIT and holds SCK low until 100 ns after the release. With `bait`, the rest of the transfer is a write of 0xF to PORT_ENABLE |
| `write ADDR W...` | one write transfer, a burst if more than one word |
| `read ADDR E...` | one read transfer, each word compared with its expected value |
| `write_cut ADDR BITS W...`, `read_cut ADDR BITS` | a transfer ended after BITS data bits |
| `raw B...` | a transfer of the given bytes |
| `spi_period NS` | SCK period |
| `status key=value...` | `core_ready`, `sdram_ready`, `rx`, `flush`, `live` inputs |
| `stat PORT N EVENTS [SPACING]` | queue EVENTS events on the event count `port_stats_gray[PORT][N]`, SPACING port cycles apart (2, the tightest the ports produce); the case goes on while they are sent. A fractional SPACING alternates whole gaps around it |
| `stat_skew NS` | every later change of an event count reaches the bank a random 0 to NS ns late, never ahead of the change before it (0) |
| `stat_flood US S0 ... S11` | counter N of every port counts at spacing SN for US microseconds while the host reads all 48 sums back to back, each word checked against the events around it; then every sum must equal the events sent |
| `stat_wait` | wait until every queued event has been sent |
| `stat_preset PORT N VALUE` | set the sum of counter N of PORT in the host's bank to VALUE, through the simulator, at a cycle in which the bank is not serving that counter |
| `core_accept 0\|1`, `core_latency CYCLES` | whether the core takes operations, and how long it takes to answer |
| `result FOUND W0 W1 W2 W3 W4` | result of the next operation other than a global write |
| `expect_op OPCODE A0 A1 A2 A3 A4`, `expect_no_op` | the next operation that reached the core, or none |
| `strict_globals 0\|1`, `one_at_a_time 0\|1` | queue global writes for `expect_op`, fail if an operation arrives before the last one's result |
| `expect_globals UNTRACKED LIMIT SCAN AGE` | the core's copy of the globals |
| `expect_irq 0\|1`, `expect_output port_enable\|vxlan_port VALUE` | output pins |
| `log_push TAG COUNT` | the core offers COUNT records of batch TAG, one a cycle, and the case waits until all are offered |
| `log_offer TAG COUNT GAP` | the same, one record every GAP core cycles, while the case goes on |
| `log_expect TAG COUNT FIRST` | read COUNT records through LOG_RECORD0 to 3 and compare with batch TAG from record FIRST |
| `wait_ctrl N`, `wait_us T`, `wait_idle [polls]` | wait, or poll STATUS until bit 6 clears |

## Port counter cases

`host_status` sends up to 1,000 events to a counter, so its 5-bit event count wraps many
times, at spacings of 2 to 40 port cycles and on several counters at once, and reads the
sums through RX_STATS and TX_STATS. It then presets two sums just below 2^32 and counts
them past it. `host_stats_reset` resets the control domain twice while three counters
count at the tightest spacing, reads a resting counter in the first cycle after the
reset, and checks at the end that every event was counted exactly once. The harness is
built with `--public-flat-rw` for the preset.

Whenever a bank serves a counter, the harness matches the sample against the events it
sent in the last 100 ns and so counts the events between two services of that counter
without the 5-bit wrap. More than 17 (`EVENTS_PER_SERVICE`) fails the case, and so does a
bank that adds another number than the harness counted. At the end of a case with port
events, a table gives for each counter its spacing, the events and services of the four
ports, the shortest and longest service interval in control cycles and the most events
in one service.

## Port counter flood

`host_stats_flood` drives all 48 counters at once, each at the shortest spacing that its
side produces, for 2 ms with SCK at 10 MHz and the host reading RX_STATS and TX_STATS in
bursts back to back. The spacings come from the receive MAC and the transmitter, in port
cycles:

| Counter | Spacing | Shortest repeat |
|---|---|---|
| RX 0, RX 3, RX 6, RX 7 | 3 | a preamble byte, the SFD and one idle cycle, a frame of no bytes |
| RX 1, RX 2 | 67 | the same around 64 bytes |
| RX 4 | 2,004 | 2,000 bytes, the byte that cuts the frame and one idle cycle, with the preamble byte and the SFD |
| RX 5 | 11 | a one-cycle reset, eight settling cycles, the closing cycle and a cycle to take the next frame (the reset synchronizer and the clock monitor make it far longer) |
| TX 0 | 80 | an 8-byte gap, 8 preamble bytes and 64 bytes |
| TX 1 | 4 | a start word looked up for two cycles, popped, and the end marker of a frame of no bytes |
| TX 2 | 17 | the gap, the preamble and the end marker of a forwarded frame of no bytes |
| TX 3 | 2 | start word and end marker popped back to back while the transmitter discards after a reset |

No port raises all of them at once, and RX 0 runs at 3 only for the 64 frames that the
verdict window lets in, so the flood is harder than traffic. The bank serves each counter
every 12 control cycles whatever the host reads, because a read takes the sum from the
RAM's second copy, so the reads do not lengthen the service. What the run has to sweep is
the phase of the port clock against the control clock, which walks through a whole event
spacing of 2, 3 or 4 port cycles in at most 256 us. Each change reaches the bank up to
28 ns late (`stat_skew 28`), the control cycle that the synchronizer may lose and the 8 ns
of crossing skew that the data path chapter allows. With SPACING 1.5 for TX 3 the case
fails on the bound (runs/port_stats.md).

