# Range compressor, out-of-context timing

The range compressor (`tw_range_compressor`, rtl/range/) was synthesized with
yosys 0.69 and placed and routed alone with nextpnr-ecp5 0.11 on the
LFE5U-85F-8BG381, against a target of 120 MHz, a third above the 90 MHz dp
clock. Each run used the same two commands, with seeds 1 and 2
side by side.

```
yosys:   read_slang -f rtl/range/files.f --top tw_range_compressor
         synth_ecp5 -top tw_range_compressor -json build/range/<run>/range.json
nextpnr: nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
         --placer static --freq 120 --seed <1|2> --json ... --report ...
```

No allow-fail option was given, so a run that misses 120 MHz ends with an
error. The ports are not timed in out-of-context mode.

## Results

The table below gives each run that changed the design. LUT is the
`TRELLIS_COMB` count of nextpnr, which includes the carry-chain halves and the
distributed-RAM logic. Fmax is after routing.

| Run   | Change                                              | LUT    | FF     | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-----------------------------------------------------|--------|--------|-----|--------|-------------|-------------|
| base  | first netlist that matched the model                | 17,262 | 12,922 | 33  | 32     | 90.74 MHz   | 90.10 MHz   |
| run2  | block reads registered, no collision logic, W8 trim | 16,013 | 12,405 | 33  | 32     | 117.90 MHz  | 132.66 MHz  |
| run3  | walk start registered, advance copied               | 15,934 | 12,515 | 33  | 32     | 141.12 MHz  | 139.98 MHz  |
| run5  | two explicit advance copies, ports gated in reset   | 16,007 | 12,515 | 33  | 32     | 126.28 MHz  | 137.02 MHz  |

Run5 is the committed RTL. Its distributed RAM is 145 `TRELLIS_RAMW`. Run4
differed from run5 only in the form of two range-gate comparisons and gave
136.93 MHz and 132.17 MHz.

## Cause and fix

In the base run both seeds failed at about 90 MHz. The worst path started at
a replica block RAM, whose clock-to-output delay is 4.26 ns, and went through
a LUT straight into a multiplier (3.07 ns). The twiddle and sine reads had the
same shape, with a negation in place of the multiplier. The LUT behind each
block read was read-during-write logic that synthesis adds when a memory
written in one process is read in another.

```
clk-to-q  4.26  4.26 Source spectrum.replica.0.7.DOB2
   logic  0.18  5.44 Source spectrum.replica_read_LUT4_Z_1.F
   logic  3.07  9.94 Source spectrum.replica_product.real_real_..._MULT18X18D_P9.P28
   setup  0.00 11.02 Source spectrum.replica_product.real_real_TRELLIS_FF_Q_28.M
```

Every block read that feeds logic now gets a second register (replica,
twiddle tables, sine table), and the delay memories and the replica carry
`no_rw_check`, because the stage never reads a slot in the cycle it is
written and the replica is written only with no frame in flight. This also
removed about 50 LUTs and 84 FFs per delay memory. Run2 then failed on
seed 1 at 117.9 MHz. Its worst path was the registered `advance` crossing the
die (3.12 ns of routing) into `echo_ready`, the frame start and the start of
the walk unit, 8.48 ns in all with 6.90 ns of routing. The walk unit now
starts one clock after the header is taken, from registered copies of the
descriptor fields, and `advance` is kept as two registers.

In run5 the worst path of seed 1 is a rotation register feeding the walk
multiplier, which the placer put 38 columns away. Seed 2 is limited by the
two-sample delay stage of the inverse transform, whose butterfly works in the
same cycle as its distributed-RAM read.

```
seed 1: 126.28 MHz, 7.92 ns, 3.46 ns logic, 4.46 ns routing
clk-to-q  0.40  0.40 Source spectrum.rotation_TRELLIS_FF_Q_11.Q
 routing  2.26  2.65 Net spectrum.rotation[10] (83,59) -> (45,58)
   logic  3.07  5.72 Source spectrum.walk_product.real_imag_..._MULT18X18D_P9.P27
 routing  2.20  7.92 Net spectrum.walk_product.real_imag_TRELLIS_FF_Q_DI[27] (45,58) -> (83,57)

seed 2: 137.02 MHz, 7.30 ns, 2.32 ns logic, 4.98 ns routing
from inverse.g_stage[1].stage.emit_slot to inverse.g_stage[1].stage.g_registers.store
```

## Not met or not checked

The LUT count of 16,007 is 60 % above the specification's budget of 10,000 per compressor, and
the 33 EBR are one above its 32. Synthesis of single units puts about 6,600
LUTs in the 24 saturating butterfly stages, 3,900 in the eight W8 units and
2,400 in the six general twiddle units, so the excess lies in the arithmetic
that the contract fixes rather than in control. The 32 MULT18X18D are two
above the specification's 30.

Seed 1 passes with 5 % margin only. Hold time was not reported by nextpnr
and was not checked. The netlist was not simulated.
