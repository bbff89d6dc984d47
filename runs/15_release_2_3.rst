Release 2.3: the dropped-call flag in the sources, on a new layout
==================================================================

Release 2.3 moves ``STATUS.DROPPED`` from the patches of release 2.2 into the RTL, the model and the testbench, and lays the block out again from them with the floorplan, pin table, macro placement, grid, outline and periods of release 2.1 (8.00 and 16.00 ns). The RTL is release 2.1's with ``eco/rtl.patch`` of commit fb3826f applied as it is, and ``make fold-check`` in ``make signoff`` compares ``rtl/`` with that file for file (19 files equal, and three bad inputs refused: a changed reset value, a file more, and release 2.1, which has no patch). The testbench expects ``DROPPED`` in every ``STATUS`` read and keeps every scene of the patched bench of release 2.2. The unit testbenches of the register file and of the counters expect bit 6 and clear it by a write of one (FLD-1), and both pass in ``make test``.

The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 62fd005 beside the project folder, so that the lock was judged. It took 4,421 s at 8 threads and ended in ``SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record``, with the lock judged and all sixteen planted faults caught. Its final netlist and routed DEF equal those of run B below byte for byte. In the same ``make signoff`` every project check passed, the layout reports were written, the spare table check passed with its bad inputs (88 groups, clock net at most 207.8 um away, a table with one group at 251 um refused), and the fold comparison passed with its three bad inputs.

Planted faults and mutants
--------------------------

Six planted faults on the flag join the ten of release 2.1, each in ``tests/faults/`` with the bench run that catches it (the faults README lists the first messages). Five fail ``backpressure`` alone and the reset value of 1 fails every run. The fault in which the start write clears the flag is written so that the start wins over a drop in its own cycle. A weaker form, in which a drop in that cycle still wins, was first caught by no scene, because drops from the full queue set the flag again before any read. The bench now reads ``STATUS`` right after that start, before the new run's first call, and the weaker form, run in a scratch build outside the repository, failed there alone. All sixteen faults were caught (``signoff run --only lock,design,faults``, 16 of 16, 1,688 s). The default mutant draw killed 29 of 30 and 20 of 20 control mutants. The survivor is ``read_check`` of a BIST collar never reset, as in releases 1.3 to 2.2, and no mutant of the draw falls on the ``DROPPED`` lines, which the planted faults cover. No draw of another seed was run.

Spare groups
------------

In release 2.1 the spare stage laid a lattice over every row of a region, so groups stood where no functional flop lies, and 20 of 85 groups were 254 to 829 um from a net of the core tree that drives leaf buffers and has a free load (FLD-3). The stage now covers the functional flops of each region instead of its rows, and places each group among the flops that it serves, with the limits of release 2.1 (100 um in the register corner and the junction, 250 um in the bands) checked from every functional flop. The east end of row N holds no functional flop, so it gets no group. After the tree is built, the stage gives each group, one load at a time, the nearest leaf-driving net with a free load. Where a group has none within 250 um, the stage halves the leaf net nearest to it with a copy of that net's buffer on the same input net, so that both halves keep the depth of the tree and gain free loads, and it stops on a group that is still beyond 250 um. The spare table check in ``make handoff`` and ``make signoff`` fails on a group beyond 250 um, and refuses a table with one group at 251 um.

============================== ============================ ============================
figure                         release 2.1 (and 2.2)        release 2.3
============================== ============================ ============================
groups                         85                           88
farthest flop, corner          87.2 um                      87.5 um
farthest flop, junction        90.4 um                      91.3 um
farthest flop, bands A and B   236.7 and 229.2 um           220.3 and 233.3 um
groups beyond 250 um of a      20 (254 to 829 um)           0, farthest 207.8 um (j34)
free tree load
leaf nets split for a group    none                         1 (for j39)
============================== ============================ ============================

Clock tree and hold buffers
---------------------------

The first layout of release 2.3 (run A, with the spare stage of release 2.1) had a register tree of depth 13 to 15 buffers against 8 to 11 in release 2.2, for the same 51 sinks at its root (48 stage gates, two flops and the macro branch's head). The tree builder's own estimate put the mean flop arrival at 2.380 ns, as in release 2.2 (2.382 ns), but on the routed wires it came out 0.11 ns later at nearly every register, and the mean arrival of ``core_clk`` at sign-off was 2.446, 1.535 and 1.025 ns, 0.116 ns after release 1.0's at the slow corner. Its ECO stage added 200 hold buffers against 76 in release 2.0 and 141 in release 2.1. Among the ends of those new buffers, the register file's answer registers had 3 (19 in release 2.1) and the sig1 macro's inputs none (release 2.1 put two buffers on each of many of its data inputs), so the rise lay elsewhere: 40 scan links into the psum write data, 24 transfers from the bus side into ``access_data``, and 21, 8 and 6 input ends behind ``s_axi_wdata``, ``sample_data`` and ``frame_sequence``. The hold of an input is counted from the mean arrival, so it follows the spread of the tree.

The one setting of the tree that bears on its depth is the buffer list. Without ``sg13g2_buf_1`` (run V1) the mean arrival came back within the window (2.355, 1.457, 0.945 ns), but the ECO stage still added 183 hold buffers and setup fell to +0.477 ns, so the list was kept. With the new spare stage (run B) the placement, and with it the tree's clusters, changed: the tree is 11 to 14 deep, the mean arrival is 2.266, 1.407 and 0.920 ns, and the ECO stage adds 76 hold buffers, 94 in all. The same layout without ``sg13g2_buf_1`` (run B2) took 120 and 135 and was not kept. The count follows the clusters that the tree builder forms on each placement, and no setting of the tree was found that sets it. The macro branch keeps the lead of release 2.0 (1.2 ns at the slow corner).

===================== ======= ======= ======= ======= ======= ======= =====================
hold buffers by stage placed  cts     grt     route   eco     final   source
===================== ======= ======= ======= ======= ======= ======= =====================
release 2.0           n/r     n/r     n/r     n/r     76 new  n/r     release 2.0 record
release 2.1 and 2.2   28      5       27      27      168     168     141 new at eco
release 2.3, run A    21      14      18      18      218     218     200 new at eco
release 2.3           40      18      18      18      94      94      76 new at eco
===================== ======= ======= ======= ======= ======= ======= =====================

Runs
----

====== ============================================ ============ ============ =============================
run    change                                       setup (ns)   hold (ns)    mean ``core_clk`` arrival (ns)
====== ============================================ ============ ============ =============================
A      the folded RTL, release 2.1's spare stage    +0.810       +0.041       2.446, 1.535, 1.025
V1     A without ``sg13g2_buf_1`` in the tree       +0.477       +0.071       2.355, 1.457, 0.945
B      the new spare stage                          +0.807       +0.078       2.266, 1.407, 0.920
B2     B without ``sg13g2_buf_1`` in the tree       +0.733       +0.076       2.373, 1.474, 0.964
====== ============================================ ============ ============ =============================

Slack and arrivals are those of the sign-off command's slack and clocks checks on each layout, worst of all modes and corners, and the arrivals at the slow, typical and fast corners. Release 1.0's are 2.330, 1.482 and 1.000 ns.

Results
-------

Every project check passed on the final netlist in the same run (``make checks``): scan chains of 692 to 693 flops, each shifted, the reset check with 5,536 registers and no unknown sample, latency 11 cycles, throughput 1.0000, and start utilization 52.57%.

==================================== =========================== =========================== ===========================
target                               limit                       release 2.3                 release 2.2
==================================== =========================== =========================== ===========================
setup and hold, every mode, corner   at least 0                  +0.807 ns, +0.078 ns        +0.519 ns, +0.078 ns
mean ``core_clk`` arrival            within 0.1 ns of 1.0's      2.266, 1.407, 0.920 ns      2.332, 1.436, 0.927 ns
insertion delay, slow                at most 3.0 ns              2.509 ns (macros 1.121)     2.633 ns (macros 1.253)
gated share                          at least 90%                96.9% (5,537 of 5,717)      97.0% (5,537 of 5,710)
hold buffers                         reported                    94 (76 at the ECO stage)    168 (141 at the ECO stage)
idle standard-cell power             at most 15% of full load    1.673 mW, 7.1%              1.474 mW, 6.3%
partial load, SRAMs in               at most 55% of full load    43.8%                       43.6%
full-load standard cells             reported                    23.463 mW                   23.518 mW
static drop at 1.25 times full load  at most 2% per rail         1.40%, 1.39%                1.39%, 1.39%
static drop, sign-off                at most 1.6%                0.28%                       0.301%
utilization, start and final         53% at the start            52.57%, 54.88%              52.56%, 54.93%
mutants                              85% and 70%                 29 of 30, 20 of 20          29 of 30, 20 of 20
planted faults                       every one caught            16 of 16                    10 of 10
==================================== =========================== =========================== ===========================

Worst setup slack by path class (``make report-classes``) is +0.456 ns after placement (the queue with ``call_ready``, against the aim of +0.3 ns) and +0.807 ns on the sign-off extraction (E7).

The idle power rose 0.199 mW with the new tree, and the insertion delay fell 0.124 ns. Drc, lvs and antenna passed, and the abstract of ``make handoff`` keeps release 2.2's outline, 236 pins with their 244 shapes and 6 blocked layers, with obstruction rectangles that differ only within 1.5 um of the outline where the routing reaches the pins.

Sign-off excerpt
----------------

From the log of the release run::

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  lvs          12 of 12 items passed, 764 s
    PASS  electrical   28 of 28 items passed, 869 s
    PASS  slack        63 of 63 items passed, 871 s
    PASS  clocks       24 of 24 items passed, 1116 s
    PASS  coverage     3 of 3 items passed, 1140 s
    PASS  bench        16 of 16 items passed, 1182 s
    PASS  gatesim      24 of 24 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 2273 s
    PASS  faults       16 of 16 items passed, 1305 s
    SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record
    pass rtl equals the RTL of fb3826f with eco/rtl.patch applied, 19 files

Not run or open
---------------

The test command of commit 62fd005 fails the bad input of its floorplan check, which named the register file's gated clock net by its number in release 2.2 (``_00757_``, ``_00758_`` since the fold). The sign-off run does not run that bad input. Commit ecc79e1 renames the net in the bad inputs of the floorplan, clock and register checks and changes nothing that the layout or the sign-off reads.

The spare table counts every leaf-driving net of the block's trees, and group r05 in the register corner takes a net of the ``axi_clk`` tree, 15.2 um away. Its nearest free load on the ``core_clk`` tree was not measured.


``make handoff`` in the clone of the release run wrote every view from the final database and passed every read-back check and refusal. CI (``.ci/run`` on a clean clone of commit efc2698, empty HOME, pinned to 8 cores) passed 14 of 14 checks in 1,548 s, over the aim of 20 minutes, since the sign-off function checks (bench, coverage and mutants) took 1,545 s. No mutant draw of another seed was run. The weaker start fault was run only in a scratch build, not through the sign-off command. The port comparison against release 1.3.1 has left ``make checks``, because bit 6 of ``STATUS`` differs in ``backpressure``, and the layout's function rests on the equivalence proofs of its synthesized, placed and final netlists and on the testbench on both netlists. Why the tree builder formed deeper trees on the placement of run A was not traced further than its clusters and depth.
