First clock tree and route
==========================

The placed database of the previous record was taken through the clock tree, repair, global and detailed routing, fill and the GDS merge. Stage times at 8 threads were 49 s for the tree, 30 s for global routing and 15 s for detailed routing.

The core tree has no gate at its root. The nine unit gates and six inferred gates hang directly on ``core_clk``. The 36 macro clock pins were taken off the net before the tree was built and put on a tree of their own under one buffer at the port, and whole buffer stages were then added in front of the later branch until the macros led the flops by 0.91 ns at the slow corner. Twelve stages in front of the ``axi_clk`` root balance it to the core tree at the 60 core and 51 bus registers that cross between them.

=========================== ======= ========= ========= ========= =========
stage                       mode    setup slow hold slow setup fast hold fast
=========================== ======= ========= ========= ========= =========
after the tree              func    +0.227    +0.128    +2.696    +0.100
global route, before repair func    -0.437    -0.138    +2.83     -0.099
global route, after repair  func    +0.413    +0.161    +2.826    +0.100
routed                      func    +0.397    +0.114    +2.844    +0.069
routed                      shift   +18.49    +0.114    +19.09    +0.039
=========================== ======= ========= ========= ========= =========

The mean insertion delay at the slow corner was 1.88 ns to the flops and 0.97 ns to the macro clock pins, with no sink over 3.0 ns. Global routing had no overflow. The router left five violations on Metal2 at the south edge, where the pins ``s_axi_rdata[16]``, ``[18]``, ``[1]`` and ``s_axi_wdata[10]``, ``[29]`` lie under the via stack of a VSS strap at x = 360.2 um. Repair added about 1,050 hold buffers, 870 of them at global route, where a 0.1 ns margin applied to every endpoint.

A run of the sign-off command's slack, electrical and clock checks on this layout passed slack (setup +0.226 ns, hold +0.038 ns) and clocks, and failed electrical: the ``scan_en`` net missed its slew limit at 14 clock-gate pins (3.3 ns against 2.5) because repair left out ports under case analysis, and 138 ports had no buffer.

The share of flops behind a clock gate was 73.0% (3,863 of 5,292) against the 90% target. The flops without a gate are the macro input registers in the memory wrappers (1,092), the registers (356), the AXI slave (99), the reset synchronizers (4) and the lockup latch.

Fixes that followed: pins kept off the strap positions, buffers on every port, ``scan_en`` repaired with its case analysis, a hold margin of 0.1 ns only into the macros, and clock gates written into the wrappers, registers, AXI slave and active map.
