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
SFD, counted from the start of its round. Each global reset starts a new round at sequence
number 0, because it clears the kept counts of both ends of the direction. A receive reset
alone keeps them, so the numbers run on across a lost clock. After the run the scoreboard
checks:

* every frame sent while the port is enabled and the receive side is running is accepted,
  none while disabled, and each frame with an SFD is counted once in RX_FRAMES,
  RX_DISABLED or RX_NO_ROOM;
* exactly one descriptor per accepted frame, in sequence and read by the core in the
  frame's own round, with the right port, cause,
  `final_fcs`, class, selector, tuple (peer and local ends by the port's side) and flags,
  and one close message for each long good TCP frame with FIN or RST that is no opener;
* the transmitted frames equal the accepted frames less those with a drop verdict,
  unchanged and in order, bad long frames with TX_ER on the last byte and oversize frames
  cut to 2,000 bytes with TX_ER;
* a frame starts only after its verdict went out and its 64th byte (or last byte) was on
  the receive pins, the preamble is seven 0x55 and an SFD, gaps are at least 8 bytes, and
  TX_ER never comes without TX_EN;
* once idle, RX counters 1 to 5 match the damaged frames. In the last round the four
  transmit counters add up to the round's RX_FRAMES, and in every earlier round they stay
  at or below it, the difference being the frames that its global reset dropped;
* the 5-bit event counts move by at most one a cycle. The bench adds them up on their own
  clocks and also through the host unit's counter bank (`host_stats_bank`) on a 50 MHz
  control clock, and the bank's sums must equal its own.

The summary also gives the largest buffer fill that the room check saw at an SFD, in
words. `port_late_verdicts` sends 1,500 to 2,000-byte frames back to back with verdicts
up to 12 us late, so that the fill climbs toward the room limit of the data path
chapter (2,090 words) while every frame must still be taken.

Around a reset the rules loosen only where the specification allows it. A frame whose
receive side was reset or lost its clock mid-way has cause 6 and counts in RX_ABORTED, or,
if it was already described and forwarded, leaves as a prefix ending in TX_ER. A frame that
ran dry leaves whole or as such a prefix. Frames ending within 40 us before a transmit,
core or global reset may be missing or cut, as may frames starting up to 3 us after a
transmit or core reset. After a core reset their descriptors may be missing too. A
descriptor read in the first core cycle after a core reset must find the FIFO empty, and a
transmit reset is held until a verdict waits, which then goes out in its first cycle.

A global reset drops the buffer with every frame in it. The frames of the round before it
that had not left get no descriptor after the reset and no transmit count, and a frame that
it cuts on the receive pins is not counted in RX_ABORTED. A frame that was leaving is cut
short without TX_ER, no frame taken before the reset leaves after it, and TX_FLUSHED must
not move until a transmit or core reset of its own. The window has no tail, so every frame
taken after a global reset must get its descriptor and leave exactly.

## Kept counts set apart

A global reset that lands on a clock edge could leave the kept counts of the two ends
apart. A case can set them apart before its first frame and then apply one reset. The
testbench deposits the transmit side's released count and read pointer, and the receive
side's sequence count, described count and write pointer ahead of them by the given skews.
The finished-frame count is set equal to the released count, and every next value, Gray
copy and mark goes with its count. The run log prints the counts as deposited and again
after the reset, and the first frame taken after every receive or global reset with its
descriptor's sequence number.

| Case | Counts set apart | Reset | Must show |
|---|---|---|---|
| `port_skew_global_1` | sequence count and write pointer 1 ahead, described count 1 ahead of the sequence count | global | counts 0 after the reset, first frame seq 0, every frame described and sent in order |
| `port_skew_global_64` | the same with 64 on a host-side port, so the sequence window looks full | global | the same |
| `port_skew_lost_clock` | sequence count 1 ahead (101 against 100) | lost receive clock, then two more in traffic | counts kept, first frame seq 101 |

Pointers can be set apart only ahead of a global reset, because the transmitter fetches
from where its last reset left it.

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
| `kept_released`, `kept_read` | 0, 0 | released count and read pointer deposited on the transmit side |
| `skew_seq`, `skew_words` | 0, 0 | receive side's sequence count and write pointer ahead of those |
| `skew_described` | 0 | described count ahead of the sequence count |
| `skew_reset` | none | `global_reset`, `rx_reset` or `rx_stop` (3 us) after the deposit; without it nothing is deposited |

| Event | Argument | What happens |
|---|---|---|
| `rx_stop` | ns | the receive clock stops; over 1,280 ns it is declared lost |
| `rx_reset` | ns | receive reset; the PHY drops the frame and starts the next in the first cycle after |
| `tx_reset` | ns | transmit reset alone, held until a verdict waits; outside what the device does (Results) |
| `core_reset` | ns | core reset |
| `global_reset` | ns | all three resets and the port disabled until 2 us after |
| `disable` | ns | port disabled |

`+debug` prints every SFD, descriptor, verdict and transmit start.

## Results

Every case was run with `make -C tb/port test` on ec2091e and, with these testbench and
case files copied in, on the design before the global reset cleared the kept counts
(8717b4f), each with its own build folder. The two Verilator builds take about 26 s with
`JOBS=6`, and the times below are for the cases alone. On 411b6a0 the same command gave
14 passes and `port_tx_reset` as a listed miss.

| Case | 411b6a0 | ec2091e | 8717b4f |
|---|---|---|---|
| `port_global_reset` | pass | pass | fail (TX_FLUSHED moves after the reset, sequence numbers run on, RX_ABORTED 2 against 0) |
| `port_skew_global_1` | pass | pass | fail (seq 201 kept, aborted descriptors owed until the described count wraps, 482 descriptors read against 228) |
| `port_skew_global_64` | pass | pass | fail (every frame refused, RX_NO_ROOM 200) |
| `port_skew_lost_clock` | pass | pass | pass |
| `port_tx_reset` | fail, listed miss (414 errors, sequence numbers restart) | pass | pass |
| the other 10 cases | pass | pass | pass |
| wall time, 15 cases | 1 min 11 s, builds included | 43 s | 40 s |

From 411b6a0 on, the kept counts of both sides clear while the transmit reset is
asserted, because in the device the transmit reset comes only with the global reset,
which resets the receive side at the same time. A transmit reset alone, as
`port_tx_reset` applies three times, therefore clears the receive side's counts while it
runs, and the sequence numbers restart where the bench expects them to run on. The case
stays in the suite as a listed miss (`tests/known_misses.txt`).

The four global and skew cases also passed on the current design with eight other seeds
each, as did four cases that add a global reset in mid-frame and a lost clock on top of
counts 64 apart. With the same eight seeds the two global skew cases failed every time on
8717b4f and the lost-clock case passed. A copy of the current design whose receive reset
alone clears the kept counts fails `port_skew_lost_clock` and `port_lost_clock`. Two checks
never fire on either design, so each was seen to fail on a planted fault in a copy of the
testbench: a frame start recorded 30 us late ("taken before a global reset, left after
it") and TX_ER put on the last byte of the frame that a global reset cuts.
