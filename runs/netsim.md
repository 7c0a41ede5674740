<!-- ====================================================================== -->
<!-- netsim.md : synthesized netlist in the top-level testbench             -->
<!-- ====================================================================== -->

# Netlist smoke test and four-state run

The synthesized netlist of main at 4383f7b (`build/synth/tw_top.json`, the
output of `flow/synth.sh` after `flow/chain_ends.py` and `flow/tie_offs.py`)
was written as Verilog and simulated in Verilator by `make netsim`, which
runs the top-level testbench (`tb/top/tw_top_tb.sv`, with its board, link
and host models) on it. `make fourstate` (section 4) runs a behavioural
netlist that Yosys writes from the RTL in Icarus Verilog 13, from power-up
with every register and memory unknown, and the same bench was also run
once on the cell netlist. Neither target is in CI, because a build takes
several minutes in Icarus and over 20 minutes in Verilator.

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

### 2.1 Smoke test passed

The netlist of the RTL of 0692477 (`make synth` at 5dcff52) was built with the
block RAM model, the DELAYG model that the SRAM address delays now need,
and the generated functions split at 2,000 statements, which brought the
build down to about 15 minutes. Two bench faults had stopped the earlier
attempts: the SRAM traffic counters and cut-echo checks of the top-level
bench read the RTL hierarchy, which the flattened netlist lacks, and the
control reset was compared with a 3-bit value after it gained a fourth
copy. The test's check for a failure also matched the CRC_FAILS counter
line, and now matches FAIL as a word. `make netsim` at 5dcff52 passed both
tests in 29.5 minutes beside other work. The run printed the lines below.

```
42327 ns  NETSIM  control_reset released
53449 ns  NETSIM  clock dp 90.004 MHz
115400 ns  NOTE  IDENT reads 54570001
counter ECHOES           A 65 B 65
register STATUS 0000033f
polarization 0: lines received 10, matched 10, relaxed 0, skipped 0, extra 0, partial 0, outstanding 0, after reset 0, packets 30
polarization 1: lines received 10, matched 10, relaxed 0, skipped 0, extra 0, partial 0, outstanding 0, after reset 0, packets 30
PASS tw_top_tb 316 checks
```

The first burst of subswath 0 of each polarization left the netlist bit for
bit as the model's lines, so the synthesized design with its block RAMs,
multipliers, carry chains and the rewrites of `flow/chain_ends.py` and
`flow/tie_offs.py` answers ARP and the register protocol and focuses.

### 2.2 Netlist with the MDIO buffer

`make netsim` at e82e557 (netlist of the RTL of b2dbabf, which adds the
BB on phy_mdio) passed both tests in 50.0 minutes beside a full tier of the
top-level testbench, the full-rate runs and a place and route run. The
smoke test printed the same lines as at 5dcff52, and the planted copy failed
with "FAIL  no ARP reply" as before.

```
53449 ns  NETSIM  clock dp 90.004 MHz
115400 ns  NOTE  IDENT reads 54570001
counter ECHOES           A 65 B 65
counter CRC_FAILS        A 0 B 0
polarization 0: lines received 10, matched 10, relaxed 0, skipped 0, extra 0, partial 0, outstanding 0, after reset 0, packets 30
polarization 1: lines received 10, matched 10, relaxed 0, skipped 0, extra 0, partial 0, outstanding 0, after reset 0, packets 30
PASS tw_top_tb 316 checks
```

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

The unfaulted netlist answers ARP and passes (section 2.1), so this
failure is the fault's. At 5dcff52 the planted copy failed in the same way.

## 4. Four-state run

### 4.1 Behavioural netlist

The RTL itself is beyond Icarus 13. After two mechanical rewrites of a copy
(named struct assignment patterns made positional, string parameters
untyped), elaboration still stopped on the constructs below.

| Construct                                                        | Sites                                                         |
|------------------------------------------------------------------|---------------------------------------------------------------|
| assignment pattern naming struct members (`'{field: value}`)     | 4, in the focuser, burst timing and burst events              |
| `parameter string` passed on to a submodule                      | 14 declarations ("Unable to bind variable")                   |
| enum variable assigned a conditional of two enum constants       | 11 ("This assignment requires an explicit cast")              |
| variable index into an outer dimension of a packed array         | 5, in link training, mosaic and control                       |
| automatic variables in a fork (`tb/primitives/DELAYF.v`)         | 1 ("Overriding the default variable lifetime")                |

`make fourstate` therefore lets Yosys elaborate the RTL and write it back as
plain Verilog (`tests/test_fourstate.py`). The commands are `read_slang` of
`rtl/files.f` with `cells_bb.v`, `hierarchy`, `proc`, `flatten`,
`pmuxtree`, a map of `$bwmux` to single-bit muxes
(`tb/fourstate/bwmux_map.v`), `memory_collect` and `opt_clean`, then
`write_json`, two edits of the JSON, `read_json`, `opt_clean` and
`write_verilog -noattr`. The vendor cells stay cells and run on the models
listed in the test (`tb/primitives`, `tb/fourstate/DELAYF.v`, `tb/sram`,
`tb/range/CCU2C.v` and `tb/netsim/MULT18X18D.v` with `TW_UNKNOWN_START`,
which starts its registers unknown). The netlist holds the cells below.

| Cells                                             | Count  |
|---------------------------------------------------|--------|
| word-level logic and arithmetic                   | 37,576 |
| of these, `$mux` and single-bit `$_MUX_`          | 22,890 |
| `$dff`, `$dffe`, `$aldff`                         | 4,434  |
| memories (`$mem_v2`), kept as arrays              | 467    |
| CCU2C of the range compressor's carry chains      | 5,284  |
| MULT18X18D                                        | 126    |
| ODDRX1F, BB, OFS1P3DX, DELAYG, DELAYF             | 58, 72, 72, 50, 13 |
| IDDRX2F, IDDRX1F, EHXPLLL, ECLKSYNCB, CLKDIVF, USRMCLK | 8, 5, 2, 2, 2, 1 |

The X behaviour of each step was chosen as follows.

| Step                       | Effect on unknown values                                                                 |
|----------------------------|------------------------------------------------------------------------------------------|
| no `opt` pass              | no mux with an undefined input is folded, and the undefined constants that read_slang leaves in dead branches stay in |
| `pmuxtree`                 | write_verilog prints a `$pmux` as a `casez`, which takes its default on an unknown select. As a mux tree it merges X like a conditional operator |
| `$bwmux` map               | write_verilog has no form for it, and a single-bit mux keeps a bit known where both inputs agree |
| `proc`                     | an `if` or `case` of the RTL becomes a mux, so an unknown condition merges both branches instead of taking the `else` |
| initial values             | the 1,774 register bits that the RTL declares with a value start at it, every other register and every memory without `$readmemh` contents start at X. The test counts the bits again in the written Verilog, because `read_json` without `opt_clean` left 322 of them on an alias that write_verilog does not declare as the register |
| Z                          | read_slang reads `assign phy_mdio = 1'bz` as X ("high-impedance state (Z) will be treated as undefined state (X)"). The test removes the constant driver of every port so assigned and refuses a Z warning anywhere else, and the bench's pull-up then sets the pin |

Some optimism remains in the written Verilog. A register's enable is a mux
and merges X, but a memory write with an unknown enable or address writes
nothing, an asynchronous reset at X takes the data branch, and a clock at X
counts as an edge. The netlist is made from the RTL, not from
`flow/synth.sh`, so nothing done by synthesis, `flow/chain_ends.py` or
`flow/tie_offs.py` is covered. In the cell netlist of 2d56aa2, 1,744 of
the 1,774 initial bits were found by net name on a TRELLIS_FF whose REGSET
matches the value, every one with GSR disabled, and the other 30 were not
found by name (a check run once by hand). That a flip-flop with GSR disabled
starts at its REGSET value after configuration was not checked. The DELAYF
model ignores MOVE, and the IDDRX2F, CLKDIVF and ECLKSYNCB models start at
zero.

### 4.2 Cause of the earlier hang

The earlier run on the cell netlist never released reset because of the
order of the source files. Icarus gives a module without a timescale of its
own the last one seen, and none at all means 1 s. `tb/primitives/EHXPLLL.v`
has no timescale and was read before any file that set one, so its half
periods, computed from `$realtime` in seconds, rounded to zero and vvp
toggled the PLL outputs without advancing time while the event queue grew.
The bench, which sets 1 ps, is now read first. The PLL model alone shows the
same, at 1,000 output edges from a 25 MHz input (CLKI_DIV 5, CLKFB_DIV 18,
CLKOP_DIV 8).

| Order                       | Result                                          |
|-----------------------------|-------------------------------------------------|
| EHXPLLL.v before the bench  | 1,000 edges, all at 140 ns                       |
| bench before EHXPLLL.v      | 438 edges in 5 us (90 MHz)                      |

The runs of the whole design are given below.

| Run                                                         | Compile          | Run to 63 us      | Memory             | Outcome                         |
|-------------------------------------------------------------|------------------|-------------------|--------------------|---------------------------------|
| cell netlist, PLL model first (record above, 4383f7b)       | 13 min           | reset not released after 6 and 9 min | 10 and 16 GB | stopped                  |
| behavioural netlist, PLL model first                        | 3.3 min          | no line in 30 s   | 1.4 GB after 30 s, 2.7 GB a minute | stopped            |
| behavioural netlist, bench first (`make fourstate`, f7b451e) | 3.5 to 6.8 min | 51 s              | 0.25 to 0.35 GB | section 4.3 |
| cell netlist, bench first, by hand                          | 15.2 min, 3.8 GB | 5.3 min           | 1.4 GB             | section 4.4                     |

`make fourstate` builds and runs the clean and the planted copy side by
side and took 5 minutes 2 seconds at f7b451e, with a peak of 0.86 GB.

### 4.3 Result

The bench (`tb/fourstate/tw_fourstate_tb.sv`) checks each pin from the fall
of its domain's reset: the SRAM pins with sram_a_reset or sram_b_reset, the
RGMII transmit pins and phy_reset_n with eth_tx_reset, the LEDs with
control_reset, and the constant pins (flash, MDC, MDIO, reconfigure_n) with
reset_n. The SRAM DQ pins are pulled down and MDIO is pulled up, so a pin
that is not driven reads its pull and only a driven X fails. The window
runs 20 us past the last release. Every domain was released and every port
was known at its release, as shown below.

```
2.000 us  reset of board released
2.000 us  first known  phy_mdio         1'h1
42.320 us  reset of sram_a released
42.320 us  first known  sram_a_address   21'h0
42.320 us  first known  sram_a_ce_n      1'h1
42.324 us  reset of eth_tx released
42.324 us  first known  phy_reset_n      1'h0
42.329 us  reset of control released
42.329 us  first known  led              5'h1
42.347 us  FAIL  sram_b_address is xxxxxxxxxxxxxxxxxxxxx, 0.027 us after the sram_b reset
42.347 us  FAIL  sram_a_address is xxxxxxxxxxxxxxxxxxxxx, 0.027 us after the sram_a reset
window 42.329 to 63.000 us, 47002 port events checked
FAIL tw_fourstate_tb 6 errors
```

The SRAM address pins of both controllers turn unknown 27 ns after the
reset, with CE# high, and stay so for 0.27 us, until the mosaic starts to
clear its accumulator (the first access, a write to 0x180000, leaves at
42.620 us). At 42.623 us they are unknown once more within one time step,
when the ODDRX1F model's output turns to its falling-edge register, which
still holds the cycle before. A waveform of 42.3 to 63 us shows CE# and
WE# pulsing for the clear from 42.627 us on with every address known. The
command
register of `tw_sram_controller` loads the head of the current queue on
every cycle, whether an access issues or not, and the two entries of
`tw_sram_head` have no reset, so the pins carry an entry that was never
written. A NoBL SRAM ignores the address while CE# is high, and on the device
the entries start at their configuration value, so no wrong access follows.
It is still an unknown output after reset, and the RTL was left unchanged.
`test_outputs_known_after_reset` stays a strict expected failure for it, and
`test_outputs_other_than_sram_address_known` passes and holds the other 21
ports.

A first JSON edit without the `opt_clean` of section 4.1 kept only 1,452 of
the 1,774 initial bits. In that run CE# and WE# of both SRAMs went unknown
53 ns after their reset and DQ at 71 ns, because the pointers and flush
state of `tw_async_fifo` have no reset and rely on their initial values.
The clean result of the behavioural netlist therefore depends on those
values being the power-up state of the flip-flops. The cell netlist of
section 4.4, in which every flip-flop starts unknown, kept CE#, WE# and DQ
known, and the difference was not examined.

### 4.4 Cell netlist

The same bench ran once by hand on the cell netlist of 2d56aa2 (the
`make synth` output for its rtl/ and flow/), prepared as in section 1 and
with every TRELLIS_FF mapped to a flip-flop without initial value (the map
`tb/fourstate/ff_unknown_map.v` of 2d56aa2, since removed). Its block RAMs
start at their INITVAL contents and its multiplier registers at zero. It
agreed with
the behavioural netlist on the SRAM address (unknown from 42.347 us) and on
every other SRAM, RGMII, flash and LED pin. In addition phy_mdio was
unknown from reset_n on, because the synthesized netlist drives it. Yosys
demotes the port to an output ("Demoting inout port tw_top.phy_mdio to
output") whose driver is the undefined constant that read_slang made of the
Z. `nextpnr-ecp5 --pack-only --write` of that netlist gives the pin a
TRELLIS_IO with DIR OUTPUT whose I input is a net without a driver
(`phy_mdio$const`), where phy_mdc has the packer's ground. The pin is
therefore an enabled output with no defined level instead of an input left
to the board pull-up, so the FPGA can drive MDIO against the PHY. This is a
fault of the design, and the RTL was not changed for it. The level that the
bitstream gives the pin was not looked at.

### 4.5 Planted fault

The planted copy has the synchronous reset taken off the register that
drives phy_reset_n (the mux with the constant in front of its D input is
removed in the JSON). The bench fails on it as it must.

```
reset mux in front of $driver$phy_reset_n (phy_reset_n) removed
42.324 us  FAIL  phy_reset_n is x, 0.000 us after the eth_tx reset
FAIL  phy_reset_n never known in the window
FAIL tw_fourstate_tb 9 errors
```

The edits of the JSON have their own tests on small cases, which run in CI:
a Z warning at a line other than a port assignment is refused, and a
register with no reset mux cannot be planted.

### 4.6 Address checked while CE# is asserted

The SRAM takes its address only with CE# asserted, so the bench now checks
the address pins while CE# is low or unknown, 1 ps after each change of
either, and an unknown address with CE# high is not an error. The unknown
address of section 4.3 is kept as a known issue of the RTL. The Z of
phy_mdio is still restored as in section 4.1.

`make fourstate` at c06ea91 (RTL of 0692477) passed, 6 tests in 9.2 minutes on
a loaded machine. The clean run is given below.

```
Z restored on phy_mdio
42.320 us  first known  sram_a_address   21'h0
42.320 us  first known  sram_b_address   21'h0
window 42.329 to 63.000 us, 44554 port events checked
PASS tw_fourstate_tb 23 ports
```

The planted run forces sram_b_address to X for 50 ns with CE# high and then
for 50 ns with CE# low. Only the second is reported.

```
44.320 us  address X planted with CE# high
44.370 us  address X planted with CE# low
44.370 us  FAIL  sram_b_address is xxxxxxxxxxxxxxxxxxxxx, 2.050 us after the sram_b reset
FAIL tw_fourstate_tb 4 errors
```

### 4.7 MDIO buffer

At b2dbabf phy_mdio has a BB with its output disabled, and the RTL holds no
Z constant. The test no longer restores a port driver and stops instead on
any Z warning of read_slang. `make fourstate` at c91bf92 passed, 5 tests in
5.9 minutes beside two place-and-route runs. The pin is now known from the
board pull-up of the bench, as before.

```
2.000 us  first known  phy_mdio         1'h1
42.320 us  first known  sram_a_address   21'h0
window 42.329 to 63.000 us, 44554 port events checked
PASS tw_fourstate_tb 23 ports
```

## 5. Not checked

Nothing was simulated with SDF delays. The smoke test covers one burst of
each polarization and no reset, link loss or stall scenario. The four-state
run covers power-up and the first 20 us after the last domain reset, with
idle links, no Ethernet frame and no flash access, so the units see no
traffic. No domain reset after the first, no software reset and no
access in the first cycle after a reset was run in four states. The cell
netlist ran in four states once by hand and is not a make target.
