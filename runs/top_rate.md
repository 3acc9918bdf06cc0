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
which was not run. No frame errors, resets, lost clocks or SDRAM stalls occur in these
runs (the short cases have them). Entries never expire, since idle timeouts are seconds.
Case 3 shows a full table under traffic but not sustained churn at the limit. The RTL's
tables and source entries are not read directly, so the live and source figures are the
model's, which every verdict, SDRAM request, denial record, snapshot and LIVE_ENTRIES read
agreed with. Latency is measured on forwarded frames only, since a denied frame never
leaves. The SDRAM model's timing figures are assumed, as in the SDRAM efficiency run.
Coverage was not collected, and the synthesized netlist was not run.
