.. ============================================================================
.. clocks.rst : clock plan, PLL settings and reset domains
.. ============================================================================

Clocks and resets
=================

The design runs in seven clock domains. Two PLLs derive the dp, sram and
eth_tx clocks from the 25 MHz board oscillator. Each link receiver makes its
own 150 MHz link clock from the 300 MHz forwarded clock of its link, and the
PHY supplies the 125 MHz receive clock. All clocks are asynchronous to each
other, including the outputs of one PLL, and every crossing is synchronized.
The module tw_clocks (rtl/top/tw_clocks.sv) holds the two PLLs, qualifies
their lock and generates the reset of every domain.

Clocks
------

The clocks of the design are given below.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ref
     - 25 MHz
     - board oscillator on A6 (ULC_GPLL1T_IN)
     - both PLLs, lock qualification
   * - dp
     - 90 MHz
     - PLL 0, CLKOP
     - both chains, phase generator, control, register bus
   * - sram
     - 150 MHz
     - PLL 1, CLKOP
     - both SRAM controllers and their forwarded SRAM clocks
   * - sram capture
     - 150 MHz, delayed
     - PLL 1, CLKOS
     - SRAM read data registers in the I/O cells
   * - eth_tx
     - 125 MHz
     - PLL 1, CLKOS2
     - RGMII transmit
   * - eth_tx TXC
     - 125 MHz, 90 degrees
     - PLL 1, CLKOS3
     - the ODDRX1F that forwards TXC
   * - eth_rx
     - 125 MHz
     - PHY RXC on B12 (PCLKT1_0)
     - RGMII receive
   * - link_a, link_b
     - 150 MHz
     - forwarded 300 MHz clock on PCLKT6_0 or PCLKT3_0, ECLKSYNCB, CLKDIVF by 2
     - link receiver of each link

PLL settings
------------

Each PLL divides the reference by CLKI_DIV and locks the feedback output,
CLKOP, to CLKFB_DIV times the divided reference. The VCO runs at the CLKOP
frequency times CLKOP_DIV and must stay within 400 to 800 MHz, and the
divided reference must be at least 3.125 MHz. Every other output divides the
VCO by its own divider. The settings are given below.

.. list-table:: PLL dividers
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - Divided reference
     - CLKFB_DIV
     - Feedback
     - VCO
   * - 0
     - 5
     - 5 MHz
     - 18
     - CLKOP, 90 MHz
     - 720 MHz (CLKOP_DIV 8)
   * - 1
     - 1
     - 25 MHz
     - 6
     - CLKOP, 150 MHz
     - 750 MHz (CLKOP_DIV 5)

nextpnr writes each divider into the bitstream as its value less one and
copies CLKOx_CPHASE (7 bits) and CLKOx_FPHASE (3 bits) unchanged. An output
has 0 degrees with CPHASE equal to its divider less one and FPHASE zero, so
all such outputs of a PLL rise together. Each CPHASE step above that delays
the output by one VCO period, and each FPHASE step by an eighth of one. The
outputs and their phase steps are given below.

.. list-table:: PLL outputs and phase steps
   :header-rows: 1

   * - Output
     - DIV
     - CPHASE
     - FPHASE
     - Delay
     - Coarse step
     - Fine step
   * - dp (PLL 0 CLKOP)
     - 8
     - 7
     - 0
     - 0
     - 1.389 ns, 45 degrees
     - 0.174 ns, 5.6 degrees
   * - sram (PLL 1 CLKOP)
     - 5
     - 4
     - 0
     - 0
     - 1.333 ns, 72 degrees
     - 0.167 ns, 9 degrees
   * - sram capture (CLKOS)
     - 5
     - 4 + s / 8
     - s mod 8
     - s x 0.167 ns, 4.167 ns (225 degrees) for s = 25
     - 1.333 ns, 72 degrees
     - 0.167 ns, 9 degrees
   * - eth_tx (CLKOS2)
     - 6
     - 5
     - 0
     - 0
     - 1.333 ns, 60 degrees
     - 0.167 ns, 7.5 degrees
   * - eth_tx TXC (CLKOS3)
     - 6
     - 6
     - 4
     - 2.000 ns, 90 degrees
     - 1.333 ns, 60 degrees
     - 0.167 ns, 7.5 degrees

The TXC phase of 90 degrees is exact, because 2 ns is one and a half VCO
periods. The capture delay s is the parameter SRAM_CAPTURE_STEPS of
tw_clocks (0 to 39). Its default of 25 (4.17 ns) is the centre of the 3.0 to
5.3 ns window in which both capture transfers of the SRAM controller close
(section "SRAM controller"), with the board delays of that section, which
are assumed. nextpnr derives the frequency of every PLL
output from the 25 MHz constraint on the reference pin, but it ignores the
phase, so the capture and TXC timing is carried by the I/O budgets.

The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are the values that the open
ECP5 flow uses for every divider set. They were not derived for the 5 MHz
divided reference of PLL 0, and nextpnr writes zero for any attribute that
is left out.

Lock qualification
------------------

The LOCK output of a PLL can toggle while the PLL acquires. LOCK is taken
through two flip-flops into the ref domain, and the PLL counts as ready once
LOCK has stayed high for 1,024 reference cycles (41 us). It stops counting
as ready as soon as the synchronized LOCK falls, and the raw LOCK also
asserts the resets of the PLL's domains directly, before the qualifier has
seen the loss. The ready flags reach the control block in dp as pll_ready,
through two flip-flops.

Reset domains
-------------

Every domain has its own active-high reset. A reset is asserted
asynchronously as soon as any of its sources is asserted, and it is
released through three flip-flops of its own clock (tw_reset_sync) once all
its sources are clear. All resets start asserted when configuration ends. A
reset whose clock is stopped stays asserted until the clock runs again. The
domains and their sources are given below.

.. list-table:: Reset domains
   :header-rows: 1

   * - Reset
     - Clock
     - Sources
   * - control_reset
     - dp
     - reset_n, PLL 0 not ready
   * - chain_a_reset, chain_b_reset
     - dp
     - reset_n, PLL 0 not ready, software_reset_chain_a or _b
   * - link_a_reset, link_b_reset
     - link_a, link_b
     - reset_n, software_reset_link_a or _b
   * - sram_a_reset, sram_b_reset
     - sram
     - reset_n, PLL 1 not ready, software_reset_sram_a or _b
   * - eth_rx_reset
     - eth_rx
     - reset_n
   * - eth_tx_reset
     - eth_tx
     - reset_n, PLL 1 not ready

reset_n is the board reset pin (D8), asserted low. The six software reset
inputs are the bits of the SOFT_RESET register of the control block, each a
one-cycle pulse in dp when the host writes a one. A pulse asserts the reset
of its domain at once, and the reset is released three cycles of the
domain clock after the pulse. The Ethernet domains have no software reset,
because the host would lose the path that releases it. Every source must be
a flip-flop output or a pin, because a glitch on a source asserts the
reset. The sram capture and TXC clocks drive only I/O registers, which have
no reset.

Resets and faults
-----------------

This section gives what the reset of each domain alone does. A reset of one
domain clears only the logic of that domain, and the logic on the other
side of each crossing keeps its state and carries on. The rules below hold
at every port.

- While a domain is in reset, every stream port that it owns holds its
  valid and ready low.
- A port on a crossing accepts no transfer while the logic on either side is
  in reset. The side that is not in reset sees ready low, or valid low, from
  the cycle in which the reset of the other side reaches it through a
  synchronizer until the end of that reset has reached it the same way.
- A transfer that was in flight when the reset asserted is lost, and the
  logic on the other side sees only that ready or valid fell.
- A transfer may arrive in the first cycle after a reset ends, and it is
  accepted or refused by ready as in any other cycle.

What each reset does is given below.

.. list-table:: Reset of each domain
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
   * - link_a_reset
     - link receiver A (training, deskew, framing, CRC) and the whole echo
       FIFO A; an echo cut in the compressor's read is ended with echo_abort
       and completed with zeros, and the compressor sends it as a zero echo
     - everything of polarization B. A link loss without this reset keeps
       the committed echoes, which drain into range compressor A
   * - chain_a_reset
     - range compressor A, the dp side of corner turn A, centroid estimator A,
       focuser A, mosaic A and the chain A context of the phase generator
     - link receiver A, SRAM controller A, chain B, the Ethernet output of
       polarization B
   * - sram_a_reset
     - the sram side of SRAM controller A, and the SRAM A pins go idle (CE#
       high)
     - everything of polarization B. Chain A is not reset. Its requests
       wait at ready low and corner turn A flushes the ring, with the
       outcome of section "Mosaic pipeline", "Ring flush"
   * - link_b_reset, chain_b_reset, sram_b_reset
     - as for polarization A
     - as for polarization A, with the roles of A and B exchanged
   * - eth_rx_reset
     - RGMII receive, frame check and the write side of the receive FIFO.
       Frames that arrive meanwhile are dropped.
     - the register bus, image output and both chains
   * - eth_tx_reset
     - RGMII transmit and the read side of the transmit FIFO, with TX_CTL
       held low
     - both chains, whose image lines wait at line_ready low
   * - control_reset
     - the register file, the active sets, the counters, the register bus
       and the dp side of the Ethernet block. Both chains stop at their next
       echo boundary, their open bursts are declared missing, and the bursts
       already closed are focused and read out with the settings in use at
       the reset (section "Resets" of the control block)
     - every other domain, which stays in reset only if its own sources are
       asserted

A lost link (forwarded clock stopped, training lost or framing errors) does
not assert link_a_reset. The link receiver restarts its own training and
framing and drops the uncommitted part of its echo FIFO, while committed
echoes drain, so the range FFT never sees a cut frame. The chain rejoins at
the next burst start and flags the missing bursts in the line headers. If
the forwarded clock is stopped while link_a_reset is asserted, the reset
stays asserted until the clock runs again.

Crossings made by tw_clocks
---------------------------

The crossings inside tw_clocks are given below for the crossing table of the
design. Each reset synchronizer takes an asynchronous assertion and releases
through three flip-flops of the destination clock. The last flip-flop of the
chain and control resets is built once for each unit it feeds (14 per chain,
4 for control), every copy set by the same request and fed by the same
second stage, so that no reset net spans the die.

.. list-table:: Crossings in tw_clocks
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - reset_n
     - pin
     - all nine resets
     - reset synchronizer
   * - LOCK of PLL 0 and PLL 1
     - PLL
     - ref
     - two flip-flops (lock_meta, lock_sync)
   * - LOCK and ready of PLL 0
     - PLL, ref
     - control, chain_a and chain_b resets (dp)
     - reset synchronizer
   * - LOCK and ready of PLL 1
     - PLL, ref
     - sram_a, sram_b (sram) and eth_tx resets
     - reset synchronizer
   * - ready
     - ref
     - pll_ready (dp)
     - two flip-flops
   * - software_reset_link_a, _link_b
     - dp
     - link_a, link_b resets
     - reset synchronizer
   * - software_reset_sram_a, _sram_b
     - dp
     - sram_a, sram_b resets (sram)
     - reset synchronizer
   * - software_reset_chain_a, _chain_b
     - dp
     - chain_a, chain_b resets (dp)
     - same clock, released through three flip-flops

The sram, sram capture, eth_tx and TXC clocks come from one VCO, and their
rising edges meet every 40 ns. The design still treats every path between
them as a crossing, and only the I/O registers use the capture and TXC
phases.
