Miyako-PCL power
================

The power of Miyako-PCL is estimated on the routed layout at the typical corner (1.20 V, 25 C), with the parasitics extracted from the final layout and the switching activity of three testbench runs on the final netlist. The standard cells are counted by the timer. The eleven SRAM macros are counted from their accesses, because the timer undercounts them. The limits are given in the Miyako-PCL specification, section Power. Every figure in this document comes from ``make check-power`` and ``make check-ir`` in ``make signoff``, commit df41dba, unless the text names another source.

Workloads
---------

Each workload is one run of the testbench on the final netlist, as listed in the document Testbench, section Runs. The simulator records the activity of every net of the final netlist over the run's stream window, from ``stream_start_ns`` to ``stream_end_ns`` as the run reports them, and the activity is then carried from the nets onto the cell pins. The configuration before the stream is left out, so each figure is the power of the steady state.

============= =========================================== ================================== ===============================
load          run                                         stream                             window
============= =========================================== ================================== ===============================
full          ``workload``, all 512 wells active          frames back to back                252.113 to 466.273 us
partial       ``partial``, 205 of 512 wells active (40%)  frames back to back                252.113 to 466.273 us
idle          ``idle``, after configuration               clock running, no frames           252.113 to 286.913 us
============= =========================================== ================================== ===============================

The windows are those that the three runs of ``make check-power`` in ``make signoff``, commit df41dba, reported. Every pin of the netlist is annotated in each run (136,492 pins, none left without activity), and the check fails below 99%.

Results
-------

============================= ========== ============ ==========
group (mW)                    full load  partial load idle
============================= ========== ============ ==========
clock tree                    5.945      5.286        1.435
registers                     12.189     8.549        0.019
combinational logic           5.137      3.100        0.004
standard cells                23.272     16.936       1.458
SRAMs, estimate               50.586     20.256       0.004
total                         73.857     37.192       1.461
============================= ========== ============ ==========

The figures are those of ``make check-power`` in ``make signoff``, commit df41dba. The standard-cell rows are the clock, sequential and combinational groups of the timer's report, and each includes its own leakage. Every sum is taken before rounding, so the rounded rows can differ from it in the last digit. The standard cells at full and partial load are 23.272 and 16.936 mW, while their rounded rows add up to 23.271 and 16.935 mW, and the full-load and idle totals are 73.857 and 1.461 mW, while their rounded rows add up to 73.858 and 1.462 mW. The SRAM row is the access count described below. The timer's own figure for the macros is 29.792, 5.230 and 0.004 mW at the three loads.

=========================================================== ========================== ===================== =======
ratio                                                       result                     specification's limit verdict
=========================================================== ========================== ===================== =======
idle standard-cell power over full-load standard-cell power 6.3% (1.458 / 23.272 mW)   at most 15%           pass
partial-load total over full-load total, SRAMs included     50.4% (37.192 / 73.857 mW) at most 55%           pass
=========================================================== ========================== ===================== =======

At idle the clock tree draws 98% of the standard-cell power. The tree up to the unit gates keeps toggling, while behind the closed gates the registers and their logic draw almost nothing. At partial load the clock tree still draws 5.3 mW, because a unit's gate opens whenever any of its stages holds a word of an active well, and the 205 active wells are spread at random over the frame. The SRAMs, which inactive wells never enable, fall to 40% of their full-load power.

SRAM estimate
-------------

The Liberty views of the macros give the internal energy of each clock pin for each state of that port's ``MEN``, ``WEN`` and ``REN`` pins, and no power on the array supply (``VDDARRAY``). The figures above take these energies from the typical-corner views and count every macro as follows:

#. The energy of a read, a write, a cycle with ``MEN`` alone and a cycle with both enables set is taken for each port, as the sum of the rise and fall entries of its state.
#. The activity of the run gives each enable's duty (the share of the window in which it is high) and the number of rising clock edges of the port.
#. The read and write enables are taken to lie within ``MEN``, so the share of read cycles is the duty of ``REN`` less the cycles that also write, and likewise for writes. The count fails if the duties leave this nesting by more than 0.002.
#. The power of a port is its rate of clock edges times the sum of each state's energy weighted by its share. The cell's leakage is added once per macro.

The timer weighs each state by the product of the three duties, as if the enables were independent. Because the enables move together, that undercounts every access by the duty of ``MEN``, which is why the timer's figure is lower.

================================ ==================== ========= ========== =========================== ============== =================
macros                           type                 read (pJ) write (pJ) accesses at full load (M/s) full (mW each) partial (mW each)
================================ ==================== ========= ========== =========================== ============== =================
base0, base1, metric0 to metric3 two-port 512 x 32    36.0      42.3       55.0 read, 57.4 write       4.408          1.765
run                              two-port 512 x 32    36.0      42.3       110.0 read, 57.4 write      6.389          2.558
psum                             single-port 512 x 64 68.9      80.0       55.0 read, 55.0 write       8.189          3.279
sig0, sig1                       single-port 512 x 64 68.9      80.0       55.0 read                   3.789          1.517
norm                             single-port 512 x 32 36.0      42.3       55.0 read                   1.980          0.793
================================ ==================== ========= ========== =========================== ============== =================

The energies are those of the kit's typical-corner views, and the accesses and powers those of ``make check-power`` in ``make signoff``, commit df41dba. The window holds 24 steps, and the two-port macros are written in all of them but read in only 23, because the initialization step writes without reading. The SRAM figures are estimates, because the views report no power on the array supply and the count is made at the typical corner alone. The SRAMs make 68% of the full-load total, so the partial-load ratio rests mostly on this count, while the idle ratio counts the standard cells alone.

Static drop
-----------

Grid
~~~~

Each rail is built from Metal1 rails along the cell rows, TopMetal1 straps of 7.0 um running north to south over the whole core, and Metal5 straps running east to west across the macros, where they meet the macros' Metal4 supply pins. The widths and pitches are given in the Miyako-PCL specification, section Floorplan. Each rail is fed only at five taps on the north edge, each a pin on a TopMetal1 strap, as the Miyako-PCL integration notes give them (section Supply). The straps between the taps end at the north edge without a pin, so their current reaches a tap only across the Metal5 straps and the rails. TopMetal2 is not used.

Method
~~~~~~

The check solves the static drop of each rail with the full-load activity, the standard cells at their power from the timer and each macro at its access power from the count above, 73.9 mW in all. The five taps of a rail are the only sources. The specification's limit is 2% of the supply at 1.25 times full-load power. Static drop is linear in the current, so the check multiplies the worst full-load drop by 1.25 and compares it with 24.0 mV. The table gives ``make check-ir`` in ``make signoff``, commit df41dba.

============ ================================ ========== ========================== ===============
rail         worst drop at full load          mean       worst at 1.25 times load   limit
============ ================================ ========== ========================== ===============
VDD          13.25 mV at (1,106.5, 7.8) um    9.56 mV    16.57 mV (1.38%)           24.0 mV (2%)
VSS          12.36 mV at (2,210.9, 113.7) um  9.45 mV    15.45 mV (1.29%)           24.0 mV (2%)
============ ================================ ========== ========================== ===============

Worst point
~~~~~~~~~~~

The worst node of VDD is a supply pin of two delay buffers on the flops' branch of the clock tree (``register_clock_delay_2`` and ``register_clock_delay_3``). They stand at the south edge in the channel between the macros metric2 and metric3, where the clock pins enter and the root buffers of the core clock tree toggle in every cycle, about 1.6 mm from the taps and between the VDD taps at x = 629.7 and 1,310.1 um. The head buffer of the macro clock branch, about 14 um further north, is 0.23 mV better. The worst macro node of VDD is a supply pin of the run macro (``u_mem_run``), 0.89 mV better.

The worst node of VSS is a supply pin of the run macro, which stands at the east end of the south macro row, about 1.5 mm from the taps and between the VSS taps at x = 1,877.1 and 2,481.9 um. The run macro draws the most of any two-port macro (6.4 mW, with a read in every cycle and a write in every other). On VSS the worst standard cell is the clock gate of the run macro's port A collar just north of the macro, 0.25 mV better.

Most of the drop arises close to the taps. The current of about 62 mA enters each rail through its five taps, so each tapped strap carries the share of its tap through the north macro row (about 200 um) before the Metal5 straps over the macros spread it onto the straps without a tap. Below the middle VDD tap (x = 1,310.1 um) the drop at the top of band A is already 7.3 mV, and from there it grows by only about another 6 mV down to the south edge.

Sign-off figure
~~~~~~~~~~~~~~~

The sign-off command solves the same grid from the same five TopMetal1 taps of each rail with its own power figure of 19.02 mW, at 1 times that power. In ``make signoff``, commit df41dba, its worst drop is 3.89 mV on VDD (0.324% of the supply) and 3.34 mV on VSS (0.279%). Its power averages the activity over the whole workload run of 467.5 us, configuration included (``frame_valid`` is high for 46% of it), and counts the macros by the timer's figure (6.85 mW), so it lies well below the full load used above. Its worst node on VDD is the same delay buffer as that of the check, ``register_clock_delay_2`` at (1,106.5, 7.8) um, and on VSS it lies at (718.8, 707.2) um, at a leaf buffer of the core clock tree. Scaled to 73.9 mW, its drop would read about 15.1 mV on VDD and 13.0 mV on VSS, above the 13.25 and 12.36 mV of the check. The standard cells make 64% of its power but only 32% of the check's, and its worst nodes lie at clock buffers, so a scaling of its whole power overstates their current.

.. figure:: images/ir_map.png
   :width: 100%

   Static drop of VDD (top) and VSS (bottom) at 1.25 times full-load power, north up, on a scale from no drop to the 2% limit. Triangles mark the five taps of each rail and a cross its worst node, and dark areas hold no rail node (the macros). The picture is generated by ``scripts/ir_map.py`` from the grid solution of ``make check-ir`` in ``make signoff`` of release 1.3, commit ef60548, whose worst nodes are given in section Release 1.3. The worst nodes named above are those of release 1.0.

Release 1.1
-----------

Release 1.1 adds the queue peak register, its clock gate and buffer, the copied cones of the register file and their repeaters to the release 1.0 layout. The three workloads were measured again on its final netlist by ``make queue-peak-checks`` in ``make signoff``, with the same runs, windows and methods as above:

================================== ================ ================ ==========================
figure                             release 1.0      release 1.1      limit
================================== ================ ================ ==========================
full load, standard cells          23.272 mW        23.396 mW
full load, total                   73.857 mW        73.982 mW
partial load, total                37.192 mW        37.315 mW
partial load, share of full load   50.4%            50.4%            at most 55%
idle, standard cells               1.458 mW         1.480 mW
idle, share of full load           6.3%             6.3%             at most 15%
static drop at 1.25 times, VDD     16.57 mV, 1.38%  16.61 mV, 1.39%  at most 24 mV (2%)
static drop at 1.25 times, VSS     15.45 mV, 1.29%  15.46 mV, 1.29%  at most 24 mV (2%)
================================== ================ ================ ==========================

Both columns come from ``make signoff`` in a clean checkout of commit ec3408d, whose release 1.0 layout is that of commit df41dba byte for byte. The standard cells draw about 0.12 mW more at full load and 0.02 mW more at idle, where the new gate's clock buffer and the five peak flops stand on the ungated core clock only through a closed gate. The SRAM figures do not change, since the ECO does not touch any macro access. The drop map of release 1.1 is written to ``build/queue_peak/checks/ir_map.png``, and its worst nodes are those of release 1.0.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 on a new layout from the sources. The three workloads were measured on its final netlist by ``make checks`` in ``make signoff``, commit e9e2f75, with the same runs, windows and methods:

================================== ================ ================ ==========================
figure                             release 1.1      release 1.2      limit
================================== ================ ================ ==========================
full load, standard cells          23.396 mW        23.365 mW
full load, total                   73.982 mW        73.951 mW
partial load, total                37.315 mW        37.236 mW
partial load, share of full load   50.4%            50.4%            at most 55%
idle, standard cells               1.480 mW         1.677 mW
idle, share of full load           6.3%             7.2%             at most 15%
static drop at 1.25 times, VDD     16.61 mV, 1.39%  15.48 mV, 1.29%  at most 24 mV (2%)
static drop at 1.25 times, VSS     15.46 mV, 1.29%  15.48 mV, 1.29%  at most 24 mV (2%)
================================== ================ ================ ==========================

Of the 1.677 mW at idle, 1.653 mW is clock power. The rise lies in the ungated trunk of ``core_clk``, which toggles in every cycle. On the final layouts of release 1.0, on which release 1.1 is an ECO that adds 0.022 mW at idle, and of release 1.2, the power-by-unit report (``make check-power-units``) gives the trunk 0.841 and 1.032 mW, 0.191 mW of the rise of 0.219 mW. Its wire grew from 1,539 to 2,240 fF and its pin load from 688 to 799 fF, and it holds 18 ``sg13g2_buf_16`` against 13. In releases 1.0 and 1.1 the register file's one unit gate stood on the trunk, and its gated branch, about 470 fF of wire and seven buffers, carried the clock on to the eight group gates, so it stopped at idle. Release 1.2 repeats the unit gate beside each group gate, at five places of the register file, so the trunk itself runs there and toggles at idle. The copies' own clock pins add 0.014 mW, the AXI tree 0.009 mW, the macro branch 0.005 mW and the peak gate with its buffer 0.006 mW. Extracted with the same rules, the two layouts still differ by 0.221 mW, and the clock pins stand where they stood, so neither the extraction nor the pins cause it. The copies are the only change that adds sinks to the trunk. Of the trunk's rise, 0.041 mW lies in nets that serve only copies and the rest in nets shared with other sinks, so the share of the copies against that of the new placement as a whole was not separated by a layout without them. The worst node of both rails is now the run macro's supply pin at (2,210.9, 87.0) and (2,210.9, 113.7) um. The sign-off command read 0.238% (VDD) and 0.242% (VSS) at its power figure of 19.20 mW.

Release 1.3
-----------

Release 1.3 adds the stage gates of the Miyako-PCL specification (section Clocks and reset) and builds its register trees without ``sg13g2_buf_16``. The three workloads were measured on its final netlist by ``make checks`` in ``make signoff``, commit ef60548, with the same runs, windows and methods, and release 1.2 by the same checks in ``make signoff``, commit e9e2f75:

================================== ================ ================== ========================================
figure                             release 1.2      release 1.3        limit
================================== ================ ================== ========================================
full load, standard cells          23.365 mW        21.371 mW          at most 24.066 mW (release 1.2 plus 3%)
full load, total                   73.951 mW        71.957 mW
partial load, standard cells       16.980 mW        11.158 mW (-34.3%) at least 20% below release 1.2
partial load, total                37.236 mW        31.414 mW
partial load, share of full load   50.4%            43.7%              at most 55%
idle, standard cells               1.677 mW         1.491 mW           at most 1.677 mW (release 1.2)
idle, share of full load           7.2%             7.0%               at most 15%
static drop at 1.25 times, VDD     15.48 mV, 1.29%  15.52 mV, 1.29%    at most 24 mV (2%)
static drop at 1.25 times, VSS     15.48 mV, 1.29%  15.24 mV, 1.27%    at most 24 mV (2%)
================================== ================ ================== ========================================

The report by unit splits the standard cells by instance name. A unit's row holds its registers and its gates, and the clock tree below a unit's gates is given apart, because tree buffers and combinational cells carry no unit name in the flat netlist.

=============================== ============= ============= ============= =============
standard cells (mW)             full, 1.2     full, 1.3     partial, 1.2  partial, 1.3
=============================== ============= ============= ============= =============
baseline                        1.502         1.323         1.008         0.596
fit                             2.899         1.946         2.228         0.850
emission                        0.509         0.487         0.353         0.232
HMM                             2.572         2.431         1.799         1.005
pulse                           1.577         1.556         1.325         0.675
well sequencer                  0.630         0.597         0.569         0.540
other units and memory wrappers 2.817         2.827         1.533         1.544
clock tree                      5.677         5.431         5.046         3.473
other logic                     5.182         4.774         3.119         2.244
standard cells                  23.365        21.371        16.980        11.158
=============================== ============= ============= ============= =============

At idle every unit row reads 0.002 mW or less in both releases, apart from the register file (0.016 mW) and the memory wrappers (0.050 mW). The clock tree draws 1.570 mW at idle in release 1.2 and 1.385 mW in release 1.3, because the trunk of ``core_clk`` falls from 1.032 to 0.872 mW without ``sg13g2_buf_16``, whose internal energy an edge is about twice that of ``sg13g2_buf_8``. A first layout of release 1.3 with the stage gates and the old buffer list (commit 6d2f294, ``make backend check-power`` in the working tree) read 11.473 mW at partial load and 1.686 mW at idle, above release 1.2, so the stage gates alone gave 5.51 mW of the saving at partial load and the buffer list 0.32 mW more.

The saving of the five pipeline units at partial load, their registers and gates with the tree below their gates, sits beside the figure derived in the specification (section Power):

============ ================ ====================== ================
unit         derived (mW)     derived, with muxes    measured (mW)
============ ================ ====================== ================
baseline     0.834            0.917                  0.612
fit          2.306            2.363                  1.918
emission     0.238            0.263                  0.191
HMM          1.288            1.371                  1.076
pulse        1.022            1.049                  0.901
five units   5.689            5.963                  4.698
============ ================ ====================== ================

The measured saving is 0.73 (baseline) to 0.88 (pulse) of the derived one, 0.83 in all. The derivation counts the whole tree below a unit gate as clocked at the stage's duty, while the part between the unit gate and its stage gates still runs at the unit's duty. The load multiplexers leave the other logic, which falls by 0.875 mW at partial load, more than the 0.274 mW derived for them, and the rest of that fall was not traced. The 102 hold buffers of release 1.3 draw 0.005 mW at partial load, so the direct stage copies cost the saving nothing that counts. Of them, seven pad the copy of the well number into ``u_hmm.cost_well``, which lost its multiplexer (section Clocks and reset of the specification).

The drop map above is that of release 1.3. Its worst nodes are a supply pin at (1,115.5, 22.7) um on VDD, next to the clock pins, and the run macro's supply pin at (2,210.9, 113.7) um on VSS. The sign-off command read 0.262% (VDD, at the head buffer of the macro clock branch) and 0.299% (VSS) at its power figure of 18.26 mW.

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 8.00 ns instead of 8.70 ns, a clock ratio of 1.0875. The three workloads were measured on its final netlist by ``make checks`` in the clean sign-off run of release 2.0 (runs/12_speed_grade_125), with the same runs, windows and methods as release 1.3. The testbench and the activity runs take the period from the clocks of ``design.json``, so each window holds the same cycles as before in 8% less time. Release 1.3.1 has the layout of release 1.3, so its figures are those of release 1.3.

================================== ================ ================ ========== =================== ==========================
figure                             release 1.3.1    release 2.0      ratio      ratio to 1.0875     limit
================================== ================ ================ ========== =================== ==========================
full load, standard cells          21.371 mW        23.574 mW        1.103      1.014
full load, total                   71.957 mW        78.586 mW        1.092      1.004
partial load, standard cells       11.158 mW        12.236 mW        1.097      1.008
partial load, total                31.414 mW        34.264 mW        1.091      1.003
partial load, share of full load   43.7%            43.6%                                           at most 55%
idle, standard cells               1.491 mW         1.505 mW         1.009      0.928
idle, share of full load           7.0%             6.4%                                            at most 15%
static drop at 1.25 times, VDD     15.52 mV, 1.29%  16.75 mV, 1.40%                                 at most 24 mV (2%)
static drop at 1.25 times, VSS     15.24 mV, 1.27%  17.09 mV, 1.42%                                 at most 24 mV (2%)
================================== ================ ================ ========== =================== ==========================

The SRAM estimate scales with the clock exactly (55.012 against 50.586 mW at full load), since each macro makes the same accesses per cycle. The standard cells rise 1.4% more than the clock at full load, because release 2.0 holds 32 more flops in the emission scorer and larger cells where synthesis and repair kept a margin at the shorter period (0.622 mm2 of cells after routing against 0.613 mm2). At idle the standard cells rise only 0.9%. Nearly all of the idle power is the clock tree (1.391 mW against 1.385 mW in release 1.3.1), which was built anew for release 2.0 with a macro lead of 1.2 ns, and why its idle power hardly follows the clock was not traced. The static drop at 1.25 times full load rises from about 1.29% to 1.42% on the worse rail, as the power does.

Release 2.1
-----------

Release 2.1 adds 85 spare groups to the layout of release 2.0 at the same clocks. The spares are held still, with every input tied low and the flops in reset, so they add only their leakage, 0.29 uW at the typical corner for all 1,615 cells. The three workloads were measured on the final netlist of release 2.1 by ``make checks`` with the runs, windows and methods of release 2.0.

================================== ================ ================ ==========================
figure                             release 2.0      release 2.1      limit
================================== ================ ================ ==========================
full load, standard cells          23.574 mW        23.504 mW
full load, total                   78.586 mW        78.516 mW
partial load, standard cells       12.236 mW        12.189 mW
partial load, total                34.264 mW        34.217 mW
partial load, share of full load   43.6%            43.6%            at most 55%
idle, standard cells               1.505 mW         1.473 mW
idle, share of full load           6.4%             6.3%             at most 15%
static drop at 1.25 times, VDD     16.75 mV, 1.40%  16.72 mV, 1.39%  at most 24 mV (2%)
static drop at 1.25 times, VSS     17.09 mV, 1.42%  16.71 mV, 1.39%  at most 24 mV (2%)
================================== ================ ================ ==========================

The SRAM estimate is that of release 2.0. The standard cells fall 0.3% at full load and 2.1% at idle, because the clock tree differs, as below.

Idle power by clock net class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 drew 1.505 mW of standard cells at idle against 1.491 mW for release 1.3.1, 0.9% more for a clock 8.75% faster, while the clock tree carries nearly all of it. ``make check-clock-classes`` splits the idle clock power of a build by net class with the method of the power check (typical corner, the run's activity, the routed parasitics), and it was run on the final layouts of releases 1.3.1, 2.0 and 2.1. A net is a leaf net if it reaches a register clock pin, a trunk net if it is reached from a clock port through no clock gate, and below the gates otherwise, and each cell takes the class of the net that it drives, apart from the 49 unit gates.

===================================== =============== =============== ===============
idle clock power, mW (pJ a cycle)     release 1.3.1   release 2.0     release 2.1
===================================== =============== =============== ===============
period                                8.70 ns         8.00 ns         8.00 ns
trunk to the unit gates               0.869 (7.557)   0.826 (6.610)   0.803 (6.425)
  cells                               89              63              52
  pin and wire capacitance            2,865 fF        2,701 fF        2,767 fF
macro branch                          0.472 (4.109)   0.516 (4.130)   0.507 (4.060)
axi_clk trunk                         0.037 (0.323)   0.034 (0.269)   0.033 (0.267)
unit gates                            0.083 (0.723)   0.090 (0.721)   0.090 (0.719)
below the unit gates and leaf nets    0.007           0.015           0.015
clock group                           1.468 (12.770)  1.481 (11.848)  1.449 (11.588)
standard cells                        1.491           1.505           1.473
===================================== =============== =============== ===============

Every ungated net toggles twice a cycle, and everything behind a closed gate draws almost nothing at idle. Each buffer takes the same internal energy a cycle in all three layouts, so the energy a cycle follows the trunk's cells and capacitance. The trunk of release 1.3.1 holds long chains of ``sg13g2_buf_1`` at its deeper levels, which release 2.0's tree, built on a new placement, does without: 26 fewer cells and 164 fF less, 0.947 pJ a cycle less (7.4% of the clock group). At 8.00 ns the tree of release 1.3.1 would draw 12.770 pJ / 8 ns = 1.596 mW, and the direct run of its files at 8.00 ns gave 1.596 mW, so the clock alone would have raised the idle power by 0.128 mW, and the lighter tree of release 2.0 took 0.115 mW of it back. Why the tree builder chose fewer buffers on the new placement was not traced. Release 2.1's trunk is lighter again (52 cells, 6.425 pJ a cycle).

The method gives these figures correctly, but one hazard was found and closed. The timer takes the activity of the ungated clock nets from the clock of the constraints, not from the simulation, and on these builds the two agree within 0.002%. Power measured with constraints of another period than the simulation's would be wrong without a warning, so every power run now stops when the simulated clock rate differs from the constrained one by more than 0.5%. No figure of the three releases moved.
