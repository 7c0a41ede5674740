// ============================================================================
// files.f : behavioural models of the ECP5 primitives
// ============================================================================
// Some models carry a timescale, so every other file gets the same one
--timescale 1ps/1ps
tb/primitives/EHXPLLL.v
tb/primitives/DCCA.v
tb/primitives/ECLKSYNCB.v
tb/primitives/CLKDIVF.v
tb/primitives/DELAYF.v
tb/primitives/IDDRX2F.v
tb/primitives/IDDRX1F.v
tb/primitives/ODDRX1F.v
tb/primitives/DELAYG.v
tb/primitives/USRMCLK.v
tb/sram/BB.v
tb/sram/OFS1P3DX.v
// Lint waivers of the design, read by Verilator only
rtl/top/tw_lint.vlt
