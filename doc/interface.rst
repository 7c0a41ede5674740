.. ============================================================================
.. interface.rst : ports, protocols and registers seen from outside
.. ============================================================================

###################################
tarwhine-sar external interface
###################################

.. sectnum::

The processor meets the board at 170 pins in five groups and meets the host
at one UDP port. The radar receiver drives two LVDS echo links and the board
a 25 MHz reference clock, the design drives two NoBL SRAMs and a gigabit PHY,
and the host configures the chains through registers and receives the image
lines as UDP packets. This document gives what is seen at those pins and
registers, including the outcome wherever two requests can meet on one
address or resource. Formats that the specification already fixes are
referred to by their section there, and the pin assignment is in
doc/pinout.rst.

Pins
====

The pin groups are listed below with the clock that times each group at the
pins.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 18 34 18 30

   * - Group
     - Ports
     - Standard
     - Clock at the pins
   * - Board
     - reference_clock, reset_n, led[4:0], reconfigure_n
     - LVCMOS25, reconfigure_n LVCMOS33 open drain
     - reference_clock, 25 MHz
   * - Link A, link B
     - link_a_forwarded_clock, link_a_lane[3:0], and the same for link B
     - LVDS, 100 ohm on-chip termination
     - forwarded clock, 300 MHz DDR
   * - SRAM A, SRAM B
     - sram_a_clock, sram_a_address[20:0], sram_a_dq[35:0], sram_a_ce_n,
       sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, and the same for SRAM B
     - LVCMOS25, fast slew
     - sram, 150 MHz
   * - Ethernet PHY
     - rgmii_rxc, rgmii_rx_ctl, rgmii_rxd[3:0], rgmii_txc, rgmii_tx_ctl,
       rgmii_txd[3:0], phy_mdc, phy_mdio, phy_reset_n
     - LVCMOS25
     - eth_rx and eth_tx, 125 MHz DDR
   * - Configuration flash
     - flash_cs_n, flash_mosi, flash_miso, with MCLK through USRMCLK
     - LVCMOS33
     - MCLK, 22.5 MHz from dp

No pin has on-chip termination except the LVDS inputs. No pin is driven
while the device configures, so the board holds SRAM CE# and WE# high and
the PHY in reset with pull resistors until the image starts.

Board pins
----------

reference_clock carries the 25 MHz board oscillator to the dedicated PLL
input on A6. Its tolerance and jitter are not yet specified, and the PLL
settings of section "PLL settings" assume only its frequency.

reset_n is asserted low and has an on-chip pull-up. Any low level asserts all
nine domain resets at once, without reference to a clock, and each reset is
released through three flops of its own clock once reset_n is high again. A
glitch asserts the resets as well, so the board must drive the pin clean. A
domain whose clock is stopped stays in reset until the clock runs.

The LEDs are asserted high and are registered in dp. Their assignment is
given below.

.. list-table:: Status LEDs
   :header-rows: 1
   :widths: 15 85

   * - LED
     - Lit while
   * - led[0]
     - both PLLs are ready, that is after LOCK has stayed high for 1,024
       reference cycles (41 us)
   * - led[1]
     - link A is trained
   * - led[2]
     - link B is trained
   * - led[3]
     - chain A is running (CHAIN_ENABLE bit 0 set and chain A out of reset)
   * - led[4]
     - chain B is running (CHAIN_ENABLE bit 1 set and chain B out of reset)

reconfigure_n is an open-drain output to PROGRAMN. It is released after
configuration and is driven low only when the host writes the key to
FLASH_RECONFIGURE, and then stays low until the device reconfigures. A
control reset releases it.

Link inputs
-----------

Each link has four data lanes and a forwarded clock, all LVDS. The behaviour
at the pins is given below. The word format, the frame and the CRC are those
of section "Link format".

.. list-table:: Link at the pins
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - Forwarded clock
     - 300 MHz, on PCLKT6_0 (link A) or PCLKT3_0 (link B), asynchronous to
       every other clock of the design
   * - Data
     - 600 Mb/s per lane, double data rate. Lane l carries word bit
       4 (3 - t) + l in bit time t, so one 16-bit word takes four bit times
   * - Clock to data phase
     - free. Each lane is centred in its own eye by a DELAYF tap search over
       128 taps (25 ps per tap, assumed, 3.2 ns in all)
   * - Lane to lane skew
     - at most 11.5 bit times (19.2 ns), the largest delay of one lane
       behind the others that training absorbed at every phase in the link
       testbench's sweep (section "Link receiver", "Verification"). It is
       absorbed within the bit by the taps, within the word by a bit slip of
       0 to 3, and across words by a lane delay of 0 to 3 words
   * - Between frames
     - the idle word 0xFF00, which is also the training pattern. Any other
       word except sync 0 is a framing error
   * - Clock stopped
     - declared after 64 dp clocks (711 ns) without a heartbeat from the link
       domain, then counted as a link loss. STATUS shows the link untrained
       once the committed echoes have left the echo FIFO, and for as long as
       the clock stays stopped

The transmitter must send the idle word whenever no frame is in progress,
because training runs only in the gaps between frames, after every reset and
every link loss. At 14 kHz the gap is 3,538 words. The shortest gap in which
training completes has not been specified.

A frame that fails its CRC never reaches the chain. Its echo reads as zero
in the ring, is counted in CRC_FAILS and is flagged in the line headers as a
replaced echo. A frame that finds the echo FIFO full is dropped and counted
as well. A link loss drops the burst that is open, and its lines carry a
missing burst. While the link is down, every burst of the schedule is
declared missing two echoes after its first echo number, and its lines are
closed. The chain rejoins at the first echo of a burst after the link has
trained again. The timing budget of the link inputs (eye width against
jitter and the DELAYF step) is given in section "Link I/O timing".

SRAM bus
--------

Each chain drives its own 2M x 36 pipelined NoBL SRAM at 2.5 V, with a read
latency of two clocks and no turnaround cycle. The FPGA has no pin for the
byte-write, clock-enable, second chip-enable and sleep inputs of the device,
so the board must tie them so that every access writes all 36 bits, every
clock is enabled, CE# alone selects the device and the device never sleeps.
ADV/LD# is held low, so every access loads its own address and the burst
mode input has no effect.

Every sram clock cycle carries one access or none. An idle cycle has CE#
high. The forwarded clock sram_a_clock is an ODDRX1F copy of the sram clock,
so its rising edge leaves with every sram edge, and the address and control
pins follow it by a fixed delay of about 1.5 ns. The forwarded clock starts
two sram cycles after configuration, and its first rising edge finds CE#,
WE# and OE# high. The bus cycles of one read
and one write are given below, counted from the sram edge E0 at which the I/O
registers launch the address.

.. list-table:: Bus cycles
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Read
     - Write
   * - E0
     - address, CE# low and WE# high leave the pins
     - address, CE# low and WE# low leave the pins
   * - E1
     - SRAM registers the address
     - SRAM registers the address
   * - E2
     - SRAM drives DQ after its clock-to-output time
     - FPGA drives DQ from 4.167 ns after E2
   * - E3
     - FPGA captures DQ 4.167 ns after E3
     - SRAM registers DQ, and the FPGA drive ends 4.167 ns after E3 unless
       the next cycle also writes

Accesses follow each other on every cycle, except that a read never
directly follows a write: the controller puts one deselect cycle (CE# high)
between them, because the FPGA's write drive ends 4.167 ns after E3 and the
SRAM could turn its outputs on before that (section "Echo ring", "Bus
turnaround"). A write may directly follow a read. OE# is low whenever the
sram domain is out of reset and high in reset. An sram reset takes CE# high
on a clock edge, and an access that is already on the pins keeps its data
cycle. The capture delay of 4.167 ns is set by SRAM_CAPTURE_STEPS (25 steps
of 0.167 ns). The pin timing is that of section "SRAM I/O timing", whose
SRAM and board figures are assumed. The word map and
word formats are those of sections "Echo ring", "Mosaic accumulator" and
"SRAM word formats".

Ethernet PHY
------------

The PHY carries gigabit Ethernet over RGMII, and the pin timing is that of
section "RGMII I/O timing". The PHY settings that the pins require are
given below.

.. list-table:: PHY settings required by the pins
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Requirement
   * - Transmit clock delay
     - off, because TXC leaves 2.0 ns after the data change
   * - Receive clock delay
     - on, because the FPGA captures with RXC centred in the data eye
   * - Speed
     - 1000 Mb/s full duplex only. The MAC runs at 125 MHz with a byte per
       clock and has no 10 or 100 Mb/s mode
   * - Management
     - none from the FPGA. phy_mdc is held low and phy_mdio is not driven, so
       the settings above must come from the PHY strap pins

phy_reset_n is asserted while eth_tx_reset or control_reset is asserted,
and it is released 8,192 eth_tx cycles (65.5 us) after both have ended, that
is after both PLLs are ready. control_reset is taken into eth_tx through two
flip-flops for this. The release cannot wait for eth_rx_reset, because the
PHY drives no RXC while it is held in reset. The board holds phy_reset_n low
with its pull resistor until the image starts.

Configuration flash
-------------------

The flash is driven in SPI mode 0 with the timing of section "SPI
interface" of the specification. MCLK idles low and flash_cs_n high between
commands, and flash_mosi is low outside a command. The flash layout, the
commands and the update sequence are those of section "Flash update path",
and the registers those of section "Flash controller". The design never
erases or programs outside the primary slot, 0x400000 to 0x7FFFFF, whatever
the host writes. The flash figures behind the timing are assumed.

Host protocol
=============

The host protocol is that of section "Host protocol". Commands arrive on UDP
port 0x5457, are executed one at a time in the order in which their frames
arrived, and are each acknowledged once with their sequence number. A block
command makes one register bus transfer per word in increasing address
order, and stops at the first refused or unanswered word.

A host brings the processor into operation with the sequence below, which
follows from the rules of section "Register map".

#. Send any valid command with a nonzero image port, and repeat it until it
   is acknowledged. It fixes the host address for image packets. Every later
   command that is not malformed sets the host address and the image port
   again, so every command must carry the image port.
#. Write the geometry staging words of the four subswaths and the shared
   words PRF, CYCLE and SCHEDULE_ORIGIN.
#. Write GEOMETRY_COMMIT with a version. With no grid active, the first
   commit is accepted without the envelope check.
#. Write the grid words and GRID_COMMIT, which is checked against the active
   geometry.
#. Write the replica spectrum of each chain and the azimuth weighting, which
   are refused while a chain is enabled.
#. Write DETECT_SHIFT and OUTPUT_OFFSET of each chain.
#. Set CHAIN_ENABLE, which is refused unless a geometry set and a grid are
   active. Each chain then opens a burst at its first good echo, with or
   without the first-echo flag.

A geometry set can be committed again while the chains run (see "Requests
that meet"). The grid, the replicas and the weighting can be changed only
with the chains disabled.

Registers
=========

The register map is that of section "Register map". Every access is one
transfer of the register bus of section "Unit boundaries", whose only master
is the Ethernet command engine, so no two register accesses ever overlap.
Status is read in one dp clock. A counter read waits for the counter's turn
in the LUT RAM and completes 5 to 20 clocks after the request, with every
event up to its completion. ERROR bits 6 and 7 are set when a link receiver
drops a frame with a good CRC at a full echo FIFO.

Image lines
===========

Each line leaves as the three UDP packets of section "Image packets", with
the header fields of section "Image lines". Lines of one subswath leave in
increasing line number. The order between subswaths is free (the mosaic unit
reads out the lowest-numbered subswath first when several have closed
lines), and the order between polarizations is free, with packets of the two
interleaved on the wire. From the first line of its first burst onwards
every line of a subswath leaves once, and a line that no look reached leaves
with code 0 in every pixel and a look count of zero.

Each line must leave within 50 ms of its last echo. Section "Line latency"
bounds the latency at 29.2 ms when the readout has the mosaic share to
itself, and leaves the case of heavy update traffic during a readout open.
Until the first valid command after control_reset, and while the image port
is zero, lines are accepted and dropped.

Requests that meet
==================

The outcome of every case in which two requests meet on one address or
resource is given below. A case marked open has no outcome fixed by the RTL
or the specification yet.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 28 62 10

   * - Case
     - Outcome
     - Status
   * - Geometry staging write while a burst starts
     - No effect on the burst. A burst takes only the active set.
     - settled
   * - Geometry commit on the clock at which a burst's first echo is taken
     - The active set changes on one dp clock edge, when the bank bit of
       each chain's geometry memory flips, and the burst timing unit latches
       that bit on the edge that ends the cycle in which it decides on the
       burst's first committed echo, then reads the burst's 19 words from the
       latched bank within 22 clocks. A commit waits until no chain reads the
       bank that it would overwrite. A burst decided on the edge of the
       commit or earlier keeps the old set, and every later burst gets the
       new one. The geometry version in the line header shows which set
       reached a line.
     - settled
   * - Geometry commit while a chain runs
     - The envelope check is repeated at every commit, against the active
       grid. A refused commit leaves the active set unchanged, sets ERROR
       bit 0 and ENVELOPE and completes with register_error, so the
       acknowledgement reports status refused at the commit word. An
       accepted commit reaches only bursts that start after it.
     - settled
   * - Geometry commit that moves the schedule (CYCLE, SCHEDULE_ORIGIN,
       BURST_OFFSET) or a line window while a chain runs
     - Accepted if it passes the check. Bursts off the new schedule are
       refused and counted as missing. The content and closing of the lines
       that straddle the change have no model reference.
     - open
   * - Grid commit while a chain is enabled
     - Refused, with ERROR bits 1 and 2 set and register_error. The active
       grid is unchanged.
     - settled
   * - CHAIN_ENABLE set while no geometry set or no grid is active
     - Refused with register_error. The other bit of the write is not
       applied either.
     - settled
   * - CHAIN_ENABLE cleared while a burst is open
     - The burst is dropped at the next echo boundary and closed as dropped,
       but unlike a link loss it is not reported missing, so the lines of
       its window stay open. Bursts already closed in the ring are not
       dropped by the burst timing unit. No missing burst is declared while
       the chain is disabled, and the lines that wait across a disable and a
       later enable have no model reference.
     - open
   * - Two pixel updates to one accumulator word in flight together
     - Merged in the read-modify-write pipeline. The result equals the
       updates applied one after the other, and because saturating addition
       of non-negative values does not depend on order, the order is free.
     - settled
   * - Pixel update for a line already closed
     - Dropped, and the mosaic unit's late error is set.
     - settled
   * - Readout of a line and the last updates of the bursts that close it
     - The readout starts only after every update of those bursts has left
       the in-flight table.
     - settled
   * - Lines of both polarizations at the packetizer
     - Each polarization has its own packetizer and transmit buffer. The
       transmit MAC sends acknowledgements and ARP replies first and then
       alternates H and V packet by packet. When both are ready on one clock
       the polarization that did not send the last image packet goes first,
       and H goes first after eth_tx_reset.
     - settled
   * - Two command frames close together
     - Executed one at a time in arrival order. A frame that starts while all
       four receive slots are in use is dropped without a reply.
     - settled
   * - Host command during a flash operation
     - Executed like any other. A write to a flash register, a read of the
       page buffer and a reconfiguration request are refused while
       FLASH_STATUS bit 0 is set, and a block stops there with status
       refused. Status, identity and counter reads are answered.
     - settled
   * - Erase or program outside the primary slot
     - Refused with register_error, FLASH_STATUS bit 2 and FLASH_REFUSED,
       and nothing reaches the flash.
     - settled
   * - control_reset during a flash operation
     - The operation is aborted, the flash clock falls in the first dp clock
       and flash_cs_n rises in the second. The flash completes an erase or
       program that it had accepted, and the next erase, program or read
       waits for it. The first command after the reset is accepted.
     - settled
   * - Register access that no unit answers
     - The command engine stops after 1,024 dp clocks with status no answer.
       The register block ends its own forwarded access with register_error
       about four clocks later, while the engine is writing the
       acknowledgement, and the engine ignores it.
     - settled
   * - Replica write while its chain is enabled
     - Refused, with ERROR bit 2 set and register_error. Replica words can be
       read at any time.
     - settled
   * - Replica write while the chain is disabled but an echo is still in the
       compressor, or the chain is in reset
     - Refused by the compressor with register_error. ERROR bit 2 is not set
       in this case.
     - settled
   * - Azimuth weighting write after both chains are disabled, while a burst
       is still being focused
     - The write is accepted and can reach a burst in progress. No status
       tells the host that the focusers are idle.
     - open
   * - ERROR bits cleared on the clock of a new event
     - The event wins and the bit stays set.
     - settled
   * - Several SOFT_RESET bits written at once
     - Every selected domain is reset by the same one-clock pulse.
     - settled
   * - Host address change while image packets are queued
     - Takes effect at the next fragment.
     - settled
   * - Link loss while the compressor reads a committed echo
     - The committed echo completes. The open burst is dropped at the next
       echo boundary and its lines are flagged with a missing burst.
     - settled
   * - control_reset while a chain decides a burst start or declares a
       missing burst
     - The decision runs to its end on the bank that it latched, and the
       burst opens or is declared missing. The chain then stops at the next
       echo boundary, where a burst that it opened is declared missing.
     - settled
   * - Register request in the first dp clock after control_reset
     - Held while the geometry memory is swept and served afterwards, at
       most 260 clocks after the release.
     - settled
   * - SRAM reset while the mosaic unit has read-modify-writes in flight
     - The requests and responses are lost in the controller, and the mosaic
       unit repairs its own accesses during the ring flush. Lines already
       sent or in readout are exact. The bursts in the ring are declared
       missing, and a burst dropped while it was focused may leave part of
       a look in the lines that carry its missing count.
     - settled

Reset of one domain
===================

What each reset clears inside the design is given in section "Resets and
faults". What the host and the board see when one domain is reset alone is
given below. Only the six software resets can occur alone in the design.
The other three share every source with other domains (eth_rx with the
reset pin, eth_tx with PLL 1, which also resets both SRAM domains, control
with PLL 0, which also resets both chains), so their rows apply to a
testbench that forces them.

.. list-table:: Reset of one domain, as seen from outside
   :header-rows: 1
   :widths: 18 18 64

   * - Domain
     - Asserted alone by
     - Seen at the pins and by the host
   * - link A or B
     - SOFT_RESET bit 0 or 1
     - STATUS bit 0 or 1 falls until the link has trained again on the idle
       words. The whole echo FIFO is flushed, committed echoes included. An
       echo cut in its read, from an offered first sample to its last
       sample, is completed with zero samples (tw_echo_complete) and leaves
       the range compressor as a zero echo at its echo index, counted as
       replaced. An open burst whose last echo was cut closes with that
       zero echo. Any other open burst is dropped and its lines carry a
       missing burst. The chain then rejoins at the next first echo of a
       burst with the host centroid. The other polarization is untouched.
   * - chain A or B
     - SOFT_RESET bit 2 or 3
     - The chain's counters clear, and its accumulator is cleared again
       (524,288 writes, at least 5.8 ms) before the first update. Lines of
       that chain not yet sent are lost. The fragments of the line that the
       reset cuts that have not left are dropped, and the next line starts
       with fragment 0. Output resumes with the first line of the first
       burst after the chain rejoins at a first echo. Packet numbers
       continue. The other polarization is untouched.
   * - SRAM A or B
     - SOFT_RESET bit 4 or 5
     - The SRAM pins go idle on a clock edge, and STATUS bit 4 or 5 falls
       until the controller has restarted. Every burst in that ring is
       dropped and declared missing, and the focuser restarts. No burst
       opens while the ring is flushed. The lines of those bursts leave with
       their missing counts raised, and the chain rejoins at the next first
       echo of a burst with the host centroid (see "Requests that meet").
       The other polarization is untouched.
   * - eth_rx
     - none
     - The command being executed gets no acknowledgement, and words already
       written stay written. Frames that arrive meanwhile are dropped. Image
       output continues.
   * - eth_tx
     - none
     - The frame on the wire is cut and carries a bad FCS. Queued packets are
       lost, and packet numbers continue, so the host sees a gap. Lines wait
       at line_ready low.
   * - control
     - none
     - The registers return to their reset values, so CHAIN_ENABLE is zero
       and no geometry or grid is active, and the counters read zero. Both
       chains stop at their next echo boundary and drop later echoes. The
       open burst of each chain is declared missing in its lines. Lines of
       bursts already closed leave as they would have without the reset, and
       lines that wait for a later burst leave when the chain runs again. The
       host address is lost, image lines are dropped until the next valid
       command, the line cut by the reset is dropped whole, and packet
       numbers restart at zero. No burst starts until the host has committed
       a geometry and a grid and set CHAIN_ENABLE again. A flash operation is
       aborted as given in "Requests that meet", and reconfigure_n is
       released.

An access in the first clock after a reset ends is accepted or refused by
ready like any other. The exceptions visible from outside are given below.

- The register block sweeps its geometry memory for 256 dp clocks after
  control_reset. A request in that time, in the first clock after the reset
  included, is held and served afterwards, at most 260 clocks after the
  release and well within the command engine's timeout of 1,024 clocks.
  The command engine itself leaves its reset two dp clocks after the
  register block.
- The receive MAC ignores RX_CTL for three RXC cycles after eth_rx_reset,
  which costs at most three preamble bytes, so a frame that starts at once is
  still received.
- The line streams hold line_ready low for three dp clocks after
  control_reset or eth_tx_reset ends.
- After a chain reset the corner turn sweeps its row mask (512 clocks) and
  the mosaic unit clears its accumulator before either accepts work.

Open items
==========

The items below are not settled by the RTL or the specification, and a
testbench cannot yet check them.

- The shortest idle gap in which link training completes.
- The hold time of the SRAM address and control pins, which is negative
  in section "SRAM I/O timing" until an output delay or longer traces are
  added.
- The line output across a schedule change while a chain runs, and across a
  disable and enable by the host, whose open burst is not declared missing.
- A status by which the host can tell that both focusers are idle before it
  writes the weighting.
- The line latency under heavy update traffic during a readout is derived
  (section "Budgets", "Line latency") but not measured.
