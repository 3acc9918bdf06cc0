# Top-level testbench

The testbench runs `cac_top` in Verilator with everything outside the device modelled
at its pins: four RGMII PHYs with their own drifting receive clocks, the SDRAM model of
`tb/sdram`, an SPI host, a flash, and two PHYs on each MDIO bus (the models of
`tb/flash`). A C++ harness drives all of it through DPI calls from `tb_top.sv`, and the
directed scenarios of `scenarios.cpp` add frames and host steps of their own. The core is compiled with `CAC_ISSUE_TRACE`, so every operation that
ARB issues also runs through the bit-exact model in `model/`.

The testbench builds `cac_top` with `SCAN_GAP_LOW` at 2 rather than 32, so that a case can
set SCAN_GAP below the host range and finish a walk in a few milliseconds
(`top_source_free`, `top_flush_fin_race` and two long cases use 2). The device keeps the
default, and the host unit's testbench checks the clamp at 32 and 1,600
(`host_scan_gap_clamp`). A third build, under `build/tb_top/floor/`, keeps the device's
floor of 32 (`TB_SCAN_GAP_LOW`), and the `top_floor_*` cases run on it alone:
`top_floor_scan_gap` checks that the scanner steps at 32 after a write below it.

`make -C tb/top test` builds the simulator under `build/tb_top/`, runs every
`tests/cases/top_*.txt` except the `top_long_*` ones four at a time (`JOBS`; `make test-long`
runs those five at a time), prints one line per case and a closing
`top: N passed, M failed`, and exits non-zero if any case failed or none ran. A case may
run for 15 minutes, a long one for an hour. A single
case runs as `build/tb_top/obj/Vtb_top tests/cases/top_basic.txt`, and its log shows
every error (the first 40 in full, or all of them with `TB_ALL_ERRORS=1`).

The same target also builds the testbench against release 1.0, whose RTL and primitives it
takes from commit aaa7967 with `git archive` into `build/tb_top/release_1.0/`. The build
stops with a message if the checkout lacks that commit (a shallow clone, for example).
Only `top_service_features` and `top_service_no_pairs` run on it, reported with the suffix
`_release_1_0`, because the other cases need nothing that differs between the images. A
coverage build (`COVERAGE=1`) leaves the release 1.0 build out.

## What is checked

| Check | Against |
|---|---|
| every descriptor the core takes (fields, sequence number, close messages) | the reference parser in `packet.cpp`, built from the specification |
| verdicts, SDRAM requests, denial records and host results, one for one in issue order | the model, driven by the issue trace |
| model invariants after every operation and in full at the end | the model itself |
| each direction's output: bytes, TX_ER, order, nothing extra, nothing missing | the frame-level reference of the model and the verdicts |
| added latency of every forwarded frame | 4 us |
| gap before every transmitted frame | 8 bytes at least |
| transmit clock, measured on TXC of every port over the traffic | the reference offset of the case, within 1 ppm |
| lowest backlog of each millisecond of traffic, with `expect backlog=N` | N bytes |
| admitted less expired in every snapshot, at the end and at checkpoints | the tenant's live entries in the model at the snapshot's issue |
| LIVE_ENTRIES at a checkpoint | a count that the model held from 2 us before the read to its end |
| port counters, live count, tenant snapshots, log ring content and drop count | the scoreboard and the model, read over SPI |
| ID read in the first control cycle after a reset, reboot refusal, flash commands | the interface document |
| the golden image in the flash, loaded before every run | unchanged at the end |
| spacings of racing openers, of map writes and the openers behind them, of commits and the FINs that meet them | the issue trace, in cycles or slots as the core issues |
| one admission per race and the loser's denial reason | the core's verdicts, key record writes and denial records |
| MDIO frames, read data and bus errors | the PHY models |
| the VXLAN port at each parser's input: no frame taken within 8 receive cycles after it changes, and no change within 8 receive cycles after a frame was taken | the clocks chapter, crossing 41, through `vxlan_probe.sv` |
| SDRAM clock edges: one rising edge of the controller's clock between two at the part and always the same distance ahead of it (8.5 ns), across every `sdram_freeze` hold as anywhere else, and each hold asked for seen at the part within 1 us of its release | the two clocks in `tb_top.sv` |

Whether the device took a frame at its SFD is read from the port's own event counts
(frames taken, dropped while disabled, dropped for lack of room), which step within a few
cycles of each SFD. The harness follows the 5-bit counts modulo 32. At the end every such decision is checked against the enable writes and the
windows in which a lack of room or a reset is possible, and the counters read over SPI
are checked against the frame classes that the harness sent.

## Test case files

One directive per line, `#` starts a comment. Times are in microseconds from the end of
bring-up.

| Directive | Meaning |
|---|---|
| `seed N` | random seed of traffic and hash seeds |
| `duration US`, `drain US` | traffic time, then time to drain before the end checks, which also wait for every directed scenario to finish |
| `limit US` | simulated time after which the run fails as stuck, by default the duration and drain plus 3 ms and 250 us a tenant |
| `ppm PORT START [END]` | receive clock offset, drifting linearly over the run |
| `ppm reference PPM` | offset of the 25 MHz reference, and so of every clock that the PLLs make from it (transmit, core, control, SDRAM) |
| `tenants N` | tenants 1 to N, mapped from VLAN 100 + t and VNI 5000 + t |
| `traffic_tenants N` | the traffic uses tenants 1 to N only, and leaves the others to the directed scenarios |
| `include CASE` | the lines of another case of the same folder, read in place of this line |
| `pairs N [quota Q] [classes C] [first I] [port P] [tenants T]` | N pairs placed at bring-up (service quota below) |
| `tenant T FIELD VALUE ...` | configuration field of a tenant (`rate`, `burst`, `session_limit`, `source_rate`, `source_burst`, `source_session_limit`, `enabled`, `host_exempt`) |
| `global NAME VALUE` | `untracked_policy`, `global_limit`, `scan_gap`, `age_divider`, `vxlan_port` |
| `enable MASK` | port enables written at bring-up |
| `traffic PORT\|all ...` (repeatable, the first profile active at a time applies) | `load L`, `length MIN MAX`, mix weights such as `syn=3 udp=2`, error rates `bad_fcs`, `rx_error`, `runt`, `oversize`, `pause EVERY FOR`, `from US`, `until US` |
| `flows N`, `peers N`, `locals N`, `single_flow`, `collide_seed` | flow pools; `collide_seed` makes the connection hash blind to the peer port |
| `closes table` | `fin`, `rst` and `live` frames go to a random TCP connection of the model's whole table rather than of the link's flow pool |
| `overload` | lookups may take longer than the budget: no latency limit, and frames may be dropped at their SFD for lack of room |
| `first_reset US` | card reset held from time zero for US (0.2 by default); the PLLs lock after about 1.3 us |
| `kept DIRECTION FIELD VALUE ...` | kept counts of a direction written 1 ns into the run, before any clock edge: `write` and `read` (buffer pointers), `seq`, `described`, `done` (finished frames), `released`, `open`, `pending`, `between`. Fields left out take their start values |
| `spi_first_cycle`, `rx_first_cycle PORT` | accesses in the first cycle after each control reset or receive reset of the port |
| `at US EVENT ARGS` | `rx_stop PORT US [empty \| waiting N] [check N]`, `card_reset US`, `pll_b_unlock US`, `sdram_freeze US` (holds the SDRAM clocks, controller and part together), `enable MASK`, `write ADDRESS VALUE`, `config TENANT FIELD VALUE`, `flush TENANT [nowait]`, `flash_erase ADDRESS`, `reboot`, `checkpoint` (a snapshot of every tenant and a LIVE_ENTRIES read under traffic), the directed scenarios `race`, `map_race`, `commit_race`, `flash_update` and `mdio` below, `kept_apart` and `vxlan_change POINTS` (Kept counts and the VXLAN port), and the service events and scenarios of the service quota section |
| `expect ...` | denial reasons that must occur (`service_quota` for reason 9), or `spacings`, `pending_full`, `no_restarts`, `scanner_frees`, `flush_frees`, `no_reboot`, `no_denials`, `no_overflow` (no opener denied for a full bucket or a full source set), `live=N` (live connections reached, at least), `sources=N` (source entries holding sessions at the end, at least), `backlog=N` (lowest backlog of every millisecond of traffic, at most, in bytes) |

Traffic kinds for the mix: `syn`, `synfin`, `synack`, `tcp`, `live` (an ACK of a
flow in the link's pool whose connection the model holds, of any flow of the pool when
none is live), `fin`, `rst`, `udp`,
`newsyn`, `newudp`, `vxlan`, `arp`, `ipv6`, `icmp`, `frag`, `shortfrag`, `options`,
`twotags`, `unmapped`. A `syn` opens a VXLAN flow one time in eight, and `newsyn` never
does, so a mix of `newsyn`, `newudp`, `tcp`, `udp`, `fin` and `rst` at `length 64 64`
keeps every frame at the minimum size.

An `rx_stop` can wait for the state of the port's descriptor FIFO. With `empty` the clock
stops once every frame that has ended on the port has been issued and the frame now
arriving has fewer than 64 bytes. With `waiting N` it stops once N frames that ended at
least 300 ns ago wait for their first pass, which needs the core held, for example by an
`sdram_freeze` with `live` traffic that fills the pending table. Note that only an ACK
that matches an entry keeps its pending entry while its read is held, so the flow pools
must hold live connections when such traffic starts. An ACK of a flow that the table does
not hold is forwarded in its first pass and holds nothing. With `check N`, the next N
frames taken after the clock returns must each be forwarded or dropped as their verdict
says, and one of them at least must be a denied opener. A condition that is not met
within 300 us fails the run, and the message gives the most descriptors that waited and
the most pending entries in use during the wait.

A stop with a condition is also kept out of the first 16 bytes after an SFD. The receive
side opens a frame and steps its count on the fifth RXC rising edge after the SFD reaches
the pins (34 ns: two IDDRX1F stages, the input register and the MAC), so a stop just
after the SFD leaves a frame that was never opened and never counted, and the harness
fails it with `no counter moved for it outside a reset`. When the condition comes true
depends on the core's latency, so without this rule a change of that latency can move the
stop into those 34 ns, as one slot more at ARB did in `top_rx_clock_loss_fifo`.

Every run ends with `rate:` lines: the traffic time, the simulated and wall-clock time,
and for each direction the frames sent in, taken, refused at the SFD, dropped by verdict
and seen out, with the worst added latency. Then come the clock offsets and, for each
transmit port, its measured clock, the gaps shortened below 12 bytes, the fewest idle
bytes before a frame and the backlog of the direction it sends. The last two give the
openers admitted and denied, the most live connections and those at the end (the
model's and LIVE_ENTRIES), the source entries that are valid and that hold sessions at
the end, the denials by reason, the closes, and the snapshots checked against live
entries. The lowest and highest backlog of every millisecond are on `backlog` lines.

The backlog of a direction is the frame bytes that have entered at its receive pins and
have not left at the transmit pins or been discarded. It is taken at the end of every
frame sent, which is where the transmitter samples its own fill to choose the next gap,
and it is counted at the pins so that it reads the same on any buffer organization. It
runs a few bytes ahead of the fill that the transmitter sees, because of the receive
pipeline and the pointer crossing. Drift raises the lowest backlog of each millisecond
steadily, while a slow verdict raises the backlog only until the shortened gaps after it
take it back, so `expect backlog=N` bounds the lowest one.

## Directed scenarios

A directed scenario sends 64-byte frames of its own at set times on chosen ports (a port's
own traffic holds back while one is due) and follows them through the issue trace and the
core's outputs. Spacings are counted in issue units. The harness takes the greatest common
divisor of the cycle gaps between issues within one core reset, which is one cycle on a
core that issues every cycle and two on a core with a two-cycle issue slot, and a case
that counts spacings fails on any other grid (`top_opener_spacing` counts them the same
way). So the same cases read in cycles now and in slots on a slot core. Only gaps of up to
64 cycles enter the divisor, because the simulated core period is not exactly 40/3 ns.

| Event | What it does | Fails unless |
|---|---|---|
| `race KIND TENANT GROUPS` | two SYNs leave two ports at offsets of 0 to 20 bytes, over all six port pairs and either one first, one group at a time. `tenant_sessions` holds the tenant at its session limit less one, `tenant_tokens` writes its state to one token before each group (rate 0 and burst 16 needed), `source_sessions` takes a new peer for each group under a source session limit of 1, and `same_key` sends one new connection from both sides. FINs of both flows then bring the count back | the core writes exactly one key record and forwards exactly one opener in each group (both for `same_key`), the loser's denial record carries reason 4, 5 or 7, and every spacing from 1 to 5 units is reached |
| `map_race TENANT COUNT` | maps VNI 7000 upwards to the tenant one host operation at a time, then unmaps each. Just before HOST_COMMAND is shifted out, VXLAN openers of the VNI are placed on all four ports so that their first passes land from two units before the write's issue to six units after it. Each opener is placed by its own end, with the HOST_COMMAND latency and the frame-end-to-first-pass latency learnt as the run goes, the latter only from openers that issued ahead of their write, which did not wait out its hold. The openers are exact frames: one that is due cuts the stretched gap after the port's last frame short, after 12 bytes, so it starts on time | every later write has an opener of its VNI issued 1 to 16 units behind it, and some opener issues ahead of its write |
| `commit_race expiry\|flush COUNT TENANT_X TENANT_Y` | opens connections X that each sit alone in way 0 of their half-A bucket and solves an opener Y of the other tenant for each, whose half-A candidate is that bucket. A few steps before the scanner reads X (at age 14, or on the flush walk, whose command it writes), a FIN of X is placed to issue from 6 units before that step to 12 after it, and Y to issue 1 to 5 units after the commit. At the end an ACK of every X and every Y is sent | the core restarts every FIN whose second pass comes behind the commit, admits every Y, verifies the ACK of every Y and of no X, and the run has a FIN behind a commit, a FIN ahead of one, a Y between a commit and the FIN's second pass, and a Y in the freed way |
| `flash_update` | the field update at the registers over the span of release 1.1's image (2,319,467 bytes from 0x400100, so its last byte is at 0x63656A): erases and programs of the golden image and a misaligned erase, each of the 36 blocks from 0x400000 to 0x630000 erased with a reboot during the first erase, the first block read back as 0xFF, the first two pages of the image and its last page (0x636500, padded with 0xFF) written through the page buffer, programmed and read back, a golden page read back, a wrong key, and the keyed reboot | FLASH_STATUS is as the host chapter says after every step, the flash carries out exactly those 36 erases and three programs, and PROGRAMN goes low once, after the keyed write, for 64 control cycles (1.28 us, 50 ns allowed) |
| `scan_floor` | writes SCAN_GAP 2, 1,601 and 32, each read back, and follows the scanner's next 400, 6 and 100 steps in the issue trace, from the step after the core issued the write | each read gives 32, 1,600 and 32 and the core's global write carries it, no step comes sooner than min(SCAN_GAP, 32) + 1 slots after the one before, step k of a phase comes no later than max(k (SCAN_GAP + 1), k (33 + W)) + W slots after the phase's first step (W = 365, the core chapter's bound, whatever lag the schedule carried in), and at 32, where the schedule cannot catch up, steps come most often exactly 33 slots apart |
| `mdio` | clause 22 frames on both buses: identifier reads, a write and read-back on each link, an untouched register, absent PHYs, a link B write while link A is busy and an unknown opcode | every read returns what the PHY models hold (0xFFFF for an absent PHY), MDIO_COMMAND keeps the command that started, each bus carries exactly the frames started on it, and the PHY models report no error |

Every flash starts with part of a golden image (0x000000 to 0x000FFF and the block at
0x3F0000) and of an earlier update, written by `tb_top.sv`, and the golden bytes must be
unchanged at the end of every case.

The image size is `RELEASE_1_1_BITSTREAM_BYTES` in `tb/flash/update_image.hpp`, the
uncompressed `ecppack` output of the routed seed 1 of 07a33cf, and the page contents are
generated. The top-level case does not write the whole image. It prints what one page
costs at the registers: 330 us to program and 314 us to read back, with the register bus
at 10 MHz, CCLK at 25 MHz and the flash model programming a page in 20 us. The 9,061
pages of the image would therefore take 5.84 s of simulated time, and the 36 erases add
7.9 ms. The whole chip simulates at 13 to 15 s of wall clock per millisecond without
traffic and 11 to 18 s with traffic at half load of the case's mix, in runs of 2 and 3 ms
made for the measurement and taken two to four at a time. `top_flash_update` itself ran
at 11 s per millisecond. Even at that rate the full image would take about 18 hours here. The whole image is written, read back and compared at the host unit
alone instead, by `make -C tb/flash test-full-image` (tb/flash/README.md).

On the current core two reads of one record return at least six cycles apart, so a FIN's
second pass lands six cycles or more behind the commit of its X, never closer. The core
testbench places the closer spacings directly.

## Directed cases

Wall times are from one run of `make -C tb/top test JOBS=3` on commit 0497226, with the core
issuing every cycle. The six cases in the test target add 191 seconds of run time to the
408 seconds of the other 22. The target took 3 minutes 2 seconds at three cases at a time
against 2 minutes 19 seconds before, and at two at a time the new cases
add about a minute and a half. On a core with a two-cycle slot the scanner walks take
twice as long, so the flush race will take about twice its time.

| Case | What it covers | Wall time |
|---|---|---|
| `top_race_last_unit` | openers of one tenant at its last session and its last token, of one new source at its only session, and of one connection from both sides, 42 groups each | 32 s |
| `top_map_write_openers` | 24 map writes and 24 unmap writes under traffic at half load, with openers of the VNI behind each, untracked frames dropped | 26 s |
| `top_rx_clock_loss_fifo` | a receive clock lost with the descriptor FIFO empty, and one lost with 8 descriptors waiting behind a held SDRAM, then 256 frames of each port | 19 s |
| `top_flush_fin_race` | 48 flush commits met by FINs, with openers on the freed ways | 52 s |
| `top_long_expiry_fin_race` | the same with idle expiry, every state ageing each walk. The 15 walks take 68 ms of simulated time, so it runs only under `make test-long` | 9 min 7 s (12 min 41 s on a loaded machine) |
| `top_flash_update` | the field update over the span of release 1.1, under traffic for its first 300 us, 11.8 ms simulated | 134 s, run alone |
| `top_mdio` | both MDIO buses under traffic | 16 s |
| `top_floor_scan_gap` | the scanner at the floor of 32 and the ceiling of 1,600 under minimum frames at line rate, on the floor build (b65713a: 375 of 400 spacings at 33 slots, none shorter, at most 34; six at 1,601; 95 of 100 at 33 after the write of 32; on the release 1.3 RTL of a2f3bd1, 375 of 400 at 33, six of 1,600 to 1,602 slots taking 9,606 slots, exactly six times 1,601, and 98 of 100 at 33) | 37 s on the floor build, which adds one Verilator build |

`top_map_write_openers` and `top_rx_clock_loss_fifo` took 41 s and 28 s in `make tb-top
JOBS=3` on eaeb95d, the core with ARB's heads, where all 42 cases passed in 10 minutes 2
seconds. In the map case each of the 47 checked writes had openers 8 to 11 slots behind it
(the first slot after the hold is 8), and 48 openers issued 1 to 4 slots ahead of their
write. Before the openers were exact frames, a fifth of them started up to 2 us late
behind the stretched gap of the port's last frame, on release 1.1's RTL as well, and
openers that waited out the hold raised the learnt latency, so that others issued up to 7
slots early. Release 1.1 passed only because every write still kept one opener in the
window, and on the heads one unmap write kept none (openers at 18, 28, -1 and 79 slots).
Both cases also pass on release 1.1's RTL (c503569 with `HEADS=0`) with the present
placement, with the same spread of openers within a slot.

## Clock-limit and churn runs

These five cases run under `make test-long` only. The drift cases put every receiver at
one end of its 100 ppm and the reference (from which the PLLs make the transmit clock) at
the other end of its 50 ppm. They fail on a frame refused at its SFD, a gap under 8
bytes, added latency over 4 us, a transmit clock away from the reference offset, and a
lowest backlog over 272 bytes in any millisecond. That bound is the 256-word watermark
of the gap shrink plus one frame's growth (260 bytes, as the data path chapter derives
it) and 12 bytes for the receive pipeline and the write pointer crossing, which the pins
see before the transmitter does. A design with another watermark needs another bound.
The churn case fails on a count that differs from the live entries at a checkpoint or at
the end, on any opener denied for a full bucket or source set, and on a lost frame.
Wall times are from one run of the five at two at a time, on commit 0b08573.

| Case | What it covers | Wall time |
|---|---|---|
| `top_long_drift_fast_min_frames` | 64-byte frames, receivers +100 ppm, reference -50 ppm, 40 ms | 9 min 16 s |
| `top_long_drift_fast_mixed_sizes` | 64 to 2,000 bytes, receivers +100 ppm, reference -50 ppm, 40 ms | 8 min 43 s |
| `top_long_drift_slow_min_frames` | 64-byte frames, receivers -100 ppm, reference +50 ppm, 20 ms | 4 min 31 s |
| `top_long_drift_slow_mixed_sizes` | 64 to 2,000 bytes, receivers -100 ppm, reference +50 ppm, 20 ms | 3 min 55 s |
| `top_long_churn_full_table` | the table filled to 32,768 connections, then 84 ms of closes from the whole table and openers that meet it full, with 8 checkpoints | 18 min 19 s |

With the receivers 150 ppm fast the backlog grows by 18.75 bytes a millisecond until it
reaches the watermark, after about 12 ms with 64-byte frames and 4 ms with mixed sizes,
and stays there. So the fast cases run 40 ms, and without the gap shrink their backlog
would end about 500 bytes over the bound. With the receivers slow no backlog builds, and
20 ms gives 30,000 minimum frames or 2,400 mixed frames a port.

## Service quota

The host reads FEATURES at every bring-up of a case that uses the quota, and the read must
give 1 on the release 1.1 build and 0 on the release 1.0 build. It sends a quota write, a
service write or a service read only while bit 0 is set, so on release 1.0 it refuses them
all. Pairs are placed by the model's placement routine (`cac::ServicePlace`), which keeps
the host's image of the five tables, and each write that it returns goes to the device as
a service write, in order. The image is cleared at a core reset, as the host would clear
its own.

Every service read is checked three ways. The core's result must equal the model's, the
count must equal the live entries whose key record names the pair as counted in the model
at the read's issue, and RESULT0 read over SPI must carry that result with RESULT1 to
RESULT5 at zero. Every key record write is compared with the model's bit for bit, so the
service field of each admission (counted and pair index) is checked as well. Directed
openers are judged from the core's verdicts, key record writes and denial records.

With `pairs N`, pair i is TCP for even i and UDP for odd i, host-side when bit 1 is set,
of tenant 1 + (i / 4) mod T and on port P + (i / 4) / T, where T defaults to the traffic
tenants and P to 8000. Its class is i mod C, and every class gets the quota Q. New flows of
the traffic then take both ports from that range, so every opener lands on a pair whatever
its side. The batch of a bring-up rewrites only the argument words that change and polls
STATUS once at its end, where it checks that the core issued every write, so that 2,048
pairs take about 31 ms of host time instead of 51 ms.

| Event | What it does |
|---|---|
| `service_check` | reads the counts of the next 64 placed pairs (a `checkpoint` does the same) |
| `quota CLASS VALUE` | quota write |
| `pair_add I`, `pair_clear I`, `pair_move I`, `pair_class I CLASS` | changes pair I of the `pairs` line through the placement routine; a move goes to the first free place in another table |
| `delete_live N` | host deletes of N live connections that count against a pair |

The scenarios below are host programs queued in full when their event starts. Each waits
for the verdicts of its frames and for the model's count before it reads a count, and gives
up with an error after 400 us.

| Scenario | What it does | Fails unless |
|---|---|---|
| `features TENANT` | reads FEATURES. At 0 it writes HOST_COMMAND with 9, 10 and 11 and sends three openers of the would-be pair. At 1 it runs a service write to table 5, a quota of 2 and a pair, three openers, their closes and a clear. Opcode 12 is written on both | FEATURES matches the build. An ignored opcode leaves STATUS bit 6 clear in three reads, HOST_COMMAND unchanged, and no operation of it in the issue trace. The taken service write reads back 9 with zero results and issues once. At 1 two openers are admitted and the third denied with reason 9, and the count reads 2 and then 0 |
| `pair_race KIND TENANT GROUPS` | `network`, `host` and `exempt` hold the pair at its quota less one and send two openers of it from the two ports of one side at offsets of 0 to 20 bytes, both orders. `close` holds it at its quota and sends an opener timed from -4 to +4 slots around the second pass of a FIN of the same pair, learning the latencies as it goes | in each group the first issued opener is admitted with the pair in its record and the other denied with reason 9, the count returns to its level after the closes, and openers meet at 1, 2 and 3 slots. In the close race the opener is admitted exactly when it issues behind the decrement, and it meets the decrement at 1 to 3 slots on both sides |
| `quota_swing TENANT` | quota 6 with five connections, lowered to 2, closes down to 1, raised to 6, lowered to 0 with every connection closed | each opener admitted or denied as the count and quota say, and each count read as expected, zero at the end |
| `pair_lifecycle TENANT` | eight openers every 7 us across a move of the pair, a class of quota 3 under a count of 12, FIN, RST and host delete, a clear with eight connections live, a flush of the tenant, the pair added again | the openers across the move all counted, the others admitted or denied as the count says, the record's pair decremented after the clear, the count 0 after the flush and 2 after the pair is added again |
| `index_reuse T1 T2` | pair A cleared with two counted connections, read until zero while they close, the index given to B; pair C's index given to D while C still counts two | B counts from zero and A's uncounted close leaves it alone. D starts at 2, its second opener is denied, and C's FIN and host delete come off D's count |
| `denial_record TENANT` | three pairs of quota 1 (network-side TCP, host-side UDP, host-side TCP of tenants T to T + 2) deny twelve openers, and the ring is drained one record at a time at LOG_RECORD0 to LOG_RECORD3 | every record equals the model's, every reason 9 record names one of the pairs again from its tenant, protocol, receive port and destination port, and the ring reads empty and all zero after it |
| `reset_pairs TENANT` | eight pairs at 2040 to 2047 with three connections each, then a card reset under traffic | after the bring-up the counts of 2040 to 2047 and of 16, 1023, 1024 and 2039 read 0, openers of the old keys are not counted, a pair placed again denies at quota 0 until its quota is written, then admits four of five |
| `expiry_pairs TENANT` | six pairs with four connections each, then cleared, moved, narrowed, cleared and added again, left alone and one host delete; the end checks wait until every connection has expired | every count reaches 0 within 150 ms |

| Case | What it covers | Wall time |
|---|---|---|
| `top_service_features` | the FEATURES sequence, on both builds | 20 s on each |
| `top_service_no_pairs` | traffic with denials of four reasons and no pair, on both builds | 30 s on each |
| `top_service_race_last_unit` | the four pair races, 42 groups each and 36 for the close race | 72 s |
| `top_service_quota_change` | the quota swing, with traffic on eight pairs whose class 1 is lowered to 1 and raised again | 60 s |
| `top_service_pair_changes` | the pair lifecycle, with traffic on sixteen pairs that are moved, narrowed, cleared, added again and deleted from. The flush waits for up to two scanner walks at SCAN_GAP 2, 12 ms of simulated time | 180 s |
| `top_service_index_reuse` | the index reuse | 31 s |
| `top_service_denial_record` | the denial records | 29 s |
| `top_service_reset` | the pairs across a reset, with sixteen traffic pairs placed again by the bring-up | 76 s |

Wall times are from one run of `make -C tb/top test JOBS=6` on a machine shared with other
work (load about 15 on 15 cores). The ten cases add about 9 minutes of run time, and the
release 1.0 build adds one Verilator build (about a minute at `JOBS=6`). The whole target
took 4 minutes 51 seconds with both builds, and every case passed, the 28 cases of release
1.0 among them on the release 1.1 build with no pair configured.

The long runs repeat every traffic run of `make test-long` with 2,048 pairs through
`include` (`top_long_service_*`), and `top_long_service_expiry` closes counted connections
by idle expiry. Placing the pairs takes 31 ms of simulated time before the traffic starts,
about 8 minutes of wall time on the machine above.

| Case | Result | Worst added latency | Wall time |
|---|---|---|---|
| `top_long_service_drift_slow_min_frames` | pass, 2,072 service writes (24 moves), 128 counts read | 1,709 ns of 4,000 | 13 min 40 s |
| `top_long_service_expiry` | pass, 155 expiry commits, every count at zero | 2,208 ns | 33 min 14 s (137 ms simulated, 15 walks) |
| `top_long_service_churn_full_table` | pass, 2,128 service writes (80 moves), 576 counts read at 8 checkpoints and the end | 1,741 ns | 32 min 19 s (128 ms simulated) |

The three runs above ran on the quota RTL of f105ec6. The other seven ran on 07a33cf (the
quota with the core's timing fixes), seven side by side on a loaded machine, in 15 to 39
minutes each:

| Case | Result | Worst added latency |
|---|---|---|
| `top_long_service_drift_fast_min_frames` | pass | 2,696 ns of 4,000 |
| `top_long_service_drift_fast_mixed_sizes` | pass | 2,266 ns |
| `top_long_service_drift_slow_mixed_sizes` | pass | 2,297 ns |
| `top_long_service_flush` | pass | 2,104 ns |
| `top_long_service_rate_min_frames` | pass | 2,696 ns |
| `top_long_service_rate_mixed_sizes` | pass | 2,308 ns |
| `top_long_service_rate_table_fill` | pass | 1,782 ns |

Every opener of these runs lands on a pair: a 2 ms cut of the drift run wrote 4,019 key
records, all of them counting against a pair, over 1,302 of the 2,048 pairs. The churn and
expiry runs took over 30 minutes on the shared machine, the churn run about 14 minutes more
than its release 1.0 form, most of it the placement, against the hour that `make
test-long` gives a case.

## Resets and ARB's heads

ARB keeps one descriptor of each direction in a head of its own (`head_valid`, loaded
through `head_request` from the direction's FIFO). These cases put a descriptor in the
head, with more behind it in the FIFO, at the moment of a global reset, a lost receive
clock and a port disable. The way to fill the heads is to hold the SDRAM (`sdram_freeze`)
under traffic of established flows until the pending table is full (ARB stops issuing
first passes at 30 of its 32 entries), so that every descriptor that arrives waits. The core
domain is never reset alone (clocks chapter, Reset sources), and the testbench has no way
to do it, so the core reset of these cases is the card reset.

The core is watched through `resets_probe.sv`, a module that the build binds into
`cac_top`. It reports the heads' valid and request bits, the descriptor reads and empty
flags, `ready`, every reset edge with each receive side's sequence count, described count,
held descriptor and open frame and each transmit side's released count as they stood when
the global reset came (the reset clears them at the instant it asserts), the transmit MACs
and the TX_CTL pins, and the port enables. `make -C tb/top HEADS=0 BUILD=...` builds the probe without the heads,
for a core that has none, and a case that must show a full head then fails with
`head_valid is not probed in this build`.

These rules are checked in every case of the target, not only in the cases below:

| Rule | Fails with |
|---|---|
| no descriptor read, head request or full head while `ready` is low | `core: descriptor read 1 while the core is not ready` (and the same for requests and heads) |
| no aborted descriptor issues after a core reset, which comes only with the global reset, and the first new descriptor of each port takes sequence number 0 | `port 0 seq 30: an aborted descriptor issued after the global reset`, `the first descriptor after the core reset has seq 31, expected 0` |
| no frame leaves between a transmit reset and the next port enable | `direction 0: a frame left after a transmit reset before any port was enabled again` |
| TX_CTL low from the third transmit cycle of a reset | `TX_CTL pins not low during the transmit reset` |

| Event | What it does | Fails unless |
|---|---|---|
| `heads_reset` | waits until every head is full with its FIFO not empty behind it and the core and the transmitters have been idle for 5 us, reads RX_FRAMES of each port and the transmit counters, then asserts the card reset for 2 us. A frame is sent on every port in the first receive cycle after its receive reset ends | all four heads full and all four FIFOs not empty at the reset, at least two frames outstanding in each direction (RX_FRAMES less the four transmit counters of the paired port, as read before the reset), the same number as the direction's sequence count less its released count at the reset, TX_FLUSHED unchanged by the reset, every first-cycle frame dropped, and after the bring-up at least 20 first passes and 10 forwarded frames a direction and an admission |
| `head_frames PORT COUNT clock\|disable ADMIT DENY` | waits until no first pass has issued for 2 us with a head full, then sends COUNT frames on PORT, whose traffic the case has stopped: a SYN of tenant DENY, a SYN of tenant ADMIT, a UDP datagram of DENY and an ACK of ADMIT with no entry, in turn. Once all are taken, `clock` waits for the receive reset of an `rx_stop` of the case, and `disable` clears the port's enable. After every verdict, `disable` enables the port again | the head full and the FIFO behind it not empty at the receive reset or at the fall of the enable, the first frame being the head's (the sequence number after the last one issued), the frames issued in order after the event with consecutive sequence numbers, exactly one verdict each, drop for DENY and forward for ADMIT, and with `disable` a frame whose SFD comes about 200 ns after the enable falls dropped, and one 200 ns after it rises taken |
| `global_cut` | sends 120-byte frames on ports 0 and 1 and asserts the card reset for 2 us when both are 60 to 100 bytes in and a transmitter is sending (up to eight tries). At the first control edge after the reset it puts a program right behind the first-cycle ID read of `spi_first_cycle`: a REBOOT write, FLASH_ADDRESS and FLASH_COMMAND writes, an MDIO read of PHY 0 register 2 and a snapshot written before the core is ready. A frame is sent on every port in the first receive cycle after its receive reset ends | open frames on ports 0 and 1 and a frame leaving at the reset, no TX_ER in the cut frame, MDC low and the PHY resets asserted as the control reset ends and released two control cycles later, FLASH_STATUS 5 (busy, reboot refused, no command refused) and FLASH_ADDRESS 0 after the writes, and 4 once the flash is idle, STATUS bits 0 and 1 clear and then bit 6 set with the operation waiting, MDIO_COMMAND as written and MDIO_STATUS 0x0141, the snapshot all zero, ports 0 and 1 owing a descriptor at the reset but no aborted descriptor issued after it and no descriptor in a FIFO while the core was not ready, and every first-cycle frame dropped |
| `counters_add_up` | reads the receive and transmit counters of every port, once the traffic has drained | each port's RX_FRAMES equal to the sum of the four transmit counters of the paired port plus the frames outstanding at every global reset (sequence count less released count), and RX_ABORTED 0 after the reset of `global_cut` |

| Case | What it covers | Wall time |
|---|---|---|
| `top_reset_heads_full` | `heads_reset` with an ID read in the first control cycle, then traffic of openers, closes and UDP after the bring-up | 47 s |
| `top_rx_clock_loss_head` | `head_frames 2 4 clock`, port 2's clock stopped for 20 us with `rx_first_cycle 2`, the SDRAM released while the receive domain is still in reset, and 64 frames checked after the clock returns | 33 s |
| `top_port_disable_head` | `head_frames 1 4 disable`, the SDRAM released while port 1 is disabled | 26 s |
| `top_reset_cut_frame` | `global_cut` while the erase of a flash block runs, with 1,000 to 1,500-byte frames on ports 2 and 3 | 26 s |

Wall times are from runs two at a time on a machine shared with other work, on the heads
of 0777a57 (the merge of bf19a9c). All four cases pass there, and again in `make tb-top`
on 7340313 (40 of 42 cases passed in 6 minutes 49 seconds at `JOBS=4`; the two others,
`top_map_write_openers` and `top_rx_clock_loss_fifo`, fail in the same way on bf19a9c
without these cases and pass on release 1.1's RTL). In `top_reset_heads_full`
the four heads were full with their FIFOs not empty at the reset, 15, 14, 15 and 16 frames
were outstanding and the same numbers were flushed, all four first-cycle frames started in
the first receive cycle and were dropped, and after the bring-up the directions issued 29
to 32 first passes and forwarded 21 to 24 frames, with 45 admissions. In
`top_reset_cut_frame` the reset came 61 bytes into the frames of ports 0 and 1 with ports
2 and 3 sending, both cut frames ended without TX_ER, the aborted descriptor of port 1
waited in its FIFO from 3.2 us after the reset until the core was ready, and the 8
register checks of the program passed.

The same four cases ran on the RTL of release 1.1 (c503569, whose RTL equals that of
f82fadd) with `HEADS=0`. `top_reset_cut_frame` passes there, and each of the other three
fails with the head check alone (`head_valid is not probed in this build`), since that
core has no heads. Every other check of theirs passes on release 1.1.

### The global reset since 3a1bc48

The runs above were made before 3a1bc48. Since then the global reset clears the kept
counts of both ends of every direction (interface chapter, Resets), so the frames that are
buffered or arriving when it comes are dropped with the buffer. They get no descriptor,
aborted or not, no transmit counter counts them and RX_ABORTED does not, and the sequence
numbers start again at 0. Five cases failed on 3a1bc48 on that rule alone
(`top_reset_cut_frame`, `top_reset_global`, `top_reset_pll_b`, `top_reset_heads_full` and
`top_service_reset`, mostly with `a descriptor taken before the core reset issued after
it`, since the new numbers fall in the old window), and these expectations changed:

| Check | Before | Now |
|---|---|---|
| first descriptor of a port after a core reset | the receive side's sequence count at the reset | sequence number 0 |
| descriptors after a core reset | the held one and one aborted descriptor for every frame that owed one, none other of the old window | no aborted descriptor before the port's first new one; the window check is gone, because the new numbers reuse the old |
| `global_cut`, frames owing a descriptor at the reset | each gets its aborted descriptor | none gets one |
| `global_cut`, FIFOs while the core is not ready | a descriptor waits in one | none offers a descriptor |
| `counters_add_up`, RX_FRAMES of port p | the transmit sum of port p ^ 1 | the transmit sum plus the frames outstanding at each global reset |
| `counters_add_up` after `heads_reset`, TX_FLUSHED | grown by the frames outstanding | unchanged, and the outstanding frames by the counters equal to the sequence count less the released count |
| `counters_add_up` after `global_cut`, RX_ABORTED | 1 on each port with a frame open at the reset | 0 |

With these, all 45 runs of `make -C tb/top test JOBS=6` pass on 0483fe7, whose RTL is
that of 3a1bc48 (6 minutes 57 seconds and, after the last harness edits, 7 minutes 31 seconds, each with the three Verilator builds). In
`top_reset_cut_frame` one frame of each direction was outstanding at the reset, RX_FRAMES
exceeds the transmit sum by exactly that frame on every port, RX_ABORTED reads 0 and no
aborted descriptor issued. In `top_reset_heads_full` 15, 14, 15 and 16 frames were
outstanding, TX_FLUSHED stayed at 0 and the directions issued 29 to 32 first passes after
the bring-up. The five cases fail on the RTL of 8717b4f with the changed checks:
`an aborted descriptor issued after the global reset` (every case but
`top_reset_heads_full`), `the first descriptor after the core reset has seq 31, expected
0`, `port 0 took 119 frames, and port 1 counts 119 in its transmit counters and 1
outstanding at global resets`, `port 0 RX_ABORTED reads 1, expected 0`, `port 1 flushed
15 frames after the reset, expected none` and `a FIFO offered a descriptor at 724.825 us
while the core was not ready`.

Because the global reset now owes no descriptor, no top-level case puts a descriptor in a
FIFO while the core is not ready, so the rule that the core reads none then has no
stimulus here. The rows of the table below were run before 3a1bc48. The case files of
`top_reset_heads_full` and `top_reset_cut_frame` still describe the frames as flushed and
the aborted descriptors as waiting.

Each check below was seen to fail on a bad input, a copy of the tree or of the case with
one change. None of the copies is kept.

| Check | Bad input | The run reported |
|---|---|---|
| no descriptor read or head request while not ready | `ready` taken out of the head request (`core.sv`), `top_reset_cut_frame` | `core: descriptor read 2 while the core is not ready`, `core: head request 2 while the core is not ready` and `core: heads 2 hold descriptors while the core is not ready`, 3.2 us after the reset, when the aborted descriptor of port 1 arrived. `top_reset_heads_full` passes on this copy, because no descriptor reaches a FIFO there before the ports are enabled again |
| no head held while not ready, no descriptor of a frame taken before the reset issued after it | `head_valid` and `head_request` without a reset (`core.sv`), `top_reset_heads_full` | `core: heads f hold descriptors while the core is not ready` at the reset, then `port 0 seq 12: a descriptor taken before the core reset issued after it` (and ports 1 and 2) once the core was ready, beside the harness's `second verdict` |
| TX_FLUSHED and the counter sums | frames discarded in the seek not counted in TX 3 (`port_transmit.sv`) | `counters_add_up: port 0 took 314 frames, and port 1 counts 299 in its transmit counters` and `port 1 flushed 0 frames after the reset, and 15 were outstanding`, for every port; `top_reset_cut_frame` gave the sums one short on every port |
| one verdict for each head frame | the head of port 2 kept on a take with its FIFO empty behind it (`core.sv`), `top_rx_clock_loss_head` | `head_frames: port 2 seq 0 got 11 verdicts, expected one` for the last of the four frames, beside 18,315 `second verdict` of the harness |
| the head full at the event, the FIFO not empty behind it, the frames issued after it | `top_rx_clock_loss_head` with the SDRAM held for 10 us only and the clock stopped at a fixed 230 us (case), so the four frames issue first | `head_frames: port 2 frame 253 issued before the receive reset was set up` (and the other three), `the head of port 2 held no descriptor at the receive reset`, `the FIFO of port 2 was empty behind its head at the receive reset` and `frame 0 issued before the receive reset` (and frames 1 to 3) |
| verdicts of the head frames | the tenants of `head_frames` swapped in `top_port_disable_head` (case) | `head_frames: port 1 seq 120 was forwarded, expected dropped`, and the same for seqs 121 and 122 |
| FLASH_STATUS, FLASH_ADDRESS and the refused reboot after the reset | `top_reset_cut_frame` without its flash erase (case), so the flash is idle a microsecond after the reset | `FLASH_STATUS after a reboot and an erase written while busy reads 00000101, expected 00000005 under mask 00000007`, `FLASH_ADDRESS after a write while busy reads 00410000`, `FLASH_STATUS once the flash is idle reads 00000000, expected 00000004` and `PROGRAMN was pulled low 1 times` |

Two other faults did not reach the `head_frames` checks. With port 2's head cleared one
cycle late on a take, the harness reported 365 `second verdict` errors, but the four head
frames each got one verdict, because round robin came back to port 2 only after the late
clear. With port 2's head loaded one cycle after its request, the head took a word of the
empty FIFO, the traffic broke down and the case could not set up (`port 2 frame 252 was
dropped at its SFD`).

These checks have not been given a bad input of their own: TX_CTL low during a transmit
reset, no frame between a transmit reset and the next enable, no TX_ER in a frame cut by
the reset, MDC and the PHY reset pins at the release, STATUS bit 6 with an operation
waiting, the first-cycle frames dropped, all four heads full at the reset of
`heads_reset` (the release 1.1 run takes the branch without heads instead), and the first
new descriptor taking the next sequence number.

## Kept counts and the VXLAN port

Each direction keeps its sequence, described, finished and released counts, its buffer
pointers and a few flags through a reset of the receive side alone (a lost receive
clock). A global reset that asserts on a clock edge that steps them could leave the two ends
apart for good, and since 3a1bc48 they clear at the global reset, since 411b6a0 with the
transmit reset, which comes only with it. `top_kept_apart` sets them
apart with `kept` lines, written into the registers by `tb_top.sv` 1 ns into the run,
while the card reset (held 3 us by `first_reset`) is already asserted but before any
clock edge. Direction 0 has its receive counts one ahead of the released count, direction
1 is 64 ahead, direction 2 has a described count one ahead of its sequence count, and
direction 3 has its pointers apart and arbitrary counts with a frame open. After the
bring-up (the seed words and PORT_ENABLE 0xF only, so UNTRACKED_POLICY stays 1) the
`kept_apart` event sends four ARP frames on every port, 2 us apart. It fails unless every
port sends exactly the four frames of its paired port, unchanged and in order, and RX_FRAMES
and TX_FRAMES read 4 on every port with every other counter at 0. `tb_top.sv` prints the
kept counts as written and 2 us after the transmit reset.

The parsers take the VXLAN port from the host unit with no synchronizer, once per frame at
its SFD. `vxlan_probe.sv` is bound into every `port_direction` of every build and reports
each change of the bus at the parser and the first frame taken after it, in receive
cycles. The harness fails any take within 8 cycles after a change and any change within 8
cycles after a take, and prints the nearest of each on its `vxlan rule` line.
`top_vxlan_change` maps tenant 95 (disabled) from VLAN 0 and tenant 96 (enabled, full
bucket) from VNI 0x123456, with every port enabled and VXLAN_PORT at 0x12B5. Each of its
39 steps writes VXLAN_PORT 0x34C6, which is held, then PORT_ENABLE 0, then restores
0x12B5 and enables the ports again. The first step measures the time from the start of the
enable write to the change at the parsers, and in the other 38 every port gets one
untagged VXLAN frame (VNI 0x123456, inner UDP) to UDP port 0x12C6, the old value's high
byte and the new value's low byte. Its SFD is planned from 450 ns before the change to
154 ns after it in 4 ns steps, 152 points over the four ports. Each frame must be dropped
at its SFD and counted in RX_DISABLED, or be taken as a plain UDP datagram of tenant 95,
denied with reason 1, dropped, and found in the log ring, which the case drains. No
frame may leave, be parsed as VXLAN or write a key record, tenant 96 must admit nothing, and
some frame must be taken with its bytes 36 and 37 reaching the parser after the change.

| Case | 3a1bc48 (0483fe7) | 8717b4f |
|---|---|---|
| `top_kept_apart` | pass, 848 us simulated, 13 to 15 s in two runs. The kept counts read 0 2 us after the transmit reset, every port took and sent its four frames | fail, 536 errors, 257 of them the reset rule's `an aborted descriptor issued after the global reset`. The counts were still apart after the reset. Port 1 refused all four frames for room (`port 1 RX_FRAMES reads 0, expected 4`, RX_NO_ROOM 4). Port 2 sent 255 aborted descriptors until its described count wrapped, and its four frames were then dropped although their verdicts were forward (`port 3 TX_FRAMES reads 0`, TX_DROPPED 4). Ports 0 and 3 forwarded theirs with the wrong sequence numbers (`port 0 frame 0: sequence number 1, expected 0`, 73 on port 3), and port 3 counted an RX_ABORTED and a TX_FLUSHED |
| `top_vxlan_change` | pass, 3.3 ms simulated, 45 to 58 s in two runs. The change came 5,929 ns after the enable write began, 60 frames were taken (SFD up to 206 ns before the change) and 92 dropped, 32 were taken with bytes 36 and 37 after the change (2 of them with byte 36 before it), all 60 denied for tenant 95 and read from the ring. Nearest take 22 receive cycles before a change | fail, 29 errors. The two frames whose byte 36 came before the change and byte 37 after it were parsed as VXLAN, admitted for tenant 96 and sent on port 1 (`port 0 seq 28 was parsed as VXLAN (VNI 123456 ...) and forwarded`, `the core wrote 2 key records during the sweep`), and 14 takes came 2 to 8 receive cycles before a change (`the VXLAN port at the parser changed to 34c6 2 receive cycles after it took a frame`) |

The rule check was given a bad input in a copy of 3a1bc48 with `VXLAN_HOLD_CYCLES` set to
0 in `host.sv`, so that a new value goes out as soon as the enables clear, as before
3a1bc48. `top_vxlan_change` then failed with the rule alone, 14 times (`port 2: the VXLAN
port at the parser changed to 34c6 8 receive cycles after it took a frame`, down to 2
cycles), while every frame was still parsed as plain UDP, because the parser keeps the
value taken at the SFD. A take within 8 cycles after a change has not been given a bad
input. The copy is not kept.

## Seeing the checks fail

Each check of the directed cases was run once on a bad input, a fault planted in a copy of
the tree or a case file with a wrong expectation, and failed as below. None of these
copies is kept.

| Check | Bad input | The run reported |
|---|---|---|
| one admission per race | tenant-state forward into DECIDE removed (`core.sv`) | `race tenant_sessions group 0 (ports 0 and 2, 1 cycles apart): 2 openers forwarded and 2 admitted, expected exactly one`, beside the model mismatch |
| loser's denial reason | `race_last_unit` with tenant 3 also at a session limit of 1 | `the losing opener was denied with reason 4, expected 7` |
| spacings 1 to 5 reached | `race_last_unit` with 6 groups a kind | `no two openers were issued 4 cycles apart` (and 5) |
| issue grid | ARB issuing only when the low two bits of its cycle counter are zero (`core.sv`) | `issue grid of 4 cycles, neither a cycle nor a two-cycle slot` |
| map writes against the model | no hold after a host write (`HOST_HOLD` 0 in `core.sv`) | openers 1 to 7 cycles behind a write read the old map: `core verdict port 2 seq 21 drop, model port 2 seq 21 forward` and SDRAM request mismatches |
| an opener right behind each write, one ahead of some write | openers placed 3 us early, or 400 ns late (`scenarios.cpp`), rerun on the placement by frame end with exact frames | `no opener of VNI 7001 issued within 16 slots behind its map write (openers at -114, -112, -109, -106)` for all 47 writes, and with the late copy `no opener of a VNI issued ahead of its write` |
| no replayed verdict after a clock loss | descriptor FIFO write pointer reset with the receive domain (`KEEP_WRITE_POINTER` off in `port_direction.sv`) | `port 0 seq 0: second verdict` at the first clock return, with the FIFO empty. With the port 0 stop taken out of the case, the port 2 stop still finds 8 descriptors waiting and the return gives `port 2 seq 113: second verdict` and 46 more |
| 256 frames checked after the return | `rx_clock_loss_fifo` with `check 5000` | `port 0: 647 frames checked after its receive clock returned, expected 5000` |
| a denied opener among them | `rx_clock_loss_fifo` without openers of a limited tenant | `port 0: no opener was denied after its receive clock returned` |
| FIFO state at the stop | `rx_clock_loss_fifo` with `waiting 40` | `rx_stop of port 2: its condition was not met within 300 us (at most 24 descriptors waited, and the pending table held at most 31 entries)` |
| a FIN behind its commit restarts, Y admitted and verifying | no stale mark on the pending reads of a freed or reused slot (`core.sv`) | `the FIN of X 0f000012 passed 6 cycles behind its commit and did not restart`, `Y ... no longer verifies at the end`, and the model stopped |
| the four orderings of a commit race | each FIN sent 5 us late and each Y 3 us early (`scenarios.cpp`) | `no FIN second pass issued behind a commit of its X`, `no FIN closed its X ahead of the commit`, `no opener issued between a commit and the FIN second pass`, `no opener took the way its commit freed` |
| X gone and Y still live at the end, by ACK | the ACK meant for X sent with Y's key (`scenarios.cpp`) | `X 0f000000 still verifies at the end`, for all 48 |
| enough connections take part | X required in way 1 instead of way 0 (`scenarios.cpp`) | `only 0 connections took part`, beside the four orderings |
| FLASH_STATUS after each step, golden image unchanged, commands carried out | region check dropped from erases (`host_flash.sv`) | `erase of the golden image: FLASH_STATUS 00000101, expected 00000002 under mask 00000003`, `65536 bytes of the golden image changed`, and the list of commands the flash carried out (the golden block among them) |
| PROGRAMN once, after the keyed write | reboot not refused while busy (`host_flash.sv`) | `reboot during the erase: FLASH_STATUS 00000101`, `PROGRAMN pulsed 2 times, expected once`, `PROGRAMN pulsed at 1236.825 us, before the keyed reboot` |
| PROGRAMN width | a 32-cycle reboot pulse (`host_flash.sv`) | `PROGRAMN low for 650 ns, expected 1280 ns` |
| read-back of programmed pages | the flash model programming every byte with bit 0 flipped (`flash_model.sv`) | `read-back at 400000 word 0 reads 6d41d981, expected 6c40d880` |
| erased pages read 0xFF | the flash model not erasing (`flash_model.sv`) | `erased page at 400000 word 0 reads a5a4a7a6, expected ffffffff` |
| every block of the image's span erased | the case erasing one block fewer (`scenarios.cpp`), run on the case over the image's span | `the 38 erases and programs that the flash carried out are not the update's 36 erases and three programs`, and the list of commands ends with the erase at 0x620000 and the three programs |
| MDIO read data | read data taken one bit late (`host_mdio.sv`) | `link A PHY 1 register 4 reads 00009234, expected 1234` and the other reads |
| MDIO command while busy, frames per bus | a link B command accepted while link A is busy (`host.sv`) | `MDIO_COMMAND reads 60645555 while busy, expected 80010000`, `link B carried 6 frames, expected 5` |
| SCAN_GAP at the floor of 32 | `top_floor_scan_gap` run on the build with the floor at 2 | `the core got SCAN_GAP 2 after a write of 2, expected 32` and `SCAN_GAP reads 2 after a write of 2, expected 32`; the steps came 8 and 9 slots apart |
| scanner steps on their schedule at the floor | steps due only 400 slots past SCAN_GAP after the last step, the lag left out (`core_scanner.sv`, with the core's own schedule check off), `top_floor_scan_gap` on the floor build of 75d80b6's tree | `384 steps later than the schedule's bound at SCAN_GAP 32, by up to 13428 slots` and `steps most often 433 slots apart at SCAN_GAP 32, not 33`, and the case then runs out of time |
| MDIO bus errors | the master released two bits late on a read (`host_mdio.sv`) | the PHY model's `master drives the first turnaround bit of a read` and `master and PHY drive the bus together`, then `the PHY models of link A reported 9 errors` |
| SDRAM clock edges across a hold | the freeze of the parent of 70afee5, which releases each clock in its high phase (`git show 70afee5 -- tb/top/tb_top.sv \| patch -R -p1` on an exported tree), `top_verdict_order` | at the first hold `SDRAM clock hold 1, 2005.0 ns: controller 1 edge(s), part 1, 8.5 ns apart`, at the second `the SDRAM controller saw 2 clock edges between two at the part` at 889.953 us, the same edge at which the SDRAM model logged its `WRITE to bank 0 within tRCD` |
| distance between the edges across a hold | the controller's clock released 2 ns after its edge, in its high phase, and the shifted clock with it (`tb_top.sv`), `top_verdict_order` | `SDRAM clock hold 1, 2010.0 ns: controller 1 edge(s), part 1, 3.5 ns apart`, then `the part's SDRAM clock edge came 3.5 ns after the controller's, not 8.5` at 858.938 us. The edge count alone passes this hold |
| every hold asked for is seen | both `force` lines of the freeze taken out (`tb_top.sv`), `top_verdict_order` | `1 SDRAM clock holds asked for, 0 seen at the part` at 859.925 us |

| lowest backlog of each millisecond | gap shrink taken out (`port_transmit.sv` always loading the 12-byte gap), the traffic of `top_long_drift_fast_min_frames` for 16 ms with 4 tenants | `direction 0: backlog at least 277 bytes at every frame end of millisecond 14, expected 272 at most`, for all four directions. With mixed sizes the latency check also fails, `direction 0 frame 1785: added latency 4000 ns over the 4 us limit` |
| gap of 8 bytes at least | shortened gap of 6 bytes (`SHORT_GAP` in `port_transmit.sv`), mixed sizes at +150 ppm for 6 ms | `port 0: gap of 6 bytes before a frame`, 36 times |
| transmit clock at the reference offset | reference clock left at its nominal 20 ns half period (`tb_top.sv`), mixed sizes for 1 ms | `port 0: transmit clock measured at +0.00 ppm, the reference is set to -50.0 ppm`, for all four ports |
| no frame refused for lack of room | receive side refusing frames above 250 words of fill (`port_receive.sv`), the 16 ms run of the first row | `port 0 frame 16609: dropped at its SFD with the port enabled and room expected`, twice on each port |
| snapshots against live entries | closes and expiries not counted as expired (`core.sv`), the traffic of `top_long_drift_fast_min_frames` for 3 ms with 2 checkpoints | `snapshot: admitted 514 less expired 0 is 514, the tenant holds 38 live entries`, beside the model mismatch of each snapshot result |
| LIVE_ENTRIES at checkpoints | LIVE_ENTRIES left at 31,999 once the count passes it (`core.sv`), `top_long_churn_full_table` cut to 10 ms, the last 4 of them churn, with 2 checkpoints | `checkpoint 1: LIVE_ENTRIES reads 31999, the model held 32759 to 32768`, and the same at the end |
| no overflow | `top_long_churn_full_table` with GLOBAL_LIMIT 65,535 and openers only, for 12 ms with 4,000 peers and for 14 ms with its own 1,060 | `0 openers were denied for a full bucket and 23613 for a full source set, expected none`, and `17606 openers were denied for a full bucket and 0 for a full source set` |

The SDRAM clock rows were run on exports of 0244d9b, in which the check is as now. For the
first row the freeze is that of 70afee5's parent:

    mkdir -p build/freeze_scratch && git archive 0244d9b | tar -x -C build/freeze_scratch
    git show 70afee5 -- tb/top/tb_top.sv | patch -R -p1 -d build/freeze_scratch
    make -C build/freeze_scratch/tb/top build RELEASE_CASES= JOBS=1
    cd build/freeze_scratch && ./build/tb_top/obj/Vtb_top $OLDPWD/tests/cases/top_verdict_order.txt
    SDRAM clock hold 1, 2005.0 ns: controller 1 edge(s), part 1, 8.5 ns apart
    ERROR sdram_model 889953500 ns cycle 88366: WRITE to bank 0 within tRCD
    SDRAM clock hold 2, 2970.0 ns: controller 2 edge(s), part 1, 8.5 ns apart
    [889954000] %Fatal: tb_top.sv:263: Assertion failed in TOP.tb_top.unnamedblk11: ERROR    889.953 us: the SDRAM controller saw 2 clock edges between two at the part

The first hold came back with both clocks turned by half a period, so no edge was lost and
the distance held. The second then stopped the part before its edge of a cycle that the
controller had already begun. On the testbench as it is, the three cases with holds
(`top_verdict_order`, `top_sdram_stall` and `top_rx_clock_loss_fifo`, four holds of 2 to
25 us) see one edge each across every hold, 8.5 ns apart. No long case holds the SDRAM
clocks.

The commit race checks were given their bad inputs in `top_flush_fin_race`. The long
expiry case runs the same checks and was run only on the design as it is.

The flash rows above the span row were run on the earlier form of `flash_update`, over two
blocks and three pages (0x400000, 0x400100 and 0x7FFF00), and were not repeated on the
case over the image's span.

The service checks were given their bad inputs on the quota RTL as merged, each in a copy
of the tree.

| Check | Bad input | The run reported |
|---|---|---|
| FEATURES against the build | the 1.1 build before the quota RTL, which reads 0 | `FEATURES reads 00000000 on the release 1.1 build, expected 00000001` in every service case |
| an ignored opcode changes nothing | opcode 4 (snapshot) probed as ignored on the release 1.0 build | `HOST_COMMAND reads 00000004 after a write of 4, expected it unchanged at 00000001` and `a HOST_COMMAND write of 4 reached the core`. STATUS bit 6 was already clear at the first read, so that check alone would not have caught it |
| one admission per pair race, the first issued | the session forward from WRITE taken out (`take_write` tied low in `core_service.sv`) | `pair race network group 0 (ports 0 and 2, 1 slots apart), second issued: ... forwarded with 1 key records and reason -1, expected a denial with reason 9`, beside the model mismatch |
| the same, two slots apart | the forward from write-behind 1 taken out (`behind_hit` tied low) | the same for a group 2 slots apart |
| the close race | the same two faults, close race alone | `opener 1 slots behind the decrement ... was not admitted` and `opener 2 slots behind the decrement ... was not admitted` |
| every spacing reached | two groups a race | `no two openers of the pair were issued 2 slots apart` (and 3), and for the close race `no opener issued 1 slots ahead of the decrement` and the others |
| quota at or above the count | `>` for `>=` in the count check | model mismatches and an opener admitted over the quota in `top_service_quota_change` and the races |
| count against live entries | the sweep writing 1 instead of 0 into every session word | `service read of pair 2040 returns 4, and 3 live entries name it` and `service read of pair 2040 returns 4, expected 3` |
| the pair found again from a record | the drain reading the local port on both sides (`service.cpp`) | `reason 9 record of tenant 4, port 3, UDP local port 10008 peer port 5353 names no configured pair`, 8 of 12 records |
| every write of the batch issued | each HOST_COMMAND of the batch written twice (`service.cpp`) | `pairs of the case: 8 service writes sent, the core issued 16` |

The guards that count what ran (every race group, map write, flash step and MDIO read
finished, every scenario done before the end checks) fail as a time-out or a count short
of its target. They were seen to fail that way in the runs above, for example when the
model stopped in the stale-mark run, but were not given a bad input of their own.
