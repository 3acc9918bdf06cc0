# SDRAM controller efficiency

The controller was run against the timing-checked SDRAM model in its unit testbench (`make -C tb/sdram efficiency`, Verilator 5.046). The mix is the lookup mix of the key store: one 16-byte read and one 16-byte write of independent random records, over all 65,536 slots after every record has been written once. Two measurements were taken in each run.

- Saturated: the request FIFO is kept full for 1,000,000 SDRAM cycles (10 ms, with refresh), and efficiency is the share of cycles that carry data. The bar is 70% (280 MB/s of the 400 MB/s peak).
- Paced: lookups are offered at 5.95 M/s (one read and one write every 168.07 ns) for 10 ms, which is the 190 MB/s budget.

```
seed 1: exit 0
saturated: 1000000 cycles, 897348 data cycles, 1333 refreshes, efficiency 0.8973
saturated: 358.9 MB/s, read latency mean 2004.9 ns, max 3013.5 ns
paced: 59500 lookups in 10000 us, 190.4 MB/s, bus busy 0.4760
paced: read latency mean 279.9 ns, max 493.4 ns, request space min 30 of 32
refresh: 3156 commands, longest gap 763 cycles (limit 781)
model: 0 errors, 0 reads of unwritten data
```

| Run | Saturated efficiency | Saturated MB/s | Paced read latency, mean and max | Model errors |
|---|---|---|---|---|
| seed 1 | 0.8973 | 358.9 | 279.9 ns, 493.4 ns | 0 |
| seed 2 | 0.8980 | 359.2 | 279.9 ns, 493.4 ns | 0 |
| seed 3 | 0.8976 | 359.1 | 279.8 ns, 493.4 ns | 0 |
| window cut to two entries, no write grouping | 0.6199 | 248.0 | 279.7 ns, 400.0 ns | 0 |

The controller meets the bar with about 20 points to spare. At the budget rate the bus is busy 47.6% of the time, the request FIFO never holds more than two entries and every read returns within 0.5 µs. The saturated latencies (2 µs mean) are queueing in the full 32-entry FIFO and do not occur at the real rate.

The last row rebuilds the controller with a two-entry request window and no write grouping (`QUEUE_DEPTH=2`, `WRITE_GROUP=1`), which is close to in-order service. It gives 62.0%, in line with the 63% that the design review worked out for in-order service, and the testbench fails it against the 70% bar as it should. The bank look-ahead and write grouping are therefore what carry the controller over the bar.

The refresh interval of the controller is 750 cycles. The longest gap between two refreshes was 763 cycles (the refresh waits for the access in flight), below the 781 cycles of 64 ms over 8,192 rows.

## Not checked

The model's timing figures (tRCD 2, tRP 2, tRAS 5, tRC 7, tWR 2, tRRD 2, tMRD 2, tRFC 7 cycles, tAC 6.0 ns, tOH 2.5 ns) are assumed, not taken from the data sheet of a fitted part. The pad delays of the board are stood in for by one fixed 3.5 ns delay of the SDRAM clock, so the read capture window is checked at one typical point and not across the corners of the interface budget. The mix has exactly one write per read, the worst case of the budget, and no tag reads of the scanner on top.
