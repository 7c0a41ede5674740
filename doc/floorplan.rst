.. ============================================================================
.. floorplan.rst : placement regions of the whole design
.. ============================================================================

Floorplan
=========

Each polarization is placed on the side of the die that holds its pins.
Chain A, with link A and SRAM A in banks 6 and 7, takes the left half, and
chain B, with link B and SRAM B in banks 2 and 3, the right half. The shared
units (phase generator, control, Ethernet, flash controller) have no region
and settle between the two chains.

Only the multipliers and block RAMs are confined. The fabric cells of every
unit stay free, because neither placer legalized region constraints on logic
cells at this fill, and the placer then pulls the logic of each unit towards
its confined blocks. The hook ``flow/floorplan.py`` sets the regions before
placement (``FLOORPLAN=rows``, the default of ``make pnr``).

Device rows
-----------

The LFE5U-85F has its multipliers and block RAMs in full-width rows of the
tile grid, which spans x 0 to 126 and y 0 to 95 (y counted from the top
edge). The rows used by the regions are listed below.

.. list-table:: Multiplier and block RAM rows
   :header-rows: 1

   * - Row (y)
     - Blocks
     - Per row
   * - 10, 34, 58
     - MULT18X18D
     - 52
   * - 22, 46, 70, 82
     - DP16KD
     - 52

Regions
-------

The regions below hold the MULT18X18D and DP16KD cells of the named units.
The compressor and focuser regions overlap on row 34, so each chain's two
largest units share one multiplier row and keep one of their own.

.. list-table:: Regions of the rows floorplan
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Blocks of
     - Rows reached
   * - chain_a_compressor
     - 1 to 63, 30 to 94
     - u_chain_a.compressor
     - MULT 34, 58; EBR 46, 70, 82
   * - chain_b_compressor
     - 64 to 126, 30 to 94
     - u_chain_b.compressor
     - MULT 34, 58; EBR 46, 70, 82
   * - chain_a_focuser
     - 1 to 63, 1 to 40
     - u_chain_a.focuser
     - MULT 10, 34; EBR 22
   * - chain_b_focuser
     - 64 to 126, 1 to 40
     - u_chain_b.focuser
     - MULT 10, 34; EBR 22
   * - chain_a_side
     - 1 to 63, 1 to 94
     - the rest of u_chain_a and phase generator chain 0
     - every row of the left half
   * - chain_b_side
     - 64 to 126, 1 to 94
     - the rest of u_chain_b and phase generator chain 1
     - every row of the right half

Reasons
-------

Without regions, the static placer spread each range compressor (about
19,700 cells) across the die, with chain A's centred inside chain B's half,
and router2 ended with about 27,000 overused wires. Confining each chain's
blocks to its side cut the placed wirelength by 28 to 30 percent and let the
design route. Splitting a side's multiplier rows between the compressor and
the focuser keeps each unit's multipliers next to its own block RAMs and
away from the other unit's arithmetic. The phase generator's two output
chains feed one polarization each, so they are kept with their chains, and
its shared rate stage stays free between them.

The compressors fill the lower rows, nearer the link pins in banks 6 and 3,
and the focusers the upper rows. The corner turn, the SRAM controller and
the mosaic of each chain are placed by the placer near the SRAM pins of
their side. The placement of the committed seed at b2dbabf is drawn in
``runs/placement_b2dbabf.png`` (one dot per placed cell, coloured by unit).
