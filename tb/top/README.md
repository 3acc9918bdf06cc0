# Top-level testbench

The testbench runs `cac_top` in Verilator with everything outside the device modelled
at its pins: four RGMII PHYs with their own drifting receive clocks, the SDRAM model of
`tb/sdram`, an SPI host, and a flash. A C++ harness drives all of it through DPI calls
from `tb_top.sv`. The core is compiled with `CAC_ISSUE_TRACE`, so every operation that
ARB issues also runs through the bit-exact model in `model/`.

`make -C tb/top test` builds the simulator under `build/tb_top/`, runs every
`tests/cases/top_*.txt` except the `top_long_*` ones two at a time (`make test-long` runs
those), prints one line per case and a closing
`top: N passed, M failed`, and exits non-zero if any case failed or none ran. A case may
run for 15 minutes, a long one for an hour. A single
case runs as `build/tb_top/obj/Vtb_top tests/cases/top_basic.txt`, and its log shows
every error (the first 40 in full, or all of them with `TB_ALL_ERRORS=1`).

## What is checked

| Check | Against |
|---|---|
| every descriptor the core takes (fields, sequence number, close messages) | the reference parser in `packet.cpp`, built from the specification |
| verdicts, SDRAM requests, denial records and host results, one for one in issue order | the model, driven by the issue trace |
| model invariants after every operation and in full at the end | the model itself |
| each direction's output: bytes, TX_ER, order, nothing extra, nothing missing | the frame-level reference of the model and the verdicts |
| added latency of every forwarded frame | 4 us |
| gap before every transmitted frame | 8 bytes at least |
| port counters, live count, tenant snapshots, log ring content and drop count | the scoreboard and the model, read over SPI |
| ID read in the first control cycle after a reset, reboot refusal, flash commands | the interface document |

Whether the device took a frame at its SFD is read from the port's own counters (frames
taken, dropped while disabled, dropped for lack of room), which step within a few cycles
of each SFD. At the end every such decision is checked against the enable writes and the
windows in which a lack of room or a reset is possible, and the counters read over SPI
are checked against the frame classes that the harness sent.

## Test case files

One directive per line, `#` starts a comment. Times are in microseconds from the end of
bring-up.

| Directive | Meaning |
|---|---|
| `seed N` | random seed of traffic and hash seeds |
| `duration US`, `drain US` | traffic time, then time to drain before the end checks |
| `ppm PORT START [END]` | receive clock offset, drifting linearly over the run |
| `tenants N` | tenants 1 to N, mapped from VLAN 100 + t and VNI 5000 + t |
| `tenant T FIELD VALUE ...` | configuration field of a tenant (`rate`, `burst`, `session_limit`, `source_rate`, `source_burst`, `source_session_limit`, `enabled`, `host_exempt`) |
| `global NAME VALUE` | `untracked_policy`, `global_limit`, `scan_gap`, `age_divider`, `vxlan_port` |
| `enable MASK` | port enables written at bring-up |
| `traffic PORT\|all ...` (repeatable, the first profile active at a time applies) | `load L`, `length MIN MAX`, mix weights such as `syn=3 udp=2`, error rates `bad_fcs`, `rx_error`, `runt`, `oversize`, `pause EVERY FOR`, `from US`, `until US` |
| `flows N`, `peers N`, `locals N`, `single_flow`, `collide_seed` | flow pools; `collide_seed` makes the connection hash blind to the peer port |
| `overload` | lookups may take longer than the budget: no latency limit, and frames may be dropped at their SFD for lack of room |
| `spi_first_cycle`, `rx_first_cycle PORT` | accesses in the first cycle after each control reset or receive reset of the port |
| `at US EVENT ARGS` | `rx_stop PORT US`, `card_reset US`, `pll_b_unlock US`, `sdram_freeze US` (holds the SDRAM clocks, controller and part together), `enable MASK`, `write ADDRESS VALUE`, `config TENANT FIELD VALUE`, `flush TENANT [nowait]`, `flash_erase ADDRESS`, `reboot` |
| `expect ...` | denial reasons that must occur, or `spacings`, `pending_full`, `no_restarts`, `scanner_frees`, `flush_frees`, `no_reboot`, `no_denials`, `live=N` (live connections reached, at least), `sources=N` (source entries holding sessions at the end, at least) |

Traffic kinds for the mix: `syn`, `synfin`, `synack`, `tcp`, `fin`, `rst`, `udp`,
`newsyn`, `newudp`, `vxlan`, `arp`, `ipv6`, `icmp`, `frag`, `shortfrag`, `options`,
`twotags`, `unmapped`. A `syn` opens a VXLAN flow one time in eight, and `newsyn` never
does, so a mix of `newsyn`, `newudp`, `tcp`, `udp`, `fin` and `rst` at `length 64 64`
keeps every frame at the minimum size.

Every run ends with `rate:` lines: the traffic time, the simulated and wall-clock time,
and for each direction the frames sent in, taken, refused at the SFD, dropped by verdict
and seen out, with the worst added latency. The last gives the openers admitted and
denied, the most live connections and those at the end (the model's and LIVE_ENTRIES),
and the source entries that are valid and that hold sessions at the end.
