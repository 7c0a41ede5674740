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
     - not built
     - not built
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
active geometry into burst descriptors. The flash update path is specified
here although it is not built.

.. include:: spec/registers.rst

.. include:: spec/host_protocol.rst

.. include:: spec/control.rst

Flash update path
=================

The configuration flash holds two images. The golden image is written at
production and is never written by the design. The primary image is the one
that the host replaces in the field. The flash image is assembled with
ecpmulti from the golden and the primary bitstream, each packed by ecppack,
and ecppack --bootaddr sets the multiboot address that the configuration
logic loads next. When the primary image fails to load, the device falls
back to the golden image, so a failed or cut update leaves a working board.
The region addresses and the flash size are not yet fixed.

An update runs as follows.

#. The host writes the new primary image in blocks through the flash
   controller's registers at 0x004000.
#. The controller erases and programs only the primary region.
#. The controller reads the primary region back and compares it, and
   reports the result in its status.
#. The host then requests reconfiguration, and reconfigure_n pulls PROGRAMN
   low.

The flash is reached through flash_cs_n, flash_mosi and flash_miso in bank 8
and through MCLK, which USRMCLK drives after configuration. Commands to other
units run normally during an update, and a write to a flash register while
an update runs is refused (section "Flash update").

This unit is not built yet. Its registers, its clock and its timing are to be
defined with it. The current top level holds flash_cs_n high and
reconfigure_n released, and a flash-region access has no responder.

===========================
Budgets and clock crossings
===========================

The rates, memory sizes, latencies and resources of the sections above are
derived against the device and the operating range in the first section
below, and every crossing between clocks is listed with its routed-delay
bound in the second.

.. include:: spec/budgets.rst

.. include:: spec/crossings.rst
