.. ============================================================================
.. registers.rst : host-visible register map
.. ============================================================================

Register map
============

The host reaches every register over the register bus of section "Unit
boundaries". Addresses are 24-bit word addresses and every register is 32 bits
wide. A write to an unmapped address, a write to a read-only register and a
refused write complete with ``register_error`` asserted and change nothing. A
read of an unmapped address returns zero with ``register_error`` asserted.
Fields not listed read as zero and ignore the written value.

The regions of the map are listed below.

.. list-table:: Address regions
   :header-rows: 1

   * - Base
     - Words
     - Region
   * - 0x000000
     - 256
     - control, status and counters
   * - 0x000100
     - 80
     - geometry staging set and commit
   * - 0x000200
     - 80
     - active geometry, read only
   * - 0x000300
     - 32
     - output grid, staging, commit and active copy
   * - 0x001000
     - 4,096
     - replica spectrum of chain A (H polarization)
   * - 0x002000
     - 4,096
     - replica spectrum of chain B (V polarization)
   * - 0x003000
     - 1,024
     - azimuth weighting, 256 words per subswath
   * - 0x004000
     - 72
     - flash controller

Access types are R (read only), RW (read and write), W1P (writing 1 pulses an
action, the bit reads 1 while the action is in progress), W1C (sticky, writing
1 clears) and W (write only, reads as zero).

Control and status
------------------

The control and status registers are listed below. Chain A is the H
polarization on link A and chain B is the V polarization on link B.

.. list-table:: Control and status registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Description
   * - 0x000000
     - IDENT
     - R
     - 31:0
     - 0x5457_0001
   * - 0x000001
     - CHAIN_ENABLE
     - RW
     - 1:0
     - bit 0 chain A, bit 1 chain B; reset value 0
   * - 0x000002
     - SOFT_RESET
     - W1P
     - 5:0
     - bit 0 link A, 1 link B, 2 chain A, 3 chain B, 4 SRAM A, 5 SRAM B
   * - 0x000003
     - STATUS
     - R
     - 9:0
     - bit 0 link A trained, 1 link B trained, 2 chain A running, 3 chain B
       running, 4 SRAM A ready, 5 SRAM B ready, 8 geometry active, 9 grid
       active
   * - 0x000004
     - ERROR
     - W1C
     - 7:0
     - bit 0 geometry commit refused, 1 grid commit refused, 2 write refused
       while a chain is enabled, 3 unmapped access, 4 link A lost, 5 link B
       lost, 6 frame dropped at a full echo FIFO A, 7 the same for B
   * - 0x000005
     - GEOMETRY_VERSION
     - R
     - 7:0
     - version of the active geometry set
   * - 0x000006
     - ENVELOPE
     - R
     - 10:0
     - reasons of the last refused commit: bits 3:0 mosaic rate of subswath
       0 to 3, bits 7:4 line slots of subswath 0 to 3, bit 8 burst length,
       bit 9 line window empty or 65,536 echoes or wider, bit 10 zero PRF,
       cycle or pitch
   * - 0x000010
     - DETECT_SHIFT_A
     - RW
     - 3:0
     - detection shift s_det of chain A
   * - 0x000011
     - DETECT_SHIFT_B
     - RW
     - 3:0
     - detection shift s_det of chain B
   * - 0x000012
     - OUTPUT_OFFSET_A
     - RW
     - 7:0
     - line-out offset o_out of chain A
   * - 0x000013
     - OUTPUT_OFFSET_B
     - RW
     - 7:0
     - line-out offset o_out of chain B

CHAIN_ENABLE bit s can be set only while a geometry set and a grid are
active, otherwise the write is refused. The chains use DETECT_SHIFT and
OUTPUT_OFFSET while a grid is active, and after a control reset they keep
the values in use until the next grid commit (section "Resets" of the
control block). A software reset of a domain follows
the reset rules of section "Resets and faults". The Ethernet domains have no
software reset, because the host would lose the path that releases it.

ERROR bits 6 and 7 are set when the link receiver discards a frame with a
good CRC, because its echo FIFO was full or a fail entry was still waiting
for space. They do not refer to the echo ring in the SRAM. Bits 4 to 7 are
set only while their chain is out of reset.

Counters
--------

The event counters are 32 bits wide and count modulo 2^32. RING_PEAK is
10 bits wide. Every counter is cleared by the reset of its chain. A counter
read completes 5 to 20 clocks after the request and includes the events up
to its completion. The counters are listed below.

.. list-table:: Counters
   :header-rows: 1

   * - Address (A, B)
     - Name
     - Counts
   * - 0x000020, 0x000021
     - ECHOES
     - echoes committed to the range compressor
   * - 0x000022, 0x000023
     - CRC_FAILS
     - frames that failed their CRC
   * - 0x000024, 0x000025
     - BURSTS
     - bursts focused
   * - 0x000026, 0x000027
     - MISSING
     - bursts declared missing, counted when the mosaic takes the burst,
       which can be milliseconds after the declaration, and refused bursts,
       counted when they are refused
   * - 0x000028, 0x000029
     - LINES
     - image lines read out of the mosaic, including lines dropped while no
       host is known or the image port is zero
   * - 0x00002A, 0x00002B
     - SRAM_ACCESSES
     - requests accepted at the row write, column read and mosaic ports of
       the SRAM controller, counted on the dp side, up to three per clock
   * - 0x00002C, 0x00002D
     - MOSAIC_ACCESSES
     - requests accepted at the mosaic port, readout included
   * - 0x00002E, 0x00002F
     - RING_PEAK
     - largest number of echo ring rows in use, counted from the first row
       of the oldest burst not yet freed to the last row written

Geometry
--------

The geometry of subswath s is staged at 0x000100 + 16 s. Every word below is
written to the staging set and takes effect only at the next accepted commit.
The units are those of section "Number formats and arithmetic" and section
"Azimuth focuser".

.. list-table:: Geometry words of one subswath
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Description
   * - 0x0
     - ECHOES
     - 8:0
     - burst length N, 64 to 256
   * - 0x1
     - BURST_OFFSET
     - 31:0
     - first echo of the burst within the cycle
   * - 0x2
     - WALK
     - 31:0
     - w, signed, 2^-28 bins per echo
   * - 0x3
     - REFERENCE_ECHO
     - 31:0
     - n_ref
   * - 0x4
     - CENTROID_LOW
     - 31:0
     - host centroid f, bits 31:0, 2^-48 cycles per echo
   * - 0x5
     - CENTROID_HIGH
     - 15:0
     - host centroid f, bits 47:32
   * - 0x6
     - RATE
     - 31:0
     - K of the deramp phase generator
   * - 0x7
     - NEAR_RANGE
     - 31:0
     - R0 of the deramp phase generator
   * - 0x8
     - BIN_SPACING
     - 31:0
     - dR of the deramp phase generator
   * - 0x9
     - WINDOW_LOW
     - 31:0
     - A_lo bits 31:0
   * - 0xA
     - WINDOW_HIGH
     - 31:0
     - A_hi bits 31:0
   * - 0xB
     - WINDOW_LOW_UPPER
     - 15:0
     - A_lo bits 47:32
   * - 0xC
     - WINDOW_HIGH_UPPER
     - 15:0
     - A_hi bits 47:32

A_lo and A_hi are signed 48-bit offsets from the burst centre in 2^-16
echoes, so a line window may lie up to 2^31 echoes from its burst. A
squinted beam needs this range: at 10 m/s of radial velocity and 14 kHz the
window of the squint scene starts 72,854 echoes ahead of the burst centre,
beyond the 32,768 echoes of a 32-bit offset. The width A_hi - A_lo must stay
below 2^32 (section "Grid envelope"). Offsets 0xD to 0xF of every subswath
are unmapped. The words shared by all
subswaths are listed below.

.. list-table:: Shared geometry words
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Description
   * - 0x000140
     - PRF
     - RW
     - 15:0
     - pulse repetition frequency in Hz, rounded up
   * - 0x000141
     - CYCLE
     - RW
     - 31:0
     - C, echoes between two bursts of one subswath
   * - 0x000142
     - SCHEDULE_ORIGIN
     - RW
     - 31:0
     - echo number at which cycle 0 starts
   * - 0x00014F
     - GEOMETRY_COMMIT
     - W
     - 7:0
     - copies the staging set to the active set with this version

The burst of subswath s in cycle k starts at echo number
SCHEDULE_ORIGIN + k C + BURST_OFFSET(s). A commit runs the envelope check of
section "Grid envelope" on the staged geometry and the active grid. A refused
commit sets ERROR bit 0 and ENVELOPE, completes with ``register_error`` and
leaves the active set unchanged. The first commit after reset is accepted
without the check when no grid is active yet. The active set is latched into
the descriptor of the next burst that starts. The active set can be read back
at 0x000200 with the same offsets.

Output grid
-----------

The grid words are listed below. They are staged like the geometry.

.. list-table:: Grid words
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Description
   * - 0x000300
     - GRID_ORIGIN_LOW
     - RW
     - 31:0
     - T_0 bits 31:0, 2^-16 echoes
   * - 0x000301
     - GRID_ORIGIN_HIGH
     - RW
     - 15:0
     - T_0 bits 47:32
   * - 0x000302
     - GRID_PITCH
     - RW
     - 31:0
     - P, 2^-16 echoes, nonzero
   * - 0x00030F
     - GRID_COMMIT
     - W
     - 0
     - copies the staged grid to the active grid
   * - 0x000310 to 0x000312
     - GRID_ACTIVE
     - R
     - as above
     - active T_0 and P

A grid commit is refused while either chain is enabled, and when the envelope
check fails against the active geometry. A refused grid commit sets ERROR bit 1
(bit 2 as well when a chain is enabled) and leaves the active grid unchanged.
The active geometry and the active grid therefore always pass the check
together.

Replica spectra
---------------

Word k of a replica region holds H[k] of section "Spectrum multiply" in
natural bin order, with I in bits 31:16 and Q in bits 15:0 (1.15 format). A
replica can be written only while its chain is disabled, otherwise the write
is refused and sets ERROR bit 2. Replica words can be read back at any time.

Azimuth weighting
-----------------

Word 0x003000 + 256 s + n holds a[n] of subswath s in bits 17:0, unsigned,
at most 131,071. Entries at n of N and above are not used. The weighting can
be written only while both chains are disabled. The weighting cannot be
read back. A read is refused with ``register_error`` and sets no ERROR bit.
The default weighting is the Hann weighting of section "Azimuth weighting".

Flash controller
----------------

The flash controller registers are listed below. The flash layout, the
commands and the update sequence are those of section "Flash update path".
Addresses of the region from 0x004048 to 0x004FFF are unmapped.

.. list-table:: Flash controller registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Description
   * - 0x004000 to 0x00403F
     - FLASH_BUFFER
     - RW
     - 31:0
     - page buffer of 256 bytes. Flash byte 4 i of the page is bits 31:24
       of word i, byte 4 i + 3 is bits 7:0
   * - 0x004040
     - FLASH_ADDRESS
     - RW
     - 23:0
     - flash byte address of the next command
   * - 0x004041
     - FLASH_COMMAND
     - W
     - 8:0
     - writing a command code starts that command
   * - 0x004042
     - FLASH_STATUS
     - R
     - 24:0
     - bit 0 busy, 1 done, 2 refused, 3 time-out, 4 compare mismatch,
       5 write enable not latched, bits 15:8 flash status register from the
       last status read, bits 24:16 code of the last FLASH_COMMAND write
       made while not busy, a refused one included
   * - 0x004043
     - FLASH_ID
     - R
     - 23:0
     - manufacturer, memory type and capacity bytes of the last read ID
   * - 0x004044
     - FLASH_REFUSED
     - R
     - 15:0
     - commands refused since control_reset, modulo 2^16
   * - 0x004045
     - FLASH_TIMEOUTS
     - R
     - 15:0
     - commands ended by a time-out since control_reset, modulo 2^16
   * - 0x004046
     - FLASH_RECONFIGURE
     - W
     - 31:0
     - the key 0x5052_4F47 asserts reconfigure_n until the device
       reconfigures
   * - 0x004047
     - FLASH_LAYOUT
     - R
     - 15:0
     - last and first sector of the primary slot, 0x7F40

The command codes are listed below. An erase or program is accepted only
inside the primary slot, sectors 0x40 to 0x7F, with FLASH_ADDRESS aligned
to its sector or page.

.. list-table:: Flash command codes
   :header-rows: 1

   * - Code
     - Command
     - FLASH_ADDRESS
   * - 0x09F
     - read ID
     - not used
   * - 0x005
     - read status
     - not used
   * - 0x006
     - write enable
     - not used
   * - 0x0D8
     - 64 KiB sector erase
     - 0x400000 to 0x7F0000, bits 15:0 zero
   * - 0x002
     - page program of the buffer
     - 0x400000 to 0x7FFF00, bits 7:0 zero
   * - 0x003
     - read of 256 bytes into the buffer
     - any
   * - 0x103
     - read of 256 bytes compared with the buffer
     - any

A write of FLASH_COMMAND with any other value, with bits 31:9 not zero, or
with an erase or program outside these ranges, is refused. The refusal
completes with ``register_error``, sets FLASH_STATUS bit 2, counts in
FLASH_REFUSED and sends nothing to the flash. An accepted command clears
bits 1 to 5 and sets bit 0 until the command has ended, and then bit 1, 3,
or 5 tells how it ended. Bit 4 is set by a read-compare that found a
difference. A read wraps at the end of the flash, and bits 15:8 hold the
flash's own status register, in which bit 0 is its write in progress and
bit 1 its write enable latch.

Every write to the region, the buffer and FLASH_RECONFIGURE included, is
refused with ``register_error`` while bit 0 is set, and changes nothing.
Reads of FLASH_BUFFER are refused in that time as well, and every other
register can be read at any time. FLASH_RECONFIGURE with any other value
than the key is refused.
