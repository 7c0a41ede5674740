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
