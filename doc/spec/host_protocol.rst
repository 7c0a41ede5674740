.. ============================================================================
.. host_protocol.rst : Ethernet block and host protocol
.. ============================================================================

Host protocol
=============

The host reaches the processor over gigabit Ethernet through an RGMII PHY.
The Ethernet block (tw_ethernet) answers ARP requests for the device address,
executes register commands that arrive on one UDP port, and sends the image
lines of both polarizations as UDP packets to the host that sent the last
valid command. It is the only master of the register bus of section "Unit
boundaries".

The receive MAC runs on eth_rx (RXC of the PHY). It checks the preamble,
length and FCS of every frame and stores good frames in a receive buffer of
four 2 KB slots. The command engine in the dp domain reads each frame from
that buffer, decodes it and builds the reply in a transmit buffer. Each
polarization has its own packetizer in dp, which cuts its lines into
fragments and writes each fragment as a complete UDP frame into its own
transmit buffer. The transmit MAC on eth_tx takes finished frames from the
three transmit buffers, pads them, appends the FCS and drives the RGMII pins.
Every buffer is a block RAM with its write port in one clock domain and its
read port in the other, and a small gray-pointer queue of frame descriptors
passes the slot and length between them.

All multi-byte fields on the wire are big-endian.

Ports
-----

The ports of tw_ethernet are listed below. The line stream and register bus
signals follow section "Unit boundaries".

.. list-table:: Ports of tw_ethernet
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - eth_rx_clock
     - 1
     -
     - RXC of the PHY, 125 MHz, on B12 (PCLKT1_0)
   * - eth_tx_clock, eth_txc_clock
     - 1, 1
     -
     - eth_tx (PLL 1 CLKOS2) and eth_tx TXC (CLKOS3, 90 degrees)
   * - dp_clock
     - 1
     -
     - dp, 90 MHz
   * - eth_rx_reset, eth_tx_reset, control_reset
     - 1, 1, 1
     - own clock
     - asserted asynchronously, released on their own clock
   * - rgmii_rxd, rgmii_rx_ctl
     - 4, 1
     - eth_rx
     - RGMII receive pins
   * - rgmii_txc, rgmii_txd, rgmii_tx_ctl
     - 1, 4, 1
     - eth_tx
     - RGMII transmit pins
   * - device_mac, device_ip
     - 48, 32
     - dp
     - device address, constants of tw_top
   * - register_*
     - as specified
     - dp
     - register bus master
   * - line_valid, line_ready, line_first, line_last
     - 2 each
     - dp
     - image line streams, bit 0 for chain A (H) and bit 1 for chain B (V)
   * - line_data, line_header
     - 2 x 8, 2 x 128
     - dp
     - pixel code and line header of each stream
   * - rx_frame_good, rx_frame_dropped
     - 1, 1
     - eth_rx
     - one pulse per frame accepted or dropped by the receive MAC

Device address
--------------

The device MAC and IPv4 addresses are fixed at the values below.

.. list-table:: Device address
   :header-rows: 1

   * - Field
     - Value
     - Note
   * - device MAC
     - 02:54:57:00:00:01
     - locally administered, unicast
   * - device IPv4
     - 192.168.10.20
     -
   * - command port
     - 0x5457 (21591)
     - fixed, also the source port of every UDP frame sent

Frame reception
---------------

A frame is stored when it starts with any number of 0x55 bytes and an SFD of
0xD5, is 64 to 1,518 bytes long including its FCS, carries a correct FCS and
has no receive error (RX_ER) in any byte. A frame that fails any of these
checks is dropped and reported on rx_frame_dropped. A frame that begins while
all four receive slots are in use is also dropped, and the host recovers it by
its own retry. The command engine then accepts the two kinds of frame below
and discards every other one without a reply.

- An ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4,
  operation 1) to the broadcast address or the device MAC, whose target
  protocol address is the device IP.
- A command, which is an IPv4 frame to the device MAC with a header of
  exactly 20 bytes, a correct header checksum, no fragmentation (MF clear,
  offset zero), protocol 17, the device IP as destination, UDP destination
  port 0x5457, lengths that agree (the IP total length fits in the frame, the
  UDP length is the IP total length less 20, and the UDP payload holds at
  least 16 bytes) and the magic 0x5457 in its first two payload bytes.

The UDP checksum of a command is not checked. Ethernet and IP options,
VLAN tags and IPv4 fragments are not supported.

Address resolution
------------------

The reply to an accepted ARP request is an ARP reply (operation 2) with the
device MAC and IP as sender and the requester's MAC and IP as target, sent to
the requester's MAC. The frame is padded to 60 bytes with zeros.

Command packets
---------------

A command is one UDP payload with the layout below. Commands are executed one
at a time in the order in which their frames arrived.

.. list-table:: Command payload
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic, 0x5457
   * - 2
     - 2
     - sequence number, chosen by the host
   * - 4
     - 1
     - opcode, 0x01 write block or 0x02 read block
   * - 5
     - 1
     - reserved, must be zero
   * - 6
     - 2
     - count of 32-bit words, 1 to 364
   * - 8
     - 4
     - start word address, bits 31:24 zero
   * - 12
     - 2
     - image port, the UDP port for image packets, zero for none
   * - 14
     - 2
     - reserved, ignored
   * - 16
     - 4 x count
     - write data, one 32-bit word per address (write block only)

A write block writes word i of the data to address start + i, for i from 0
upwards, one bus transfer at a time. A read block reads the same sequence of
addresses. The limit of 364 words keeps the payload of a write block and of
the acknowledgement of a read block within 1,472 bytes (16 + 4 x 364 = 1,472).

The command is malformed, and no register is touched, when the opcode is
neither 0x01 nor 0x02, byte 5 is not zero, the count is zero or above 364,
address bits 31:24 are not zero, the block runs past address 0xFFFFFF, or the
UDP payload is not exactly 16 + 4 x count bytes for a write block and 16 bytes
for a read block.

Acknowledgement
---------------

Every accepted command is acknowledged once, also when it is malformed. The
acknowledgement goes to the source MAC, IP and UDP port of the command and
comes from the MAC and IP to which the command was sent and from port 0x5457.
Its IP identification is the sequence number, DF is set, the TTL is 64 and the
UDP checksum is zero. Its payload is given below.

.. list-table:: Acknowledgement payload
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic, 0x5457
   * - 2
     - 2
     - sequence number of the command
   * - 4
     - 1
     - opcode of the command with bit 7 set (0x81, 0x82)
   * - 5
     - 1
     - status
   * - 6
     - 2
     - words done, the number of addresses completed without error
   * - 8
     - 4
     - start address of the command
   * - 12
     - 4
     - zero
   * - 16
     - 4 x words done
     - read data in address order (read block only)

The status codes are listed below.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - done
     - every word was transferred
   * - 1
     - refused
     - the transfer at start + words done completed with register_error, and
       execution stopped there
   * - 2
     - no answer
     - register_done did not arrive within 1,024 dp clocks of the request,
       and execution stopped there
   * - 3
     - malformed
     - nothing was executed and words done is zero

A write block that is refused or unanswered leaves the words before that
address written and the words after it untouched. Every write carries its
full address, so a repeated command writes the same values again and is
harmless. The host retries a command whose acknowledgement it has not seen
with the same sequence number, and it cannot tell from the reply whether the
first copy was lost or only its acknowledgement. A read block whose registers
change in between can return different data on a retry.

Host address
------------

The host address for image packets is the source MAC and IP of the last
command that was not malformed, taken when that command is decoded, and the
image port is its image port field. Until the first such command after
control_reset, and while the image port is zero, image lines are accepted and
dropped, so the mosaic never waits for an absent host. A change of host takes
effect at the next fragment.

Image packets
-------------

Each line of 3,072 pixels leaves as three fragments of 1,024 pixels, column 0
first. A fragment is one UDP payload of 32 header bytes and 1,024 pixel bytes
(1,056 bytes), in a frame of 1,098 bytes without FCS. It goes from the device
MAC and IP and port 0x5457 to the host MAC, IP and image port, with DF set,
TTL 64, a zero UDP checksum, and the low 16 bits of the packet number as IP
identification. The payload is given below.

.. list-table:: Image payload
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic, 0x5457
   * - 2
     - 1
     - kind, 0x49
   * - 3
     - 1
     - polarization, 0 for chain A (H) and 1 for chain B (V)
   * - 4
     - 4
     - grid line j (line header bits 127:96)
   * - 8
     - 4
     - line echo (line header bits 31:0)
   * - 12
     - 2
     - first column of the fragment, 0, 1,024 or 2,048
   * - 14
     - 2
     - column count of the fragment
   * - 16
     - 1
     - fragment index, 0 to 2
   * - 17
     - 1
     - fragment count, 3
   * - 18
     - 1
     - subswath (line header bits 95:94)
   * - 19
     - 1
     - flags
   * - 20
     - 1
     - looks (line header bits 87:80)
   * - 21
     - 1
     - missing bursts (line header bits 79:72)
   * - 22
     - 2
     - replaced echoes (line header bits 71:56)
   * - 24
     - 1
     - geometry version (line header bits 55:48)
   * - 25
     - 3
     - zero
   * - 28
     - 4
     - packet number of the polarization
   * - 32
     - column count
     - pixel codes, first column first

The line header fields are copied from the header of section "Image lines",
which arrives with line_first. The polarization byte comes from the stream
that carried the line, and header bit 93 is not used. The flags are given
below.

.. list-table:: Image flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - length error, line_last arrived at a column other than 3,071, or the
       fragment starts at column 3,072 or beyond
   * - 1
     - at least one burst of the line was missing
   * - 2
     - at least one echo of the line was replaced
   * - 7:3
     - zero

The packet number of each polarization starts at zero after control_reset
and counts every image packet handed to the transmit MAC. A gap in the
numbers tells the host that packets were lost on the way. A fragment ends
after 1,024 pixels or at line_last, and the next pixel after line_last starts
a new line with fragment index zero. A pixel with line_first that arrives
before line_last also starts a new line with fragment index zero, and the
fragment being built of the cut line is dropped. The packetizer relies on
the stream carrying exactly 3,072 pixels from line_first to line_last. A
line that ends early at line_last is sent with its true column count and the
length error flag, and a longer one continues with fragment index 3 and
above.

Transmit order
--------------

The transmit MAC chooses a frame whenever it is idle. Acknowledgements and ARP
replies go first. Image packets of H and V then alternate packet by packet,
so when both polarizations have a packet ready at the same clock, the one
that did not send the last image packet goes first, and H goes first after
eth_tx_reset. Lines of the two polarizations therefore interleave on the wire,
and the host reassembles them by polarization, line and fragment index. Each
polarization has its own transmit buffer of two slots, one being filled while
the other waits or is sent, so a chain that stalls in the middle of a line
never delays the image packets of the other polarization.

Buffers and rates
-----------------

The frame sizes and buffer rates below fix the buffer sizes.

.. list-table:: Buffer sizes and rates
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - slot size
     - 2,048 bytes
     - largest frame 1,518 bytes with FCS, rounded up to a power of two
   * - receive buffer
     - 4 slots, 4 EBR
     - 8 KB at 2 KB per EBR
   * - transmit buffers
     - 3 x 2 slots, 6 EBR
     - acknowledgements, H and V
   * - wire time of one image packet
     - 8.98 us
     - 8 preamble + 1,098 + 4 FCS + 12 gap = 1,122 bytes at 8 ns
   * - wire time of one line
     - 27.0 us
     - three packets, so the link carries up to 37,000 lines a second
   * - packetizer time of one fragment
     - about 1,115 dp clocks
     - 1,024 pixels, 32 header bytes, 12 checksum clocks, 42 frame header
       bytes and a few clocks of hand-over
   * - pixel payload efficiency
     - 91.3 %
     - 3,072 pixel bytes of 3,366 bytes on the wire

At the specification's image rate of under 200 Mb/s the wire carries under
219 Mb/s, 22 % of the link. A polarization that offers pixels on every dp
clock is held back by line_ready to the rate at which its two transmit slots
empty, one fragment per 9 us or slower while the other polarization also
sends.

Flash update
------------

The flash controller registers at 0x004000 answer reads of their status as
usual and refuse a write with register_error while a flash operation runs. A
command during a flash operation is therefore executed like any other. Words
addressed to other units are written or read normally, and a write block
that reaches a flash register stops there with status refused and the number
of words done before it. The host polls FLASH_STATUS by a read block and
repeats the refused write when the operation has ended.

FLASH_BUFFER, FLASH_ADDRESS and FLASH_COMMAND are consecutive, so one write
block of 66 words loads a page, its address and a program or read-compare
command (292 bytes of payload). Each step of the update sequence is then one
write block followed by status reads.

Resets
------

Each buffer is reset as a whole, with its write and read halves together, so
no queue pointer can disagree with its partner. A reset of eth_rx or of
eth_tx therefore also clears the dp half of its buffers. What each reset
clears is given below.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - Reset
     - Clears
     - Is lost
     - Keeps
   * - eth_rx_reset
     - receive MAC, receive buffer and queue, command engine
     - the frame being received, frames waiting, and the command being
       executed, which gets no acknowledgement (words already written stay
       written)
     - host address, transmit side, image output
   * - eth_tx_reset
     - transmit MAC and all three transmit queues, TX_CTL held low
     - the frame on the wire, which the host sees cut with a bad FCS, every
       queued packet, and the acknowledgement or fragment being built
     - host address, command engine, packet numbers, both chains, whose lines
       wait at line_ready low
   * - control_reset
     - every dp part and, through the buffers, both Ethernet sides
     - all of the above and the host address, so image lines are dropped
       until the next valid command, and packet numbers restart at zero. The
       mosaic is not reset, so the line that it was sending goes on without
       its first pixel, and the packetizer drops it up to line_last
     - nothing of the Ethernet block

No port accepts a transfer while the logic behind it is in reset. The line
streams hold line_ready low while control_reset or eth_tx_reset is asserted
and for at least three dp clocks after its release. The receive MAC ignores RX_CTL for
three RXC cycles after eth_rx_reset is released, which costs at most three
preamble bytes of a frame that starts at once, so that frame is still
received.

Clock crossings
---------------

The crossings of the Ethernet block are listed below. Each pointer
synchronizer (tw_sync) has two flip-flops and each reset bridge three. A
descriptor is written on the same edge as the pointer that announces it, and
the pointer takes at least two destination clocks to arrive, so the
descriptor and the buffer bytes before it are stable when they are read.

.. list-table:: Crossings of the Ethernet block
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - receive descriptor (slot, length), 4 entries
     - eth_rx
     - dp
     - gray-pointer queue, tw_eth_async_fifo
   * - receive buffer bytes
     - eth_rx
     - dp
     - block RAM, ordered by the receive queue
   * - transmit descriptors, 3 queues of 2 entries
     - dp
     - eth_tx
     - gray-pointer queues, tw_eth_async_fifo
   * - transmit buffer bytes
     - dp
     - eth_tx
     - block RAM, ordered by the transmit queues
   * - eth_rx_reset or control_reset
     - any
     - eth_rx and dp
     - two reset bridges
   * - eth_tx_reset or control_reset
     - any
     - eth_tx and dp
     - two reset bridges

The device address, host address and register bus stay in dp.

RGMII pins
----------

Transmit data leaves from ODDRX1F cells on eth_tx, and TXC from an ODDRX1F on
the 90 degree clock, so each TXC edge falls 2.0 ns after the data change, in
the middle of the 4.0 ns half cycle. The PHY must have its own transmit clock
delay disabled. Receive data is captured by IDDRX1F cells on RXC, each behind
a DELAYF held in SCLK_CENTERED mode, and the PHY must have its receive clock delay
enabled, so that data arrives centred on RXC. The PHY delay modes are set by
its strap pins or through MDIO, which this block does not drive. The timing
budget of these pins is given in section "RGMII I/O timing".
