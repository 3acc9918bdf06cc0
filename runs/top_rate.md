# Top-level rate runs

These runs put the whole device at line rate in the top-level testbench for tens of
milliseconds, against the limits of the specification: line rate on four ports at every
frame size, added latency under 4 us, receive clocks within 100 ppm, 32,768 connections
and 8,192 live sources. Each case is a `top_long_rate_*` file in `tests/cases`, so
`make -C tb/top test-long` runs it and `make -C tb/top test` leaves it out. The checks
are those of every top-level case: every descriptor against the reference parser, every
verdict, SDRAM request, denial record and host result one for one against the model, the
model's invariants after every operation, every frame out byte for byte and in order
against its input, the added latency of every forwarded frame against 4 us, the gap
before every frame, and the port counters, live count, tenant snapshots and log ring over
SPI at the end.

All three pass. Cases 1 and 2 ran on commit 67dd1a6 with the testbench changes of these
runs. Case 3 and the short cases ran on an export of commit e9c469c (`git archive`) with
the same changes added, because the working tree held uncommitted RTL edits by then. The
RTL of the two commits is the same. The simulator is Verilator 5.046, with one core a
case and two cases at a time on a shared machine.

```
make -C tb/top test BUILD=$PWD/build/tb_top_rate JOBS=2 CASE_TIMEOUT=3600 \
  CASES="$PWD/tests/cases/top_long_rate_min_frames.txt $PWD/tests/cases/top_long_rate_mixed_sizes.txt"
make -C tb/top test BUILD=$PWD/build/tb_top_rate/snap_long JOBS=1 CASE_TIMEOUT=3600 \
  CASES=$PWD/tests/cases/top_long_rate_table_fill.txt
make tb-top BUILD=$PWD/build/tb_top_rate/snap_suite JOBS=1
```

The last two were run from the root of the export, with their BUILD folders still in
the checkout.

## Cases

1. `top_long_rate_min_frames`: 64-byte frames at line rate on all four ports for 100 ms.
   Ports 0 and 1 run at +100 ppm, port 2 at -100 ppm and port 3 drifts from -100 to
   +100 ppm. A third of the frames are openers of new flows (30% SYN, 3% new UDP) of 16
   tenants, 40% are FINs and RSTs of live TCP flows and the rest TCP segments. Each
   tenant's rate (about 293,000 openers a second) is 2.4 times what it is offered, and
   its session limit (4,096) is more than three times what it holds. No opener may be
   denied.
2. `top_long_rate_mixed_sizes`: frames of 64 to 2,000 bytes at line rate for 120 ms,
   receive clocks at the 100 ppm extremes, with SYNs, new and established UDP, TCP
   segments, short and long FINs and RSTs and VXLAN of 16 tenants. SCAN_GAP is 64, the
   least the host may write. No opener may be denied.
3. `top_long_rate_table_fill`: 64-byte openers of new flows only, 8 tenants and 1,060
   peers, for 6 ms, then 34 ms of segments, datagrams, closes and openers against the
   full table. The live count must reach 32,768 and at least 8,192 source entries must
   hold sessions at the end, and openers must be denied for the global limit.

The traffic is at line rate by construction: the PHY models send every frame after the
12-byte gap. The durations are set by the table rather than by the simulator. A UDP
entry leaves only by idle expiry, which takes about 300 ms even at the fastest host
settings, so the new UDP flows of cases 1 and 2 fill the table over the run. Both were
sized to end well below 32,768.

## Results

| Figure | Case 1, 64 bytes | Case 2, 64 to 2,000 bytes | Case 3, table fill |
|---|---|---|---|
| Traffic, simulated in all | 100.0 ms, 103.3 ms | 120.0 ms, 123.4 ms | 40.0 ms, 42.7 ms |
| Wall clock | 1,481 s | 1,463 s | 426 s |
| Frames in, port 0 / 1 / 2 / 3 | 148,825 / 148,825 / 148,795 / 148,810 | 14,173 / 14,162 / 14,165 / 14,208 | 59,526 / 59,520 / 59,528 / 59,524 |
| Frames out, same directions | 148,825 / 148,825 / 148,795 / 148,810 | 14,173 / 14,162 / 14,165 / 14,208 | 33,674 / 33,499 / 33,687 / 33,567 |
| Dropped by verdict | 0 | 0 | 25,852 / 26,021 / 25,841 / 25,957 |
| Refused at the SFD | 0 | 0 | 0 |
| Worst added latency, ns | 2,704 / 2,704 / 1,377 / 2,704 | 1,906 / 2,273 / 2,273 / 1,958 | 1,564 / 1,323 / 1,579 / 1,304 |
| Openers admitted, denied | 196,361, 0 | 24,117, 0 | 33,113, 103,671 (global limit) |
| Closes | 177,347 | 13,868 | 345 |
| Live connections, most and at the end | 19,016, 19,014 | 10,251, 10,249 | 32,768, 32,768 |
| Source entries valid, holding sessions | 6,400, 6,051 | 5,382, 5,125 | 8,299, 8,294 |
| Verify failures, restarts | 320, 10,917 | 3, 73 | 528, 3 |
| Errors | 0 | 0 | 0 |

The ports of case 1 carry exactly the line rate of their clocks. At +100 ppm a port
sends 1,488,244 frames a second, 148,824 in 100 ms, and ports 0 and 1 sent 148,825. Port
2 at -100 ppm sent 148,795, and port 3, which averages 0 ppm, sent 148,810. Every frame
left, in order and unchanged, within 2.71 us, and every frame of case 2 within 2.28 us.

Case 3 reached both sizes. The table held 32,768 live connections (LIVE_ENTRIES read the
same), and from then on every opener was denied for the global limit and none for a full
bucket. The 8,294 source entries holding sessions are more than the 8,192 live sources
of the specification, with no opener denied for a full source table. Few entries were
freed after the fill, because the testbench aims its closes at flows from a pool that,
once the table is full, holds mostly denied flows. The log ring held its 512 records and
counted the other 103,159 denials as dropped, as the model predicts.

```
rate: 100000 us of traffic, 103327 us simulated in all, 1481 s wall clock (1443 s of it with traffic)
rate: port 0 to 1: 148825 frames in, 148825 taken, 0 refused at the SFD, 0 dropped by verdict, 148825 out, worst added latency 2704 ns of 4000
rate: openers 196361 admitted, 0 denied; live connections 19016 at most, 19014 at the end (LIVE_ENTRIES 19014); 6400 source entries valid, 6051 holding sessions
top_long_rate_min_frames.txt: PASS with 0 errors
rate: openers 33113 admitted, 103671 denied; live connections 32768 at most, 32768 at the end (LIVE_ENTRIES 32768); 8299 source entries valid, 8294 holding sessions
 42142.350 us: log ring holds 512 records, 103159 dropped, model denied 103671
top_long_rate_table_fill.txt: PASS with 0 errors
```

The 22 short cases pass on the same RTL and testbench (`tb-top: 22 passed, 0 listed
misses`, 8 minutes at one case at a time). `make -C tb/top test-long` was then run in the
export as well. It passed all four long cases in 25 minutes, and the three rate cases
repeated every figure above exactly, in 1,063 s, 1,044 s and 432 s of wall clock on a
quieter machine.

Commit 1650e8a then changed the asynchronous FIFO, which every clock crossing uses, so
`make -C tb/top test-long` and `make tb-top` were run once more on an export of that
commit with the same testbench changes. All four long cases and all 22 short cases pass,
and the three rate cases gave the same figures again, except for the wall clock (1,376 s,
1,351 s and 474 s).

## Speed

A 200 us run of 64-byte openers on four ports took 2 s of wall clock for its traffic and
28 s for the bring-up of 16 tenants (2.4 ms simulated). With two cases at a time on the
shared machine the long runs took 14.4 s per simulated millisecond of 64-byte traffic,
11.9 s of mixed traffic and 10.1 s for case 3. The testbench keeps every frame to the
end, which for case 1 is about 600,000 frames and under 200 MB.

## Not checked

The transmit clock is exactly nominal, so no receive port ran more than 100 ppm faster
than its transmitter. With the reference at its own 50 ppm a port can be 150 ppm faster,
which these runs did not cover (the clock-limit runs below do). No frame errors, resets,
lost clocks or SDRAM stalls occur in these runs (the short cases have them). Entries
never expire, since idle timeouts are seconds. Case 3 shows a full table under traffic
but not sustained churn at the limit (the churn run below does). The RTL's tables and
source entries are not read directly, so the live and source figures are the model's,
which every verdict, SDRAM request, denial record, snapshot and LIVE_ENTRIES read agreed
with. Latency is measured on forwarded frames only, since a denied frame never leaves.
The SDRAM model's timing figures are assumed, as in the SDRAM efficiency run. Coverage
was not collected, and the synthesized netlist was not run.

## Clock limits and churn at the full table

The runs above kept the transmit clock at exactly 125 MHz, so no receiver ran more than
100 ppm ahead of its transmitter, and their closes after the table fill went mostly to
denied flows. The testbench now offsets the 25 MHz reference (`ppm reference`), which
moves every clock that the PLL models derive from it, as on the card, and measures the
transmit clock on every TXC pin. It counts the gaps that the transmitters shorten, and
it takes the backlog of each direction (frame bytes in at the receive pins and not yet
out at the transmit pins or discarded) at the end of every frame sent, where the
transmitter samples its fill. A case with `closes table` sends its FINs, RSTs and ACKs
to random connections of the whole table, and a `checkpoint` compares every tenant's
snapshot and LIVE_ENTRIES with the model under traffic. The testbench README lists the
new cases and checks and how each check was seen to fail.

All five new cases pass, on commit 96b4a5d with the testbench of commit 0b08573.
The 28 short cases pass with the same testbench (`top: 28 passed, 0 failed`, 5 min 27 s
at two at a time).

```
make -C tb/top test JOBS=2 CASE_TIMEOUT=3600 CASES="$PWD/tests/cases/top_long_churn_full_table.txt \
  $PWD/tests/cases/top_long_drift_fast_min_frames.txt $PWD/tests/cases/top_long_drift_fast_mixed_sizes.txt \
  $PWD/tests/cases/top_long_drift_slow_min_frames.txt $PWD/tests/cases/top_long_drift_slow_mixed_sizes.txt"
make -C tb/top test JOBS=2
```

The five took 22 min 30 s at two at a time. `make -C tb/top test-long` then ran all ten
long cases on 0b08573, and all pass (`top: 10 passed, 0 failed`, 57 min 17 s at two
at a time). The five new cases repeated every figure below. The three earlier rate cases
moved a little against their figures above, which were taken on commit 1650e8a (case 1
now reaches 19,023 live connections and a worst latency of 1,411 ns on port 2, case 3
admits 33,121 openers). The testbench changes leave every figure of `top_basic` and of
a 3 ms cut of case 1 as it was on commit 96b4a5d, so the differences come from the RTL
changes since 1650e8a. Case 1 now also shows the gap shrink at 100 ppm. The transmitters
of its two +100 ppm receivers shortened 257 gaps each, and the one fed by the receiver
that drifts from -100 to +100 ppm shortened 39.

### Rates at the clock limits

In the fast cases every receive clock is 100 ppm fast and the reference 50 ppm slow, so
each receiver gains 18.75 bytes a millisecond on its transmitter. The backlog that the
verdict path leaves at the frame ends is about 75 bytes with 64-byte frames and about
200 with mixed sizes, so drift takes it to the 256-word watermark in about 12 ms and
4 ms. The runs last 40 ms, so the watermark holds for more than twice as long as the
climb took. In the slow cases the receivers are 100 ppm slow and the reference 50 ppm
fast. No backlog builds there, and the 20 ms runs give each port about 30,000 minimum
frames or 2,400 mixed ones, a third of them over 1,300 bytes.

| Figure | Fast, 64 bytes | Fast, 64 to 2,000 bytes | Slow, 64 bytes | Slow, 64 to 2,000 bytes |
|---|---|---|---|---|
| Traffic, wall clock | 40 ms, 556 s | 40 ms, 523 s | 20 ms, 271 s | 20 ms, 235 s |
| Transmit clock measured, every port | -50.00 ppm | -50.00 ppm | +50.00 ppm | +50.00 ppm |
| Frames in and out, direction 0 / 1 / 2 / 3 | 59,530 each | 4,801 / 4,743 / 4,748 / 4,810 | 29,759 each | 2,376 / 2,361 / 2,383 / 2,371 |
| Refused at the SFD, dropped, errors | 0 | 0 | 0 | 0 |
| Worst added latency, ns | 2,704 each | 2,273 / 2,274 / 2,274 / 2,274 | 917 / 942 / 952 / 963 | 1,953 / 1,917 / 1,943 / 1,914 |
| Worst backlog, bytes | 256 each | 265 each | 75 / 78 / 80 / 81 | 224 / 220 / 223 / 220 |
| Lowest backlog of a millisecond, once steady | 255 | 221 to 242 | 72 to 78 | 136 to 188 |
| Gaps shrunk, transmit port 0 / 1 / 2 / 3 | 132 / 132 / 133 / 133 | 173 / 173 / 172 / 170 | 0 | 0 |
| Fewest idle bytes before a frame | 8 | 8 | 12 | 12 |

Every shortened gap was 8 bytes. Once the backlog reaches the watermark, each 8-byte gap
wins back 4 bytes, so 18.75 bytes a millisecond call for 4.7 shrinks a millisecond. The
64-byte case made 132 in the 28 ms after the climb (4.7 a millisecond) and the mixed case
173 in 36 ms (4.8). The backlog floor of the 64-byte case climbed 73, 92, 111, 128, ...,
239 and then stayed at 255 bytes for the last 28 ms on every direction, and with mixed
sizes it stayed between 221 and 242 after the fourth millisecond. The worst added latency
is the same as at the nominal transmit clock, so the drift backlog did not add to the
slowest verdicts.

| Figure | Cases 1 and 2 above, transmit clock nominal | Fast cases, reference -50 ppm |
|---|---|---|
| Most that a receiver leads its transmitter | 100 ppm | 150 ppm |
| Worst added latency, 64 bytes | 2,704 ns | 2,704 ns |
| Worst added latency, 64 to 2,000 bytes | 2,273 ns | 2,274 ns |
| Gaps shrunk a transmit port, worst backlog | not recorded | 132 to 133 and 256 bytes (64 bytes), 170 to 173 and 265 bytes (mixed) |

```
rate: port 0 to 1: 59530 frames in, 59530 taken, 0 refused at the SFD, 0 dropped by verdict, 59530 out, worst added latency 2704 ns of 4000
rate: port 0 transmit clock -50.00 ppm, 132 gaps shrunk (132 of 8 bytes, 0 of 9 to 11), fewest idle bytes 8; direction 1 backlog 256 bytes at worst, millisecond floor 75 to 255
top_long_drift_fast_min_frames.txt: PASS with 0 errors
rate: port 0 transmit clock -50.00 ppm, 173 gaps shrunk (173 of 8 bytes, 0 of 9 to 11), fewest idle bytes 8; direction 1 backlog 265 bytes at worst, millisecond floor 158 to 242
top_long_drift_fast_mixed_sizes.txt: PASS with 0 errors
rate: port 0 transmit clock +50.00 ppm, 0 gaps shrunk (0 of 8 bytes, 0 of 9 to 11), fewest idle bytes 12; direction 1 backlog 220 bytes at worst, millisecond floor 145 to 185
top_long_drift_slow_mixed_sizes.txt: PASS with 0 errors
```

With the gap shrink taken out of a copy of the transmitter, the same 64-byte traffic
(4 tenants, 16 ms) kept climbing past the watermark by 18.75 bytes a millisecond and
failed the backlog bound in its fifteenth millisecond. The mixed traffic also broke the
latency limit after 14.2 ms.

### Churn at 32,768 connections

`top_long_churn_full_table` fills the table with TCP openers of 8 tenants and 1,060
peers for 6 ms. For the next 84 ms, 30% of the frames close random connections of the
whole table, 30% are ACKs of held connections and 40% open new flows, so every close
frees an entry that the next opener takes and the other openers meet the full table.

| Figure | Table fill (case 3 above) | Churn |
|---|---|---|
| Traffic, wall clock | 40 ms, 426 s | 90 ms, 1,099 s |
| Frames in, direction 0 / 1 / 2 / 3 | 59,526 / 59,520 / 59,528 / 59,524 | 133,933 / 133,918 / 133,938 / 133,929 |
| Refused at the SFD | 0 | 0 |
| Dropped by verdict | 25,852 / 26,021 / 25,841 / 25,957 | 13,488 / 13,106 / 12,877 / 13,178 |
| Worst added latency, ns | 1,564 / 1,323 / 1,579 / 1,304 | 1,497 / 1,691 / 1,705 / 1,525 |
| Openers admitted | 33,113 | 182,722 |
| Closes | 345 | 149,956 |
| Denied for the global limit | 103,671 | 52,649 |
| Denied for a full bucket or source set | 0 | 0 |
| Live connections, most and at the end | 32,768, 32,768 | 32,768, 32,766 (LIVE_ENTRIES 32,766) |
| Source entries valid, holding sessions | 8,299, 8,294 | 8,480, 8,299 |
| Snapshots checked against live entries | none | 73 |

Of the 149,956 closes, 149,954 were followed by an insert into the table that the close
had left one short of its limit, and no insert found both of its buckets full. All
52,649 denials were for the global limit, and the denial records, the tenants' denied
counters and the log ring (512 held, the rest counted as dropped) agreed with the model.
At each of the 8 checkpoints every tenant's admitted less expired equalled its live
entries at the snapshot's issue, and LIVE_ENTRIES read between 32,761 and 32,768, each
time a count that the model held during the read or the 2 us before it.

```
 41705.550 us: checkpoint 4: LIVE_ENTRIES 32764, model 32760 to 32766 since the read began
rate: openers 182722 admitted, 52649 denied; live connections 32768 at most, 32766 at the end (LIVE_ENTRIES 32766); 8480 source entries valid, 8299 holding sessions
rate: denials by reason (global limit, full bucket, tenant sessions, tenant rate, full source set, source sessions, source rate) 52649 0 0 0 0 0 0; 149956 closes; 73 snapshots checked against live entries, 8 checkpoints
top_long_churn_full_table.txt: PASS with 0 errors
```

### Not checked

The reference offset is fixed for a run and the PLL models follow it with no jitter, and
the receive clocks of the drift cases sit at their extremes without drifting. The core,
control and SDRAM clocks move with the reference, so the core ran 50 ppm slow in the fast
cases. The backlog is counted at the pins, not read from the buffer, and runs a few
bytes ahead of the fill that the transmitter sees. LIVE_ENTRIES under traffic can only
be matched against a window of the model's counts, because the register trails the core,
and it is compared exactly only at the end. The session counts of sources and the RTL's
table entries are not readable from the host, so the checkpoints compare tenants only,
and the model's invariants after every operation cover the sources. The churn has no
UDP flows and no idle expiry. Bucket overflow was checked over about 150,000 inserts into
a full table, not the million of the table sizing run. The bad-input runs used shortened
cases. Coverage was not collected and the netlist was not run.

## All long cases on the slot core and the 4 KB buffers

`make -C tb/top test-long JOBS=5` on commit 25f751d, the first commit with the core on the
two-cycle issue slot, the packet buffers in two block RAMs a direction (4 KB) and the Gray
decode in three LUT levels. The testbench's SDRAM clock freeze was corrected after this run
(70afee5); no long case freezes the SDRAM clocks. All ten cases pass.

| Case | Simulated | Frames lost or refused | Worst added latency (4 us bar) | Gap shrinks on port 0, worst backlog |
|---|---|---|---|---|
| `top_long_rate_min_frames` | 103 ms | 0 | 2,696 ns | 262, 256 bytes |
| `top_long_rate_mixed_sizes` | 123 ms | 0 | 2,434 ns | 370, 272 bytes |
| `top_long_rate_table_fill` | 42 ms | 0 | 1,788 ns | 32,768 live connections, 8,299 source entries |
| `top_long_drift_fast_min_frames` | 43 ms | 0 | 2,696 ns | 140, 256 bytes |
| `top_long_drift_fast_mixed_sizes` | 43 ms | 0 | 2,268 ns | 179, 264 bytes |
| `top_long_drift_slow_min_frames` | 23 ms | 0 | 1,165 ns | 0, 98 bytes |
| `top_long_drift_slow_mixed_sizes` | 23 ms | 0 | 2,312 ns | 0, 251 bytes |
| `top_long_churn_full_table` | 92 ms | 0 (52,143 openers denied at the global limit) | 1,988 ns | 183,091 admissions, 150,328 closes, LIVE_ENTRIES 32,758 to 32,767 at the checkpoints |
| `top_long_expiry_fin_race` | 135 ms | 0 | 1,064 ns | |
| `top_long_flush` | 11 ms | 0 | 2,003 ns | |

The worst added latency over all cases is 2,696 ns (2,704 ns on the earlier core for
minimum frames), against the 4 us limit. The smaller buffer refused no frame at its start in
any case; the backlog stays at the 256-byte gap-shrink watermark where a receive clock is
fast.
