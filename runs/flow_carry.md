<!-- ====================================================================== -->
<!-- flow_carry.md : carry-chain ends in the packer                          -->
<!-- ====================================================================== -->

# Carry-chain ends

The whole design packed to 94,640 TRELLIS_COMB at commit 3fa975c, 6,912 more
than yosys's LUT4, CCU2C and LUT RAM account for. A Python script run inside
nextpnr-ecp5 (`--run`, after `ctx.pack()`) counted the cells that the packer
had created: 3,456 CCU2C, all at the ends of carry chains.

```
Counter({'nextpnr_CCU2C': 6912})        TRELLIS_COMB cells created by the packer
Counter({'A': 1727, 'FCI': 1679})       feed-ins (A0 on the carry) and feed-outs
```

nextpnr's packer (`split_carry_chain`) puts a whole CCU2C before every chain
whose first CIN has any net, constant nets included, and after every chain
whose last COUT has any net. Of the 1,679 feed-outs, all but about 30 drove
a net that nothing read: yosys leaves the last carry-out of an adder on a
named net. Every chain starts on the constant carry-in of the `$alu`.

Two changes were made to the flow.

- `flow/chain_ends.py` opens every CCU2C carry output that nothing reads,
  which changes no logic.
- `flow/ccu2c_map.v` maps `$alu` with the carry-in made in the first
  half-slice of the chain (A = B = CI, C = 0, stock INIT, so propagate is
  zero and the carry is CI whatever FCI holds), and `flow/chain_ends.py` then
  opens that CIN. An N-bit adder takes ceil((N + 1) / 2) CCU2C instead of
  ceil(N / 2) plus a feed-in, one cell fewer for odd N. A first map that gave
  the carry-in and carry-out half-slices their own INIT values was dropped,
  because abc9 then removed a signed comparison's chain and the equivalence
  proof below failed; the map kept uses the stock INIT in every cell.

`-cmp2softlogic` was added to `synth_ecp5` as well, so comparisons with a
constant are built in LUTs.

The packed counts of the whole design, each from a full synthesis of the same
RTL (commit 3fa975c), are given below.

| Flow                                           | TRELLIS_COMB | Share   | CCU2C  | LUT4   |
|------------------------------------------------|--------------|---------|--------|--------|
| stock `synth_ecp5 -abc9`                       | 94,640       | 113.2 % | 16,389 | 46,080 |
| stock map, `-cmp2softlogic`                    | 94,210       | 112.6 % |        |        |
| `-cmp2softlogic`, unread carry outputs opened  | 90,892       | 108.7 % |        |        |
| project carry map, both chain ends opened      | 89,020       | 106.4 % | 16,866 | 46,388 |

The rewrite opened 1,684 carry inputs and 1,678 carry outputs in the last run.

`tests/test_chain_ends.py` synthesizes a block of adders, subtractors and
signed and unsigned comparisons (`tests/cases/chain_ends/arith.v`) with both
maps, rewrites the chain ends and proves each netlist equal to the RTL with
yosys `sat` and the ECP5 cell models, the opened carry inputs being free
variables. A netlist with one read carry output opened fails the proof. The
CCU2C behaviour rests on the cell models shipped with yosys, which nextpnr's
own feed-in cell also relies on; no hardware was run.
