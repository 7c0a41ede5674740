<!-- ====================================================================== -->
<!-- sram_ooc.md : SRAM controller and corner turn, timing and area         -->
<!-- ====================================================================== -->

# SRAM controller and corner turn timed alone

Both units were synthesized with yosys 0.69 (read_slang, synth_ecp5) and
placed and routed alone with nextpnr-ecp5 0.11 (`--out-of-context --placer
static --seed 1`) by `tb/sram/sram_ooc.sh`. The sram and capture clocks are
held to 200 MHz and dp to 120 MHz, a third above 150 MHz and 90 MHz. The
pin registers were then checked on their pins with the SRAM A lines of
constraints/tarwhine.lpf by `test_pins_in_io_cells` (harness
tb/sram/tw_sram_pins_top.sv, `--freq 150`).

## Result

| Unit | Clock | Target | Reached | Verdict |
|---|---|---|---|---|
| tw_sram_controller | sram | 200 MHz | 183.3 MHz | missed, 150 MHz met |
| tw_sram_controller | dp | 120 MHz | 203.4 MHz | met |
| tw_corner_turn | dp | 120 MHz | 131.8 MHz | met |
| pin harness, in context | sram | 150 MHz | 178.7 MHz | met |

```
controller_nextpnr.log: Max frequency for clock   'dp_clock': 203.38 MHz (PASS at 120.00 MHz)
controller_nextpnr.log: ERROR: Max frequency for clock 'sram_clock': 183.32 MHz (FAIL at 200.00 MHz)
corner_nextpnr.log:     Max frequency for clock 'clock': 131.82 MHz (PASS at 120.00 MHz)
```

## Arbiter path (controller, sram clock)

The first run reached 142.7 MHz. The critical path ran from the mosaic age
counter through the queue choice into the shift of a two-entry queue head,
5.4 ns of its 7.0 ns in routing. The head now moves a pointer bit instead of
its 66-bit entries, the batch limits and the mosaic wait are kept as flags
one cycle ahead, and the access counters and the mosaic age are updated from
the command register a cycle late. The remaining path runs from a queue
count through the batch choice back into the queue counts, five LUT levels
with 4.1 ns of routing. Reaching 200 MHz would need the choice made a cycle
ahead, which was not tried.

| Run | Change | sram clock |
|---|---|---|
| 1 | first version | 142.7 MHz |
| 2 | pointer heads, registered mosaic flag | 160.5 MHz |
| 3 | counters from the command register | 175.7 MHz |
| 4 | mosaic age from the command register | 169.4 MHz |
| 5 | tristate kept inverted, tristate registers as primitives | 183.3 MHz |

Runs 3 to 5 differ mostly by placement. The arbiter path is the same.

## Corner turn

The first run reached 110.7 MHz, limited by the slot scan, which read a
slot, compared the retired count and wrote the slot state in one cycle. The
scan now reads a slot in one cycle and applies the result in the next, and
the slot part of open_ready is registered. The path that is left runs from
free_rows through open_ready into the slot fields (131.8 MHz).

## Crossings between the sram and capture clocks

nextpnr does not time these paths. The routed delays of the in-context run
are given below, against the window that a capture delay of 2.667 ns
(SRAM_CAPTURE_STEPS = 16) leaves.

| Path | Routed delay | Window | Margin |
|---|---|---|---|
| sram to capture (tristate and write data into the DQ cells) | 2.35 ns | 2.667 ns | 0.32 ns |
| capture to sram (read data out of the DQ cells) | 1.30 ns | 4.000 ns | 2.70 ns |

Before the tristate stage was inverted the first path was 2.94 ns, over its
window, through one inverter and a fan-out of 36. The margin of 0.32 ns does
not include the skew between the two global clocks, so a capture delay of at
least 3.0 ns (s of 18 or more) is needed for a real margin. The SRAM I/O
budget has to choose s inside 3.0 to 5.3 ns for these two paths alone.

## Pins

All 62 SRAM pins were placed. 61 have their register in the I/O logic of
their own site (54 IOLOGIC on the left side, 7 SIOLOGIC for the address bits
in bank 0). ADV/LD# is a constant low and keeps no register. The 36
tristate registers share one input, so inferred registers were merged into
one by synthesis, which no I/O cell can take. They are placed as OFS1P3DX
primitives.

## Size

The unit estimate in the specification is 1,800 LUTs and 6 EBR for the
corner turn and controller together.

| Unit | LUT4 | PFUMX | LUT RAM (DPR16X4) | FF | EBR |
|---|---|---|---|---|---|
| tw_sram_controller | 823 | 111 | 162 | 1,773 | 3 |
| tw_corner_turn | 2,612 | 627 | 93 | 997 | 2 |

The EBR count fits. The LUT count is about twice the estimate, mostly the
16-slot table of the corner turn, which is read at seven indices. This is a
known miss.

## Not run

Seeds other than 1, the full design, and timing with the forwarded clock and
board delays were not run. The I/O budget of the SRAM bus is not part of
this record.

# Area cut for the whole-design fit

The whole design does not fit the LFE5U-85F. The controller and corner turn
together were cut toward 2,600 LUT-equivalents per chain (LUT4, plus two per
CCU2C, plus six per TRELLIS_DPR16X4) with at most six more DP16KD per chain.
`sram_ooc.sh` now synthesizes with `synth_ecp5 -abc9` like the whole-design
flow. Both seeds were run side by side (`sram_ooc.sh build/fit/sram1_sN N`).
Each change passed tests/test_sram.py in a copy of the tree before it was
moved in.

## Cause and fix

The controller held its mosaic FIFO (32 x 66) and both response FIFOs
(64 x 44) in LUT RAM, 122 DPR16X4 with their read multiplexers. At those
depths synthesis prefers LUT RAM, while the 64 x 57 row and 64 x 29 column
FIFOs already went to block RAM. The mosaic and response FIFOs are now 128
deep, which synthesis places in PDPW16KD, two each. tw_async_fifo is not
changed. The clients still bound their reads in flight to 64.

In the corner turn, the count of rows received and the last-write number of
each of the 16 slots were flip-flops, because an open cleared them and a
flush rewrote every last-write number, so each field had two or more write
ports. They are now LUT RAM with one write port each. An open clears a flag
of the slot instead, the field reads as zero until the flag is set again,
and a flush clears every last-write flag. A slot without a write since its
open or since the flush does not wait for the retired count. Before, a slot
with no write waited for every earlier write to retire, which no rule of the
ring needs, because rows are freed in allocation order anyway.

## Results

The cells of each step are given below, from `stat` after `synth_ecp5 -abc9`.

| Step | Unit       | Change                          | LUT4  | CCU2C | DPR16X4 | LUT-eq | FF    | DP16KD |
|------|------------|---------------------------------|-------|-------|---------|--------|-------|--------|
| 0    | controller | before                          | 823   | 188   | 162     | 2,171  | 1,773 | 3      |
| 1    | controller | mosaic and response FIFOs 128 deep | 506 | 192  | 40      | 1,130  | 1,667 | 9      |
| 0    | corner     | before                          | 2,612 | 130   | 93      | 3,430  | 997   | 2      |
| 2    | corner     | slot counts in LUT RAM          | 1,442 | 130   | 103     | 2,320  | 630   | 2      |

Together the two units go from 5,601 to 3,450 LUT-equivalents out of
context, a cut of 2,151, for six more DP16KD per chain. The timing after
both steps is given below. The before figures are run 5 above (seed 1).

| Unit       | Clock | Target  | Before    | After, seed 1 | After, seed 2 |
|------------|-------|---------|-----------|---------------|---------------|
| controller | sram  | 150 MHz | 183.3 MHz | 177.9 MHz     | 174.2 MHz     |
| controller | dp    | 120 MHz | 203.4 MHz | 188.5 MHz     | 190.5 MHz     |
| corner     | dp    | 120 MHz | 131.8 MHz | 129.7 MHz     | 130.8 MHz     |

```
controller_nextpnr.log: ERROR: Max frequency for clock 'sram_clock': 177.90 MHz (FAIL at 200.00 MHz)   seed 1
controller_nextpnr.log: Info: Max frequency for clock   'dp_clock': 188.50 MHz (PASS at 120.00 MHz)    seed 1
corner_nextpnr.log:     Info: Max frequency for clock 'clock': 129.74 MHz (PASS at 120.00 MHz)         seed 1
```

The sram clock is held to 200 MHz by the script, so the controller run still
reports a failure there. The unit target of 150 MHz is met on both seeds.

## Not met or not run

- The 2,600 target is for the units in context. Out of context they reach
  3,450. The whole-design table in runs/whole_synthesis.md gives about 4,430
  for step 0 in context (its counters and most descriptor fields are unused
  there), against 5,601 here. If the cut carries over the pair comes to about
  2,280 per chain, but no whole-design synthesis was run to confirm it.
- The test suite has a new broken-copy case that removes the retired-count
  check of rule 2. The testbench still passes with it, so the case fails and
  is a known miss. The same check removed from the slot table before this
  change also passes, so the gap is not new. The column reader reads the last
  written word of a burst last, so a stimulus that reads a late row early is
  needed.
- test_pins_in_io_cells passed again. The routed delays of the sram to
  capture crossings were not read again, because neither the pin registers
  nor the DQ path changed.
- With the final RTL, tests/test_sram.py gives 19 passed and the known miss
  above. The efficiencies are unchanged (81.1 % at the full-rate pattern,
  99.8 % saturated).

# Area cut, corner turn second step

The corner turn was cut further toward 1,000 TRELLIS_COMB per chain, with
the ports unchanged and at most two more DP16KD per chain for the mosaic and
the corner turn together. Each step was synthesized alone
(`synth_ecp5 -abc9`), counted with `nextpnr-ecp5 --out-of-context
--pack-only`, and passed tests/test_sram.py in a copy of the tree before it
was moved in. The controller was not changed.

## Cause and fix

Parts were cut out of a copy to find the cost. The descriptor table (16 x
187 bits in 47 DPR16X4, read combinationally at descriptor_tag) takes 361
TRELLIS_COMB out of context, and the count of rows received with its
compare takes 239. The slot table (16 states of 3 bits, written by seven
events at four different indices and read at eight) takes most of the rest.

Step 1 forms the column read address from the read row and column
(row x ROW_WORDS + column) instead of keeping two address registers with a
wrap compare, and decodes the slot states per slot. It saved 17 CCU2C and 62
FF, and the packed count stayed level.

Step 2 places the metadata of the response buffer (64 x 28) in block RAM.
In LUT RAM it took 28 DPR16X4 with a four-way read multiplexer. The
metadata is now read into its output register on output_load, so
column_index, column_echo_index, column_first, column_last and
column_burst_tag are driven by the block RAM output register. The row-valid
bit is also kept in a 64 x 1 LUT RAM, because it selects the zero fill of
column_data in the clock of the read.

Step 3 chooses the codes of the slot states. The default codes 0 to 5 and
one-hot states both packed larger, and the codes below were the smallest of
seven sets tried.

| State   | free | open | written | reading | done | dropped |
|---------|------|------|---------|---------|------|---------|
| Code    | 000  | 001  | 011     | 010     | 110  | 101     |

## Results

The packed counts of each step are given below. Step 0 is step 2 of the
area cut above.

| Step | Change                                       | LUT4  | CCU2C | DPR16X4 | FF  | DP16KD | TRELLIS_COMB |
|------|----------------------------------------------|-------|-------|---------|-----|--------|--------------|
| 0    | before                                       | 1,442 | 130   | 103     | 630 | 2      | 2,414        |
| 1    | address from row and column, per-slot decode | 1,482 | 113   | 103     | 568 | 2      | 2,412        |
| 2    | response metadata in block RAM               | 1,460 | 113   | 79      | 604 | 3      | 2,246        |
| 3    | slot state codes                             | 1,147 | 113   | 79      | 604 | 3      | 1,933        |

The five other sets of slot codes gave 1,999 to 2,125 TRELLIS_COMB, and
one-hot states on step 1 gave 2,703. The cut is 481 TRELLIS_COMB per chain for one
DP16KD. The multiplier count stays at 2.

The timing of the final RTL from `sram_ooc.sh` with seeds 1 and 2 is given
below. The controller figures are those of the unchanged controller.

| Unit       | Clock | Target  | Step 0 (seeds 1, 2)  | Step 2 (seeds 1, 2)  | Step 3 (seeds 1, 2)  |
|------------|-------|---------|----------------------|----------------------|----------------------|
| corner     | dp    | 120 MHz | 129.7, 130.8 MHz     | 143.58, 142.15 MHz   | 140.96, 141.42 MHz   |
| controller | dp    | 120 MHz | 188.5, 190.5 MHz     | not run              | 188.50, 190.51 MHz   |
| controller | sram  | 200 MHz | 177.9, 174.2 MHz     | not run              | 177.90, 174.22 MHz   |

```
corner_nextpnr.log:     Info: Max frequency for clock 'clock': 140.96 MHz (PASS at 120.00 MHz)   seed 1
corner_nextpnr.log:     Info: Max frequency for clock 'clock': 141.42 MHz (PASS at 120.00 MHz)   seed 2
corner_nextpnr.log:     Info: 	        TRELLIS_COMB:    1933/  83640     2%
controller_nextpnr.log: ERROR: Max frequency for clock 'sram_clock': 174.22 MHz (FAIL at 200.00 MHz)   seed 2
```

The broken-copy case that removes the zero fill of replaced rows now
breaks the valid_memory select, and it still fails the testbench as
required. With the final RTL, tests/test_sram.py gives 19 passed and the
known miss of rule 2.

## Not met or not run

- The corner turn reaches 1,933 TRELLIS_COMB against the target of 1,000.
  The descriptor table alone takes 361. Its read at descriptor_tag is
  combinational by the port contract, so it cannot move to block RAM
  without a change of the port timing, which was not made.
- The sram clock of the controller stays below 200 MHz (177.9 and 174.2
  MHz), as before this cut. The controller was not part of it.
- The column outputs other than column_data and column_valid now come from
  a block RAM output register. Out of context this is timed, but their path
  into the focuser in the full design was not checked.
- No whole-design synthesis was run, so the cut in context is not known.
  Of the top-level tests only `test_short_case` of tests/test_top.py was
  run, and it passed.

# Write-to-read turnaround on DQ

The DQ cells run on the capture clock, 4.167 ns after the sram clock
(SRAM_CAPTURE_STEPS = 25). Write data and its output enable therefore stay
on DQ until 4.167 ns into the next bus cycle, 8.167 ns after that edge at
the SRAM pins with the assumed 4.0 ns board delay. A read issued in the
cycle after a write has that next cycle as its data cycle, and the SRAM may
turn its outputs on 1.5 ns (tCLZ, assumed) after the SRAM clock edge, which
arrives 3.5 ns after the FPGA edge. The two drivers then overlap for
3.167 ns. The SRAM model did not see it, because it checked the bus only in
the middle of each half cycle and only while its own data was valid.

## Check

The model now holds the datasheet output window (tCLZ 1.5 ns, tCHZ 3.4 ns,
tOELZ 0 ns, tOEHZ 3.4 ns, all assumed) and takes the FPGA enable at its pins
on a new port, `fpga_enable`, because Verilator resolves two drivers on one
wire without an X. Any overlap of non-zero length is an error. Both the
SRAM testbench and the top-level board model connect the FPGA tristate
registers, delayed by the board, to that port. The SRAM testbench also moved
its capture clock from 2.667 ns to the 4.167 ns of tw_clocks.

With the unchanged controller the check fails in both benches.

```
tw_nobl_sram_model: ERROR 7461873 bus contention: FPGA drives DQ for 3167 ps while the SRAM outputs are on
tw_sram_tb: ERROR 180220865 SRAM model found 655 bus errors
tw_sram_tb: FAIL errors 1
sram A: 2556789 accesses in 3950748 cycles, 173362 model errors, 0.026337 s of traffic
sram B: 2556789 accesses in 3950748 cycles, 195186 model errors, 0.026337 s of traffic
FAIL tw_top_tb 368548 errors
```

The first three lines are the SRAM testbench (seed 1 of test_random_traffic
and seed 12 of the full-rate pattern), the last three the top-level short
case built into build/sram_turn/top_before.

## Fix

The arbiter does not issue a read (a column read or a mosaic read) in the
cycle after a write was issued. The read waits one cycle, the pins show a
deselect cycle, and the read's outputs then turn on 3.5 ns after the write
data has left the SRAM pins. OE# was not used, because it leaves on the
sram clock and the first OE# edge late enough to avoid the overlap makes
the read data valid 3.7 ns after the capture edge that was to take it. A
read followed by a write keeps 1.267 ns between tCHZ and the write data and
needs no wait. The arithmetic is in doc/spec/ring.rst, section "Bus
turnaround".

The wait is taken from the command register (`command_valid &&
command.write`), so it adds one input to the column and mosaic pops and
nothing to the queue choice. A batch that starts with a wait keeps its
choice and starts its count in the next cycle. Waits count as idle cycles
in count_idle. The controller ports are unchanged.

## Results

The bench figures before and after the fix are given below.

| Run | Before | After |
|---|---|---|
| test_random_traffic seed 1, contention errors | 655 | 0 |
| full-rate pattern, reads in the cycle after a write | 1,435 | 0 |
| full-rate pattern, efficiency | 81.1 % (check failing) | 80.8 % |
| full-rate pattern, run time | 380.4 us | 380.4 us |
| saturated, reads in the cycle after a write | 1,109 | 0 |
| saturated, efficiency | 99.8 % (check failing) | 95.3 % |
| top-level short case, model errors A and B | 173,362 and 195,186 | 0 and 0 |
| top-level short case, cycles of traffic | 3,950,748 | 4,009,251 |

The timing out of context, from `sram_ooc.sh` with seeds 1 and 2, is given
below. The before figures were run again from a copy of the tree with the
old controller and agree with the area cut above.

| Unit       | Clock | Target  | Before (seeds 1, 2)  | After (seeds 1, 2)   |
|------------|-------|---------|----------------------|----------------------|
| controller | sram  | 150 MHz | 177.90, 174.22 MHz   | 182.62, 172.98 MHz   |
| controller | dp    | 120 MHz | 188.50, 190.51 MHz   | 195.35, 186.50 MHz   |

```
controller_nextpnr.log: ERROR: Max frequency for clock 'sram_clock': 182.62 MHz (FAIL at 200.00 MHz)   seed 1
controller_nextpnr.log: ERROR: Max frequency for clock 'sram_clock': 172.98 MHz (FAIL at 200.00 MHz)   seed 2
```

The critical path of seed 2 is the arbiter path of before, from a queue
count through read_owed and the queue choice into the column pop and the
read_owed enable, 5.78 ns with 4.18 ns of routing. The sram clock stays
above the 150 MHz of the unit by 15 % on the slower seed. The controller
grew by 12 LUT4 and 1 FF (518 LUT4, 1,668 FF, 1,264 TRELLIS_COMB out of
context).

With the fix, tests/test_sram.py gives 20 passed and the known miss of rule
2. It has a new broken-copy case that removes the wait (`write_issued`
forced low), which fails the testbench with the contention message. With the
old controller and the new model, every simulation case of the file fails
(12 of 12), and the known-miss case passes, because the whole testbench
fails. The top-level CI tier
(`/usr/bin/python3 -m pytest -q -n 4 tests/test_top.py -k short`, built
into build/sram_turn/top_ci) passed in 601 s. Its short and faults runs
end with no model error.

```
sram A: 2556789 accesses in 4009251 cycles, 0 model errors, 0.026727 s of traffic
PASS tw_top_tb 680 checks
tw_nobl_sram_model: turns write_read 258782 adjacent 0 spaced 225887 longest_overlap_ps 0
```

## Not met or not run

- The figures of the SRAM and the board are assumed. No part was chosen, so
  the 3.5 ns margin of the deselect cycle and the 1.267 ns of a read
  followed by a write rest on tCLZ, tCHZ and a 4.0 ns output delay that
  includes the FPGA output buffer. Overlap is checked at the SRAM pins
  only. How the 4.0 ns splits between buffer and trace is not known, so no
  check is made at the FPGA pins.
- The full-rate runs were not repeated. Their cost in tb/fullrate terms is
  estimated from the share of reads after a write in the top-level short
  case (7.6 %), about 6.5 M cycles/s on 85.5 M pin accesses/s.
- Mosaic reads and writes are not reordered to save waits, because a read
  may follow a write to the same word.
- test_pins_in_io_cells passed. The routed delays of the sram to capture
  crossings were not read again, because the DQ path did not change.

# Corner turn with rows taken echo by echo

The corner turn no longer takes all N rows of a burst at the open. Each
slot keeps the ring position of its first row, and the write register holds
a row write until a registered room flag shows that the row is free. The
column reader starts a burst only when it is the oldest in the ring. The
unit was timed alone with the corner turn commands of `tb/sram/sram_ooc.sh`
(yosys 0.69, `synth_ecp5 -abc9`, nextpnr-ecp5 0.11.1 `--out-of-context
--placer static`, dp held to 120 MHz) on seeds 1 and 2, and the corner turn
of the commit before (0921f32) was run the same way as the baseline.

| Corner turn | Seed 1 | Seed 2 | TRELLIS_COMB | FF | DPR16X4 | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|
| 0921f32, rows at the open | 146.95 MHz | 150.06 MHz | 2,204 | 668 | 79 | 113 | 3 |
| rows taken echo by echo | 150.29 MHz | 142.96 MHz | 2,249 | 735 | 83 | 145 | 3 |

```
corner_nextpnr1.log: Info: Max frequency for clock 'clock': 150.29 MHz (PASS at 120.00 MHz)
corner_nextpnr2.log: Info: Max frequency for clock 'clock': 142.96 MHz (PASS at 120.00 MHz)
```

Both seeds keep a margin above the 120 MHz target, 19 % above it at the
worse seed. The critical path of both seeds runs from read_row through the
multiplier of the column read address (read_row x ROW_WORDS) into
stage_address, 4.37 ns of logic and 2.63 ns of routing on seed 2, which this
change did not touch. The room flag, the position adders and the
oldest-slot compare of the reader start are not on it. The packed size
grows by 45 TRELLIS_COMB and 67 flip-flops.

## Not run

At that commit `tb/sram/sram_ooc.sh` itself stopped in the controller synthesis (repaired in the next section), where
read_slang rejected the DEL_MODE and DEL_VALUE parameters of DELAYG because
the script read the cell library with read_verilog. The corner turn part
was therefore run by hand with the same commands. The controller was not
changed and not timed again, and the whole design was not placed and
routed with this corner turn.

## Script with the options of the whole-design flow

`tb/sram/sram_ooc.sh` now reads the cell library and the I/O stubs with
`read_slang -v`, as `flow/synth.sh` does, which removes the DELAYG
parameter error, and synthesizes with the same steps (keep attributes, the
project's carry map, `-nowidelut -cmp2softlogic`). The DELAYG cells are
deleted with the other pin cells. The script was run on seed 1 at the RTL
of 0692477 (unchanged since, script of the commit after 2d56aa2).

| Unit       | Clock | Target  | Seed 1     | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|------------|-------|---------|------------|--------------|------------|--------|
| controller | sram  | 200 MHz | 189.07 MHz | 1,227        | 1,764      | 9      |
| controller | dp    | 120 MHz | 193.84 MHz |              |            |        |
| corner     | dp    | 120 MHz | 136.84 MHz | 1,983        | 735        | 3      |

```
controller_nextpnr.log: Info: Max frequency for clock   'dp_clock': 193.84 MHz (PASS at 120.00 MHz)
controller_nextpnr.log: ERROR: Max frequency for clock 'sram_clock': 189.07 MHz (FAIL at 200.00 MHz)
corner_nextpnr.log: Info: Max frequency for clock 'clock': 136.84 MHz (PASS at 120.00 MHz)
```

The controller's sram path is now the column read FIFO's block RAM output
into its read register (4.26 ns clock-to-out and 1.03 ns of routing), a
figure of the DP16KD without its output register, so the 200 MHz target of
the script stays missed while the 150 MHz clock is met. The script
therefore still exits 1. The corner turn's worst path is its state
machine's next-state logic, at 14 % above its 120 MHz target.
