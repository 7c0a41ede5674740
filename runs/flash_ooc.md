# Flash controller timed alone

The flash controller (`tw_flash` with `tw_flash_spi`) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5 -abc9`) and placed and routed out of context with nextpnr-ecp5 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`). The target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/flash/run_ooc.sh build/flash/ooc`, with `SEED=2` for the second seed.

The first run missed the target. Its worst path ran from the page buffer's block RAM output (4.26 ns clock-to-out) through the 32-bit read-compare into the mismatch flag, 9.03 ns in all. The block RAM output is now registered once more in the fabric, and the compare, the host read data and the program bytes take the registered word. They see it a clock later, which the byte engine allows because the buffer address is held for a whole byte (32 dp clocks) before the word is used.

The runs are given below.

| Run | RTL                                  | Seed | Max frequency (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|-----|--------------------------------------|------|---------------------|--------------|------------|--------|
| 1   | first version                        | 1    | 110.74 (fail)       | not kept     | not kept   | 1      |
| 2   | block RAM output registered again    | 1    | 156.40              | 964          | 395        | 1      |
| 2   | the same RTL                         | 2    | 159.54              | 964          | 395        | 1      |

Run 2 is the RTL of this branch. The unit testbench (`tests/test_flash.py`) passed on both versions. The pins are not placed in an out-of-context run, so the I/O paths and the USRMCLK path are not in these figures, and the MISO capture is covered by the testbench instead (section "SPI interface").
