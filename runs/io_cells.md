<!-- ====================================================================== -->
<!-- io_cells.md : I/O cells of the packed design against tw_top's ports    -->
<!-- ====================================================================== -->

# I/O cells of the packed design

The interface leaves phy_mdio to the board pull-up and the PHY, and the LPF
gives the pin PULLMODE=UP. The RTL assigned 1'bz to the port. read_slang
reads that constant as undefined ("high-impedance state (Z) will be treated
as undefined state (X)"), the deminout pass of synth_ecp5 then demotes the
port ("Demoting inout port tw_top.phy_mdio to output."), and nextpnr packs
it as a TRELLIS_IO with DIR OUTPUT whose data input I is the net
`phy_mdio$const`, which has no driver. The bitstream would hold an enabled
output on MDIO at a level that nothing sets. Simulators keep the Z, so no
testbench could see this.

The pin now has a BB with T tied high and I tied low (b2dbabf), so its I/O
cell is bidirectional with the output disabled.

## Check

`scripts/check_io_cells.py` reads the synthesis log and the netlist that
`nextpnr-ecp5 --pack-only --write` gives. It fails on a demoted inout port,
on a pin with no I/O cell or with two, on a cell whose DIR does not fit its
port (INPUT for an input, OUTPUT for an output, INPUT or BIDIR for an
inout), and on an output or bidirectional cell whose data or output enable,
direct or from the I/O logic, is on a net without a driver. `make pack`
writes `build/pack/packed.json` and runs it, so CI runs it on the whole
design.

## Runs

Both runs synthesized with `flow/synth.sh` and packed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/tarwhine.lpf --pack-only --write`.

On c82065c, before the repair, the check fails with the three faults of
phy_mdio and nothing else.

```
check_io_cells: synthesis demoted inout port tw_top.phy_mdio to an output
check_io_cells: phy_mdio: inout port has I/O cell phy_mdio$tr_io with DIR OUTPUT
check_io_cells: phy_mdio: input I of I/O cell phy_mdio$tr_io (OUTPUT) is on a net without a driver
check_io_cells: 3 faults in the I/O cells of 160 pins
```

On b2dbabf (`make pack`) it passes, and the synthesis log holds no
demotion line.

```
check_io_cells: 160 pins, one I/O cell each with the port's direction, no inout port demoted
```

The two management cells of the packed netlist of b2dbabf are given below.

| Cell | DIR | I | T | O |
|---|---|---|---|---|
| `phy_mdc$tr_io` | OUTPUT | `$PACKER_GND_NET` | unconnected | unconnected |
| `mdio_buffer` | BIDIR | `$PACKER_GND_NET` | `$PACKER_VCC_NET` | `mdio_unused`, no load |

The packed design of b2dbabf has 71,359 TRELLIS_COMB against 71,400 at
c82065c, with the same 59,610 TRELLIS_FF, 177 DP16KD and 147 MULT18X18D.
The cause of the 41 fewer LUTs was not looked into.

## Not checked

The check reads the direction of each cell and its drivers, not the I/O
type, pull or slew, which `scripts/check_pins.py` holds against the LPF. The
level of the pin in a configured device was not measured.
