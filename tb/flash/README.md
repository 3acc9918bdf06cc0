# Flash, reboot and MDIO testbench

The testbench runs the `host` unit alone in Verilator, with an SPI master at 10 MHz on
its register bus, a model of the configuration flash (`flash_model.sv`) and two PHY
models on each MDIO bus (`mdio_phy_model.sv`). The host unit is built with a flash
timeout of 2^16 control cycles (1.3 ms) instead of 2^28, and the flash model erases a
block in 400 us and programs a page in 30 us, so a case runs in a few seconds.

`make -C tb/flash test` builds into `build/tb_flash` and runs every case in its own
simulation. The target fails if any case fails. A case fails on any error of the
testbench, of the flash model or of a PHY model, and also if a byte of the golden image
or of the space above the update region has changed, if PROGRAMN was pulsed where the
case does not expect it, or if an operation reached the core side.

The flash model reports, as an error, a status-register write, any opcode outside read,
write enable, page program, block erase and read status, a program or erase outside
0x400000 to 0x7FFFFF or without write enable, a partial page program, any command other
than read status while it is busy, a clock period under 30 ns and a deselect under 50 ns.
The PHY model reports an MDC period under 400 ns, a frame that does not parse, and the
master driving the bus during the turnaround of a read or while a PHY drives.

| Case | What it does |
|---|---|
| `program_read` | fills and reads the page buffer, programs the first and last pages of the update region, reads both back and reads a page of the golden image |
| `erase` | programs two blocks, erases one, checks that busy lasts the erase time, that the block reads back erased and that its neighbour is untouched |
| `refused` | erases and programs of the golden image, above the update region and misaligned, and invalid command values, each refused with nothing sent to the flash; a command, an address and a page write while busy are ignored |
| `reboot` | REBOOT during an erase and during a program (refused), with a wrong key (refused), then when idle (one PROGRAMN pulse of 64 cycles) |
| `reset_mid_erase` | a control reset 100 us into an erase: busy stays set and REBOOT is refused until the flash itself is done; then resets in the middle of an erase command and of a page transfer, neither of which reaches the flash, and the same commands again |
| `timeout` | a flash that never clears write-in-progress: busy ends at the timeout with FLASH_STATUS bit 3 set |
| `mdio` | clause 22 write and read on both links, an identifier read, a read of an absent PHY (0xFFFF), and MDC counts per link |
| `model_selftest` | drives the flash model directly with a status-register write, an erase of the golden image, a program above the update region and a 4 KB sector erase, and requires exactly four errors |

The device's dual-boot fallback to the golden image, the PROGRAMN reconfiguration
itself and the pin timing of CCLK, MOSI and MISO are outside any simulation here.
