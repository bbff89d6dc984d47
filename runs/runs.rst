Runs
====

Each row is one run of the flow or of the whole sign-off. Slack is at the slow corner for setup and the fast corner for hold, in the functional mode, in ns. Flow rows give the flow's own timing after its last extraction, and sign-off rows the sign-off command's. Area is the standard-cell area without fill. The core was 2,561.76 x 1,602.72 um (4.106 mm2) up to the RTL freeze, and 2,555.52 x 1,598.94 um (4.086 mm2) from then on in the standard outline. The compact outline of release 3.0 (rows of 16_compact_outline) is 2,352.48 x 1,470.42 um (3.459 mm2). The records named in the first column give the cause and the fix.

======================== ======== ================ ======== ======== ======== ========= ===== ===================
record                   commit   stage reached    WNS      TNS      hold     overflow  DRC   cell area (mm2)
======================== ======== ================ ======== ======== ======== ========= ===== ===================
01_states_per_dye        cb5eee2  synthesis        n/a      n/a      n/a      n/a       n/a   0.495 (K = 2)
02_first_placement       cb5eee2  placement        -0.694   -1.404   n/a      n/a       n/a   0.495 before repair
03_first_route           cb5eee2  detailed route   +0.397   0        +0.069   0         5     not recorded
04_rtl_freeze            dadc640  detailed route   +0.745   0        +0.045   n/r       n/r   not recorded
04_rtl_freeze            303e8e7  detailed route   +0.698   0        +0.044   n/r       n/r   not recorded
04_rtl_freeze            303e8e7  detailed route   +0.779   0        +0.038   n/r       n/r   not recorded
04_rtl_freeze            303e8e7  detailed route   +0.581   0        +0.037   n/r       n/r   not recorded
whole sign-off           d34f7a0  sign-off         +0.375   0        +0.028   0         0     not recorded
05_closure               1a40682  detailed route   +0.828   0        +0.041   0         0     0.658
whole sign-off           1a40682  sign-off         passed   0        passed   0         0     0.658
05_closure               491e5f3  detailed route   +0.789   0        +0.035   0         0     n/r
05_closure               491e5f3  detailed route   +0.716   0        +0.049   0         0     n/r
05_closure               491e5f3  detailed route   +0.775   0        +0.050   0         0     n/r
05_closure               491e5f3  detailed route   +0.837   0        +0.072   0         0     n/r
05_closure               205f167  detailed route   +0.618   0        +0.072   0         0     0.647
whole sign-off           205f167  sign-off         +0.536   0        +0.047   0         0     0.647
whole sign-off           17ba98e  sign-off         +0.536   0        +0.047   0         0     0.647
05_closure               df41dba  detailed route   +0.788   0        +0.070   0         0     0.647
whole sign-off           df41dba  sign-off         +0.654   0        +0.046   0         0     0.647
07_release               5578dc8  sign-off         +0.654   0        +0.046   0         0     0.647
08_queue_peak            n/c      ECO, 1.1         -16.253  -167.781 +0.071   0         0     n/r
08_queue_peak            n/c      sign-off, 1.1    +0.111   0        +0.004   0         0     0.650
08_queue_peak            n/c      sign-off, 1.1    -0.434   n/r      n/r      0         n/r   n/r
08_queue_peak            n/c      sign-off, 1.1    +0.085   0        +0.005   0         n/r   n/r
08_queue_peak            n/c      sign-off, 1.1    -0.173   n/r      +0.027   0         n/r   n/r
08_queue_peak            n/c      sign-off, 1.1    -0.244   n/r      -0.006   0         n/r   n/r
08_queue_peak            ec3408d  sign-off, 1.0    +0.654   0        +0.046   0         0     0.647
08_queue_peak            ec3408d  sign-off, 1.1    +0.084   0        +0.018   0         0     0.650
09_release_1_2           dc3e0c0  detailed route   +0.505   0        +0.080   n/r       n/r   n/r
09_release_1_2           dc3e0c0  sign-off, part   +0.343   0        +0.009   n/r       n/r   n/r
09_release_1_2           8f10e97  detailed route   +0.232   0        +0.075   n/r       n/r   n/r
09_release_1_2           8f10e97  sign-off, part   +0.344   0        +0.079   n/r       n/r   n/r
09_release_1_2           0507b11  detailed route   +0.756   0        +0.064   n/r       n/r   n/r
09_release_1_2           0507b11  sign-off, part   +0.858   0        +0.008   n/r       n/r   n/r
09_release_1_2           3a5dcba  detailed route   +0.756   0        +0.067   n/r       n/r   n/r
09_release_1_2           3a5dcba  sign-off, part   +0.859   0        +0.068   n/r       n/r   n/r
09_release_1_2           44a80db  detailed route   +0.586   0        +0.061   n/r       n/r   0.646
09_release_1_2           44a80db  sign-off, part   +0.700   0        +0.067   n/r       n/r   0.646
09_release_1_2           e9e2f75  sign-off, 1.2    +0.700   0        +0.067   0         0     0.646
10_release_1_3           6d2f294  detailed route   +0.533   0        +0.078   n/r       n/r   0.612
10_release_1_3           6d2f294  sign-off, part   +0.660   0        +0.078   n/r       n/r   0.612
10_release_1_3           n/c      detailed route   +0.507   0        +0.078   n/r       n/r   n/r
10_release_1_3           d8bbd4c  detailed route   +0.595   0        +0.079   n/r       n/r   0.613
10_release_1_3           d8bbd4c  sign-off, part   +0.708   0        +0.080   n/r       n/r   0.613
10_release_1_3           ef60548  sign-off, 1.3    +0.708   0        +0.080   0         0     0.613
11_release_1_3_1         0db4869  sign-off, 1.3.1  +0.708   0        +0.080   0         0     0.613
12_speed_grade_125       c498459  detailed route   +0.358   0        +0.068   0         n/r   n/r
12_speed_grade_125       c498459  sign-off, part   +0.478   0        +0.069   n/r       n/r   n/r
12_speed_grade_125       4e44ef5  detailed route   +0.187   0        +0.075   0         n/r   n/r
12_speed_grade_125       n/c      detailed route   +0.247   0        +0.081   0         n/r   n/r
12_speed_grade_125       n/c      sign-off, part   +0.290   0        +0.079   n/r       n/r   n/r
12_speed_grade_125       n/c      detailed route   +0.396   0        +0.073   0         n/r   n/r
12_speed_grade_125       n/c      sign-off, part   +0.493   0        +0.074   n/r       n/r   n/r
12_speed_grade_125       n/c      detailed route   +0.190   0        +0.069   0         n/r   n/r
12_speed_grade_125       396252e  detailed route   +0.264   0        +0.074   0         n/r   n/r
12_speed_grade_125       c827afb  sign-off, 2.0    +0.462   0        +0.077   0         0     0.622
13_spare_cells           n/c      placement        -1.594   n/r      n/a      n/a       n/a   n/r
13_spare_cells           307b7aa  placement        +0.471   0        n/a      n/a       n/a   0.622
13_spare_cells           307b7aa  detailed route   +0.465   0        +0.080   0         n/r   0.646
13_spare_cells           307b7aa  sign-off, part   +0.530   0        +0.078   n/r       n/r   0.646
13_spare_cells           4c41ed0  sign-off, 2.1    +0.530   0        +0.078   0         0     0.646
14_dropped_flag          n/c      sign-off, part   +0.524   0        +0.076   n/r       n/r   0.646
14_dropped_flag          n/c      sign-off         +0.519   0        +0.078   0         0     0.646
14_dropped_flag          fb3826f  sign-off, 2.1    +0.530   0        +0.078   0         0     0.646
14_dropped_flag          fb3826f  sign-off, 2.2    +0.519   0        +0.078   0         0     0.646
15_release_2_3           22c5c8d  sign-off, part   +0.810   0        +0.041   n/r       n/r   n/r
15_release_2_3           n/c      sign-off, part   +0.477   0        +0.071   n/r       n/r   n/r
15_release_2_3           62fd005  sign-off, part   +0.807   0        +0.078   n/r       n/r   n/r
15_release_2_3           n/c      sign-off, part   +0.733   0        +0.076   n/r       n/r   n/r
15_release_2_3           62fd005  sign-off         +0.807   0        +0.078   0         0     0.644
16_compact_outline       n/c      global route     -1.184   -8.306   n/a      18        n/a   n/r
16_compact_outline       052639a  detailed route   +0.092   0        +0.056   0         0     0.648
16_compact_outline       052639a  sign-off, part   +0.159   0        +0.071   n/r       n/r   0.648
16_compact_outline       aeb034f  std sign-off     +0.807   0        +0.078   0         0     0.644
16_compact_outline       aeb034f  compact sign-off +0.315   0        +0.078   380       0     0.648
17_release_3_1           n/c      clock tree       +0.866   0        +0.149   n/a       n/a   n/r
17_release_3_1           n/c      placement        n/a      n/a      n/a      n/a       n/a   n/r
17_release_3_1           cd767a1  detailed route   +0.496   0        +0.080   0         0     n/r
17_release_3_1           cd767a1  sign-off, part   +0.601   0        +0.082   n/r       0     0.649
17_release_3_1           cd767a1  compact, part    +0.615   0        +0.072   0         n/r   n/r
17_release_3_1           7da0d27  std, killed      +0.601   0        +0.082   0         0     0.649
17_release_3_1           7da0d27  compact layout   +0.535   0        +0.075   0         n/r   n/r
17_release_3_1           74b573f  detailed route   +0.448   0        +0.080   0         0     n/r
17_release_3_1           74b573f  std sign-off     +0.561   0        +0.078   0         0     0.647
17_release_3_1           74b573f  compact sign-off +0.615   0        +0.072   0         0     0.641
======================== ======== ================ ======== ======== ======== ========= ===== ===================

Overflow counts the global-route edges left short of tracks, and n/r marks a figure that was not recorded. The four rows of 04_rtl_freeze are the runs of its table, in order. The last three were made in the working tree on the way to commit 303e8e7, which holds the last of them. The four rows of 05_closure on commit 491e5f3 are its trials (lead 1.3 ns, lead 1.4 ns, delay cells, and hold in the ECO at a placement density of 0.62), made in the working tree on the way to that commit. The whole sign-off run on commit d34f7a0 failed structure, crossings, electrical and record, and its reports were not kept. The whole run on commit 1a40682 left electrical and record open, and its slack figures were not kept beyond the pass of all 63 items. The whole run on commit 17ba98e, which has the layout of commit 205f167, ended in SIGNOFF PASS with 29 checks passed, since record is not judged in a run that writes it. Its layout still reached out of the die, which commit df41dba mended. The whole run on commit df41dba ended in SIGNOFF PASS with 29 checks passed and wrote ``runs/signoff.csv``, and the release run on commit 5578dc8 repeated its layout byte for byte and passed 30 checks, record included, with and without the release bars.

The rows of 08_queue_peak are the trials of release 1.1 in the order of its record, made in the working tree (n/c, no commit) on the way to commit ec3408d: the first patch with the flow's timing before its ECO stage, the whole sign-off run on it (electrical failed at 339 fF), repeaters every 800 um (bist setup failed), repeaters every 500 um with 1 ns of setup margin (one load at 307 fF), a 30% load margin (setup failed), and the flow's ECO stage run twice with 800 um repeaters (bist setup and hold failed). The last two rows are the ``make signoff`` run in a clean checkout of commit ec3408d, which signs off both releases. Setup and hold there are the worst of all modes and corners.

The rows of 09_release_1_2 are the layouts of release 1.2 in the order of its record, each built by ``make backend`` in the working tree with the flow of the commit named (the run of commit 8f10e97 was made with its changes staged, and that of commit 0507b11 with an earlier copy of its floorplan check): the gate copies alone, the extraction with the LEF's via resistances and sign-off's capacitance scale, the pins of release 1.0, the constraints read again on the extracted wires, and the lead of 1.3 ns. Flow rows give the flow's final report, and the ``sign-off, part`` rows the sign-off command's slack, electrical and, from commit 0507b11 on, clocks checks on that layout, worst of all modes and corners. The last row is the ``make signoff`` run in a clean checkout of commit e9e2f75, whose layout is byte for byte that of the row before.

The rows of 10_release_1_3 are the layouts of release 1.3 in the order of its record, each built by ``make backend`` in the working tree: the stage gates with the buffer list of release 1.2, the register and macro trees both without ``sg13g2_buf_16`` (n/c, not kept), and the register trees alone without it. The ``sign-off, part`` rows are the sign-off command's slack, electrical and clocks checks on that layout. The last row is the ``make signoff`` run in a clean checkout of commit ef60548, whose layout is byte for byte that of the row before.

The row of 11_release_1_3_1 is the clean sign-off run of release 1.3.1, whose final netlist and routed DEF equal those of release 1.3 byte for byte. The mutant draws of seeds 1 to 4, which built no layout, are given in its record.

The flow holds one working gate of its own, which is not a target of the specification. Up to release 1.3.1 the setup slack of the placed design at the slow corner, with ideal clocks, had to be at least -0.435 ns (5% of 8.70 ns), since the clock tree and repair were seen to recover about that much, and the placement of commit 205f167 reached +0.480 ns (``make report-place``). From release 2.0 every pipeline stage and path class of the placed design must keep at least 0 ns in ``make report-classes``, which fails below it, and the setup repair of the placement aims at +0.3 ns. The worst rows were +0.345 ns in release 2.0 and +0.471 ns in release 2.1 (E7 in both).

The rows of 12_speed_grade_125 are the layouts of release 2.0 in the order of its record (runs 0 to 6), each built by ``make backend`` in the working tree with the flow and RTL of the commit named (n/c for a state between commits). The trial is run 0, with the RTL and flow of release 1.3.1 and the constraints at 8.00 ns. The flow of the last sign-off row equals that of the run before it save the macro lead. The ``sign-off, part`` rows are the sign-off command's slack, electrical and clocks checks on the layout above them. Run 6 was also signed off in the working tree before the clean run and gave the same final netlist and routed DEF byte for byte.

The rows of 13_spare_cells are the layouts of release 2.1 in the order of its record. The first placement with the spare groups repaired before it legalized (n/c), and its WNS is the worst path class of ``make report-classes``, as is that of the second, which legalizes first. The layout of commit 307b7aa was routed by ``make backend`` in the working tree, and its flow equals that of the release commit, whose clean sign-off run gave the same final netlist and routed DEF byte for byte. Its cell area counts the 0.024 mm2 of spare cells.

The rows of 14_dropped_flag are the sign-off runs of release 2.2 in the order of its record, made on the change in the working tree (n/c) and then in the clean release run: the first, of the layout, logic and timing checks alone, on the change with its clock buffer on a leaf net and its emptied tie taken off its net, failed only the goal of no removed cell; the second, of every check, failed only the record, which had no row for the change yet; the release run signed off release 2.1 and then release 2.2 in one ``make signoff``. The change adds no cell, so its cell area is that of release 2.1.

The rows of 15_release_2_3 are the layouts of release 2.3 in the order of its record, each built by ``make backend`` in the working tree (n/c for a state between commits) with the ``sign-off, part`` rows giving the sign-off command's slack, electrical and clocks checks on it: run A with the spare stage of release 2.1, run V1 as A without ``sg13g2_buf_1`` in the tree (not kept), run B with the new spare stage, and run B2 as B without ``sg13g2_buf_1`` (not kept). The last row is the ``make signoff`` run in a clean checkout of commit 62fd005, whose layout is byte for byte that of run B.

The rows of 16_compact_outline are the layouts of the compact outline in the order of its record. Trial 1, with the rows and outline of the plan of release 3.0 on the flow of commit 052639a in the working tree (n/c), was taken through placement and global route only, and its WNS and TNS are those of global route. Trial 2, commit 052639a, was routed by ``make OUTLINE=compact backend``, and its ``sign-off, part`` row gives the sign-off command's slack, electrical and clocks checks on that layout. Its final cell area is 647,583 um2. The last two rows are the release 3.0 sign-off run, which signs off the standard outline and then the compact one in one ``make signoff``.

The rows of 17_release_3_1 are the layouts of release 3.1 in the order of its record, made in the working tree and then in the release clone. The first standard layout stopped at the clock tree, where the register corner was drawn to ``core_clk`` loads (its slack is the tree stage's), and the first compact one at the final placement. The layouts of commit cd767a1 were routed by ``make backend`` in the working tree, the compact one at 4 threads, and their ``sign-off, part`` and ``compact, part`` rows give the sign-off command's slack and electrical checks, with the standard outline's layout, DRC and LVS checks in a second partial run. The next two rows are the release clone of commit 7da0d27, whose standard final netlist and routed DEF equal those of the working tree, and the compact outline's sign-off command did not run there. The row of commit 74b573f's detailed route is the standard layout with register trees without ``sg13g2_buf_1``, and the last two rows are the release run on that commit, whose compact layout equals that of commit 7da0d27. The compact rows of release 3.1 give no edge short of tracks, which is the end of the global route. Its last round, which an earlier version of this table gave, still had 279 edges short. The 380 of release 3.0's compact sign-off row is that release's figure as recorded, and its log was not read again.
