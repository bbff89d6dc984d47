RTL freeze and the frozen outline
=================================

The RTL was frozen at commit dadc640, after the clock gates of the wrappers, registers, AXI slave and active map, the two-cycle register read and the registered collar compare went in. After freeze an RTL change needs a reason from a report, a review or a failing test.

================================ =====================================
figure                           value
================================ =====================================
``STATES_PER_DYE``               2 (nine states, four metric macros)
synthesized cells                30,058 (28,396 without buffers and ties)
registers                        5,502
clock gates                      137, all written in the RTL
cell area after synthesis        0.498 mm2
cell area with scan flops        0.578 mm2
macro area                       1.585 mm2
core and die                     2,555.52 x 1,598.94 um (4.086 mm2)
starting utilization             52.9%
================================ =====================================

The outline is (0.578 + 1.585) / 0.53 = 4.081 mm2 at 1.6:1, rounded to the cell grid. It is written into the flow's settings, so later changes of the netlist no longer move it, and the power straps' offsets, which are chosen to clear the macro edges, stay valid.

The first routed run on the frozen RTL with the flow as it then stood gave the figures below (slack in ns, TNS 0 in every case).

============================================= ============ ============ ===========
run                                           setup slow   hold fast    hold buffers
============================================= ============ ============ ===========
gated RTL, earlier flow                       +0.745       +0.045       1,477
bus tree balanced both ways                   +0.698       +0.044       1,283
row halo 2.5 um and 2 um between middle rows  +0.779       +0.038       1,047
TopMetal1 straps 7 um                         +0.581       +0.037       1,561
============================================= ============ ============ ===========

The hold buffers sit mostly at the SRAM data inputs, whose hold time at the fast corner (0.353 ns) is close to the macros' lead there (about 0.35 ns), and their count moves by hundreds with small changes of placement. The share of flops behind a clock gate is 99.9% (5,499 of 5,503), and the worst insertion delay is 1.75 ns to a flop and 0.67 ns to a macro pin at the slow corner.
