Closure: electrical limits and hold
===================================

A whole sign-off run on the layout of commit 1a40682 passed 28 checks and left two open: electrical and record. This record covers the electrical misses, the hold buffers at the SRAM inputs and the changes of commit 491e5f3 that closed both. The flow runs took about 2.5 minutes each from synthesis to GDS at 4 threads. Slack is in ns.

Electrical
----------

The sign-off extraction read three outputs over their 300 fF limit at the slow corner, in every mode::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer9363/X 329.2 fF (at most 300),
         rebuffer7378/X 327.6 fF (at most 300)

The typical corner read the worst of them at 295.2 fF. The sign-off command takes the slow corner's capacitance as 1.12 times the nominal rules. The three nets, measured on the routed database of commit 1a40682 rebuilt from its own checkout:

================= ============== ======= ================ ================================================
driver            cell           fanout  routed length    layers (um)
================= ============== ======= ================ ================================================
``rebuffer9363``  sg13g2_buf_1   3       2,201 um         Metal5 1,684, Metal4 450, Metal3 17, Metal2 50
``rebuffer7378``  sg13g2_buf_1   1       2,223 um         Metal5 1,726, Metal4 69, Metal3 17, Metal2 411
``rebuffer3615``  sg13g2_buf_1   6       2,085 um         Metal5 1,554, Metal4 196, Metal3 24, Metal2 311
================= ============== ======= ================ ================================================

Each is a repeater that setup repair added at global route, about 700 um from its loads as the crow flies, with a macro row between. The route runs round the row and over it on Metal5, three times the distance. The electrical repair ran inside the same incremental global-route session as setup repair. The nets that setup repair had just made had no global route yet, so the estimate gave them no wire load, and a 40% margin did not help. Run again on the saved database after the session had closed, the same repair found 32 nets over the margin, these three among them.

The first ECO trial then showed one slew miss, ``rebuffer8739/A`` at 2.563 ns against 2.507 ns. That pin lies in the ``scan_en`` tree, where an ``sg13g2_inv_1`` drove 355 fF over about 1,200 um. Every mode holds ``scan_en`` constant, so the flow's timer computed no slew on the tree and no repair step looked at it. The sign-off command computes slew on constant nets too.

Fixes:

- setup repair at global route closes its incremental session before the electrical repair, so that every net has a route when its load is judged;
- the electrical repair lifts the case values of ``scan_en`` and ``test_mode`` while it runs and puts them back after;
- an ECO stage on the routed database extracts the wires, repairs slew and load against them, and routes the changed nets again;
- the margins are 20% on slew and 15% on load, from the 1.12 factor on capacitance at the slow corner, in place of 40%.

At global route the repair then added 220 buffers and resized 220 cells, against 405 buffers before. The ECO added one buffer and resized one cell. The sign-off electrical check passed all 28 items on the new layout.

Hold
----

The global-route stage of commit 1a40682 added 1,378 hold buffers, 1,069 of them at SRAM inputs. ``flow/report_hold.tcl`` sorts the hold buffers by the endpoint they delay and reports the ends within 0.1 ns of a miss by mode, corner and class.

================= ============== ==================================================
class             hold buffers   worst hold slack before repair, fast corner
================= ============== ==================================================
SRAM data         853            +0.023 (206 ends under 0.1)
SRAM address      98             +0.052 (25 ends under 0.1)
SRAM BIST inputs  118            counted with SRAM data above
scan inputs       124            +0.017 (82 ends under 0.1)
other             185            +0.032 (83 ends under 0.1)
================= ============== ==================================================

Every miss was at the fast corner, in all three modes alike. The slow corner's hold was above +0.078 everywhere. The SRAM inputs need 0.31 to 0.37 ns of hold in the macros' fast views, and repair aimed at 0.1 ns of margin there. The macro lead of 0.9 ns was chosen at the slow corner, and at the fast corner it shrinks to 0.387 ns, because the cells of the delay stages and the tree are 2.4 times faster there. With 0.14 ns of clock-to-output, 0.05 ns of uncertainty and 0.1 ns of margin, the lead left almost nothing, so about 200 SRAM inputs sat within a few tens of ps of the margin and small changes of the tree moved hundreds of buffers. The macros' fast views are characterized at -55 C and the cells' at -40 C. No macro view at -40 C exists to compare, so that difference was not measured.

The setup slack into the SRAM inputs was above 5.0 ns at the slow corner, and the read path out of the SRAMs gains from a larger lead, so the lead target was raised. A target of 1.3 ns gave 298 hold buffers, and 1.4 ns gave 221, with the SRAM classes at 3. The delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) had been barred with the latches by the ``sg13g2_dl*`` pattern. Opened to hold repair alone, they brought the count to 150.

The rest moved with the routes. On a long wire of a gated tree, such as the net from the register file's first clock gate to its second-level gates (about 800 um), the global-route estimate varied by a factor of two between runs as the route detoured round congestion, and the fast-corner arrival at the registers behind it by up to 0.4 ns. Hold repair is therefore done on the routed wires only, in the ECO stage, for the ends that miss the margin. The first such run read 0.0008 ns of hold at sign-off on a path into ``u_regs.well_frames[20]``, where the flow read 0.051 ns. The 0.05 ns gap lies in the wire of ``clkbuf_0__00757_``, about 800 um and 0.23 pF, so the ECO margin is 0.08 ns and 0.1 ns at the SRAM inputs.

================================ ===================== ============ ============ =============
run                              hold buffers          SRAM classes setup slow   hold fast
================================ ===================== ============ ============ =============
commit 1a40682                   1,378                 1,069        +0.828       +0.041
lead 1.3 ns                      298                   94           +0.789       +0.035
lead 1.4 ns                      221                   3            +0.716       +0.049
and delay cells                  150                   3            +0.775       +0.050
hold in the ECO, margin 0.08     79 (73 in the ECO)    3            +0.618       +0.072
same, placement density 0.62     44 (42 in the ECO)    2            +0.837       +0.072
================================ ===================== ============ ============ =============

Setup and hold are the flow's figures at the slow and fast corners in func, after the final extraction. Sign-off on the layout of commit 205f167 read setup +0.536 ns and hold +0.047 ns.

Sign-off
--------

A whole ``make signoff`` on a clean checkout of commit 205f167 took 41 minutes at 8 threads. The project's own checks passed, and the sign-off command passed 29 checks, among them electrical (28 items), slack (63 items), clocks (24 items), structure, crossings, drc, lvs, mutants (26 of 30 and 16 of 20 control mutants caught) and goals (die area 4,086,123 um2, aspect ratio 1.598). Record failed only because its pending row was still listed, and that run wrote ``runs/signoff.csv``::

    figures: power_mw=19.126 period_ns=8.7 setup_slack_ns=0.53593 hold_slack_ns=0.046905
      timed_endpoints=54834 exceptions=13 excepted_endpoints=16 die_aspect_ratio=1.5983
    SIGNOFF FAIL miyako_pcl (not signed off): 29 passed; failed: record

The worst setup path at the slow corner is the same in func and bist, the register read of the norm macro (times in ns)::

    Startpoint: u_mem_norm.u_macro            Endpoint: u_regs.ack_rdata[6]$_DFF_PN0_
         1.1594 ^ u_mem_norm.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         7.9047 ^ u_mem_norm.u_macro/A_DOUT[6]
         9.0064 ^ rebuffer11800/X (sg13g2_buf_1)
        10.0742 ^ u_regs.ack_rdata[6]$_DFF_PN0_/D          data arrival time
        11.2245 ^ u_regs.ack_rdata[6]$_DFF_PN0_/CLK
        10.6102   data required time (uncertainty -0.26, setup -0.354)
         0.5359   slack (MET)

The worst hold path at the fast corner is the same in all three modes, a scan input of the register file::

    Startpoint: u_mem_sig1.u_collar.read_expect$_DFF_PN0_   Endpoint: u_regs.ack_rdata[8]$_DFF_PN0_
         0.9588 ^ u_mem_sig1.u_collar.read_expect$_DFF_PN0_/CLK
         1.1639 v u_regs.ack_rdata[8]$_DFF_PN0_/SCD         data arrival time
         1.2190 ^ u_regs.ack_rdata[8]$_DFF_PN0_/CLK
         1.1170   data required time (uncertainty 0.05, pessimism -0.041, hold -0.111)
         0.0469   slack (MET)

Shift has 18.59 ns of setup at the slow corner and the same 0.0469 ns of hold at the fast corner.

Cost
----

The final layout of commit 205f167 has 37,596 standard cells and 0.6475 mm2 of cell area, against 38,842 cells and 0.6579 mm2 at commit 1a40682. The lead costs five delay buffers in front of the register tree and ten in front of the bus tree, and moves the latest register clock arrival of the final timing report from 2.11 to 2.61 ns at the slow corner. The insertion-delay check reads 2.707 ns to the latest flop, under the 3.0 ns limit.

Die edge and the bist_mode tree
-------------------------------

The hand-off GDS check then found the layout of commit 205f167 reaching up to 0.63 um outside the die on 16 layers: the Metal1 rails of the top and bottom rows, their via stacks up to TopMetal1, and the cells' wells, implants and active, because the core equalled the die. The core of commit df41dba stands 1.92 um inside the die at the sides and 3.78 um (one row) at the top and bottom, within the same die. The first trial overflowed global routing in the strip below the south macro row (216 gcell edges short of tracks after 50 rounds). The pin step had taken a macro as lying on an edge only when it touched it, so the bus pins went under the south macros and their nets into the 3.78 um strip. A macro within the pin margin of an edge now closes that stretch, and global routing ends with no edge short of tracks.

On that layout the sign-off electrical check read three pins over the slew limit, worst ``_25422_/A2`` at 3.369 ns against 2.507 ns. The net is driven by an ``sg13g2_inv_1`` on the ``bist_mode`` tree and runs 3,325 um, mostly on Metal5 and Metal4. ``bist_mode`` is held constant in every mode as well (0 in func and shift, 1 in bist), so the electrical repair now finds every port that all modes hold constant in the mode constraints and lifts their case values while it runs. The whole ``make signoff`` on a clean checkout of commit df41dba ended in SIGNOFF PASS (29 checks passed, record written and so not judged), with setup +0.654 ns, hold +0.046 ns, electrical 28 of 28 and drc 3 of 3, and every hand-off check passed, the GDS check included. That layout holds 84 hold buffers (6 at SRAM inputs, 12 at scan inputs, 66 at other ends): 28 from the ECO, 34 that setup repair added for hold misses at global route, and 14 from the tree step; 37,730 standard cells and 0.647 mm2.

Not closed here
---------------

- The register file's gated tree keeps its long wire, and sign-off reads its delay about 0.05 ns later than the flow. The margin covers it, the tree is not changed.
