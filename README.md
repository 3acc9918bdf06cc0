# oakham-cac

oakham-cac is the FPGA image of a cloud DPU card's connection admission engine, built for
an LFE5U-85F, speed grade 7, in the CABGA554 package. It sits inline on four RGMII gigabit
ports that form two links, tracks 32K connections for 1,024 tenants and 8K sources, and
admits or denies connection-opening packets at line rate while every other frame passes
unchanged and in order. Host software owns the policy through an SPI register bus.

The specification starts at [doc/specification.rst](doc/specification.rst). The formats
that cross unit boundaries are in [doc/formats.rst](doc/formats.rst), what is seen at the
pins and registers in [doc/interface.rst](doc/interface.rst), the pin and bank plan in
[doc/pins.rst](doc/pins.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit; `rtl/files.f` lists them in compile order |
| `constraints/` | the LPF pin plan, checked by `scripts/pinplan.py` against the Trellis package data |
| `model/` | bit-exact C++ model of the core, its unit tests and model runs |
| `proto/` | Murphi models of the table protocol and of the core pipeline |
| `tb/` | testbenches: one per unit, the top level, the four-state run, primitive models |
| `tests/cases/` | test inputs written by the project; `tests/known_misses.txt`, `tests/mutants.tsv` |
| `scripts/` | flow scripts: synthesis, out-of-context and full-device runs, checks |
| `runs/` | records of the runs that decided something, with report excerpts |

## Test command

CI runs `bash .ci/run`, which installs what it uses and then runs

    make -j$(nproc) test
    make mutants

`make test` lints the whole design with Verilator, checks the pin plan, runs the model's
unit tests and every testbench (core, parser, direction, SDRAM controller, host, flash,
top level, four-state), synthesizes the whole design with `synth_ecp5` and packs it for
the device with the LPF. Each testbench's failures are held against
`tests/known_misses.txt`: a case outside that list that fails, or a listed case that
passes, fails the run. `make mutants` plants the faults of `tests/mutants.tsv` in copies
of the tree and fails unless its check catches each.

Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | both Murphi models (rumur, about seven minutes) |
| `make runs` | the model runs: churn at 32K connections and 8K sources, false matches, source sharing |
| `make ooc` | each unit alone, out of context, a third faster than its clock |
| `make pnr` | synthesis and place and route of the whole design on the committed seed (1) |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make -C tb/core rate` | the core's full-length rate runs |
| `make -C tb/top test-long` | the long top-level flush run |

Every stage keys on the content of its inputs, so a rerun redoes only what changed. The
build folder can be a link to a cache folder outside the checkout.

## Status

STATUS_TABLE

## Known issues

KNOWN_ISSUES
