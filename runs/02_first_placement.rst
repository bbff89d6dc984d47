First placement on the designed floorplan
=========================================

The RTL of commit cb5eee2 was taken through synthesis, floorplan, scan-flop swap, grid, global placement, scan stitching and a second placement, at 8 threads. The whole run took about 30 s. The outline came out 2,561.76 x 1,602.72 um (1.598:1) at 52.9% utilization with the scan flops in, and 53.9% after repair. Eight chains of 661 or 662 flops were stitched, with one lockup latch where chain 7 passes from ``core_clk`` to ``axi_clk``. The placed netlist was proved equal to the RTL (8 s), and the early constraint check of the sign-off command passed on the placed DEF.

Placed timing at the slow corner with ideal clocks, 5% derates and the setup uncertainty missed the target of -0.435 ns::

    mode func corner slow
    wns -0.694 ns
    tns -1.404 ns
    wns core_clk -0.694 ns
    wns axi_clk 3.161 ns

The worst path runs from ``u_regs.access_addr[9]`` through the register read decode to ``u_regs.ack_rdata[8]``. The read mux of the registers and the active map spans the die in one cycle, and a small gate drives 0.09 pF with 1.7 ns of slew. The next group ends at the BIST collars' ``fail`` flops, which compare the macro read data in the cycle of the 6.6 ns read (-0.49 ns before timing repair, -0.03 ns after it).

Both are RTL structure. The register read is split over two cycles, and the collars register the read comparison in two steps.

=================== ========== ========== ========
run                 WNS (ns)   TNS (ns)   result
=================== ========== ========== ========
repair_design only  -0.488     -2.49      missed
with repair_timing  -0.694     -1.40      missed
=================== ========== ========== ========

Not checked in this run: hold, the fast corner and the clock tree.
