# Scanner at the SCAN_GAP floor

## Release 1.3: steps on a schedule

In release 1.3 a scanner step is due from its schedule point, `G + 1` slots after the point
before, or 33 slots after the last step issued if that is later (core chapter, scanner). A
step that waited is therefore followed at 33 slots until the steps are back on their
points, and a wait no longer lengthens the walk. A due step goes ahead of host operations,
a step due for 64 slots goes ahead of returned reads and restarts too, and the last free
pending entry is kept for a bucket step. The core chapter bounds the wait of a due step at
W = 365 slots and a run of `n` steps at `max(n (G + 1), n (33 + W)) + W`.

The scanner run of release 1.2 measured a step's delay after the step before. It now keeps
the schedule from the issue trace and checks every step against it:

* every step issues in a due slot of the schedule, with the lag carried from step to step,
* every wait, from the due slot to the issue, is at most W = 365 slots,
* every slot of a wait is explained by ARB's rules: only returned reads and restarts
  issue in it, and an empty slot lies in a host-write hold, a seed rebuild, a slot without
  room, a full pending table or a source step's probe window (tb/core/README.md lists the
  rules),
* no host operation and no first pass of a descriptor issues while a step is due,
* the pending table is forced full once with a bucket step due, by holding the SDRAM
  replies, and the SDRAM request FIFO reports no room once around a bucket step and once
  around a source step,
* every whole walk fits the bound above for its step count,
* every removal comes at the 15th advancing step on its bucket and inside its idle window,
  and no descriptor FIFO overflows.

### Run

`make -C tb/core scan` runs the traffic of the release 1.2 run (tb/core/README.md) at
SCAN_GAP 32 for 1.4 s and then for 120 ms at SCAN_GAP 64, where the probe window is absorbed
and the schedules of the two releases differ.
The run recorded here was

```
build/tb_core/obj/Vcore --record build/scan_gap_full2.txt --rate scan 1400000 32 0x030201 \
  --rate scan 120000 64 0x030201
```

on f834056, the release 1.3 commit. Its core RTL is that of a2f3bd1 apart from ARB's
one-pick check in simulation (6d0468b). It took 964 s (16 min 4 s) of wall clock on a
machine loaded by other work (load 18 to 21 on 15 cores), Verilator 5.046.

**The run fails on f834056** (the testbench's count, fixed in 8d9e83f, below). The part at
SCAN_GAP 32 ends with 5 descriptor FIFO overflows, and every other check that ran in either
part passes:

```
scan run: 1400000 us, SCAN_GAP 32, AGE_DIVIDER 0x030201, 8332969 frames (33576 openers, 2636 FINs, 24435 flows fell silent), 45684 admitted, 1737 closed, 11519 expired, 15949 deleted, 107621 host operations, live peak 16992, live at end 16479
walks: 51 whole, 1008606 to 1010810 slots (26.896 to 26.955 ms), mean 1009811; without waits 975872 slots (26.023 ms); at most 34 extra bucket steps in a walk; 11519 tag reads
bound on a wait 365 slots, on a walk of n steps max(n (G + 1), n (33 + 365)) + 365; longest wait 109 slots in slot 10502708; 2 steps overdue
issued while a step was due: second passes and commits 1435320, restarts 18, host operations 0, first passes of descriptors 0; empty slots of bucket and tenant waits: host write hold 13259, pending table full 16, room taken 100; probes redone 1015; cycles with the pending table full outside the forced window 0
longest walk (82944 steps) at SCAN_GAP 1600: 132793453 slots with the longest wait of the run and 132793709 with the bound W, against 2^27 - 2^13 = 134209536
descriptor FIFO peaks 31 31 31 31 of 32, overflows 5 and 360 more while the replies were held; verdict latency from FIFO read max 87387 ns; FIFO wait plus verdict latency of one frame at most 87400 ns; run 52500000 slots
  rate_scan:0 cycle 105005285: 5 descriptor FIFO overflows
FAIL rate_scan: 17175460 issues, 8332969 verdicts, 7449308 SDRAM requests, 0 denials, 107660 host results compared, 45684 admitted, 29205 freed, 80 restarts, 864 verify failures, 32 pending at most
PASS rate_scan: 1414449 issues, 714286 verdicts, 625485 SDRAM requests, 0 denials, 9236 host results compared, 3820 admitted, 1499 freed, 19 restarts, 0 verify failures, 18 pending at most
```

The last PASS line is the run at 64. The part at 32 printed every figure exactly as the
run on 75d80b6 below, apart from the split of the overflows.

### Step waits

Release 1.3 counts a wait from the due slot, `G + 1` slots after the schedule point before,
so a step that issues at once waits 0 slots and a source step 8 (its probe window). Release
1.2 counted from `G` slots after the step before, one slot earlier, so the same steps
counted 1 and 9. The forced windows below gave the three longest waits of the run, so the
largest wait outside them is given apart.

| Steps | Count | Mean | 99.9% | Max outside the forced windows | Max | Without waits | Release 1.2 mean | Release 1.2 max | Release 1.2 without waits |
|---|---|---|---|---|---|---|---|---|---|
| Bucket | 426,166 | 0.288 | 9 | 18 | 101 | 0 | 1.303 | 21 | 1 |
| Source | 851,968 | 9.901 | 23 | 32 | 109 | 8 | 10.896 | 38 | 9 |
| Tenant | 52,988 | 0.286 | 9 | 14 | 14 | 0 | 1.297 | 19 | 1 |

On release 1.2's count the means are 1.288, 10.901 and 1.286 and the maxima outside the
windows 19, 33 and 15, close to release 1.2's, and the bucket and tenant steps' a little
shorter. No host operation issued while a step was due (4,128 did in release 1.2), and the
steps sat in 13,259 slots of hold after host writes that issued before they were due
(18,866). Ahead of due steps issued 1,435,320 second passes and commits and 18 restarts,
and 1,015 source steps issued behind a redone probe. Every wait was explained, and the longest, 109 slots,
is 30% of W.

### Forced windows

| Window | Slots | Step | Wait (slots) |
|---|---|---|---|
| request FIFO without room | 10,502,597 to 10,502,699 | source step due in slot 10,502,599 | 109 |
| request FIFO without room | 11,105,181 to 11,105,283 | bucket step due in slot 11,105,183 | 101 |
| SDRAM replies held | 21,432,130 to 21,435,379 | 97 bucket steps due in slots 21,432,162 to 21,435,330 | 0 each |
| | | bucket step due in slot 21,435,363, pending table full | 48 |

The request FIFO reports no room from two slots before the step is due until 100 slots
after, so these two steps were overdue (the run's two) and issued once the room came back,
the source step after its probe window. The replies were held from a tag read that left
more of its bucket to read, because traffic can take only 31 entries and the table fills
only once a second tag read is out. It was first full with a bucket step due in slot
21,435,363, 3,233 slots into the hold, and the 97 bucket steps that fell due before then
issued in their due slots. The replies were let go 16 slots after that due slot, and the
step issued 48 slots after it, against the 365 slots that the core chapter allows for a
full pending table.

### Walks and the SCAN_GAP ceiling

The 51 whole walks took 1,008,606 to 1,010,810 slots against 975,872 on the schedule
without waits. Each had 25,600 to 25,634 steps, and its bound at SCAN_GAP 32 was 10,189,165
slots or a little more, so no walk came near it. The bound is loose at the floor, because
the catch-up pace of 33 slots and W set it there.

The run scales each walk to the ceiling of 1,600 with the schedule: step `k` is due `k x
1,601` slots after the walk's start, and a wait shorter than 1,601 - 33 slots is made up
before the next step is due. The same `n` steps with the same waits then take `n x 1,601`
slots plus the last step's wait, and the run adds the walk's longest wait for that. The
longest scaled walk was walk 47, 25,634 steps with a longest wait of 32 slots, 41,040,066
slots or 30.58% of `2^27 - 2^13`. The longest walk of 82,944 steps is scaled the same way:

| Wait added to 82,944 x 1,601 | Longest walk (slots) | Inside 134,209,536 by |
|---|---|---|
| the run's longest wait, 109 slots | 132,793,453 | 1,416,083 |
| W, 365 slots | 132,793,709 | 1,415,827 (98.9% used) |
| release 1.2's rule, the worst wait of each kind on every step | 134,728,704 | 519,168 over |

The last row is the release 1.2 record's figure, against `2^27` there, and shows what the
schedule gained: a wait is no longer added to every step behind it.

### Removal times

The windows now end at 15 d walks as long as the longest whole walk of the run, with as
many extra bucket steps as a walk had at most, plus the tag read (tb/core/README.md).
Release 1.2 took 15 d walks that used the whole wait budget of 15.59 slots a step, so its
upper ends were far looser.

| State | Divider | Removals | Idle time (ms) | Window (ms) | Release 1.2 window (ms) |
|---|---|---|---|---|---|
| TCP opening | 1 | 3,906 | 376.982 to 403.955 | 364.326 to 406.174 | 364.326 to 551.273 |
| UDP | 2 | 6,961 | 753.983 to 807.889 | 728.651 to 812.321 | 728.651 to 1,102.534 |
| TCP established | 3 | 652 | 1,131.021 to 1,211.597 | 1,092.977 to 1,218.467 | 1,092.977 to 1,653.796 |

Every removal came at the 15th advancing step after the last refresh. The latest removal of
each state lies 2.2, 4.4 and 6.9 ms inside the window.

### At SCAN_GAP 64

```
walks: 2 whole, 1664000 to 1665343 slots (44.373 to 44.409 ms), mean 1664672; without waits 1664000 slots (44.373 ms); at most 0 extra bucket steps in a walk; 0 tag reads
bucket steps: 24571, wait from the due slot to the issue mean 0.167, 99.9% 8, max 101 slots
source steps: 42619, wait from the due slot to the issue mean 10.802, 99.9% 26, max 109 slots
tenant steps: 2048, wait from the due slot to the issue mean 0.168, 99.9% 8, max 10 slots
request FIFO full in slots 902625 to 902727: source step due in slot 902627 waited 109 slots
request FIFO full in slots 1665920 to 1666022: bucket step due in slot 1665922 waited 101 slots
pending table not forced full: no tag read in the run
```

The second walk took exactly 25,600 x 65 slots, so the steps behind the source step that
waited 109 slots caught up within the walk. The first is measured from a step of the
run's setup and took 1,343 slots more, which the run does not break down. No entry reached
age 15 in 120 ms, so there was no tag read, the pending table was not forced and no removal
was measured at 64.

### The failures and their causes

The part at 32 first ran on 75d80b6, whose testbench and core differ from f834056's only in
the counting below and the one-pick check. It failed on 365 descriptor FIFO overflows
alone. To force the table full, the replies were held for 3,249 slots (86.6 us), far longer
than any SDRAM read, while every port kept its frame every 672 ns. ARB takes no
descriptor while fewer than two pending entries are free, so the four FIFOs filled to 31
and overflowed. f834056 counts the frames that find their FIFO full while the replies are
held apart from the overflows that fail the run. Earlier runs, before 75d80b6, failed because the table never filled: the replies
were held from any tag read, and with the last free entry kept for the scanner the table
fills only once two tag reads are out. 75d80b6 holds from a tag read that leaves more of
its bucket to read.

On f834056, 360 overflows fell while the replies were held and 5 after. A copy of the
testbench that prints each overflow (not committed) placed the 5 in slots 21,435,384 to
21,435,410, 5 to 31 slots after the replies were let go in slot 21,435,379, with all four
FIFOs at 31 and the pending table draining from 27 entries to 1. They are the tail of the
same backlog. 8d9e83f counts them apart as well, until a FIFO has drained to half after the
replies resume. The same run on 8d9e83f (`build/scan_gap_full3.txt`) passes both parts, with
every figure above unchanged and `overflows 0 and 365 more while the replies were held`.
The 87,400 ns of FIFO wait and verdict latency also come from the hold, and the scan run
does not check latency. The message of f834056 names 6d0468b for the run that overflowed
365 times; that run was on 75d80b6's tree.

### Seeing the checks fail

`make -C tb/core rules` runs the scanner cases and the run at 64 on copies of the core with
one rule taken out. On the release 1.3 RTL 11 of 12 copies were caught in 468 s, and the
twelfth, `schedule_12` (a step due SCAN_GAP + 1 slots after the last issue, the rule of
release 1.2), did not plant, because its line no longer matched the scanner. With the lines
of a335650 it was caught in 78 s. It fails `model_core_seed_repeat` and the run at 64:

```
rate_scan:0 cycle 5267: bucket step 5 in slot 2633, 32 slots after its due slot 2601: first pass issued in slot 2603 while the step was due
```

The run at 32 cannot see that copy, as both rules give the same due slots up to SCAN_GAP 32.
The copies `host_first` and `overdue` fail the same schedule checks
in `model_core_seed_repeat` and `model_core_probe_window` (tb/core/README.md), not in this
run. The overflow check failed on 75d80b6 and on f834056 as above, on frames that the hold itself backed up.

### Not covered

* The run steps at SCAN_GAP 32 and 64, not 1,600. The longest walk at 1,600 is calculated
  from the schedule and W, and run in the model (`longest_walk_within_elapsed_range`), not
  under load.
* W = 365 is a bound from ARB's rules. The run saw 109 slots at most, with the request FIFO
  forced without room, and 48 with the pending table full. It does not drive the request
  path to the worst case of the chapter's full-table term (43 requests ahead of the tag
  read).
* The run writes no seed, so no step waited in a seed rebuild, and SCAN_GAP was only written
  again with its own value. `model_core_seed_repeat` runs the rebuild and a stream of
  SCAN_GAP writes under the same checks.
* No flush walk ran. At 64 no entry expired, so neither the pending table nor the removal
  windows were checked there.
* The probe is not traced. Its slot and any redo are inferred from the trace.
* The default dividers were not run. The windows at 1,600 in the release 1.2 record below
  use release 1.2's walk.

## Release 1.2

The host unit lets SCAN_GAP go no lower than 32 slots. Until now no run measured the
scanner there. The top-level testbench builds the host with a floor of 2 so that its cases
finish walks quickly, and the core's 60 ms mixed rate run steps at 32 for about two walks
but measures neither the steps' delays nor any idle removal. This record covers a core run
at SCAN_GAP 32 over 51 whole walks with every due step's delay and every idle removal
checked, the same run on the core with the descriptor heads, and a top-level case on a
build with the device's own floor.

We ran it at the core, not at the top level. A removal at age 15 needs 14 to 15 walks of
26 ms at the floor for each unit of the age divider, so a run that sees all three states
expire under dividers 1, 2 and 3 needs 1.4 s of core time. The top level took 1,456 s of
wall clock for 100 ms of minimum frames in the release run of 1.1 (runs/release.md), which
would make that about six hours, against 12 minutes for the core alone. The core bench
also checks every output against the model, gives the SDRAM the controller's slowest paced
read and a long refresh stall, and sees every issue in its slot.

### Run

`make -C tb/core scan` runs `Vcore --rate scan 1400000 32 0x030201`: 1.4 s of core time at
SCAN_GAP 32, with AGE_DIVIDER 1 for TCP opening, 2 for UDP and 3 for TCP established. The
defaults (6, 12 and 60) would need 90 to 900 walks. All four ports carry a 64-byte frame
every 672 ns, 0.4% of them openers of new flows, 0.1% FINs and the rest ACKs and datagrams
of a pool of 1,000 live flows, so that the live count stays under the global limit while
entries of each state wait out their timeout. Each new flow pushes one out of the pool, and
that flow falls silent. The host issues an operation every 6 to 20 us, one at a time, as
its SPI allows: snapshots, configuration writes, GLOBAL_LIMIT and SCAN_GAP written again
with their values, service reads and host deletes. tb/core/README.md gives the rules that
the run checks.

| | main | main with the descriptor heads |
|---|---|---|
| Tree | 7cb5e03 | 7cb5e03 merged with bf19a9c |
| Wall time | 738 s (12 min 18 s) | 744 s (12 min 24 s) |
| Result | pass | pass |

Both ran side by side on a machine loaded by other work (load 16 to 22 on 15 cores),
Verilator 5.046. Once main had taken the heads, the branch was merged with it (44abd5f, main
at 4b6ca9f) and the run repeated: it passed in 800 s, and every figure equals that of the
merge with bf19a9c, as the core's RTL is the same.

```
scan run: 1400000 us, SCAN_GAP 32, AGE_DIVIDER 0x030201, 8333334 frames (33517 openers, 2699 FINs, 24257 flows fell silent), 45515 admitted, 1772 closed, 11538 expired, 15899 deleted, 107672 host operations, live peak 16762, live at end 16306
walks: 51 whole, 1008444 to 1011372 slots (26.892 to 26.970 ms), mean 1009823; unloaded walk 975872 slots (26.023 ms); at most 32 extra bucket steps in a walk; 11538 tag reads
bucket steps: 426166, delay from due to issue mean 1.303, 99.9% 11, max 21 slots, nominal 1
source steps: 851968, delay from due to issue mean 10.896, 99.9% 24, max 38 slots, nominal 9
tenant steps: 52893, delay from due to issue mean 1.297, 99.9% 11, max 19 slots, nominal 1
issued while a step was due: second passes and commits 1423915, restarts 25, host operations 4128, first passes of descriptors 0; empty slots of bucket and tenant waits: host write hold 18866, pending table full 0; probes redone 1084; steps whose wait the rules do not explain 0; cycles with the pending table full 0
wait beyond nominal: at most 1.387 slots a step over a whole walk, 0 walks over the budget of 15.593
TCP opening, divider 1: 3942 removals, idle 376.960 to 404.070 ms (mean 390.517), window 364.326 to 551.273 ms; advancing steps from the last refresh to the tag read 15 to 15 (15 wanted)
UDP, divider 2: 6944 removals, idle 753.953 to 807.949 ms (mean 780.438), window 728.651 to 1102.534 ms; advancing steps from the last refresh to the tag read 15 to 15 (15 wanted)
TCP established, divider 3: 652 removals, idle 1131.101 to 1211.647 ms (mean 1170.175), window 1092.977 to 1653.796 ms; advancing steps from the last refresh to the tag read 15 to 15 (15 wanted)
at SCAN_GAP 1600: walk 41116672 slots unloaded and 41150526 with the mean delays; longest walk (82944 steps) 134728704 slots with every step at the worst delay of its kind and 132975626 with the mean, against 2^27 = 134217728
PASS rate_scan: 17141982 issues, 8333334 verdicts, 7415334 SDRAM requests, 0 denials, 107711 host results compared, 45515 admitted, 29209 freed, 88 restarts, 4192 verify failures, 15 pending at most
```

### Step delays

A step becomes due SCAN_GAP slots after the step before and issues in the next slot when
nothing waits, so its delay is 1 slot. A source step issues 8 slots after its probe, so its
delay is 9.

| Steps | Count | Mean (slots) | 99.9% | Max | Nominal |
|---|---|---|---|---|---|
| Bucket, main | 426,166 | 1.303 | 11 | 21 | 1 |
| Source, main | 851,968 | 10.896 | 24 | 38 | 9 |
| Tenant, main | 52,893 | 1.297 | 11 | 19 | 1 |
| Bucket, heads | 426,167 | 1.304 | 11 | 20 | 1 |
| Source, heads | 851,968 | 10.901 | 24 | 35 | 9 |
| Tenant, heads | 52,758 | 1.294 | 11 | 17 | 1 |

Every wait was explained by ARB's rules in the core chapter. Ahead of the due steps of the
main run issued 1,423,915 second passes and commits, 25 restarts and 4,128 host
operations, and no first pass of a descriptor. The bucket and tenant steps also sat in
18,866 slots of hold after host writes. The pending table never filled (15 entries at
most). In 1,084 source steps (1,021 with the heads) an operation behind the probe met the
walked source set, and the step issued after a redone probe. The most that one whole walk
waited beyond the nominal delays was 1.387 slots a step (1.382 with the heads), against the
15.59 that the longest walk at SCAN_GAP 1,600 can absorb.

The waits of a source step are longer because returned reads issue during its probe, and
the step then waits until each has passed READ. The core chapter bounds no single step, and
a cap of 15 slots beyond the nominal delay on every step, which alone would keep any walk
inside the range, does not hold: 523 source, 49 bucket and 4 tenant steps of the main run
waited longer. The delays of the main run:

```
bucket delay histogram (slots: steps): 1:363791 2:42720 3:7343 4:2136 5:1884 6:1968 7:1957 8:1730 9:1260 10:770 11:328 12:104 13:37 14:31 15:31 16:27 17:20 18:17 19:9 20:2 21:1
source delay histogram (slots: steps): 9:414363 10:111823 11:72289 12:63185 13:61655 14:36275 15:26132 16:20450 17:15682 18:10872 19:7491 20:5084 21:3059 22:1655 23:937 24:493 25:262 26:135 27:63 28:31 29:11 30:10 31:8 32:1 34:1 38:1
tenant delay histogram (slots: steps): 1:45188 2:5299 3:903 4:269 5:231 6:264 7:244 8:187 9:153 10:93 11:33 12:14 13:4 14:1 15:3 16:3 17:2 19:2
```

### Removal times

An entry's idle time runs from the operation that last refreshed it (its admission or a
verified second pass) to the commit that frees it. The interface chapter gives 14 d to 15 d
walks plus the time of the key record read. In slots at SCAN_GAP 32:

* at least 14 d unloaded walks. A walk is 25,600 steps at least SCAN_GAP + 1 slots apart,
  and 8 more for each of the 16,384 source steps: 975,872 slots, 26.023 ms,
* at most 15 d walks whose steps use the whole wait budget (15.59 slots a step) and read
  as many entries as two walks of the run did (32 extra bucket steps in the worst walk),
  plus the tag read: seven more steps on the bucket, the request at WRITE, the slowest
  SDRAM read with its refresh stall (624 ns and 1,200 ns) and 32 returned reads ahead of
  the commit.

| State | Divider | Removals | Idle time (ms) | Window (ms) | Walks |
|---|---|---|---|---|---|
| TCP opening | 1 | 3,942 | 376.960 to 404.070 | 364.326 to 551.273 | 14.0 to 15.0 |
| UDP | 2 | 6,944 | 753.953 to 807.949 | 728.651 to 1,102.534 | 28.0 to 30.0 |
| TCP established | 3 | 652 | 1,131.101 to 1,211.647 | 1,092.977 to 1,653.796 | 42.0 to 45.0 |

The walks column divides by the mean loaded walk of 26.929 ms. Every removal came at the
15th advancing step on its bucket after the last refresh. The run with the heads removed as
many entries of each state, with times within 0.11 ms of these.

### At SCAN_GAP 1,600

The waits come from the traffic and the host, not from the scanner's own pace, so we take
the delays measured at 32 for the ceiling. The longest walk has 65,536 bucket steps (every
way reading its entry), 16,384 source steps and 1,024 tenant steps, and must stay under
2^27 = 134,217,728 slots, the 14-bit elapsed range of the buckets (core chapter).

| Delays taken | Longest walk at 1,600 (slots) | Against 2^27 | Highest SCAN_GAP inside 2^27 |
|---|---|---|---|
| none (the core chapter's figure) | 132,924,416 | 1,293,312 inside | 1,615 |
| mean of each kind, main | 132,975,626 (3.546 s) | 1,242,102 inside | 1,614 |
| worst whole walk, 1.387 slots a step beyond nominal | 133,039,459 | 1,178,269 inside | 1,614 |
| worst of each kind on every step, main (21, 38, 19) | 134,728,704 (3.593 s) | 510,976 over | 1,593 |
| worst of each kind on every step, heads (20, 35, 17) | 134,611,968 | 394,240 over | 1,595 |

For example, the mean row is 65,536 x 1,601.303 + 16,384 x 1,610.896 + 1,024 x 1,601.297,
and its last column solves 82,944 x G + 265,226 <= 2^27 for G. So the ceiling of 1,600
holds with a margin of 0.93% for walks whose steps wait as these did on average, and
the worst walk of the run used 9% of the budget. It would not hold if every step of a
longest walk met the worst wait seen here. The core chapter's argument is a budget for the
walk as a whole, and these runs bound it only statistically.

With the default dividers the idle windows at 1,600 become 92.1 to 99.6 s (TCP opening),
184.2 to 199.3 s (UDP) and 921.0 to 996.4 s (TCP established), counting 41,116,672 slots
for the unloaded walk and 41,515,842 for one that uses its whole wait budget, plus the tag
read.

### Top-level case at the floor

The top-level testbench keeps its build with a floor of 2 for the cases that need fast
walks and gains a floor build (`TB_SCAN_GAP_LOW=32`), on which the `top_floor_*` cases run.
`top_floor_scan_gap` writes SCAN_GAP 2, 1,601 and 32 under minimum frames at line rate on
all four ports:

```
scan floor: write 2, read 32, sent 32, 32 expected: 400 spacings of 33 to 34 slots, 375 at the gap plus one, most often 33 slots, 0.062 slots a step beyond the gap plus one
scan floor: write 1601, read 1600, sent 1600, 1600 expected: 6 spacings of 1601 to 1601 slots, 6 at the gap plus one, most often 1601 slots, 0.000 slots a step beyond the gap plus one
scan floor: write 32, read 32, sent 32, 32 expected: 100 spacings of 33 to 34 slots, 95 at the gap plus one, most often 33 slots, 0.050 slots a step beyond the gap plus one
top_floor_scan_gap.txt: PASS with 0 errors
```

It passed on b65713a in 37 s and on the merge with the heads, where 376 and 97 spacings
were 33 slots.

### Seeing the checks fail

| Check | Bad input | The run reported |
|---|---|---|
| no descriptor ahead of a due step, every wait explained | the scanner ranked below the descriptor FIFOs in ARB (`core.sv`), 30 ms | `7430 first passes of descriptors issued while a scanner step was due, the first a first pass at slot 2641, 1 slots after the step was due` |
| idle window of each state | the TCP opening and UDP bytes of AGE_DIVIDER swapped at the walk's advance bits (`core_scanner.sv`), 250 ms at SCAN_GAP 8 | `490 UDP removals outside their window, the first a UDP entry removed 5795301 slots after its last refresh, window 10121216 to 22821041` and `no TCP opening entry expired in a run of more than 18 walks` |
| the 15th advancing step | the same copy | passed, as it must: the count follows the advance bits that the core traces, and only the window sees which divider drove them |
| SCAN_GAP at the floor | `top_floor_scan_gap` on the build with a floor of 2 | `the core got SCAN_GAP 2 after a write of 2, expected 32` and `SCAN_GAP reads 2 after a write of 2, expected 32` |

The first full run of main (b65713a) failed on one source step whose wait was not
explained. The check took a second pass's source set from the record it read, but after a
false signature match the core forms it from the descriptor. With the descriptor's sets the
step is explained by a redone probe (7cb5e03).

### Not covered

* The walk at 1,600 and the longest walk were calculated, not run under load.
* The dividers were 1, 2 and 3. The default windows are calculated above.
* The verdict and SDRAM request FIFOs always had room, the pending table never filled and
  no seed was written, so those waits did not occur. The flush walk was not part of this
  run (the mixed rate run flushes at SCAN_GAP 32).
* The probe is not traced. Its slot is inferred as the first one that nothing ranked above
  the scanner took, and a redo is inferred from an operation meeting the walked set.
* At the top level only bucket steps were measured, over half a millisecond, with the
  host's own SPI path. The core run paces host operations by the SPI's rate without the
  host unit.
* The merge with the heads used bf19a9c of that branch.
