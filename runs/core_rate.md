# Core rate runs

These runs put the core RTL alone at line rate in its Verilator testbench (`make -C tb/core rate`,
Verilator 5.046), with every issued operation replayed into the bit-exact model and every
output compared with it. They cover design review findings 2 (one UDP flow both ways on a
link) and 10 (a tenant flush under full traffic) at core level.

The SDRAM answers each read after 60 to 500 ns of controller latency, uniform with a mean of
280 ns (the paced read latency of the SDRAM controller efficiency run was 279.9 ns mean and
493.4 ns at most), plus 40 ns of request crossing and 50 ns of response crossing. On top of
that it returns nothing for 1.2 us out of every 7.8 us, a refresh stall far longer than the
controller's own (tRFC is 70 ns), so the latency figures below are pessimistic. Every port
offers a 64-byte frame every 672 ns, 1.488 Mpps.

## Release 1.2: the descriptor heads and the transmit side's own verdict register

`make -C tb/core rate` in the release run of 52bcaeb (runs/release.md), whose core has the
descriptor heads (two core cycles at an idle ARB, and a direction issues at most every
other slot). The bars lose the 8 ns of the transmit side's added cycle, which lies outside
the core: 2,291 ns for the deepest header and 3,299 ns for a 64-byte frame. The heads'
cycles are inside the measured latency, which runs from the push into the descriptor FIFO.

| Run | Release 1.2, 52bcaeb | Release 1.1, c503569 | Bar |
|---|---|---|---|
| link 10 ms, FIFO wait plus verdict latency | 2,240 ns | 2,227 ns | 2,291 ns |
| link 10 ms with 2,048 pairs | 2,240 ns | 2,200 ns | 2,291 ns |
| mixed 60 ms with a flush | 2,973 ns | 2,800 ns | 3,299 ns |
| mixed 60 ms with a flush and 2,048 pairs | 2,587 ns | 2,587 ns | 3,299 ns |
| link: verify reads a frame after the first, restarts | 1.0000, 0 | 1.0000, 0 | exactly 1, 0 |
| mixed: pending entries at most, restarts | 15, 2 | | never full |

```
link run: 10000 us, 0 pairs, 29762 frames on ports 0 and 1, 29761 verify reads (1.0000 a frame after the first), 1 admitted, 0 restarts, 0 verify failures
verdict latency from FIFO read: mean 897 ns, 99.9% 2160 ns, max 2227 ns
budget: 2291 ns for the deepest header, 3299 ns for a 64-byte frame; FIFO wait plus verdict latency of one frame at most 2240 ns (the worst wait and the worst latency, of different frames, add to 2240 ns)
mixed run: 60000 us, SCAN_GAP 32, 0 pairs, 357143 frames (35852 openers, 6924 FINs), 32730 admitted, 15712 denied (15712 tenant disabled, 0 service quota), 315792 verify reads, 2 restarts, live peak 25338, live at end 25338
verdict latency from FIFO read: mean 599 ns, 99.9% 2173 ns, max 2960 ns; FIFO wait plus verdict latency of one frame at most 2973 ns; scanner steps 58334
mixed run: 60000 us, SCAN_GAP 32, 2048 pairs, 357143 frames (35789 openers, 6858 FINs), 28435 admitted, 29721 denied (15859 tenant disabled, 13862 service quota), 296774 verify reads, 1 restarts, live peak 21529, live at end 21529
verdict latency from FIFO read: mean 582 ns, 99.9% 2160 ns, max 2573 ns; FIFO wait plus verdict latency of one frame at most 2587 ns; scanner steps 58983
0 of 4 cases failed
```

Every run stays within its bar. The worst of the mixed run grew by 173 ns over release
1.1 and keeps 326 ns to its bar; the link runs grew by 13 and 40 ns. Every output of every
run equals the model's, every pair count among them. The mean latencies of release 1.1
were not recorded, so no mean is compared here.

## One UDP flow both ways on link A

Ports 0 and 1 carry the same UDP flow, the host side 336 ns behind the network side, for
10 ms. The first datagram is admitted and every later one verifies against its entry.

```
link run: 10000 us, 29762 frames on ports 0 and 1, 29761 verify reads (1.0000 a frame after the first), 1 admitted, 0 restarts, 0 verify failures
pending entries: mean 1.73, max 6, cycles full 0
verdict latency from FIFO read: mean 674 ns, 99.9% 1933 ns, max 2000 ns
descriptor FIFO: wait max 67 ns, peak 1 and 1 of 32, overflows 0
response to second pass: max 1 cycles, scanner steps issued while one waited 0, cycles without an issue while one waited 0
budget: 2299 ns for the deepest header, 3307 ns for a 64-byte frame; FIFO wait plus verdict latency at most 2067 ns
```

| Figure | Result | Bar |
|---|---|---|
| Verify reads per frame after the first | 1.0000 (29,761 for 29,762 frames) | exactly 1 |
| Restarts | 0 | 0 |
| Pending entries, mean and max | 1.73, 6 of 32 | never full |
| Verdict latency from FIFO read, mean, 99.9% and max | 674 ns, 1,933 ns, 2,000 ns | |
| FIFO wait plus verdict latency, worst | 2,067 ns | 2,299 ns |

The bar is the 4 us limit less the terms of the budgets chapter (added latency) that lie
outside the core: the deepest header in (1,584 ns), parser output (16 ns), descriptor
crossing (40 ns), verdict crossing (37 ns) and transmit start (24 ns). A 64-byte frame has
its descriptor after 576 ns rather than 1,584 ns, so its own bar is 3,307 ns. The worst
case is a verify whose response falls into a refresh stall. The age refresh marks no read
stale, so no frame restarts its read, which was the failure of finding 2.

## Four ports of mixed traffic with a flush

All four ports offer frames of eight tenants for 60 ms: 10% openers of new flows (half TCP
SYN, half UDP), 5% short FINs of live TCP flows and the rest established segments and
datagrams of live flows. SCAN_GAP is 64, the least that the host may write. At 18 ms the host
disables tenant 3 and flushes it. The flush waits for the next bucket walk, whose steps
run from 23.97 ms to 36.25 ms.

```
mixed run: 60000 us, SCAN_GAP 64, 357143 frames (35852 openers, 6924 FINs), 32730 admitted, 16546 denied (16546 tenant disabled), 313078 verify reads, 2 restarts, live peak 25338, live at end 25338
flush: started 18.000 ms, ended 36.253 ms, walk steps from 23.972 to 36.252 ms, 979 entries freed, tenant 3 sessions at end 0
pending entries: mean 3.06, max 14, cycles full 0; response to second pass max 9 cycles (at 7.114 ms)
issued while a returned read waited: first passes 0, scanner steps 10085, host 0, deletes 0; cycles without an issue while one waited 45670
descriptor FIFO peaks 1 1 1 1 of 32, overflows 0, wait max 253 ns
verdict latency from FIFO read: mean 392 ns, 99.9% 1893 ns, max 2533 ns; scanner steps 65097
```

| Figure | Result | Bar |
|---|---|---|
| Descriptor FIFO peak, overflows | 1 of 32, 0 | no overflow |
| Flush | walk steps from 23.97 ms to 36.25 ms, 979 entries freed, tenant 3 at 0 sessions | completes within the run |
| Pending entries, mean and max | 3.06, 14 of 32, never full | never full |
| Operations of lower priority issued while a second pass or commit waited | 10,085 scanner steps | 0 |
| Verdict latency from FIFO read, 99.9% and max | 1,893 ns, 2,533 ns | not a bar here |

The run fails. The pending table never filled, so it never held anything back, but second
passes waited behind the scanner. Each source step of the scanner is preceded by a probe
that finds the entry's tenant. While the probe is in the pipeline ARB issues nothing at all
(45,670 cycles in which a returned read waited and nothing issued), and the source step then
issues ahead of every second pass. A second pass waited up to 9 cycles this way. The core
chapter puts the scanner last at ARB and lists no such wait. At SCAN_GAP 64 a source walk of
16,384 steps loses about 8 cycles a step, about 12% of ARB's cycles while it lasts, which
the traffic at 12.6 cycles a descriptor still absorbs (FIFO peak 1), but the worst verdict
latency of this run (2,533 ns plus a 253 ns wait) is above the 2,299 ns of the link run's
bar. Part of that is the second SDRAM round trip of the 189 false matches, which the budgets
chapter allows for apart.

The CI version runs 10 ms at SCAN_GAP 16 with the flush at 3 ms, so that the flush walk
starts and ends inside it. It fails the same way (6,062 scanner steps ahead of a waiting
second pass, waits up to 9 cycles) and otherwise gives no overflow, a completed flush (walk
steps from 7.61 to 9.52 ms, 156 entries freed) and at most 17 pending entries. The CI link
run of 1 ms passes with one read a frame and 2,027 ns at worst.

## Not checked

The descriptor FIFOs of the testbench have no crossing delay, so the FIFO wait is measured
from the cycle in which a descriptor becomes visible to the core. Tokens, stamps and the
source table are compared with the model only through the core's outputs. The SDRAM
request FIFO never fills here, because the model SDRAM takes every request at once. The
latency of the mixed run is recorded and not held to a bar.

## Full runs on the retimed core

Both full runs were made again on the core of commit edf94af with `make -C tb/core rate`,
and both pass. The mixed run no longer issues scanner steps while a returned read waits.

| Figure | Link run, 10 ms | Mixed run, 60 ms, SCAN_GAP 64 |
|---|---|---|
| Frames | 29,762 on ports 0 and 1 | 357,143 on four ports |
| Verify reads | 29,761 (1.0000 a frame after the first) | 313,181 |
| Pending entries, mean and max | 1.73 and 6, never full | 3.04 and 14, never full |
| Verdict latency from FIFO read, mean, 99.9% and max | 674, 1,933 and 2,000 ns | 390, 1,893 and 2,600 ns |
| Issued while a returned read waited | nothing | nothing, one idle cycle |
| Descriptor FIFO peak | 1 of 32 | 1 of 32 on each port |
| Flush | | 18.0 to 36.4 ms, 978 entries freed, tenant left at 0 sessions |

    link run: ... FIFO wait plus verdict latency at most 2067 ns
    issued while a returned read waited: first passes 0, scanner steps 0, host 0, deletes 0; cycles without an issue while one waited 1
    PASS rate_mixed: 735233 issues, 357143 verdicts, 345911 SDRAM requests, 16515 denials, ...

The mixed run's 2,600 ns maximum is recorded against no bar, as before, because its
SDRAM model adds a 1.2 us refresh stall every 7.8 us.

## Full runs on the slot core

The same two runs on the core that issues one operation per two-cycle slot (commit 25f751d,
`make -C tb/core rate`, 10 ms link run and 60 ms mixed run at SCAN_GAP 32 slots). Both pass
against the model.

```
link run: 10000 us, 29762 frames on ports 0 and 1, 29761 verify reads (1.0000 a frame after the first), 1 admitted, 0 restarts, 0 verify failures
pending entries: mean 1.99, max 6, cycles full 0
verdict latency from FIFO read: mean 843 ns, 99.9% 2093 ns, max 2173 ns
descriptor FIFO: wait max 187 ns, peak 1 and 1 of 32, overflows 0
budget: 2299 ns for the deepest header, 3307 ns for a 64-byte frame; FIFO wait plus verdict latency of one frame at most 2200 ns
mixed run: 60000 us, SCAN_GAP 32, 357143 frames (35852 openers, 6924 FINs), 32730 admitted, 15716 denied (15716 tenant disabled), 315774 verify reads, 2 restarts, live peak 25338, live at end 25338
flush: started 18.001 ms, ended 40.606 ms, walk steps from 26.870 to 40.605 ms, 951 entries freed, tenant 3 sessions at end 0
pending entries: mean 3.57, max 15, cycles full 0; response to second pass max 13 cycles (at 17.288 ms)
issued while a returned read waited: first passes 0, scanner steps 0, host 0, deletes 0; slots without an issue while one waited 5
verdict latency from FIFO read: mean 520 ns, 99.9% 2040 ns, max 2733 ns; FIFO wait plus verdict latency of one frame at most 2773 ns; scanner steps 58379
```

| Figure | One-operation-a-cycle core (edf94af) | Slot core (25f751d) | Bar |
|---|---|---|---|
| Link run: FIFO wait plus verdict latency of one frame | 2,067 ns | 2,200 ns | 2,299 ns |
| Mixed run: FIFO wait plus verdict latency of one frame | see above | 2,773 ns | 3,307 ns |
| Operations of lower priority issued while a returned read waited | 0 | 0 | 0 |
| Pending table full | never | never (15 of 32 at most) | never |

The link run lost 133 ns against the earlier core and keeps 99 ns of its share. The five
slots without an issue while a returned read waited were not traced; the host-write hold,
which holds returned reads too, would give such slots.

## Read latency up to 534 ns

The runs above drew the SDRAM read latency from 60 to 500 ns. The early-enable controller's
worst paced read is 534 ns (runs/io_fix.md), so the bench now draws from 60 to 534 ns.
`make -C tb/core rate` on commit ca68ccd, whose bench raised it:

```
budget: 2299 ns for the deepest header, 3307 ns for a 64-byte frame; FIFO wait plus verdict latency of one frame at most 2227 ns (the worst wait and the worst latency, of different frames, add to 2360 ns)
PASS rate_link: 60270 issues, 29762 verdicts, 29762 SDRAM requests, 0 denials, 16 host results compared, 1 admitted, 0 freed, 0 restarts, 0 verify failures, 7 pending at most
issued while a returned read waited: first passes 0, scanner steps 0, host 0, deletes 0; slots without an issue while one waited 4
verdict latency from FIFO read: mean 529 ns, 99.9% 2093 ns, max 2760 ns; FIFO wait plus verdict latency of one frame at most 2800 ns; scanner steps 58329
PASS rate_mixed: 731317 issues, 357143 verdicts, 348533 SDRAM requests, 15708 denials, 40 host results compared, 32730 admitted, 7392 freed, 2 restarts, 188 verify failures, 14 pending at most
```

| Figure | Reads up to 500 ns | Reads up to 534 ns | Bar |
|---|---|---|---|
| Link run: FIFO wait plus verdict latency of one frame | 2,200 ns | 2,227 ns | 2,299 ns |
| Mixed run: FIFO wait plus verdict latency of one frame | 2,773 ns | 2,800 ns | 3,307 ns |
| Pending table | 15 of 32 at most, never full | 14 of 32 at most, never full | never full |
