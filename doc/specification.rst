.. ============================================================================
.. specification.rst : datasheet of the tarwhine-sar image
.. ============================================================================

##############################################
tarwhine-sar ScanSAR quicklook processor
##############################################

.. sectnum::

======
Design
======

The image focuses two polarizations of an airborne ScanSAR radar on one
LFE5U-85F, speed grade 8, in the CABGA381 package. Polarization H arrives on
LVDS link A and polarization V on link B, and each has a chain of its own.
The link receiver checks every frame and hands good echoes to the range
compressor, which compresses each echo in the frequency domain and writes
its 3,072 range bins as a row into the echo ring of the chain's own 2M x 36
NoBL SRAM. When a burst of 64 to 256 echoes is complete, the corner turn
reads it back as columns. The Doppler-centroid estimator taps these reads,
and the azimuth focuser deramps each column, transforms it and interpolates
its spectrum onto the lines of the output grid. The mosaic unit sums the
detected looks of overlapping bursts in an accumulator in the same SRAM and
reads out every finished line as 8-bit codes, which leave as UDP packets
through the gigabit Ethernet port.

The two chains share no FIFO, reset or stall path, so a lost or reset link
leaves the other polarization untouched. They share the deramp phase
generator, which keeps one phase context per chain behind one reciprocal
pipeline, the control block with its register bus, and the Ethernet block,
which executes the host's commands and carries the image packets of both
polarizations. Every burst carries a descriptor, latched at its first
committed echo, that holds the geometry with which it was recorded, so a
change of geometry never reaches a burst already under way.

The units of the design are listed below with their clocks, their modules
and the section that specifies them.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 8 12 26 24

   * - Unit
     - Count
     - Clock
     - Module
     - Section
   * - Link receiver, deskew, framing
     - 2
     - link, dp
     - tw_link_rx
     - Link receiver
   * - Range compressor
     - 2
     - dp
     - tw_range_compressor
     - Range compressor
   * - Corner turn and SRAM controller
     - 2
     - dp, sram
     - tw_corner_turn, tw_sram_controller
     - Corner turn and SRAM controller
   * - Deramp phase generator
     - 1
     - dp
     - tw_phasegen
     - Deramp phase generator
   * - Azimuth focuser
     - 2
     - dp
     - tw_azimuth_focuser
     - Azimuth focuser, Focuser structure
   * - Doppler-centroid estimator
     - 2
     - dp
     - tw_doppler
     - Doppler-centroid estimate, Doppler-centroid estimator
   * - Mosaic and look summation
     - 2
     - dp
     - tw_mosaic
     - Mosaic and line out, Mosaic pipeline
   * - Ethernet, register bus master, image packetizer
     - 1
     - eth_rx, eth_tx, dp
     - tw_ethernet
     - Host protocol
   * - Burst timing
     - 2
     - dp
     - tw_burst_timing
     - Control and burst timing
   * - Control and status
     - 1
     - dp
     - tw_control
     - Register map, Control and burst timing
   * - Clocks and resets
     - 1
     - all
     - tw_clocks
     - Clocks and resets
   * - Flash update path
     - 1
     - dp
     - tw_flash
     - Flash update path

The top level (tw_top) joins both chains (tw_chain), the phase generator,
the control block and the Ethernet block. The whole design does not yet fit
the device, and the figures are in section "Budgets".

The operating range of the design is given below. Each unit section derives
its own limits from these figures.

.. list-table:: Operating range
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Polarizations
     - 2, each with its own link, chain and SRAM
   * - Pulse repetition frequency
     - up to 14 kHz
   * - Subswaths
     - 4
   * - Burst length
     - 64 to 256 echoes
   * - Echo
     - 3,584 complex samples of 16-bit I and Q
   * - Output line
     - 3,072 pixels of 8 bits
   * - Line latency
     - at most 50 ms from the last echo of the line to its last packet
   * - Image output
     - under 200 Mb/s for both polarizations

What the board and the host see at the pins, the registers and the UDP port,
including the outcome wherever two requests meet, is given in the separate
document doc/interface.rst.

==============================
Arithmetic and unit boundaries
==============================

The fixed-point model and the RTL share every number format and rounding
step, and the units pass data as valid and ready streams in the dp domain.
Both are fixed in the two sections below, and every unit section builds on
them.

.. include:: spec/formats.rst

.. include:: spec/internal.rst

===========================
Clocks, resets and pins
===========================

Two PLLs derive the dp, sram and eth_tx clocks from the 25 MHz board
oscillator, each link brings its own clock, and the PHY supplies the receive
clock. Each polarization keeps its link and its SRAM on its own side of the
device, which is why the side banks are full.

.. include:: spec/clocks.rst

.. include:: pinout.rst

===================
Polarization chain
===================

The sections below follow the data of one polarization from the link pins to
the image line. Both chains are built from the same modules with their own
instances, resets and SRAM. They meet only at the phase generator's shared
reciprocal pipeline, which serves chain A first when both chains request on
one clock. A chain requests at most once in 31 clocks and the pipeline takes
one request per clock, so chain B waits one clock at most. The focuser takes
two sections, its arithmetic first and then its structure, and so does the
mosaic. The arithmetic of the Doppler-centroid estimator is in section
"Doppler-centroid estimate" and its structure in section "Doppler-centroid
estimator".

.. include:: spec/link.rst

.. include:: spec/range.rst

.. include:: spec/ring.rst

.. include:: spec/phasegen.rst

.. include:: spec/azimuth.rst

.. include:: spec/focuser.rst

.. include:: spec/mosaic.rst

.. include:: spec/mosaic_pipeline.rst

================
Control and host
================

The host reaches every register through the Ethernet block, which is the
only master of the register bus. The control block holds the geometry, the
grid and the settings, and the burst timing unit of each chain turns the
active geometry into burst descriptors. The flash controller sits behind the
same bus and lets the host replace the primary configuration image.

.. include:: spec/registers.rst

.. include:: spec/host_protocol.rst

.. include:: spec/control.rst

Flash update path
=================

The configuration flash holds two images. The golden image is written at
production and is never written by the design. The primary image is the one
that the host replaces in the field. The flash controller (tw_flash) drives
the flash pins in the dp domain and executes one flash operation at a time
for the host, through its registers at 0x004000 (section "Flash
controller"). It refuses every erase or program outside the primary slot
before any byte reaches the flash, so no command of the host can change the
golden image. The unit takes 964 TRELLIS_COMB, 395 flip-flops and one DP16KD
for its page buffer, and alone it routes at 156.4 MHz against the 90 MHz dp
clock (runs/flash_ooc.md).

The refusal is enforced in the RTL and proved. Assertions in tw_flash state
that every flash transaction that starts with 0xD8 or 0x02 carries a sector-
or page-aligned address from 0x400000 to 0x7FFFFF, and that the opcode and
address do not change on any clock rise of that transaction, with resets and
register requests left free. tb/flash/tw_flash_guard.sby proves them by
k-induction, and the proof fails when the slot constant opens the golden
slot.

Flash layout
------------

The flash is assumed to be a 128 Mbit SPI NOR device at 3.3 V with 64 KiB
sectors and 256-byte pages, which reads as 0xFF when erased and whose
program only clears bits. The layout is given below.

.. list-table:: Flash layout
   :header-rows: 1
   :widths: 22 22 56

   * - Bytes
     - Sectors
     - Content
   * - 0x000000 to 0x3FFFFF
     - 0x00 to 0x3F
     - golden slot, image from 0x000000, never erased or programmed
   * - 0x400000 to 0x7FFFFF
     - 0x40 to 0x7F
     - primary slot, image from 0x400000, the boot address of the golden
       image
   * - 0x800000 to 0xFFFFFF
     - 0x80 to 0xFF
     - unused, never erased or programmed

Each slot holds 4 MiB. An uncompressed bitstream of the LFE5U-85F with no
block RAM contents is 1,927,725 bytes (30 sectors), and the contents of
every DP16KD of the device add about 480 KB, so 2 MiB would not be enough
for every image while 4 MiB leaves room for both. The image file is built
by ``make flashimage`` from the routed configuration of the committed seed.
ecppack packs it twice, once with ``--bootaddr 0x400000`` for the golden
image and once for the primary image, and ecpmulti places them at 0x000000
and 0x400000 of a 128 Mbit flash. ecpmulti writes one page of 0xFF before
each bitstream, so the bitstream of a slot starts at its second page, the
header page, which holds the bitstream preamble (0xFFFFBDB3). ecpmulti
sets the boot address of the last image, the primary, to 0x000000. The
target checks this layout and both boot addresses, the latter with
ecpunpack, and writes the primary slot as the file that the host programs.

Boot and fallback
-----------------

The boot behaviour below follows the multiboot settings that ecppack and
ecpmulti write. It is an assumption of this specification and has not been
shown on a device.

- At power-up the device loads the golden image from address 0.
- A reconfiguration request (FLASH_RECONFIGURE) asserts PROGRAMN through
  reconfigure_n, and the device then loads the image at the boot address of
  the running image. That is the primary slot when the golden image runs
  and the golden slot when the primary image runs, so two requests take a
  board that runs the primary image to a new primary image.
- A load from the primary slot that finds no preamble, or fails a CRC or
  the device ID check, ends with the golden image loaded from address 0.

The update sequence relies on the last assumption only through the boot
rule below.

Boot rule. The primary slot can boot only when its header page holds the
preamble. An erased header page reads as 0xFF, so the device finds no
preamble and falls back. The pages after it begin inside the configuration
data, which carries its own CRC, so a preamble found there by chance leads
to a CRC failure and the same fallback.

Update sequence
---------------

The host replaces the primary image with the steps below. Every step waits
until FLASH_STATUS shows the operation done, and any other outcome stops the
update.

#. Erase the sector that holds the header page (0x400000). From here on the
   slot cannot boot.
#. Erase every other sector that the new image spans, in any order.
#. Program every page of the new image that is not all 0xFF, except the
   header page, and read each page back with the read-compare command while
   it is still in the page buffer. A page of 0xFF is left erased.
#. Program the header page and read it back.
#. Request reconfiguration.

The slot can boot only after step 4 has ended, and every other page has
been read back by then. An update cut at any earlier point, by a control
reset, a lost host or a power loss, leaves a slot that the boot rule
rejects, and the board falls back to the golden image. A cut during the
program of the header page itself can leave a partial header page with the
preamble, and that load then fails on its CRC. The update can be restarted
from step 1 after any cut. With the figures of the table below, the image
of a small design (7,531 pages to program, 30 sectors) takes about 4.5 s
of erase and 7 s of program and read-back, and an update of the whole
design has not been timed.

SPI interface
-------------

The flash is driven in SPI mode 0. Its clock is dp divided by four
(22.5 MHz), driven from a flop onto MCLK through USRMCLK, and it idles low.
MOSI changes with the falling clock edge. MISO is captured on the dp edge of
the next falling clock edge, a whole clock period (44.4 ns) after the edge
that launched it, because the USRMCLK path and the flash output delay
together may exceed half a period. This capture is a path of four dp clocks
from the launching dp edge. No timing tool sees it, because it leaves the
device and returns, so the testbench checks it: the flash model drives the
complement of each bit until its output is valid, and a capture one dp
clock after the falling edge reads a wrong device ID.

The interface timing is given below against the flash figures, which are
assumed and must be replaced by the data sheet figures of the chosen part.
The figures at the flash include an assumed 8 ns delay of the USRMCLK path
and its trace against 2 ns on the select and data traces, as in the
testbench.

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 40 18 18 24

   * - Parameter
     - Design
     - Flash, assumed
     - At the flash in the testbench
   * - clock period, read at 0x03
     - 44.4 ns
     - 20.0 ns minimum
     - 44.4 ns
   * - clock high and low time
     - 22.2 ns
     - 9.0 ns minimum
     - 22.2 ns
   * - select low to first clock rise
     - 22.2 ns
     - 5.0 ns minimum
     - 28.2 ns
   * - last clock rise to select high
     - 66.7 ns
     - 5.0 ns minimum
     - 60.7 ns
   * - select high between commands
     - 111.1 ns
     - 50.0 ns minimum
     - 111.1 ns
   * - MOSI setup before clock rise
     - 22.2 ns
     - 2.0 ns minimum
     - 28.2 ns
   * - MOSI hold after clock rise
     - 22.2 ns
     - 5.0 ns minimum
     - 16.2 ns
   * - clock fall to MISO valid at the flash
     - 
     - 7.0 ns maximum
     - 
   * - MISO valid at the input flop after the launching dp edge
     - 44.4 ns available
     - 18.0 ns
     - margin 26.4 ns
   * - MISO held at the input flop after the capturing dp edge
     - 0 ns required
     - 12.0 ns
     - margin 12.0 ns
   * - page program time
     - time-out 5 ms
     - 0.7 ms typical, 3 ms maximum
     - 20 us
   * - 64 KiB sector erase time
     - time-out 3 s
     - 150 ms typical, 2 s maximum
     - 200 us, 300 us at the top level

The MISO rows add the assumed USRMCLK path (8 ns), the flash figure (7 ns
valid, 1 ns hold) and 3 ns of trace and input delay. The busy times of the
testbench are shortened so that the runs stay short, and the time-outs are
scaled with them in the unit testbench.

The 64 KiB sector erase (0xD8) is used rather than the 4 KiB erase (0x20).
The slot boundaries and the boot address are 64 KiB multiples, so a sector
never straddles the golden and the primary slot, and an image needs about
30 erase commands instead of about 480, with a lower erase time per byte on
the usual parts. The 4 KiB erase and every other flash command are refused.

Operations
----------

Each command of section "Flash controller" runs as the flash transactions
below. A transaction is one period of flash_cs_n low.

.. list-table:: Flash transactions of each command
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Transactions
   * - read ID
     - 0x9F and three bytes in, which go to FLASH_ID
   * - read status
     - 0x05 and one byte in, which goes to FLASH_STATUS bits 15:8
   * - write enable
     - 0x06
   * - sector erase
     - status reads until the flash is idle, 0x06, one status read that must
       show the write enable latch set, 0xD8 with the address, then status
       reads until the flash is idle
   * - page program
     - as the erase, with 0x02, the address and the 256 buffer bytes
   * - read, read-compare
     - status reads until the flash is idle, then 0x03 with the address and
       256 bytes in, written to the buffer or compared with it

The wait before an erase, program or read covers an operation that a
control reset left running in the flash, and it uses the erase time-out.
A wait that reaches its time-out ends the command with the time-out bit
set and FLASH_TIMEOUTS counted, and the flash may still be busy. A write
enable latch that is not set after 0x06 ends the command with bit 5 set
and nothing sent, which a write-protected or absent flash would cause.

Control reset
-------------

A control reset aborts the operation in progress. The flash clock goes low
in the first dp clock of the reset and flash_cs_n goes high in the second,
so the flash sees mode 0 at the select edge. The last clock high time can
then be one dp clock (11.1 ns), which the assumed 9 ns minimum allows. The command, flags, address,
device ID, counters and reconfigure_n return to their reset values, and
the page buffer keeps its contents. The select stays high for at least
eight dp clocks after the reset ends, and from then on every command is
accepted as usual, so nothing is refused because of the reset.

The flash itself completes an erase or program that it had already
accepted, and the next erase, program or read waits for it. A command cut
in the middle of a byte is discarded by the flash. A page program cut on a
byte boundary programs the bytes already sent, which the update sequence
erases again when it restarts.

===========================
Budgets and clock crossings
===========================

The rates, memory sizes, latencies and resources of the sections above are
derived against the device and the operating range in the first section
below, and every crossing between clocks is listed with its routed-delay
bound in the second.

.. include:: spec/budgets.rst

.. include:: spec/crossings.rst
