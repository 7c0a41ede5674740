// ============================================================================
// files.f : primitive models of the netlist simulation
// ============================================================================
// The cell library of Yosys (ecp5/cells_sim.v) is added by the Makefile. It
// has BB and OFS1P3DX too, so the bench's own copies are left out here.
--timescale 1ps/1ps
tb/primitives/EHXPLLL.v
tb/primitives/ECLKSYNCB.v
tb/primitives/CLKDIVF.v
tb/primitives/DELAYF.v
tb/primitives/DELAYG.v
tb/primitives/IDDRX2F.v
tb/primitives/IDDRX1F.v
tb/primitives/ODDRX1F.v
tb/primitives/USRMCLK.v
tb/netsim/MULT18X18D.v
tb/netsim/tw_netsim_io.v
tb/netsim/tw_netsim_dp16kd.v
