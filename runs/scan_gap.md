# Scanner at the SCAN_GAP floor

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

## Run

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

## Step delays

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

## Removal times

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

## At SCAN_GAP 1,600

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

## Top-level case at the floor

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

## Seeing the checks fail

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

## Not covered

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
