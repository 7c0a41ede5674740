.. ============================================================================
.. crossings.rst : every clock crossing with its routed-delay bound
.. ============================================================================

Clock domain crossings
======================

Every clock of section "Clocks" is treated as asynchronous to every other,
including the outputs of one PLL. A signal passes between two clocks only
through one of the synchronizers below, and each needs a bound on its routed
delays that nextpnr does not check, because it does not time paths between
clocks. The bounds are of the following kinds.

- A gray-code pointer needs the skew between the routed delays of its bits,
  from the source register to the first synchronizer flop, below the smaller
  of the two clock periods. Successive codes then reach the synchronizer in
  order, and every sample is one of two neighbouring codes.
- A level through two or more flops needs nothing beyond the settling time
  of the first flop.
- Data that is announced by a pointer or a flag (FIFO memory, buffer bytes,
  a quasi-static bus) needs its routed delay below two destination periods,
  because the announcement takes at least two destination clocks to arrive.
- A path between two phases of one VCO is a single-cycle path whose time is
  the phase offset.

The crossings of the design are listed below. scripts/crossings.py takes
the routed delays from the place-and-route report of the whole design and
holds every pair of clocks against the smaller of its two periods, which
is at least as tight as the bound of each row, and each pair of one VCO
against the time between its edges. The asynchronous assertion into a
reset synchronizer or reset bridge needs settling only and is listed apart.
The routed figures by pair are given in runs/pnr.md (attempt 10 and
later). They have not been split per crossing, so the last column of the
table is not yet filled.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 26 9 9 20 24 12

   * - Crossing
     - From
     - To
     - Synchronizer
     - Bound needed
     - Routed
   * - reset_n to all nine domain resets (tw_clocks)
     - pin
     - every clock
     - tw_reset_sync, asynchronous assertion, three flops for release
     - settling only
     - not measured
   * - PLL 0 and PLL 1 LOCK (tw_clocks)
     - PLL
     - ref
     - two flops
     - settling only
     - not measured
   * - PLL 0 LOCK and ready to control, chain A and chain B resets
     - PLL, ref
     - dp
     - tw_reset_sync
     - settling only
     - not measured
   * - PLL 1 LOCK and ready to SRAM A, SRAM B and eth_tx resets
     - PLL, ref
     - sram, eth_tx
     - tw_reset_sync
     - settling only
     - not measured
   * - PLL ready to pll_ready
     - ref
     - dp
     - two flops
     - settling only
     - not measured
   * - software_reset_link_a, _link_b
     - dp
     - link_a, link_b
     - tw_reset_sync, one-cycle flop output
     - settling only
     - not measured
   * - software_reset_sram_a, _sram_b
     - dp
     - sram
     - tw_reset_sync, one-cycle flop output
     - settling only
     - not measured
   * - Echo FIFO commit pointer, 13 bits (each link)
     - link
     - dp
     - gray code, two flops
     - skew below 6.67 ns
     - not measured
   * - Echo FIFO read pointer, 13 bits (each link)
     - dp
     - link
     - gray code, two flops
     - skew below 6.67 ns
     - not measured
   * - Echo FIFO flush request, and read request and acknowledge (each link)
     - link, dp
     - dp, link
     - levels, two flops, four-phase handshake
     - settling only
     - not measured
   * - Echo FIFO memory, 4,096 x 36 (each link)
     - link
     - dp
     - written no later than the commit pointer moves
     - below 22.2 ns
     - not measured
   * - Echo, CRC error, drop and loss events (each link)
     - link
     - dp
     - stretched to 8 link clocks (53.3 ns), two flops, rising edge counted
     - settling only
     - not measured
   * - trained (each link)
     - link
     - dp
     - level, two flops
     - settling only
     - not measured
   * - Lane delays, 28 bits (each link)
     - link
     - dp
     - quasi-static, taken while the synchronized trained is high
     - below 22.2 ns
     - not measured
   * - Heartbeat (each link)
     - link
     - dp
     - toggle every 8 link clocks, two flops
     - settling only
     - not measured
   * - Clock lost (each link)
     - dp
     - link
     - level, two flops
     - settling only
     - not measured
   * - link_reset_n and dp_reset_n into the receiver (each link)
     - reset generator
     - link, dp
     - two flops each
     - settling only
     - not measured
   * - Start sequence, STOP of ECLKSYNCB and RST of CLKDIVF and IDDRX2F
       (each link)
     - dp
     - edge clock
     - asynchronous primitive inputs, steps 16 dp clocks apart
     - none
     - not measured
   * - Lane data from the 300 MHz edge clock to the link clock (each link)
     - edge clock
     - link
     - IDDRX2F and CLKDIVF gearing
     - none, dedicated path
     - not measured
   * - Row write, column read and mosaic request queues, pointers of 7, 7
       and 8 bits (each SRAM)
     - dp
     - sram
     - tw_async_fifo, gray code, two flops
     - skew below 6.67 ns
     - not measured
   * - Column and mosaic response queues, pointers of 8 bits (each SRAM)
     - sram
     - dp
     - tw_async_fifo, gray code, two flops
     - skew below 6.67 ns
     - not measured
   * - Memories of the five SRAM queues (each SRAM)
     - dp, sram
     - sram, dp
     - written no later than the pointer moves
     - below 13.3 ns into sram, 22.2 ns into dp
     - not measured
   * - Flush handshakes of the five SRAM queues (each SRAM)
     - dp, sram
     - sram, dp
     - levels, two flops
     - settling only
     - not measured
   * - row_retired, 16 bits (each SRAM)
     - sram
     - dp
     - gray code, two flops
     - skew below 6.67 ns
     - not measured
   * - SRAM reset to sram_ready (each SRAM)
     - sram
     - dp
     - level, two flops
     - settling only
     - not measured
   * - Write data and tristate to the DQ cells, 72 bits (each SRAM)
     - sram
     - sram capture
     - phase offset of one VCO
     - below 4.167 ns less setup, at SRAM_CAPTURE_STEPS = 25
     - not measured
   * - Read data from the DQ cells, 36 bits (each SRAM)
     - sram capture
     - sram
     - phase offset of one VCO
     - below 2.500 ns less setup, at SRAM_CAPTURE_STEPS = 25
     - not measured
   * - Receive descriptor queue, pointers of 3 bits
     - eth_rx, dp
     - dp, eth_rx
     - tw_eth_async_fifo, gray code, two flops
     - skew below 8.0 ns
     - not measured
   * - Receive descriptor entries and receive buffer bytes
     - eth_rx
     - dp
     - written no later than the pointer that announces them
     - below 22.2 ns
     - not measured
   * - Three transmit descriptor queues, pointers of 2 bits
     - dp, eth_tx
     - eth_tx, dp
     - tw_eth_async_fifo, gray code, two flops
     - skew below 8.0 ns
     - not measured
   * - Transmit descriptor entries and transmit buffer bytes
     - dp
     - eth_tx
     - written no later than the pointer that announces them
     - below 16.0 ns
     - not measured
   * - eth_rx_reset or control_reset to both halves of the receive path
     - any
     - eth_rx, dp
     - two tw_sync bridges of three flops, asynchronous assertion
     - settling only
     - not measured
   * - eth_tx_reset or control_reset to both halves of the transmit path
     - any
     - eth_tx, dp
     - two tw_sync bridges of three flops, asynchronous assertion
     - settling only
     - not measured
   * - control_reset to the PHY reset counter (tw_top)
     - dp
     - eth_tx
     - level, two flops (tw_sync), high at power-up
     - settling only
     - not measured
   * - TXC forwarding
     - eth_tx
     - eth_tx TXC
     - ODDRX1F with constant data on the 90 degree phase, no reset
     - none
     - no path since 768aec4; before it, eth_tx_reset reached the cell
       2.64 to 3.88 ns after the eth_tx edge against the 2 ns phase
   * - Domain resets to SOFT_RESET and STATUS (tw_control)
     - link, sram, dp
     - dp
     - levels, two flops
     - settling only
     - not measured

Two crossings depend on more than the bound in their row.

The commit pointer of the echo FIFO moves by a whole echo at each commit,
3,586 entries at once, so many of its bits change on one edge and a sample
taken during the change can be any mix of the old and new codes. The read
side only tests the pointer for inequality with its own and takes at most one
entry per clock, and every entry up to the new commit point is written before
the pointer changes. A mixed sample can therefore only start the read of a
written entry one clock early, provided the bits settle within one dp period,
which the skew bound of 6.67 ns ensures. The pointer moves to zero in a flush,
where only a sample of all zeros is acted on, and that sample can only be
seen once every bit has settled.

The descriptor queues of the Ethernet block have no read register. Their
entries sit in distributed RAM that the read side reads directly, and the
entry and the pointer change on the same source edge, so the entry path must
also stay below the two destination periods in the table.

The sram to capture transfer and its return sit between two phases of PLL 1.
nextpnr derives both frequencies but ignores the phase, so scripts/crossings.py
holds them against 4.167 ns and 2.500 ns. In the routed whole design
(runs/pnr.md, attempt 10) they took 3.11 to 3.32 ns and 1.52 to 1.76 ns on
four seeds, without clock skew. The SRAM A pins placed alone (runs/sram_ooc.md) gave
2.35 ns and 1.30 ns, which left 0.32 ns against the first capture delay of
2.667 ns, so the capture delay was raised to 4.167 ns (25 steps).

rx_frame_good and rx_frame_dropped of the Ethernet block are pulses in
eth_rx and have no consumer yet, so they have no crossing. A consumer in dp
would need a stretch or a toggle crossing.

The flash controller runs in dp and drives MCLK from a dp flop through
USRMCLK, so it adds no crossing. Its pin timing is that of section "SPI
interface".

The SRAM_ACCESSES and MOSAIC_ACCESSES counters take their events from the dp
side of the request queues (tw_chain), so they need no crossing. The access
counters of the controller in the sram domain are left unconnected.

The same-clock boundaries between reset domains of dp (control, chain A,
chain B and the dp halves of the Ethernet block) are not clock crossings.
They follow the port rules of section "Resets and faults".

The Ethernet core placed alone (runs/ethernet_ooc.md) reported 0.92 ns to
0.94 ns from the gray pointers into their first synchronizer flop on seed 1.
That figure is out of context and does not fill the routed column.
