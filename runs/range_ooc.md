# Range compressor, out-of-context area and timing

The range compressor (`tw_range_compressor`, rtl/range/) was synthesized with
yosys 0.69 and placed and routed alone with nextpnr-ecp5 0.11 on the
LFE5U-85F-8BG381, against a target of 120 MHz, a third above the 90 MHz dp
clock. Each run used the commands below, with seeds 1 and 2 side by side.
The ECP5 black-box library is read first because the complex products
instantiate MULT18X18D. The carry cells that `tw_range_chain` instantiates
come with their own black box in rtl/range/tw_range_chain.sv.

```
yosys:   read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f rtl/range/files.f
                    --top tw_range_compressor
         synth_ecp5 -abc9 -top tw_range_compressor -json build/range_cut/<run>/range.json
nextpnr: nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
         --placer static --freq 120 --seed <1|2> --json ... --report ...
counts:  nextpnr-ecp5 ... --out-of-context --pack-only
```

No allow-fail option was given, so a run that misses 120 MHz ends with an
error. The ports are not timed in out-of-context mode.

## Second cut, packed logic

The whole design packed to 94,445 TRELLIS_COMB against the 83,640 of the
device, so each compressor was given a share of 11,000 TRELLIS_COMB, with
the EBR and MULT18X18D counts held. COMB below is TRELLIS_COMB from the
packer, which also counts the two cells it adds at the ends of every carry
chain. Each run includes the changes above it, and every run passed the
Verilator cases of tests/test_range.py.

| Run   | Change                                                             | COMB   | FF    | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|--------------------------------------------------------------------|--------|-------|-----|--------|-------------|-------------|
| base  | area5 below                                                        | 14,933 | 7,987 | 33  | 32     | 134.30 MHz  | 133.14 MHz  |
| cut1  | stage sums as CCU2C chains with the output select folded           | 13,224 | 7,987 | 33  | 32     | not placed  | not placed  |
| cut2  | W8 bypass through the adders, quarter turns as chains              | 12,755 | 7,699 | 33  | 32     | 105.61 MHz  | 105.39 MHz  |
| cut3  | product rounding as one chain, scaled D = 4 to 16 registered       | 12,550 | 8,167 | 33  | 32     | 106.61 MHz  | 114.59 MHz  |
| cut4  | I and Q in one chain, early overflow flag at D of 2 or less        | 12,285 | 8,167 | 33  | 32     | 120.54 MHz  | 121.86 MHz  |
| cut5  | W8 as w + (high - five + 8) / 16, early flags in all scaled stages | 12,205 | 8,495 | 33  | 32     | 125.79 MHz  | 124.60 MHz  |
| cut6  | stage and forward factor positions from the unit before            | 11,844 | 8,966 | 33  | 32     | 125.30 MHz  | 121.76 MHz  |
| cut7  | W8 sums and twiddle signs as chains, inverse positions followed    | 11,693 | 9,110 | 33  | 32     | not placed  | not placed  |
| cut8  | flag of p from the held register, phase accumulators restart       | 11,622 | 9,078 | 33  | 32     | 123.26 MHz  | 126.86 MHz  |
| cut9  | emission counter as read address, bin index from the inverse       | 11,394 | 9,111 | 33  | 32     | 126.37 MHz  | 133.94 MHz  |
| cut10 | no limits in the first two forward stages, serial walk unit        | 11,146 | 9,045 | 33  | 32     | 127.52 MHz  | 125.05 MHz  |
| cut11 | twiddle exponent restarts, rotation sign in a chain                | 11,047 | 9,045 | 33  | 32     | 117.00 MHz  | 128.24 MHz  |
| cut12 | frame position into the first stage, t of j + 1 from j             | 11,025 | 9,045 | 33  | 32     | 113.86 MHz  | 123.02 MHz  |
| cut13 | block end from the last read slot                                  | 10,959 | 9,045 | 33  | 32     | not placed  | not placed  |
| cut14 | walk multiplier bit registered                                     | 10,970 | 9,046 | 33  | 32     | 123.23 MHz  | 128.98 MHz  |

Cut14 is the RTL now in the tree, 3,963 TRELLIS_COMB below the base. The
base Fmax figures are those of area5 and were not run again.

## Cause and fix

The packed logic was spent on the selections and limits around the adders
rather than on the adders. A base stage of D = 256 synthesized alone had
49 CCU2C and 170 LUT4, and its output and write-back selections alone take
one LUT per bit, 72 in all. yosys cannot place a
selection in the LUT in front of a carry, so `tw_range_chain` instantiates
CCU2C directly with its own propagate and generate tables. A stage that is
not flying passes the stored sample through its sum chain, a scaled sum
takes its rounding as the carry and needs no limit, and the scaled
difference is rounded in a chain that also selects the sample to store. The
same cells fold the quarter turns, the factor signs, the W8 bypass, the
rounding and saturation of the complex products and the gated walk
accumulator. The packer adds a cell at both ends of every chain, so the I
and Q parts share one chain as two segments.

Most counters were redundant. Every unit of a transform sees the same
samples in the same order, so a stage now takes the position of its input
from the unit before it, the forward factors take the position of their
stage, and the bin index is the position of the last inverse stage. The
emission counter of a stage also steps on each butterfly, which makes it the
read address and removes the address selection and the block-end compare.

The rest came from arithmetic. The W8 product is
w + floor((high - five + 8) / 16), whose last adder is 19 bits wide instead
of 23. The first two forward stages cannot saturate and have no limits. The
twiddle exponent and the rotation phase accumulators restart instead of
being selected to their start values, and the walk unit forms n - n_ref, the
product and 3 d(n) bit-serially.

Four changes were timing repairs. The scaled difference chain followed by
the rounding chain did not fit a clock behind an unregistered read, so
scaled stages with D of 4 to 16 read through a register (cut3), and stages
of D = 2 and below find the overflow case from p and q instead of the
difference (cut4). Cut11 and cut12 failed on seed 1 on two paths that the
new netlist exposed, shown below with the worst paths of cut14. The first
now starts from j instead of j + 1, and the second takes the multiplier bit
from a register.

```
cut11 seed 1: 117.00 MHz, spectrum.position -> position_next chain -> trailing (6 LUT levels)
cut12 seed 1: 113.86 MHz, offset_unit.step -> bit select of n - n_ref -> accumulate_chain
cut14 seed 1: 123.23 MHz, 1.60 ns logic, 6.51 ns routing, advance[1] -> spectrum.trailing
cut14 seed 2: 128.98 MHz, 2.58 ns logic, 5.18 ns routing, spectrum.replica_product -> walk_product operands
```

## Not met or not checked

The share of 11,000 TRELLIS_COMB is met with 30 to spare. Fmax on both
seeds is above 120 MHz, but seed 1 is 11 MHz closer to it than area5. The flip-flop count rose by 1,059 to 9,046, mostly pipelined
positions and the registered reads of the scaled stages. The EBR and
MULT18X18D counts are unchanged.

The CCU2C cells are simulated in the test suite only against
tb/range/CCU2C.v, which was written for this unit from the cell description
and covers INJECT1 "NO" only, in the one test case built with `SYNTHESIS`.
Outside the suite, synthesized netlists of `tw_range_rotate` (W8, forward
and inverse) and of `tw_range_stage` (D = 1, 2 and 4 scaled, D = 8 and 32
unscaled) were simulated with the yosys ECP5 cell models against their RTL,
with random gaps and stalls and inputs biased to -2^17 and 2^17 - 1. They
agreed on 599,894 and 1,499,202 outputs, and the rotate check failed as
expected when one CCU2C table bit of its netlist was changed. A simulation
of the whole cut14 netlist, with the same cell models and the MULT18X18D
model, gave a wrong first bin, and the area5 netlist gave the same wrong
value in the same set-up, so the set-up is at fault and the whole netlist
remains unchecked. The harnesses are in build/range_cut/ and are not
committed.

The whole design was elaborated with read_slang and rtl/range/tw_range_chain.sv
added to its source list, and found 5,060 CCU2C and 64 MULT18X18D instances
in the two compressors. It was not synthesized or packed with the new
compressor, so the saving in the whole design is estimated as twice the
out-of-context saving. Hold time was not reported and was not checked.
Cut1, cut7 and cut13 were not placed and routed.

## First cut

The runs below came before the second cut, with their netlists under
build/range_area/. The whole design with two compressors did not fit the
LFE5U-85F, so each compressor was given a target of 10,000 LUT equivalents
and 8,000 flip-flops, at most 32 MULT18X18D and 36 DP16KD. LUT eq. below is the sum
that nextpnr reports before packing: logic LUTs, carry LUTs (two per CCU2C)
and six LUTs per TRELLIS_DPR16X4 (four RAM, two RAMW). COMB is the
TRELLIS_COMB count after packing. Each change includes those above it.

| Run   | Change                                  | LUT4  | CCU2C | LUT eq. | COMB   | FF     | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-----------------------------------------|-------|-------|---------|--------|--------|-----|--------|-------------|-------------|
| base  | committed RTL (run5 below)              | 7,261 | 3,259 | 14,649  | 16,007 | 12,515 | 33  | 32     | 126.28 MHz  | 137.02 MHz  |
| area1 | W8 with rounding folded into its adders | 7,208 | 3,073 | 14,224  | 15,514 | 10,635 | 33  | 32     | not placed  | not placed  |
| area2 | stages of D up to 16 in one clock       | 7,294 | 3,106 | 14,376  | 15,678 | 9,699  | 33  | 32     | 126.31 MHz  | 128.65 MHz  |
| area3 | product registers inside MULT18X18D     | 7,315 | 3,121 | 14,427  | 15,733 | 7,987  | 33  | 32     | not placed  | not placed  |
| area4 | rounding and saturation on kept bits    | 7,258 | 2,988 | 14,104  | 15,326 | 7,987  | 33  | 32     | 130.58 MHz  | 128.07 MHz  |
| area5 | one adder per factor sign               | 6,865 | 2,988 | 13,711  | 14,933 | 7,987  | 33  | 32     | 134.30 MHz  | 133.14 MHz  |

Area5 was the base of the second cut. The RTL of every row passed the
Verilator cases of tests/test_range.py. Area5 met the flip-flop target with
13 to spare and missed the LUT target by 3,711 LUT equivalents.

One attempt was dropped. With the delay stages of D = 32 also run in one
clock and the product sums left unregistered, the design had 9,060
flip-flops but reached only 114.88 MHz and 114.72 MHz. The worst paths were
a 37-bit sum followed by the rounding adder, and the two-bank
distributed-RAM read of a D = 32 stage followed by its butterfly.

### Where the area is

The table below gives synthesis with the hierarchy kept, by kind of unit,
for the base and area5 netlists. It is larger than the flat netlist because
no logic is shared across unit boundaries. The 64-point twiddle ROM is left
out, because only in the flat netlist is it reduced to the 16 entries read.

| Unit kind                    | Count | LUT eq. base | LUT eq. area5 | FF base | FF area5 |
|------------------------------|-------|--------------|---------------|---------|----------|
| butterfly stages             | 24    | 7,458        | 7,386         | 4,102   | 3,166    |
| W8 factors                   | 8     | 3,260        | 2,860         | 4,124   | 2,244    |
| complex products             | 8     | 1,648        | 1,542         | 1,780   | 352      |
| general twiddles             | 6     | 1,116        | 726           | 1,248   | 1,032    |
| quarter turns                | 8     | 814          | 814           | 348     | 348      |
| spectrum, walk, framing      | 3     | 1,322        | 1,320         | 863     | 795      |

The 24 butterfly stages hold more than half of the logic. Each has four
18-bit adders, a saturating limit on every unscaled result, and the output
and write-back selections of the delay-feedback structure. These are fixed by
the arithmetic of the contract. A stage of D = 256 synthesized alone came to
49 CCU2C and 170 LUT4 unscaled, about two LUTs per output bit beyond its
adders.

### Cause and fix

The W8 unit formed 46,341 s in five adders and rounded in a sixth, with six
pipeline registers and a five-deep copy of the sample. It now uses
257 (5 s) + 2^12 (16 s - 5 s) with the rounding half placed in a zero bit of
16 s, which drops the rounding adder and two pipeline steps. The identity is
checked for every 19-bit s by `test_w8_adders_round_exactly`.

The delay stages of D = 4 to 16 had a registered read, a second register
and a two-clock copy of the input, which cost about 150 flip-flops each.
They now read their single-bank distributed RAM and run the butterfly in the
same clock, as the D = 1 and 2 stages already did. These stages now set the critical
path on both seeds of area5, mostly routing, from the input count through
the read, the butterfly and back to the RAM write data.

```
seed 1: 134.30 MHz, 7.45 ns, 2.26 ns logic, 5.19 ns routing
from inverse.g_stage[3].stage.in_count to inverse.g_stage[3].stage.g_registers.store (WD)
seed 2: 133.14 MHz, 7.51 ns, 2.32 ns logic, 5.20 ns routing
from forward.g_stage[7].stage.in_count to forward.g_stage[7].stage.g_registers.store (WD)
```

Synthesis does not move registers into MULT18X18D, so the 144 product
flip-flops of each complex product and the operand registers in front of
them were in the fabric. `tw_range_cmul` now instantiates the blocks with
their operand and output registers on CLK0 and CE0. The twiddle units feed
it one register earlier, and the replica product feeds the rotation
multipliers without its own output register. The rounding check now uses
only the bits of the sum above the rounding point, which removed the 37-bit
comparators that synthesis had built as carry chains. The factor signs of the
twiddle units and the rotation are applied as (x ^ mask) + 1, which replaced
a four-way selection between two negators.

### Not met or not checked

The LUT target of 10,000 was not met. Area5 had 13,711 LUT equivalents, and
the two compressors together were 1,876 below the base, so the whole design
still needed about 98,000 against the device's 83,640. The flip-flop count of
the whole design fell by about 9,000 to about 67,000. Closing the LUT gap was
expected to need a change of structure, for example fewer saturating stages
(which the contract would have to allow) or products summed in ALU54B
blocks. ALU54B was not tried, because yosys does
not map it and no simulation model of it is available here.

The MULT18X18D register settings are simulated only against the model in
tb/range/MULT18X18D.v, which was written for this unit and covers only the
settings it uses. The synthesized netlist was not simulated. The whole
design was not synthesized with the new compressor. It was only elaborated
with read_slang and the black-box library, which found the 64 MULT18X18D
instances of the two compressors. Hold time was not reported by
nextpnr and was not checked. Area1 and area3 were not placed and routed.

### Earlier timing runs

The runs below brought the first netlist that matched the model to 120 MHz.
LUT is the TRELLIS_COMB count. Their netlists were built without -abc9,
but synth_ecp5 of yosys 0.69 maps with abc9 in either case, and the base
row above reproduces their run5 count.

| Run  | Change                                              | LUT    | FF     | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|------|-----------------------------------------------------|--------|--------|-----|--------|-------------|-------------|
| base | first netlist that matched the model                | 17,262 | 12,922 | 33  | 32     | 90.74 MHz   | 90.10 MHz   |
| run2 | block reads registered, no collision logic, W8 trim | 16,013 | 12,405 | 33  | 32     | 117.90 MHz  | 132.66 MHz  |
| run3 | walk start registered, advance copied               | 15,934 | 12,515 | 33  | 32     | 141.12 MHz  | 139.98 MHz  |
| run5 | two explicit advance copies, ports gated in reset   | 16,007 | 12,515 | 33  | 32     | 126.28 MHz  | 137.02 MHz  |

The first netlist failed at about 90 MHz on a block RAM read that went
through read-during-write logic into a multiplier. Every block read that
feeds logic was given a second register and the delay memories and the
replica were marked `no_rw_check`. Run2 then failed on the registered
`advance` crossing the die into the frame start, so the walk unit was made
to start a clock after the header is taken and `advance` was kept as two
registers.
