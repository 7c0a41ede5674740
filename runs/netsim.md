<!-- ====================================================================== -->
<!-- netsim.md : synthesized netlist in the top-level testbench             -->
<!-- ====================================================================== -->

# Netlist smoke test and four-state run

The synthesized netlist of main at 4383f7b (`build/synth/tw_top.json`, the
output of `flow/synth.sh` after `flow/chain_ends.py` and `flow/tie_offs.py`)
was written as Verilog and simulated in two ways. `make netsim` runs the
top-level testbench (`tb/top/tw_top_tb.sv`, with its board, link and host
models) on the netlist in Verilator. `make fourstate` runs the netlist from
reset in Icarus Verilog 13 with every flip-flop starting unknown. Neither
target is in CI, because the netlist alone takes 13 minutes to compile in
Icarus and over 20 minutes to build in Verilator.

## 1. Netlist preparation

`flow/netlist_sim.py` rewrites the JSON and `yosys read_json; write_verilog
-noattr` writes it out. Two changes are made that leave the logic as it is.
The 1,189 carry outputs that `flow/chain_ends.py` leaves tied to an undefined
constant get a net of their own, because a constant is not a legal output
connection in Verilog (Icarus refuses the file). Cells whose library model
cannot be used are renamed to a bench model with the same ports.

The cells of the netlist and the model each one runs on are given below.
The Yosys library (`ecp5/cells_sim.v` in `yosys-config --datdir`) is read
where it lies with `NO_INCLUDES` defined, because `common_sim.vh` already
includes the flip-flop and I/O wrappers that `cells_sim.v` includes again.

| Cell            | Count  | Model                                                          |
|-----------------|--------|----------------------------------------------------------------|
| TRELLIS_FF      | 57,011 | Yosys library                                                  |
| LUT4            | 33,523 | Yosys library                                                  |
| CCU2C           | 13,787 | Yosys library                                                  |
| TRELLIS_DPR16X4 | 1,225  | Yosys library                                                  |
| DP16KD          | 176    | `tb/netsim/tw_netsim_dp16kd.v` (library cell is a black box)   |
| MULT18X18D      | 147    | `tb/netsim/MULT18X18D.v` (absent from the library)             |
| TRELLIS_IO      | 72     | Yosys library in Icarus, `tb/netsim/tw_netsim_io.v` in Verilator |
| DELAYF          | 13     | `tb/primitives/DELAYF.v`, `tb/fourstate/DELAYF.v` in Icarus    |
| IDDRX2F         | 8      | `tb/primitives/IDDRX2F.v`                                      |
| ODDRX1F         | 8      | `tb/primitives/ODDRX1F.v`                                      |
| IDDRX1F         | 5      | `tb/primitives/IDDRX1F.v`                                      |
| CLKDIVF, ECLKSYNCB, EHXPLLL | 2 each | `tb/primitives/`                                   |
| USRMCLK         | 1      | `tb/primitives/USRMCLK.v`                                      |

The DP16KD of the library declares only its ports and parameters, so a
first Verilator build ran with every block RAM output at zero. That build
trained both links and measured every clock, but no ARP request was
answered, because the receive FIFO of the Ethernet block is a block RAM.
The model written for the netlist follows the INITVAL order of Yosys's
block RAM map (1,024 rows of 18 bits, widths below 9 in the 16 bits outside
the parity positions, width 36 in two rows). The TRELLIS_IO of the library
compares T with Z, which Verilator refuses ("Unsupported: tristate in
top-level IO"). `tb/sram/BB.v` and `tb/sram/OFS1P3DX.v` of the RTL benches
are not read, because the library has both, and DCCA and DELAYG do not
occur in the netlist.

## 2. Smoke test

The bench is `tb/netsim/tw_netsim_tb.sv`, which instantiates
`tw_top_tb` and prints PLL lock, the release of every domain reset and the
frequency of each clock over 1,000 cycles. `tw_top_tb` is built with
`TW_NETLIST` defined, which takes the SRAM DQ drive from the flattened nets
(`\u_chain_a.sram.dq_out_pin` and `\u_chain_a.sram.dq_tristate_pin`), and
it now prints the IDENT value it reads. The case is `short` cut at the first
echo of subswath 1 (65 frames per link), so the first burst of subswath 0
is focused and its 10 lines per polarization are compared bit for bit with
the model. The test passes only when the log holds the PASS line, every PLL,
reset and clock line with each clock within 0.1 % of its nominal frequency,
IDENT 54570001, a STATUS with both links trained, ECHOES equal to the
frames sent on both links and every expected line matched.

Verilator was chosen because the same bench already runs in it and Icarus
takes 13 minutes only to compile the netlist (section 4). The build takes
22.6 minutes with three jobs (Verilator 6 minutes, gcc 16 minutes). Code that
runs once is compiled without optimization, because the initial contents of
the 176 block RAMs make one file that gcc had not finished after 50 minutes
at the default setting.

The first build, with the black-box DP16KD, printed the lines below. Clocks,
PLLs and link clocks were right, but no frame was answered.

```
1261 ns  NETSIM  PLL 1 locked
1262 ns  NETSIM  PLL 0 locked
2000 ns  NETSIM  reset_n released
42327 ns  NETSIM  led 0 high, both PLLs ready
48994 ns  NETSIM  clock link_b 150.033 MHz
48998 ns  NETSIM  clock sram 150.008 MHz
49000 ns  NETSIM  clock link_a 149.973 MHz
50330 ns  NETSIM  clock eth_tx 125.006 MHz
53449 ns  NETSIM  clock dp 90.004 MHz
310000 ns  FAIL  no ARP reply
```

The offsets match the bench (reference oscillator +60 ppm, link A -180 ppm,
link B +220 ppm). The reset lines of that build were printed at 0 ns,
because two-state nets start at zero, so each reset is now seen asserted
before its release is reported.

The build with the block RAM model had not finished when this record was
written (gcc still on one of its two halves after 28 minutes on the loaded
machine), so the smoke test has not yet run on the netlist with working
block RAMs. Its pass criteria above are unchanged, and the outcome belongs
in this section once `make netsim` has run.

## 3. Planted fault

The copy for the planted fault has the INIT of the receive MAC's reset LUT
inverted (`flow/netlist_sim.py --plant
lut_init:u_ethernet.core.mac_rx.reset_LUT4_Z`, one line of the Verilog
differs: `16'h00ff` becomes `16'hff00`), so the MAC is held in reset while
eth_rx runs. The test expects a failing exit, no PASS line and "FAIL  no
ARP reply", with the run cut at 1 ms. The copy is built without C++
optimization (15 minutes with one job) because the failure shows within the
first 310 us.

`TW_NETSIM=1 TW_NETSIM_JOBS=1 pytest tests/test_netsim.py -k planted`
passed in 23.5 minutes (build and run). The copy printed the lines below.

```
2019 ns  NETSIM  link_a_reset and link_b_reset released
42318 ns  NETSIM  sram_a_reset and sram_b_reset released
42322 ns  NETSIM  eth_tx_reset and eth_rx_reset released
42327 ns  NETSIM  control_reset released
310000 ns  FAIL  no ARP reply
1000000 ns  FAIL  time-out after 1 ms: frames sent A 0 B 0, lines received 0 and 0
FAIL tw_top_tb 2 errors
```

This failure proves nothing yet about the check. The netlist without the
fault failed the same way when its block RAMs were black boxes, and it has
not yet run with the block RAM model, so the unfaulted netlist has not been
seen to answer ARP.

## 4. Four-state run

The RTL is beyond Icarus 13. After two mechanical rewrites of a copy
(named struct assignment patterns made positional, string parameters
untyped), elaboration still stopped on these constructs:

| Construct                                                        | Sites                                                         |
|------------------------------------------------------------------|---------------------------------------------------------------|
| assignment pattern naming struct members (`'{field: value}`)     | 4, in the focuser, burst timing and burst events              |
| `parameter string` passed on to a submodule                      | 14 declarations ("Unable to bind variable")                   |
| enum variable assigned a conditional of two enum constants       | 11 ("This assignment requires an explicit cast")              |
| variable index into an outer dimension of a packed array         | 5, in link training, mosaic and control                       |
| automatic variables in a fork (`tb/primitives/DELAYF.v`)         | 1 ("Overriding the default variable lifetime")                |

The run therefore uses the netlist. Because the library's TRELLIS_FF starts
at its set or reset value, as configuration does on the device,
`tb/fourstate/ff_unknown_map.v` maps every TRELLIS_FF back to a Yosys
flip-flop without an initial value, so an output is known only through its
reset or its data. The bench (`tb/fourstate/tw_fourstate_tb.sv`) starts
checking each pin when the reset of its domain falls: the SRAM pins with
sram_a_reset or sram_b_reset, the RGMII transmit pins and phy_reset_n with
eth_tx_reset, the LEDs with control_reset, and the constant pins (flash,
MDC, MDIO, reconfigure_n) with reset_n. The SRAM DQ pins are pulled down and
MDIO is pulled up, so a released pin is known and only a driven X fails.

The run was not completed. Icarus compiled the netlist in 13 minutes (a
298 MB vvp file). vvp was stopped twice before it printed its first line,
the release of reset_n at 2 us: after 9 minutes at 16 GB, growing by about
2 GB a minute, and after 6 minutes at 10 GB. The first-known values of the
pins, and the failure of the copy with phy_reset_n left without its reset
(`flow/netlist_sim.py --plant unreset:phy_reset_n`), were therefore never
seen. Both tests of `tests/test_fourstate.py` are strict expected failures,
and vvp is held to 12 GB so that the target cannot exhaust the machine.

## 5. Not checked

Nothing was simulated with SDF delays. The smoke test covers one burst of
each polarization and no reset, link loss or stall scenario. The four-state
run did not run.
