.. ============================================================================
.. pinout.rst : pin and bank plan for the CABGA381 package
.. ============================================================================

Pins and banks
==============

The image uses 170 of the 205 user pins of the LFE5U-85F in the CABGA381
package. Each polarization keeps its link and its SRAM on its own side of the
device. Link A and SRAM A are placed on the left (banks 6 and 7), and link B
and SRAM B on the right (banks 2 and 3). These four banks are full, so each
SRAM places its data, clock, control and low address pins on its side and
its highest address bits in the neighbouring top bank (bank 0 for SRAM A,
bank 1 for SRAM B). The Ethernet PHY, the reference clock, the reset input
and the LEDs sit in the top banks. The configuration flash and the
reconfiguration request use bank 8 at the bottom.

Banks
-----

Banks 0, 1, 2, 3, 6 and 7 run at 2.5 V and carry the LVDS inputs, the SRAMs
and the PHY. Bank 8 runs at 3.3 V with the configuration flash. The pin count
of every bank is given below, with the complement pins of the differential
pairs counted as used.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Available
     - Used
   * - 0
     - top
     - 2.5 V
     - 27
     - 14
   * - 1
     - top
     - 2.5 V
     - 33
     - 20
   * - 2
     - right
     - 2.5 V
     - 34
     - 34
   * - 3
     - right
     - 2.5 V
     - 33
     - 33
   * - 6
     - left
     - 2.5 V
     - 33
     - 33
   * - 7
     - left
     - 2.5 V
     - 32
     - 32
   * - 8
     - bottom
     - 3.3 V
     - 13
     - 4

The sides add up as follows. The left and right sides have no spare pin, and
the top keeps 26 spare pins.

.. list-table:: Sides
   :header-rows: 1

   * - Side
     - Banks
     - Available
     - Used
   * - top
     - 0, 1
     - 60
     - 34
   * - right
     - 2, 3
     - 67
     - 67
   * - left
     - 6, 7
     - 65
     - 65
   * - bottom
     - 8
     - 13
     - 4

Each side is filled as shown below.

.. list-table:: Pins per interface
   :header-rows: 1

   * - Interface
     - Left
     - Right
     - Top
     - Bottom
   * - Link A, four lanes and forwarded clock, as pairs
     - 10
     - 0
     - 0
     - 0
   * - SRAM A (A[20:0], DQ[35:0], CLK, CE#, WE#, ADV/LD#, OE#)
     - 55
     - 0
     - 7
     - 0
   * - Link B, four lanes and forwarded clock, as pairs
     - 0
     - 10
     - 0
     - 0
   * - SRAM B
     - 0
     - 57
     - 5
     - 0
   * - RGMII, MDC, MDIO and PHY reset
     - 0
     - 0
     - 15
     - 0
   * - Reference clock, reset and five LEDs
     - 0
     - 0
     - 7
     - 0
   * - Reconfiguration request
     - 0
     - 0
     - 0
     - 1
   * - Configuration flash (CSN, MOSI, MISO)
     - 0
     - 0
     - 0
     - 3
   * - Total
     - 65
     - 67
     - 34
     - 4

Placement rules
---------------

Every differential port is an LVDS input placed on the true pin (PIO A or C)
of a pin pair, and the complement pin (PIO B or D of the same site) is taken
by the input buffer. The complement has no port of its own and must carry
nothing else. The link inputs use the 100 ohm on-chip differential
termination, and the link receivers gear each lane by four with IDDRX2F.
Both exist only in the left and right banks, which is why each link and its
forwarded clock share one side bank.

The clock pins follow the rules below. They hold for any change of the plan.

.. list-table:: Clock and configuration pins
   :header-rows: 1

   * - Port
     - Pin
     - Function
     - Reason
   * - reference_clock
     - A6
     - ULC_GPLL1T_IN
     - dedicated PLL input, 25 MHz board oscillator
   * - link_a_forwarded_clock
     - H2
     - PCLKT6_0
     - reaches the left edge clock (ECLKSYNCB, CLKDIVF)
   * - link_b_forwarded_clock
     - L19
     - PCLKT3_0
     - reaches the right edge clock
   * - rgmii_rxc
     - B12
     - PCLKT1_0
     - primary clock input of the eth_rx domain
   * - flash_cs_n
     - R2
     - CSSPIN
     - flash select of the master SPI boot
   * - flash_mosi
     - W2
     - D0/MOSI
     - data to the flash
   * - flash_miso
     - V2
     - D1/MISO
     - data from the flash

The flash clock (MCLK) is a dedicated pin driven through USRMCLK after
configuration, so it has no port. The four lanes of each link sit in the same
DQS group as their forwarded clock (LDQ53 and RDQ53), next to it. The
complement pins of the reference clock (B6) and of RXC (C12) are left
unused to keep them quiet.

The reconfiguration request (reconfigure_n) must be wired on the board to
PROGRAMN, which is a bank 8 pin pulled up to 3.3 V. The request is therefore
an open-drain output in bank 8, so that no 2.5 V pad ever sees the 3.3 V
pull-up. It is released after configuration and driven low only to load the
image again from the flash. This places one pin in bank 8 where the
architecture plan had it in the top banks.

Every SRAM and RGMII data pin is registered in its I/O cell (IDDRX1F,
ODDRX1F or an I/O flip-flop), so the order of the bits within a bank has no
effect on timing. Single-ended ports have no on-chip termination. Because no
pin is driven while the device configures, the board must hold SRAM CE# and
WE# high and the PHY in reset with pull resistors until the image starts.

Pin plan
--------

Every port of tw_top is listed below with its pins, highest bit first. A
differential pin is given as true/complement. Ports that span two banks take
one row per bank. Pull gives the on-chip pull mode, and a dash means that
the setting does not apply.

.. list-table:: Pin plan
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Pins
     - Standard
     - Termination
     - Slew
     - Pull
   * - reference_clock
     - in
     - 0
     - A6
     - LVCMOS25
     - none
     - -
     - none
   * - reset_n
     - in
     - 0
     - D8
     - LVCMOS25
     - none
     - -
     - up
   * - led[4:0]
     - out
     - 0
     - D9 A8 A7 B8 C8
     - LVCMOS25
     - none
     - slow
     - none
   * - reconfigure_n
     - out, open drain
     - 8
     - U2
     - LVCMOS33
     - none
     - slow
     - up
   * - link_a_forwarded_clock
     - in
     - 6
     - H2/G1
     - LVDS
     - 100 ohm
     - -
     - -
   * - link_a_lane[3:0]
     - in
     - 6
     - K4/K5 K2/J1 J4/J5 G2/F1
     - LVDS
     - 100 ohm
     - -
     - -
   * - sram_a_clock
     - out
     - 6
     - L4
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_address[20:14]
     - out
     - 0
     - E8 C7 C6 D7 E7 D6 E6
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_address[13:0]
     - out
     - 6
     - P4 P3 P2 P1 N1 L1 M1 N2 L2 L3 M3 N3 P5 N4
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_dq[35:32]
     - inout
     - 6
     - K1 H1 K3 J3
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_dq[31:0]
     - inout
     - 7
     - E2 F2 F3 G3 H3 H5 G5 H4 E1 D2 D1 C1 C2 B2 B1 A2
       F5 E5 E3 F4 D3 C3 D5 E4 B3 A3 B4 C4 C5 B5 A5 A4
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_ce_n
     - out
     - 6
     - L5
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_we_n
     - out
     - 6
     - M5
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_adv_ld_n
     - out
     - 6
     - M4
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_a_oe_n
     - out
     - 6
     - N5
     - LVCMOS25
     - none
     - fast
     - none
   * - link_b_forwarded_clock
     - in
     - 3
     - L19/M19
     - LVDS
     - 100 ohm
     - -
     - -
   * - link_b_lane[3:0]
     - in
     - 3
     - N17/P16 N16/M17 L16/L17 L20/M20
     - LVDS
     - 100 ohm
     - -
     - -
   * - sram_b_clock
     - out
     - 3
     - N18
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_address[20:16]
     - out
     - 1
     - B17 D16 C16 B16 A16
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_address[15:0]
     - out
     - 3
     - T17 U16 U17 U18 T18 U19 R18 T19 U20 T20 R20 P20
       P18 P19 N20 N19
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_dq[35:34]
     - inout
     - 3
     - M18 L18
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_dq[33:0]
     - inout
     - 2
     - K20 J20 K19 J19 K18 J18 H20 G19 G20 F20 F19 E20
       E19 D20 D19 C20 K17 K16 J16 J17 H17 H18 H16 G16
       G18 F17 F18 E18 E17 D18 F16 E16 D17 C18
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_ce_n
     - out
     - 3
     - P17
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_we_n
     - out
     - 3
     - R16
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_adv_ld_n
     - out
     - 3
     - R17
     - LVCMOS25
     - none
     - fast
     - none
   * - sram_b_oe_n
     - out
     - 3
     - T16
     - LVCMOS25
     - none
     - fast
     - none
   * - rgmii_rxc
     - in
     - 1
     - B12
     - LVCMOS25
     - none
     - -
     - none
   * - rgmii_rx_ctl
     - in
     - 1
     - D11
     - LVCMOS25
     - none
     - -
     - none
   * - rgmii_rxd[3:0]
     - in
     - 1
     - A12 E12 D12 E11
     - LVCMOS25
     - none
     - -
     - none
   * - rgmii_txc
     - out
     - 1
     - B13
     - LVCMOS25
     - none
     - fast
     - none
   * - rgmii_tx_ctl
     - out
     - 1
     - C13
     - LVCMOS25
     - none
     - fast
     - none
   * - rgmii_txd[3:0]
     - out
     - 1
     - C14 A14 E13 D13
     - LVCMOS25
     - none
     - fast
     - none
   * - phy_mdc
     - out
     - 1
     - D14
     - LVCMOS25
     - none
     - slow
     - none
   * - phy_mdio
     - inout
     - 1
     - E14
     - LVCMOS25
     - none
     - slow
     - up
   * - phy_reset_n
     - out
     - 1
     - A15
     - LVCMOS25
     - none
     - slow
     - none
   * - flash_cs_n
     - out
     - 8
     - R2
     - LVCMOS33
     - none
     - slow
     - none
   * - flash_mosi
     - out
     - 8
     - W2
     - LVCMOS33
     - none
     - slow
     - none
   * - flash_miso
     - in
     - 8
     - V2
     - LVCMOS33
     - none
     - -
     - up

The LEDs are asserted high. led[0] is lit when both PLLs are ready, led[1]
and led[2] while link A and link B are trained, and led[3] and led[4] while
chain A and chain B are running.

Check
-----

scripts/check_pins.py checks constraints/tarwhine.lpf against this section,
the port list of rtl/top/tw_top.sv and the package data of the Trellis
database (iodb.json). It fails on any of the faults below and on any line
that it cannot parse:

- a port of tw_top that is not located or is located twice, or a LOCATE or
  IOBUF for a name that is not a port
- a pin that is not in CABGA381, or a pin used twice, complement pins
  included
- a differential port on a complement pin, or 100 ohm termination outside
  banks 2, 3, 6 and 7
- two VCCIO levels in one bank, taken from the I/O standards, or a level
  other than the one in the bank table
- a clock or configuration port off the pin function given in the table
  above, or a clock input without exactly one FREQUENCY line
- any difference between the LPF and the pin plan (pin, bank, standard,
  termination, slew, pull, open drain), or between the bank and side tables
  and the counts taken from the LPF and iodb.json

tests/test_pins.py runs the check on the committed LPF, which must pass, and
on the faulty copies described in tests/cases/pins/, each of which must fail
with its stated message.
