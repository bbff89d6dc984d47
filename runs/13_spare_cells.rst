Release 2.1: spare cells
========================

Release 2.1 is the 125 MHz block of release 2.0 with 85 groups of spare cells designed into its base layers, so that a later functional fix can be made in the metal and via layers alone. The RTL equals that of release 2.0 file for file (``git diff c827afb -- rtl`` is empty). The groups, their ties, their placement by region and the clocking of a spare flop are given in the Miyako-PCL specification, section Spare cells. The first metal-only change on this database is not part of this release.

The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 4c41ed0 beside the project folder, so that the lock was judged. It built the same final netlist and routed DEF, byte for byte, as the working tree at that commit, whose reports and hand-off this record quotes (netlist 6b8c58d7..., DEF 2a821cc0...).

Placement of the groups
-----------------------

A stage of its own (``flow/spares.tcl``) runs after the first global placement and the scan stitching, finds the five regions from the macro rows, lays the groups out on staggered rows, places each group of 19 cells as two fixed rows of 37.92 um at the nearest free place, ties every input, and keeps the gates, ties and tie nets from repair. The placement pass then places the other cells around them.

The first placed run with the groups put the clock gate enables at -1.594 ns and the register file at -1.418 ns after placement (``make report-classes``). The worst path ran from ``u_regs.access_addr[5]`` through a ``sg13g2_nand2_1`` that drove 0.341 pF with a slew of 3.19 ns: legalization had moved that gate 230 um off the sig1 macro onto the first row of band A, away from the loads in band B, after the setup repair had sized its drive for the global placement. The placement pass now legalizes once before its repair and once after, and the same run then kept every stage and path class at +0.471 ns or more after placement. The largest move of legalization before repair is still 232.5 um, but repair now sees it.

================================ =============== ===============
placed, slow corner (ns)         repair, then    legalize, repair,
                                 legalize        legalize
================================ =============== ===============
clock gate enables               -1.594          +1.507
register file and AXI slave      -1.418          +1.108
run_start                        -0.679          +2.106
worst pipeline stage             +0.275 (E7)     +0.471 (E7)
================================ =============== ===============

``make check-floorplan`` holds every functional flop to its region's limit. Its bad input renames the multiplexer of group ``j05``, and the check then fails::

  FAIL spare-reach  junction         1020 flops, farthest 155.3 um from a complete group, limit 100 um, 44 beyond

======================= ====== ================= ===========
region                  flops  farthest (um)     limit (um)
======================= ====== ================= ===========
register corner         69     87.2              100
junction                1,020  90.4              100
east end of row N       0      none              100
band A                  2,004  236.7             250
band B                  2,446  229.2             250
elsewhere (channels)    0      none              250
======================= ====== ================= ===========

The spare cells take 24,059 um2, 3.9% of the standard cells of release 2.0. Utilization is 52.56% at the start (before the spares), 54.35% after placement and 54.93% after routing with the spares in, and 53.76% and 54.34% without them (``make check-utilization``).

Checks that count registers
---------------------------

A register counts as a spare only if its name starts with ``spare_`` and its clock and reset are on a tie-low net. Each check below printed what it left out on the layout of release 2.1 and failed on a functional flop renamed as a spare (``g_metric3.u_mem_metric3.a_read`` in the DEF, ``u_regs.abandoned`` in the netlist).

========================================== ================================================ ====================================================
check                                      release 2.1                                      bad input
========================================== ================================================ ====================================================
constraint check ending the placement      170 pins of 170 spare flops left out             refused, in ``make check-floorplan-fails`` (CI)
floorplan check, scan chains               170 spare flops left out, 5,539 scan flops on    refused, same
                                           8 chains
chain trace of the final netlist           170 spare flops left out, 692 to 693 a chain     refused, ``make checks-fail``
insertion delay                            170 spare flops left out, 5,540 flop and 36      refused, ``make clock-checks-fail``
                                           macro clock pins timed
gated share                                170 spare flops counted as registers behind no   refused, ``make checks-fail``
                                           gate, 5,536 of 5,710 (97.0%)
four-state reset, per register (new)       170 left out, 5,535 registers with a reset all   refused, and fails on a register whose reset is
                                           known in reset, 5 without a reset                moved to ``call_ready``
========================================== ================================================ ====================================================

The reset check used to watch the control outputs alone. It now also lists every register whose reset pin is driven by logic and requires each to be known at the end of the reset phase, so a spare or a functional register can be left out only by the rule above. The equivalence proof of the placed netlist with the spares in passed in CI before this release's layout run (``.ci/run`` in a clean clone of commit 0a43b86, 14 of 14 checks in 811 s), and the equivalence tool took the unread spare flops without a setting.

Layout against release 2.0
--------------------------

========================================== ========== ========== ========== ==========
stage or path class, func, slow (ns)       placed 2.0 placed 2.1 routed 2.0 routed 2.1
========================================== ========== ========== ========== ==========
E-1                                        +1.171     +1.200     +1.590     +1.526
E0                                         +0.904     +1.026     +1.279     +1.030
E1                                         +2.988     +3.123     +3.360     +2.985
E2                                         +1.425     +1.344     +1.095     +1.140
E3                                         +0.700     +0.699     +0.979     +0.780
E4                                         +0.740     +0.534     +0.920     +1.015
E5                                         +1.729     +1.652     +1.676     +1.855
E6                                         +1.447     +1.400     +0.920     +1.113
E7                                         +0.345     +0.471     +0.776     +0.693
E8                                         +0.866     +0.820     +1.030     +1.020
E9                                         +0.874     +1.017     +0.986     +1.051
E10                                        +0.644     +0.563     +0.960     +0.955
E11                                        +5.032     +5.037     +5.014     +5.094
BIST compare                               +1.194     +1.218     +0.740     +0.799
BIST control                               +2.144     +2.344     +1.344     +1.863
call outputs (east)                        +2.236     +2.271     +2.115     +2.111
clock gate enables                         +1.381     +1.507     +0.460     +0.525
core-AXI crossings                         +2.823     +2.817     +2.664     +2.706
frame inputs (west)                        +0.646     +0.863     +1.146     +1.030
macro writes and addresses                 +3.764     +4.074     +3.848     +3.716
other registers                            +2.634     +1.567     +1.466     +1.771
pipeline macro reads                       +1.425     +1.344     +0.920     +1.113
pipeline stages                            +0.345     +0.471     +0.776     +0.693
queue peak into the register file          +6.816     +6.795     +6.813     +6.642
queue with ``call_ready``                  +0.677     +0.563     +0.960     +0.955
register file and AXI slave                +1.186     +1.108     +0.933     +0.979
register file into the queue (run_start)   +1.907     +2.106     +1.555     +2.178
register window read                       +1.306     +1.330     +0.916     +0.930
reset recovery                             +0.406     +1.968     +1.181     +1.586
south inputs                               +6.707     +6.684     +4.999     +5.772
south outputs                              +6.587     +6.578     +6.650     +6.658
========================================== ========== ========== ========== ==========

The table gives every stage and class of ``make report-classes`` in func, and bist reads the same on every row but ``run_start`` (+2.003 ns placed). Every row of release 2.1 is at +0.471 ns or more after placement and +0.525 ns or more after routing. The groups take 0.6% of the core and the placement differs from release 2.0's everywhere, so no row's move was traced to a group. The rows that moved most are E0, E1 and E3 after routing (-0.249, -0.375 and -0.199 ns, all still above +0.78 ns), the other registers after placement (-1.067 ns, to +1.567 ns) and run_start after routing (+0.623 ns).

A change in a control or status class closes at 8.00 ns when it adds less than the class's routed slack less 0.1 ns. The spare table's data probe gives one leg of a change with two inverters at the region's limit, and a change that returns to a functional flop adds a second leg.

================================= =========== ============ ============= =======================================
class                             routed 2.1  can add      region        one leg at the limit (probe)
================================= =========== ============ ============= =======================================
clock gate enables                +0.525      0.425        every region  0.167 to 0.288 ns
register window read              +0.930      0.830        corner        0.199 to 0.288 ns (100 um)
register file and AXI slave       +0.979      0.879        corner        same
queue with ``call_ready``         +0.955      0.855        junction      0.167 to 0.235 ns (100 um)
run_start into the queue          +2.178      2.078        both          as above
pipeline stages                   +0.693      0.593        bands         0.206 to 0.288 ns (250 um)
================================= =========== ============ ============= =======================================

Two legs at the limit fit every class but the clock gate enables, where a change must use a group nearer than the limit (the median group lies 38 um from the nearest functional flop) or a single leg.

=============================================== ================= ================= =====================================
clock and registers                             release 2.0       release 2.1       source
=============================================== ================= ================= =====================================
insertion delay, worst flop                     2.582 ns          2.631 ns          ``make clock-latency``
  no gate (40 sinks)                            1.149 to 2.548    1.145 to 2.464
  one gate (1,852)                              2.253 to 2.582    2.279 to 2.551
  two gates (3,684)                             2.286 to 2.575    2.294 to 2.631
insertion delay, macro clock pins               1.253 ns          1.253 ns          same
mean arrival ``core_clk``, slow, typical, fast  2.313, 1.437,     2.330, 1.435,     sign-off clocks
                                                0.937 ns          0.926 ns
against release 1.0 (2.330, 1.482, 1.000)       -0.017, -0.045,   -0.000, -0.047,
                                                -0.063            -0.074
gated share                                     5,536 of 5,540    5,536 of 5,710    ``make gated-share``
                                                                  (97.0%)
scan chains                                     692 to 693        692 to 693        ``make check-scan``
hold buffers, placed / tree / global route /    34 / 11 / 11 /    28 / 5 / 27 /     ``make report-hold-stages``
route / ECO (in the layout after each)          11 / 87           27 / 168
sign-off setup and hold                         +0.462, +0.077    +0.530, +0.078    sign-off slack
=============================================== ================= ================= =====================================

The ECO's hold repair, which pads every end to 0.08 ns on the extracted wires, found 135 ends below the margin (release 2.0: 90) and added 141 buffers (76). Their ends are 52 scan data inputs, 21 data inputs and 39 macro or other pins, most at the sig1 macro (37, against 11) and the register file's scan inputs (27, against none). Why this layout has more ends just under the margin was not traced. The buffers draw no power that counts.

Spare table
-----------

``make handoff`` writes ``build/handoff/spares.tsv`` from the routed database and reads it back against the routed DEF. Four of its 85 rows, shortened:

====== ================ ========== ========================== ===== ======== ========= ====== =============
group  region           place (um) clock net                  loads distance probe off slew   one leg (ns)
                                                                    (um)     (ns)      (ns)
====== ================ ========== ========================== ===== ======== ========= ====== =============
r03    register corner  251, 45    ``clknet_4_0__f__00818_``  2     76.4     +0.032    0.051  0.288 (100 um)
j05    junction         2126, 586  ``clknet_5_10__f__00774_`` 6     15.7     -0.034    0.040  0.183 (100 um)
b07    band B           2535, 257  ``clknet_3_1__f__00778_``  1     117.8    +0.041    0.042  0.253 (249 um)
a07    band A           2535, 1058 ``clknet_2_2__f__00799_``  4     765.1    +0.029    0.044  no flop in reach
====== ================ ========== ========================== ===== ======== ========= ====== =============

The gates above r03 are ``u_axi_slave.u_clock_gate``, above j05 ``u_call_queue.u_clock_gate``, above b07 the baseline unit gate and its E2 stage gate, and above a07 the fit unit gate and its E6 stage gate. Every tie net has 5, 5, 8, 8 and 7 loads, every group its 19 cells fixed, and every group a clock net with at most seven loads. The probe flops arrive 0.042 ns before to 0.056 ns after their neighbours with a slew of at most 0.076 ns. The read-back refuses a table whose tie drives nine inputs.

Idle power
----------

The idle trace of releases 1.3.1, 2.0 and 2.1 by clock net class is in the Miyako-PCL power document, section Release 2.1. Release 2.0's trunk to the unit gates held 26 fewer buffers than release 1.3.1's (63 against 89) and 164 fF less, and took 0.947 pJ a cycle less, which cancelled 0.115 of the 0.128 mW that the faster clock added. The method was sound, but the timer takes the ungated clock nets' activity from the constraints' clock, not from the simulation, so every power run now stops when the two rates differ by more than 0.5% (seen failing on a window stretched by 10%).

======================================= ================ ================
power, typical corner                   release 2.0      release 2.1
======================================= ================ ================
full load, standard cells / total       23.574 / 78.586  23.504 / 78.516
partial load, standard cells / total    12.236 / 34.264  12.189 / 34.217
partial load, share of full load        43.6%            43.6%
idle, standard cells, share             1.505, 6.4%      1.473, 6.3%
static drop at 1.25 times, VDD / VSS    1.40% / 1.42%    1.39% / 1.39%
leakage of the spare cells              none             0.29 uW
======================================= ================ ================

Function, hand-off and CI
-------------------------

The clean sign-off run ended in ``SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record`` in 3,088 s at 8 threads. Equivalence (6 of 6, the synthesized, placed and final netlists with the spares present), bench (16 of 16) and gatesim (24 of 24) passed, coverage was 99.79% of lines and 99.51% of branches, the default mutant draw killed 29 of 30 and 20 of 20 control mutants (the survivor is ``read_check`` never reset, argued in runs/11_release_1_3_1), and all ten planted faults were caught. The sign-off static drop was 0.301% at 19.86 mW, and drc, lvs and antenna passed. No seed draws of the mutants were run for this release.

``make handoff`` wrote every view of release 2.1 from its routed database and read each back. The LEF abstract has the outline and all 236 pin shapes of release 2.0's, which was written again from the routed database of release 2.0 for the comparison, and the same blocked layers. Only the antenna figures of the pins differ.

``.ci/run`` in a clean clone of commit 0a43b86 with an empty home folder on cores 0 to 11 passed 14 of 14 checks in 811 s, the first landing state with spares. CI on the final commit runs after this record lands.

Failed or unchecked
-------------------

- The data probe times one leg on wires estimated from the placement. A real change is routed, may detour, and returns to a functional flop, so the class table above is an estimate, and a change on a clock gate enable at the full reach of a region may not close.
- The probe's 0.17 to 0.29 ns for 250 um lies well below the plan's estimate of 0.9 to 1.4 ns. The limits were kept as the plan set them, and the cause of the difference was not looked for.
- 20 of the 85 groups lie 254 to 829 um from the clock net that the table gives them. The probe's slew and arrival at them are within the figures above, but on estimated wires.
- The ECO stage added 141 hold buffers against release 2.0's 76, and the cause was not traced.
- No row of the timing table was traced to a group, and the tree builder's choice of fewer trunk buffers in releases 2.0 and 2.1 was not traced either.
- The port comparison against release 1.3.1 still runs in ``make checks`` and passes, but with the RTL of release 2.0 unchanged it compares the same RTL and proves nothing about the spares, so it is not claimed for this release.
- The earlier open items of releases 1.3, 1.3.1 and 2.0 stand, as the README lists them.
