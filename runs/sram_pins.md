<!-- ====================================================================== -->
<!-- sram_pins.md : SRAM address and control output delay, packing          -->
<!-- ====================================================================== -->

# SRAM address and control pins behind an output delay

The SRAM I/O budget found the address and control hold margin at the SRAM
at -0.51 ns. The forwarded clock left its ODDRX1F 0.28 ns before an address
left its OREG, against an assumed SRAM hold time of 0.50 ns. A fixed output
delay of 60 taps behind each OREG cannot be packed by nextpnr-ecp5 0.11.1:
a flip-flop with syn_useioff that feeds a DELAYG stops the packer with
"Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC". An
ODDRX1F that feeds a DELAYG is packed into one I/O cell.

Every address and control pin, ADV/LD# included, now leaves an ODDRX1F with
the same value in both halves, followed by a DELAYG with DEL_VALUE 60. The
clock and the address then leave the same cell type and the delay sets the
hold margin alone. The ODDRX1F cells power up low, so the forwarded clock
is held low for the first two sram cycles after configuration.

## Packing

The whole design was synthesized with `flow/synth.sh` and packed with
`nextpnr-ecp5 --pack-only` (`make synth pack`, 8.7 minutes) at the RTL of
6d2c432, and the same was run at 9a674e4 for comparison (11.0 minutes on a
loaded machine). A second pack of 6d2c432 wrote its packed netlist
(`--write`), which gives the settings of every I/O cell below.

```
Info: IOLOGIC component u_chain_a.sram.g_pin[0].pin_delay connected to PIO Bel X0/Y83/PIOC
Info: 	             IOLOGIC:     120/    224    53%
Info: 	            SIOLOGIC:      23/    141    16%
Info: 	        TRELLIS_COMB:   69940/  83640    83%
```

| Cells                                   | Count | MODE          | DELAY.OUTDEL | DEL_VALUE |
|-----------------------------------------|-------|---------------|--------------|-----------|
| address, side banks (IOLOGIC)           | 30    | IDDRX1_ODDRX1 | ENABLED      | 60        |
| address, bank 0 and 1 (SIOLOGIC)        | 12    | IDDRX1_ODDRX1 | ENABLED      | 60        |
| CE#, WE#, ADV/LD#, OE# (IOLOGIC)        | 8     | IDDRX1_ODDRX1 | ENABLED      | 60        |
| forwarded clock (IOLOGIC)               | 2     | IDDRX1_ODDRX1 | DISABLED     | 0         |

The counts against the commit before the change are given below.

| Figure       | 9a674e4 | 6d2c432 |
|--------------|---------|---------|
| TRELLIS_COMB | 69,964  | 69,940  |
| TRELLIS_FF   | 57,444  | 57,446  |
| IOLOGIC      | 118     | 120     |
| SIOLOGIC     | 23      | 23      |
| DP16KD       | 177     | 177     |
| MULT18X18D   | 147     | 147     |

The 48 address, CE#, WE# and OE# registers were already OREG cells in
their I/O logic, so the count rises by the two ADV/LD# cells only. The
design fits as before. CE# and WE# now have their reset in a LUT ahead of
the ODDRX1F instead of on the register's LSR. The pin harness of
`test_pins_in_io_cells` (the controller on the SRAM A pins, placed and
routed at 150 MHz) reached 180.2 MHz on the sram clock, against 173.3 MHz
at 9a674e4.

## Budget

| Figure                        | OREG, no delay | ODDRX1F, 60 taps |
|-------------------------------|----------------|------------------|
| address path to the pin (ns)  | 2.854 to 2.884 | 4.075 to 4.109   |
| setup margin at the SRAM (ns) | 4.51           | 3.28             |
| hold margin at the SRAM (ns)  | -0.51          | 0.72             |

The figures come from the Trellis database (ODDRX1F clock to output
0.739 to 0.743 ns), the fixed 0.10 ns hop of the SDF and the assumed tap
of 25 ps. Both margins stay positive for tap steps from 13.1 ps to 79.7 ps.

## Routed seed

The packed netlist of 6d2c432 was placed and routed on seed 1 alone
(`scripts/pnr.py --seeds 1`, rows floorplan, router1, 47 minutes on a
loaded machine). It routed completely and missed timing as the earlier
netlists do (dp_clock 71.0 MHz, sram_clock 109.3 MHz, link clocks 141.1 and
140.0 MHz). Its configuration holds 50 output delays of 60 taps, spread
over I/O cells A to D. The first run of `scripts/io_budget.py` read only
the 30 of them in cells A and B and stopped, and the script was corrected.
It then gave every table without a negative margin.

```
address and control output delay, 60 taps        1.500     1.500
margin (address and control at the SRAM)         3.283     0.716
sram flop to DQ cell ... margin                             0.790
DQ cell to sram flop ... margin                             0.395
all (capture delay window)                        3.899     4.408
io_budget: 13 tables, 0 with a negative margin
```

This netlist was synthesized before MINIMUM_EYE was raised to 10, and the
script reads MINIMUM_EYE from the RTL. One seed was routed, not four.

## Not checked

The testbench models pass the DELAYG input straight through and take the
address at the clock edge, so no simulation checks the hold margin. No
hardware was run.
