Host unit, statistics, log ring and flash
=========================================

The host unit lives in the 50 MHz control domain. It holds the SPI slave, the register
file, the MDIO masters (one bus per link), the PHY resets, the port enables, the log ring
and the flash controller. Table writes, counter snapshots, deletes and flushes are host
operations, which cross into the core one at a time. The register map, the SPI transfer
format and the rules for the host software are in the interface chapter.

Statistics
----------

The core keeps three 48-bit counters per tenant (admitted, denied, expired) in its
statistics memory. A snapshot is one core operation that reads all three with the same
forwarding as any other read, so the three values are consistent with each other: they
include every operation issued before the snapshot and none issued after it. The
counters never wrap in practice (2^48 openers take 1.5 years at 5.95 Mpps) and are cleared
only by the global reset.

Every decrement of a session count also adds one to the tenant's expired counter,
whatever removed the entry (close, idle expiry, delete or flush). For every tenant,
admitted minus expired is therefore its session count.

The per-port frame counters are summed here from the ports' 5-bit event counts (data
path chapter). Each port has a counter bank (``host_stats_bank``) for its 12 counters.
Every event count passes a two-flop synchronizer and a Gray decode, and the bank serves
one counter each control cycle in a fixed round robin: it reads the counter's 32-bit sum
and the event count it saw last time, adds the difference modulo 32, and writes both
back two cycles later. An event reaches the sum that a register read returns within
356 ns (clocks chapter).

The sums are in distributed RAM, 16 words of 32 bits (eight 16 x 4 RAM cells), and a
second copy written alongside gives the register read its own read port. The last seen
counts take two more cells. In flip-flops the sums alone would be 384 a port, with a
12-way multiplexer of 32 bits in front of the adder and a 48-way one on the read path,
so the RAM is the smaller and the simpler choice at 50 MHz. The bank takes no reset at
all, neither on its synchronizers nor on its RAM, so a control reset never clears a sum
and never makes a synchronizer show zero, which the bank would otherwise add as a jump
of up to 31 events. After configuration the bank writes nothing for its first seven
cycles, until the synchronizers hold a sample. The testbench case ``host_stats_reset``
resets the control domain twice while three counters count at the tightest spacing and
checks that every event is counted once.

Log ring
--------

Every denial produces a 128-bit denial record (formats chapter). The core writes it into
a ring of 512 records, written on the core clock and read on the control clock, with
Gray-coded pointers. When the ring is full, the arriving record is dropped and a drop
count on the core side is incremented. The count crosses as a Gray code and reads as
LOG_DROPS. A denial flood can produce 5.95 million records a second, far more than
any SPI host can read (about 60,000 a second at 10 MHz, 160 bits a record), so dropping is the only choice
that keeps the ports running. The denied counters stay exact whatever the ring does, and
over any interval

``denied (all tenants) = records read + records held + records dropped``.

The host reads the oldest record in LOG_RECORD0 to LOG_RECORD3 and pops it by reading
LOG_RECORD3. The interrupt pin is asserted while the ring holds a record.

Flash and field update
----------------------

The configuration flash sits on the configuration pins of bank 8. The flash controller
drives its clock through USRMCLK at 25 MHz and uses only five commands: read (``0x03``),
write enable (``0x06``), page program (``0x02``), 64 KB block erase (``0xD8``) and read
status (``0x05``). It never issues a status-register write, so the protection bits set
when the card is built are never changed from this image.

The flash holds 16 MB (a 128 Mbit SPI NOR part is assumed). The golden image sits at the
bottom and the update region above it. The update region is exactly the range that the
controller's address check allows, address bits 23 and 22 equal to 01:

.. csv-table:: Flash map
   :header: "Range", "Region", "Size", "Use"
   :widths: 22, 10, 8, 60

   0x000000 to 0x3FFFFF, golden, 4 MB, "golden image, written when the card is built and never erased or programmed by this image"
   0x400000 to 0x7FFFFF, update, 4 MB, "update image, 64 blocks of 64 KB, of which the host erases and writes in the field those that the image occupies"
   0x800000 to 0xFFFFFF, unused, 8 MB, never erased or programmed

Each image starts at the bottom of its region with 256 bytes of 0xFF, as ``ecpmulti``
writes it, followed by the uncompressed bitstream. In the field the host writes the
update bitstream from 0x400100 and leaves the first 256 bytes erased. The bitstream of release 1.1 (seed 1 of
07a33cf) is 2,319,467 bytes, so an image fills 55.3% of its region and spans 36 blocks,
0x400000 to 0x63FFFF (``runs/images.md``). ``scripts/check_flash_map.py`` holds this table against the address
check of ``host_flash.sv`` and against the images, and ``make images`` runs it.

The host fills or reads a 256-byte page buffer (FLASH_PAGE, 64 words) and starts one
command at a time by writing FLASH_COMMAND (1 read a page, 2 program a page, 3 erase a
64 KB block) at the address in FLASH_ADDRESS. The controller then shifts the command out
with CCLK at half the control clock. A program or erase is preceded by a write enable
and followed by status polls until the flash's write-in-progress bit clears. FLASH_STATUS
bit 0 is set from the command until the controller is idle again, and bits 15 to 8 hold
the last status byte that the flash returned. While the controller is busy it ignores
FLASH_COMMAND, FLASH_ADDRESS and FLASH_PAGE writes, and FLASH_PAGE reads return no set
value, because the buffer then belongs to the transfer.

The controller checks every erase and program address in hardware. An erase must be
64 KB aligned and a program 256-byte aligned, and both must lie in the update region.
Any other address, and any FLASH_COMMAND value other than 1, 2 or 3, is refused: nothing
is sent to the flash and FLASH_STATUS bit 1 is set until the next accepted command.
Reads are allowed anywhere.

A flash that never clears write-in-progress would keep the controller busy for ever, so
polling stops 2^28 control cycles (5.4 s) after the command started, busy clears and
FLASH_STATUS bit 3 is set.

A reset of the control domain raises the flash select at once and cuts whatever transfer
was running. An erase or program that the flash had already accepted goes on, so the
controller leaves reset busy, polls the status first and stays busy until
write-in-progress reads clear. A reboot in the first cycle after the reset is therefore
refused. A command cut part way is not carried out by the flash model of the testbench,
but a real part may program the whole bytes of a cut page program, so after a reset in
the middle of an update the host erases and writes the affected block again.

The update follows the remote logic update scheme of "Data and Clock Transmission
Interface for the WCDA in LHAASO" (section 2.2.3): erase only the update region, write
it, read it back, then reboot.

1. Erase each block of the update region that the image occupies, from 0x400000 up to the
   block of its last byte (FLASH_ADDRESS, then FLASH_COMMAND erase), and wait for
   FLASH_STATUS bit 0 to clear after each. Blocks above the image may keep older data,
   because configuration stops at the end of the bitstream.
2. Program the image page by page: write the 64 words of FLASH_PAGE, then FLASH_ADDRESS,
   then FLASH_COMMAND program, and wait for busy to clear.
3. Read every page back (FLASH_COMMAND read, wait, read FLASH_PAGE) and compare it with
   the image.
4. Write the key ``0x424F4F54`` to REBOOT.
5. After the device has configured again, read FEATURES and VERSION before any service
   operation. FEATURES bit 0 set means that the update region's image runs, and VERSION
   gives its release (0x0103 for release 1.3, 0x0102 for release 1.2, 0 for release 1.1).
   Release 1.3 ships as the update image. Bit 0 clear means the
   golden image, release 1.0, runs (after a power-up, or after an update that failed to
   configure), and no service quota is enforced.

The reboot drives the pin wired to PROGRAMN low for 64 control cycles (1.28 us), and the
device reconfigures from the flash. The reboot is refused while the controller is busy
(FLASH_STATUS bit 0, which stays set until the flash's own write-in-progress bit has
cleared), and FLASH_STATUS bit 2 then reports the refusal. A wrong key is refused and
reported the same way, and an accepted reboot clears bit 2. A reboot during an erase
would otherwise load a half-written update region.

Boot images
~~~~~~~~~~~

The golden image is release 1.0 and stays so for every later release. ``make images``
rebuilds it from commit aaa7967 (``scripts/golden.sh``): the commit's sources are unpacked
with ``git archive`` into the build folder and synthesized, placed and routed by that
commit's own Makefile and scripts on its committed seed 1. The update image is the current
design, routed on the committed seed, side by side with the golden run. The stage stops
before building anything if aaa7967 is not in the history of HEAD. Both configurations are
then packed with ``ecppack`` and placed in a flash image with ``ecpmulti``:

=============== ================================= ==========================================
File            Made by                           Contents
=============== ================================= ==========================================
``golden.bit``  ``ecppack --bootaddr 0x400000``   release 1.0 rebuilt from aaa7967, seed 1,
                                                  multiboot on, next boot address the
                                                  update region
``update.bit``  ``ecppack --bootaddr 0x000000``   current design, committed seed, multiboot
                                                  on, next boot address the golden image
``flash.bin``   ``ecpmulti --flashsize 128``      both images at 0x000000 and 0x400000,
                                                  the rest erased, for the card build
=============== ================================= ==========================================

``ecpmulti`` sets the boot addresses on its own, and the check requires its two images to
equal ``golden.bit`` and ``update.bit`` byte for byte, so the two tools agree on the
addresses. Bitstreams and flash images are build outputs and are never committed.

The device is expected to boot these images as follows. None of it is simulated here or
has been shown on a board. At power-up the device configures from address 0, so the
golden image runs first after every power-up. A reboot (the REBOOT register, which pulses
PROGRAMN) loads the image at the boot address of the image that is running. From the
golden image it loads the update image, and from the update image it loads the golden
image again. Host software therefore writes REBOOT once after power-up to start the
update, and to run a newly written update from a running update image it reboots twice,
through the golden image.

If the update image fails to configure (a bad CRC, or a region left blank by an
interrupted update), the device is expected to fall back to the golden image. That
fallback is device behaviour that no simulation in this project exercises. The installed
``ecpmulti`` writes the jump table that points the device at its golden image (in the
last 256 bytes of the flash) only for a golden image placed above the first image, and it
refuses a golden address of 0, so ``flash.bin`` has no such table. Whether the device
falls back to the image at address 0 without one is part of the same untested device
behaviour.

PHY management
--------------

Each link has one MDIO bus shared by its two PHYs, with its own master that sends
clause 22 frames (32 preamble bits, MDC at 2.5 MHz, 25.6 us a frame). A write of
MDIO_COMMAND starts one frame on the link that it names, and only while neither master
is busy, so one frame runs at a time. A command with an opcode other than write or read
is ignored. MDIO_COMMAND reads back the last command that started, and MDIO_STATUS holds
the busy bit and the data of the last read on that command's link. A read of an absent
PHY returns 0xFFFF, because the card pulls the bus up.

Each PHY has its own reset pin. All four are asserted during the global reset and
released with the control domain.
