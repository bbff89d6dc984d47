Release 3.0: the compact outline
================================

Release 3.0 lays out the synthesized netlist of release 2.3 a second time, on a compact outline beside the unchanged standard outline at 53%. Release 2.3 leaves about three quarters of its core outside the macros without a cell, and a chip of 64 slices needs a smaller slice. Both outlines read the same synthesized netlist, byte for byte, and ``make OUTLINE=compact`` builds the compact one in ``build/compact`` with ``flow/settings_compact.tcl``. The derivation of the outline and its limits are given in the Miyako-PCL specification, section Compact outline.

Trial 1: the plan's rows
------------------------

The first trial placed the rows of the plan (N base0, base1, psum; M1 sig0, sig1, norm; M2 metric0, metric1; S metric2, metric3, run, aligned east). The derivation on the synthesized netlist put the outline at 392 rows, with the crossing nets binding::

    signals                                                                515
    scan                                                                     9
    clocks                                                                   1
    resets                                                                   1
    total                                                                  526
     392  2370.72 x 1481.76 0.6115 301.28/40      8+1     763    0.69   ok  267725   0.54   ok 230.4/191.7   ok     ok  36.04   1.86    ok
     391  2364.96 x 1477.98 0.6145 295.52/40      8+1     749    0.70 FAIL  265357   0.55   ok 224.6/191.7   ok     ok   0.00   0.00  FAIL
    highest utilization meeting all five limits 0.6115 (392 rows, die 2370.72 x 1481.76 um), at least 0.60

It was laid out with the flow of commit 052639a and those rows and outline, through placement and global route. The placed design kept +0.438 ns in its worst path class (pipeline stages E7), but global route left 141 tracks of overflow on 118 gcell edges, 18 of them short of tracks, and setup at global route failed on 18 ends::

    func   slow  setup  wns  -1.184 ns  tns    -8.306 ns  failing 18
    u_regs.state[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.958   11.142   -1.184 (VIOLATED)
    u_regs.ack_rdata[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.807   10.459   -0.652 (VIOLATED)
    u_mem_sig1.address[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.757   10.374   -0.617 (VIOLATED)

The congestion sat near (734.4, 748.8) um. M2's channel (687.41 to 727.41 um) lay under sig0, and M1's first channel (786.40 to 826.40 um) over metric1, so the nets between bands B and A ran up M2's channel, east along the 2 um gap between the middle rows and up M1's channel. The failing ends are ``u_regs.state``, ``u_regs.ack_rdata``, ``u_mem_sig1.address`` and the register file's paths to the band A memories, which had to reach M1's channel at 1,610 um or the opening east of M1 at 2,067 um. The derivation counted the staggered channels as openings, which they are not in practice (CMP-6 in the design review).

.. figure:: ../doc/images/congestion_trial1.png
   :width: 100%

   Global-route congestion of trial 1 of the compact outline.

Trial 2: the standard rows
--------------------------

Trial 2 (commit 052639a) keeps the rows of the standard outline on the compact core (N base0, sig0, psum; M1 base1, sig1, norm; M2 metric0, metric1; S metric2, metric3, run, aligned east). M1's first channel then stands straight over M2's channel at 687.41 to 727.41 um, its second channel (1,511.89 to 1,551.89 um) over the free east end of M2, and 382 um of the core stay free east of M1. Row N (2,334 um) fits the compact core. The highest outline is 389 rows, 2,352.48 x 1,470.42 um (3,459,134 um2, 15.3% below release 2.3's 4,086,123 um2), where the widest row and the strap offset bind and 386 to 388 rows fail one of them. The strap offset is 17.77 um, 1.89 um clear of the nearest macro side. Band A is 279.2 um and band B 302.6 um high.

The placed design kept +0.439 ns in its worst path class (E7), the queue with ``call_ready`` +0.606 ns and the frame inputs +0.786 ns. Global route left no edge short of tracks (4,171 tracks of overflow on 1,126 edges against the adjusted capacity, where release 2.3 has 3,158 on 935), and setup after the tree was +0.860 ns. Routing and the ECO stage ended with 0 DRC and 0 antenna violations, setup +0.092 ns and hold +0.056 ns (fast corner) in the flow's final report. The worst setup path runs from ``frame_data[25]`` to ``u_well_seq.expected_well[1]``, where the input buffer drives 850 um of wire to the sequencer. The sign-off command's slack, electrical and clocks checks on that layout passed (setup +0.159 ns, hold +0.071 ns, 63 of 63, 28 of 28 and 24 of 24 items). The insertion delay is at most 2.785 ns to flops and 1.228 ns to macros, and 97.2% of the flops (5,537 of 5,697) sit behind gates. The spare stage placed 78 groups, against 88 in release 2.3.

.. figure:: ../doc/images/congestion_trial2.png
   :width: 100%

   Global-route congestion of trial 2 of the compact outline, commit 052639a.

The compact register corner
---------------------------

Trial 2 held the spare rule on any tree. With the rule of the plan, a ``core_clk`` load within 250 um of every group, the tree stage of trial 2 stopped after twelve leaf-net splits::

    spare groups beyond 250 um of a free load on a leaf net: r01 458.2 um (core_clk), r02 376.6 um (core_clk), r04 321.5 um (core_clk), r00 271.4 um (core_clk)

Like the standard one, the compact register corner holds only ``axi_clk`` leaf nets, so no split of a ``core_clk`` net brings a load there. The nearest ``core_clk`` register is a BIST compare flop of metric2's collar, 202.4 um from r00 and 389.3 um from r01. The stage now serves a group in three steps: it halves a nearby leaf net, else moves the registers of the nearest ``core_clk`` leaf buffer within reach to a copy of that buffer, else taps a leaf-driving net with one unloaded ``sg13g2_buf_1`` beside the group. On the release layout one tap serves r01, and the tapped net serves r00, r02 to r04 as well::

    spare group r01 458.2 um from a free core_clk load: no register of the tree within 250 um, clknet_0__00831_ tapped 581.8 um from it with leaf_tap_r01
    spare clock: 78 groups, 2 leaf nets split, 0 leaf buffers copied, 1 leaf nets tapped, farthest free load core_clk 217.6 um from r03, axi_clk 115.8 um from r06

The tap hangs 581.8 um of wire on a gated branch of metric2's collar. The tree's macro lead and crossing balance held, and the routed layout's setup rose from +0.092 to +0.281 ns in the flow's report, since the tree and the repairs after it changed. The standard layout, whose tree stage keeps the rule on any tree, is unchanged byte for byte.

Standard outline and checks
---------------------------

The standard layout built in the head must equal release 2.3. ``make release-2-3-compare`` rebuilds commit 62fd005 in its own folder and compares the final netlist and routed DEF byte for byte and the GDS by an XOR that must be empty. Its bad input is the layout with one DEF cell moved. A trial run printed ``LAYOUTS EQUAL``, and the release run printed it again (netlist and DEF equal byte for byte, an empty XOR over 35 layers).

The bad inputs of the floorplan, clock and register checks now find the register file's gated clock net (on ``GCLK`` of ``u_regs.u_clock_gate.u_cell``), the spare groups and the moved pin by query (``scripts/case_names.py``), so that they hold for both outlines. The test command of release 2.3's commit failed its own bad input because that input named the net by its number.

In the standard layout, frozen at release 2.3, the register corner holds only ``axi_clk`` leaf nets, so its groups r00 to r10 lie 256.2 to 491.5 um from a free ``core_clk`` load. They are waived in the standard settings, and the spare table check prints them as WAIVED and fails on a waiver that is no longer needed. Group r05, whose ``core_clk`` distance release 2.3 did not measure, lies 374.5 um from one. The compact register corner takes the rule without a waiver, with one tap and two halved leaf nets (section The compact register corner).

======= ======== ======= ======= ======= ======= ======= ======= ======= ======= =======
group   r00      r01     r02     r03     r04     r05     r06     r07     r08     r09     r10
======= ======== ======= ======= ======= ======= ======= ======= ======= ======= =======
um      424.1    421.1   481.6   315.1   388.3   374.5   256.2   491.5   285.2   471.1   331.7
======= ======== ======= ======= ======= ======= ======= ======= ======= ======= =======

CI (``.ci/run``, ``make test``) places both outlines. The compact layout, its floorplan bad inputs, its equivalence proof and its early check run beside the function checks, after one synthesis that both outlines share. CI took 850 s on the machine (15 cores, commit aeb034f, 18 of 18 checks) and 1,470 s pinned to 8 cores (commit 16d054e, 18 of 18, in the release clone, which is also the release commit's own test command). At 8 cores the function checks took 1,467 s, and the compact layout (23 s), its floorplan bad inputs (77 s), equivalence proof (9 s) and early check (36 s) ran beside them, so CI is over the aim there by the function checks alone. No check was cut.

Results
-------

============================== ============================ ============================ ============================
figure                         trial 1                      trial 2, commit 052639a      release 3.0 sign-off run
============================== ============================ ============================ ============================
rows, N / M1                   base0 base1 psum /           base0 sig0 psum /            as trial 2
                               sig0 sig1 norm               base1 sig1 norm
die                            2,370.72 x 1,481.76 um       2,352.48 x 1,470.42 um       as trial 2
starting utilization           61.15% (derivation)          62.13%                       62.13% (64.99% routed)
binding limit                  crossing nets (0.69)         widest row, strap offset     as trial 2
strap offset, clearance        36.04 um, 1.86 um            17.77 um, 1.89 um            as trial 2
worst placed path class        +0.438 ns (E7)               +0.439 ns (E7)               +0.439 ns (E7)
global route overflow          141 tracks, 18 edges short   4,171 tracks, 0 edges short  5,351 tracks, 380 edges short
setup, flow                    -1.184 ns at global route    +0.092 ns final              +0.281 ns final
hold, flow                     not routed                   +0.056 ns                    +0.078 ns
DRC, antenna                   not routed                   0, 0                         0, 0
sign-off setup, hold           not run                      +0.159 ns, +0.071 ns         +0.315 ns, +0.078 ns
insertion delay, flops         not built                    2.785 ns (macros 1.228 ns)   2.798 ns (macros 1.202 ns)
gated share                    not counted                  97.2%                        97.2%
spare groups                   74                           78                           78, one tap
hold buffers, final            not built                    not counted                  223, 218 added at the ECO stage
mean ``core_clk`` arrival      not built                    not measured                 2.372, 1.486, 0.979 ns
============================== ============================ ============================ ============================

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit aeb034f beside the project folder, so that the lock was judged, at 8 threads, in 7,351 s. The standard outline ended in SIGNOFF PASS (30 checks, the sixteen planted faults caught) with the figures of release 2.3, and ``make release-2-3-compare`` found its layout equal to release 2.3 rebuilt from commit 62fd005. The compact outline ended in SIGNOFF PASS (29 checks, no planted faults listed in its configuration)::

    SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS miyako_pcl_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equal netlist: 9415097 and 9415097 bytes, sha256 5754f3a21e73867a and 5754f3a21e73867a
    equal routed DEF: 52582836 and 52582836 bytes, sha256 50c494a59bb07507 and 50c494a59bb07507
    empty XOR of miyako_pcl over 35 layers (49833504 polygons in the reference)

Two of the project's checks failed on the compact outline, so ``make signoff`` exited with an error. The clock-class report of the idle workload stopped on the leaf tap, whose output is left open (``STA-2204 get_property NULL``), and the reset check had no rule for the synthesized netlist, which the compact outline reads from the standard outline's folder. Commits aa416ee and 16d054e mend the two scripts and change nothing that the layout or the sign-off command reads. In the same clone at commit 16d054e, ``make -k checks`` passed for both outlines (the clock classes of the idle workload and the reset check on the synthesized and final netlists), and ``make handoff`` and ``make OUTLINE=compact handoff`` wrote and read back both sets of views. The sign-off command was not run again on 16d054e.

Global route of the release layout ended with 380 gcell edges short of tracks (5,351 tracks of overflow on 1,524 edges, 169 left after the incremental passes), against none in trial 2. The tree of the release layout differs from trial 2's by the tap and the two halved leaf nets, and the repairs after it moved cells. Detailed routing and the ECO stage ended with no violation, and the sign-off routing, DRC and antenna checks passed, so the layout stands. The cause was not traced further.

The ECO stage of the compact layout adds 218 hold buffers (223 in all), against 76 (94) in the standard layout. The mean ``core_clk`` arrival is 0.106 ns later at the slow corner (2.372 against 2.266 ns), and the ends still listed before the ECO stage are data and BIST inputs of the macros. The count was not traced further.

Not run or open
---------------

The layout of trial 1 was not routed beyond global route, so its hold, DRC and sign-off figures do not exist. The crossing count is a minimum cut between band A and the rest, which is a lower bound. Counted by the majority of each net's loads instead, 1,150 to 1,190 nets cross, and that count fails the crossing limit at every utilization. The trial 2 layout routes with margin, so the bound was not refined.

The derivation takes 563,482 um2 of cells, the placed cell area of release 2.3 derived from its starting utilization less the macros. ``make check-utilization`` counts 550,075 um2 (0.550 mm2), the synthesized cells after scan, over the core and not the die. Both definitions put the compact outline near 62.1%, and the figures of the specification are those of ``make check-utilization``.
