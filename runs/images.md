# Boot images: release 1.0 as the golden image

The golden image in flash stays release 1.0 for every later release, so `make images` no
longer packs the current design twice. It rebuilds release 1.0 from commit aaa7967 and
packs it as the golden image, and packs the current design as the update image:

    make images

`scripts/golden.sh` first checks that aaa7967 is a commit of this repository and an
ancestor of HEAD, then unpacks it with `git archive` into `build/golden/src` and runs that
commit's own `make pnr` on its committed seed 1 with `build/golden` as its build folder, so
its synthesis, floorplan, nextpnr options and checks are those of the release. The current
design goes through `make pnr` on the committed seed at the same time (`make -j2 golden
pnr`). `scripts/images.sh` then packs the golden configuration with the update region's
boot address and the update configuration with the golden image's, and runs the flash map
check as before.

## Release 1.1, c503569

In the release run of c503569 (runs/release.md) the golden image was rebuilt from aaa7967
beside the four seeds, and the update image is release 1.1's seed 1. The packed update
bitstream then went through the field update at the host unit, page by page, in
`make -C tb/flash test-full-image` (16 min 54 s, pass):

    image  golden   0x000000 + 256 + 2303241 bytes, 54.9% of its region
    image  update   0x400000 + 256 + 2319467 bytes, 55.3% of its region
    flash  6514027 bytes, 0 bytes outside the images not erased
    golden routed run: seed 1 exit 0 run time 1960 s
    update routed run: seed 1 exit 0 run time 2151 s
    image 2319467 bytes (.../images/update.bit), 9061 pages from 400100 to 6365ff, 36 blocks
    erase 15.3 ms, program 3089.3 ms, read-back 2790.8 ms
    PASS full_image

The update image spans the 36 blocks from 0x400000 to 0x63FFFF. The golden image is the
same size as in the run below, where it also came from aaa7967.

## Release 1.0 rebuilt as the golden image, 3517e46

The run started at commit 3517e46, whose RTL is that of the main branch after 7834334,
on a machine shared with other runs. It **passed** in 44 min 19 s:

    map    golden   0x000000 to 0x3fffff    4096 KB
    map    update   0x400000 to 0x7fffff    4096 KB
    map    unused   0x800000 to 0xffffff    8192 KB
    rtl    update   0x400000 to 0x7fffff  (program and erase allowed)
    image  golden   0x000000 + 256 + 2303241 bytes, 54.9% of its region
    image  update   0x400000 + 256 + 2303241 bytes, 54.9% of its region
    flash  6497801 bytes, 0 bytes outside the images not erased
    golden routed run: seed 1 exit 0 run time 2295 s
    update routed run: seed 1 exit 0 run time 2124 s
    golden commit: aaa7967a3d1e9f1a4f3eb8fe1b1f1633a48507a6

(The last line, `update commit`, named the HEAD at packing time, 6414dfa, which changed
only scripts and tests.) The two place-and-route runs went side by side with two threads
each and took 35 and 38 minutes, against 16 in the release run on a quieter machine.

| Clock (MHz) | Target | Golden, aaa7967 seed 1 | Release run, aaa7967 seed 1 | Update, seed 1 |
|---|---|---|---|---|
| clk_core | 75 | 90.03 | 90.03 | 90.85 |
| clk_tx | 125 | 140.11 | 140.11 | 140.53 |
| rx_clk 0 to 3 | 125 | 163.77, 143.06, 158.38, 153.28 | 163.77, 143.06, 158.38, 153.28 | 175.87, 150.51, 172.77, 164.55 |
| clk_sdram | 100 | 134.68 | 134.68 | 144.49 |
| clk_ctrl | 50 | 97.06 | 97.06 | 94.05 |
| hold | | none reported | none reported | none reported |
| crossings | | 41 paths, 0 failures | 41 paths, 0 failures | 41 paths, 0 failures |

The golden run gives the release run's figures to the last digit, so the rebuild is
repeatable with these tools (Yosys 0.69, nextpnr-0.11.1). The update is not a repeat of
it: the RTL differs from aaa7967 only in declarations added to `rtl/cac_pkg.sv`, yet
synthesis gives a slightly different netlist (32,423 LUT4 and 2,109 CCU2C against 32,439
and 2,105), and placement follows. We did not look further into why. Both bitstreams have
the same length because ecppack writes every frame of the device.

## The stage on a bad commit

| Bad input | Result |
|---|---|
| `make golden GOLDEN_COMMIT=0123abc` | `golden: commit 0123abc is not in this repository, so the golden image cannot be rebuilt`, exit 1, nothing built |
| `make golden GOLDEN_COMMIT=4e07972` (a commit of another branch) | `golden: commit 4e07972 (4e0797280f7d...) is not in the history of HEAD, so it is not a release of this design`, exit 1, nothing built |

## Pin and clock plan of release 1.0

The release 1.0 netlist of this run (`build/golden/synth/cac_top.json`) and the
constraints of aaa7967 gave `tests/cases/release_1.0_plan.txt` through
`scripts/plan_check.py --write`, the command that `make plan-reference` runs: 124 pins,
2 PLLs and 9 clocks in 774 entries. The current netlist matches it with 0 differences.
`make plan-check` runs the comparison and then the planted changes of
`scripts/plan_check_test.sh`, each of which must fail with its own line:

| Planted change | Result |
|---|---|
| phy0_rxd[0] moved from M6 to H5, a spare pin of bank 7 | `FAIL pin phy0_rxd[0] site: M6 in release 1.0, H5 now` |
| phy0_txc at LVCMOS33 | `FAIL pin phy0_txc IO_TYPE: LVCMOS25 in release 1.0, LVCMOS33 now` |
| PLL B's CLKOS_CPHASE one step later in the netlist | `FAIL pll clocks.pll_b CLKOS_CPHASE: 8 in release 1.0, 9 now` |
| netlist missing | `FAIL netlist build/plan_check/none.json: [Errno 2] No such file or directory: ...` |
| a LOCATE line without quotes | `FAIL ...: line 11: not understood: LOCATE COMP clk_ref SITE A12;` |
| a reference line of two words | `FAIL reference ... line 779: not understood: pin clk_ref` |

The first run of the test script failed its last case for a fault of its own: it wrote the
check's output over the bad reference it had just made. The bad reference now has its own
name. `make plan-check` takes about 30 s after synthesis.

## Not checked

Nothing was loaded into a device or written to a flash, and the multiboot, the reboot and
the fallback remain untested device behaviour. The update image is the main branch's
design before the service quota, so it says nothing yet about release 1.1.

## Earlier trial on the routed run of 67dd1a6

`make images` packs the routed configuration of the committed seed into a golden and an
update bitstream and puts both into one flash image. It was tried on the configuration
written by the routed run of commit 67dd1a6, seed 1 (runs/pnr_full.md), which missed
timing, so the images are a trial of the flow and not a release:

    scripts/images.sh <pnr>/seed1/cac_top.config <out>

    map    golden   0x000000 to 0x3fffff    4096 KB
    map    update   0x400000 to 0x7fffff    4096 KB
    map    unused   0x800000 to 0xffffff    8192 KB
    rtl    update   0x400000 to 0x7fffff  (program and erase allowed)
    image  golden   0x000000 + 256 + 2349601 bytes, 56.0% of its region
    image  update   0x400000 + 256 + 2349601 bytes, 56.0% of its region
    flash  6544161 bytes, 0 bytes outside the images not erased
    routed run: seed 1 exit 1 run time 1193 s

| File | Tool | Size | Boot address in the bitstream |
|---|---|---|---|
| golden.bit | `ecppack --bootaddr 0x400000` | 2,349,601 bytes | 0x400000, multiboot on (control register 0x40100000) |
| update.bit | `ecppack --bootaddr 0x000000` | 2,349,601 bytes | 0x000000, multiboot on |
| flash.bin | `ecpmulti --flashsize 128`, both inputs | 6,544,161 bytes | as above |

A plain `ecppack` run and the golden image differ in 6 bytes: the control register, the
boot address in the EFB tile and the two CRC bytes after each. The images that `ecpmulti`
places at 0x000100 and 0x400100 equal golden.bit and update.bit byte for byte, so the two
tools agree on the boot addresses. Each pack takes about 4 s.

### Fallback table

`ecpmulti` can also write the jump table that sends the device to a golden image when
its first image fails (`--golden`, `--goldenaddr`), in the last 256 bytes of the flash. It
places that golden image after the first image and refuses a golden address of zero
(`Invalid offset: 0x000000`), and with the golden image at 0x800000 above an update at
0x400000 it stops with `Addresses must be ordered`. An uncompressed image takes 2.35 MB, so
a second copy of the golden image does not fit in the 4 MB golden region beside the first,
and `ecpmulti` writes every image uncompressed even when its input was packed with
`--compress` (1,478,935 bytes). flash.bin therefore has no jump table, and the fallback of
the device to the golden image at address 0 is untested device behaviour, as the host
chapter says.

### The check on bad inputs

| Bad input | Result |
|---|---|
| map with the update region at 0x800000 to 0xFFFFFF | `FAIL map: update region 0x800000 to 0xffffff is not the 0x400000 to 0x7fffff that host_flash.sv allows`, exit 1 |
| controller with `UPDATE_REGION = 2'b10` | `FAIL map: update region 0x400000 to 0x7fffff is not the 0x800000 to 0xbfffff that host_flash.sv allows`, exit 1 |
| golden.bit given as the update image | `FAIL update: the flash image at 0x400000 differs from .../golden.bit`, exit 1 |
| a 64 Mbit flash | `FAIL map: ends at 0x1000000, the flash has 0x800000 bytes`, exit 1 |

### Not checked

Nothing was loaded into a device or written to a flash. The multiboot from the golden
image to the update region, the reboot through PROGRAMN and the fallback are device
behaviour that no simulation here exercises. The figures above come from the routed
configuration of 67dd1a6.

### On the routed seed 1 of 25f751d

`make images` on the configuration of the routed seed 1 of 25f751d (every clock met):

```
map    golden   0x000000 to 0x3fffff    4096 KB
map    update   0x400000 to 0x7fffff    4096 KB
rtl    update   0x400000 to 0x7fffff  (program and erase allowed)
image  golden   0x000000 + 256 + 2303241 bytes, 54.9% of its region
image  update   0x400000 + 256 + 2303241 bytes, 54.9% of its region
flash  6497801 bytes, 0 bytes outside the images not erased
```
