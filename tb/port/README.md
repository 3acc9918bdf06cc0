# Direction testbench

The testbench runs one `port_direction` in Verilator with `--timing`, built once for a
network-side port (0) and once for a host-side port (1). An RGMII PHY model sends frames
on a receive clock that is offset from the 125 MHz transmit clock, or sweeps between
`-ppm` and `+ppm` every 400 us, and can stop. A core model on the 75 MHz core clock reads
descriptors with random stalls and returns verdicts on the transmit clock after a random
delay, often the verdicts of later frames first. A monitor decodes the RGMII transmit
pins. `make -C tb/port test` runs every `tests/cases/port_*.txt` and fails if any case
does not print `PASS`, including a case that crashes, times out or does not read.

The resets are driven through `reset_sync` on each clock, as in the device. A lost clock
is modelled as the detector does it: the receive reset is asserted 1.28 us after the last
edge and released about 1 us after the clock returns. The PHY keeps RX_DV high across the
stop and sends the rest of the frame afterwards.

## Checks

The sequence number of every frame is read from RX_FRAMES ten receive cycles after its
SFD. After the run the scoreboard checks:

* every frame sent while the port is enabled and the receive side is running is accepted,
  none while disabled, and each frame with an SFD is counted once in RX_FRAMES,
  RX_DISABLED or RX_NO_ROOM;
* exactly one descriptor per accepted frame, in sequence, with the right port, cause,
  `final_fcs`, class, selector, tuple (peer and local ends by the port's side) and flags,
  and one close message for each long good TCP frame with FIN or RST that is no opener;
* the transmitted frames equal the accepted frames less those with a drop verdict,
  unchanged and in order, bad long frames with TX_ER on the last byte and oversize frames
  cut to 2,000 bytes with TX_ER;
* a frame starts only after its verdict went out and its 64th byte (or last byte) was on
  the receive pins, the preamble is seven 0x55 and an SFD, gaps are at least 8 bytes, and
  TX_ER never comes without TX_EN;
* once idle, RX counters 1 to 5 match the damaged frames and the four transmit counters
  add up to RX_FRAMES;
* the 5-bit event counts move by at most one a cycle. The bench adds them up on their own
  clocks and also through the host unit's counter bank (`host_stats_bank`) on a 50 MHz
  control clock, and the bank's sums must equal its own.

The summary also gives the largest buffer fill that the room check saw at an SFD, in
words. `port_late_verdicts` sends 1,500 to 2,000-byte frames back to back with verdicts
up to 12 us late, so that the fill climbs toward the room limit of the data path
chapter (2,090 words) while every frame must still be taken.

Around a reset the rules loosen only where the specification allows it. A frame whose
receive side was reset or lost its clock mid-way has cause 6, or, if it was already
described and forwarded, leaves as a prefix ending in TX_ER. A frame that ran dry leaves
whole or as such a prefix. Frames ending within 40 us before a transmit, core or global
reset, or starting up to 3 us after it, may be missing or cut, and after a core or global
reset their descriptors may be missing too. A descriptor read in the first core cycle
after a core reset must find the FIFO empty, and a transmit reset is held until a verdict
waits, which then goes out in its first cycle.

## Case files

A case is a list of `key value` lines and `at FRAME EVENT [ARGUMENT]` lines. An event
happens in the middle of the frame that it names.

| Key | Default | Meaning |
|---|---|---|
| `port` | 0 | receive port, picks the build |
| `seed` | 1 | random seed |
| `frames` | 200 | frames sent |
| `size_min`, `size_max` | 64, 2000 | frame sizes with FCS; a quarter are `size_min` and some `size_max` |
| `ppm`, `drift` | 0, 0 | receive clock offset, and whether it sweeps |
| `gap` | 12 | idle bytes after each frame at the PHY |
| `bad_fcs`, `rx_error`, `runt`, `oversize` | 0 | percent of frames |
| `untracked`, `vxlan`, `tags` | 10, 10, 30 | percent of ARP or IPv6, VXLAN, and tagged frames |
| `deny` | 20 | percent of tracked frames dropped by the core model |
| `delay_max` | 800 | longest verdict delay in ns |
| `reorder` | 50 | percent of verdict picks that take the latest due one |
| `read_stall` | 20 | percent of core cycles without a descriptor read |
| `early` | 0 | percent of good frames forwarded right after the SFD, before their descriptor |

| Event | Argument | What happens |
|---|---|---|
| `rx_stop` | ns | the receive clock stops; over 1,280 ns it is declared lost |
| `rx_reset` | ns | receive reset; the PHY drops the frame and starts the next in the first cycle after |
| `tx_reset` | ns | transmit reset, held until a verdict waits |
| `core_reset` | ns | core reset |
| `global_reset` | ns | all three resets and the port disabled until 2 us after |
| `disable` | ns | port disabled |

`+debug` prints every SFD, descriptor, verdict and transmit start.
