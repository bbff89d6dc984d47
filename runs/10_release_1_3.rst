Release 1.3: stage clock gating by well activity
================================================

Release 1.3 has the function of release 1.2, cycle for cycle at every port, with the data registers of the baseline, fit, emission, HMM and pulse units clocked only in the cycles in which their stage takes a word. The partial-load breakdown of release 1.2 in the power document showed the clock pins and tree of these registers toggling in most cycles, because each unit's gate opens while any of its stages holds a word, and that is the reason the frozen RTL changed. Thirty stage gates, each beneath its unit's gate, replace the load multiplexers of 2,037 flops (commit 6d2f294). The register trees are built without ``sg13g2_buf_16`` (commit d8bbd4c), and the hand-off writes each corner's parasitics at its sign-off capacitance scale (commit 517d709). The testbench of release 1.2 is locked and unchanged, and the lock check judged it. All figures below come from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit ef60548 cloned beside the project folder, unless a row names another run. The release 1.2 figures come from ``make signoff`` of commit e9e2f75 (runs/09_release_1_2).

Derived and measured saving
---------------------------

The specification (section Power) derives the saving of the stage gates from the partial run of release 1.2 alone, per unit, from the unit gates' duties (0.88 for baseline and fit, 0.46 to 0.48 for emission, HMM and pulse), the stage duties (0.19 to 0.40), the flop counts and the tree energy beneath each unit gate, in commit 52f7506 ahead of the RTL. ``make check-power-units`` then measured both releases on their final netlists with the same workloads, windows and methods.

============ ============== ==================== ================ ================
unit         derived (mW)   derived with muxes   measured (mW)    measured/derived
============ ============== ==================== ================ ================
baseline     0.834          0.917                0.612            0.73
fit          2.306          2.363                1.918            0.83
emission     0.238          0.263                0.191            0.80
HMM          1.288          1.371                1.076            0.84
pulse        1.022          1.049                0.901            0.88
five units   5.689          5.963                4.698            0.83
============ ============== ==================== ================ ================

A unit's measured saving is the fall of its registers and gates together with the clock tree below its gates, at partial load. The derivation counted the whole tree below a unit gate as clocked at the stage's duty, while the part between the unit gate and the stage gates still runs at the unit's, so the measured figures come out lower. The other logic fell by 0.875 mW, against 0.274 mW derived for the removed multiplexers, and the rest of that fall was not traced. The 102 hold buffers draw 0.005 mW. In all, the standard cells fell from 16.980 to 11.158 mW at partial load (34.3%). A first layout with the stage gates alone (commit 6d2f294, ``make backend check-power`` in the working tree) read 11.473 mW, so the gates gave 5.51 mW and the tree's buffer list another 0.32 mW.

Idle power
----------

That first layout read 1.686 mW at idle, 0.009 mW above release 1.2, where the target allows none. At idle the standard cells are nearly all the ungated trunk of ``core_clk``, and the power-by-unit script put 0.857 of its 1.663 mW of clock power in 52 ``sg13g2_buf_16``, half of it their own internal power, about twice that of ``sg13g2_buf_8`` an edge. The register trees are now built from ``sg13g2_buf_8`` and smaller (commit d8bbd4c). The trunk fell from 1.032 to 0.872 mW and idle to 1.491 mW, with setup and hold as before. The same list on the macro branch made it slower, so the flops' branch waited three delay buffers for the lead, and the tree step's mean flop arrival at the slow corner reached 2.485 ns against 2.282 ns with the kept list (a trial in the working tree, not kept). A larger slew aim for the tree (``-load_ratio 0.9``, a trial in a scratch checkout) took idle to 1.219 mW but setup to +0.081 ns in the flow, and put the mean flop arrival of the tree step 0.24 ns before that of the kept list, so it was not kept.

The idle rise of release 1.2 against 1.1 was traced to the register file's gate copies, which put the trunk itself at five places of the register file, as the power document gives (section Release 1.2).

Release 1.2 against release 1.3
-------------------------------

=================================== ======================================== ==============================================
figure                              release 1.2 (commit e9e2f75)             release 1.3
=================================== ======================================== ==============================================
cells placed                        37,463                                   33,576
standard-cell area                  0.646 mm2                                0.613 mm2
utilization, start, placed, final   53.28%, 54.33%, 54.93%                   52.45%, 53.53%, 54.12%
setup, worst of all modes           +0.700 ns, ``u_fit.second_partial[0]``   +0.708 ns, ``u_emission.gain[19]`` into
                                    into ``u_emission.score[8]``             ``u_emission.score[27]``
hold, worst of all modes            +0.067 ns, ``frame_data[15]`` into       +0.080 ns, ``frame_data[27]`` into
                                    ``u_well_seq.sample_data[15]``           ``u_well_seq.frame_sequence[1]``
gate enables, worst                 not reported                             setup +1.002 ns (``u_regs.u_answer_gate``),
                                                                             stage gates +1.630 ns, hold +0.348 ns
insertion delay, no gate            macros 1.142 to 1.237 ns                 macros 0.985 to 1.114 ns
insertion delay, one gate           3,854 sinks, 2.411 to 2.664 ns           1,852 sinks, 2.280 to 2.541 ns
insertion delay, two gates          1,650 sinks, 2.438 to 2.680 ns           3,652 sinks, 2.319 to 2.569 ns
mean arrival, ``core_clk``          2.420, 1.540, 1.039 ns                   2.298, 1.427, 0.933 ns
clock gates, gated share            153, 5,504 of 5,508 (99.9%)              176, 5,504 of 5,508 (99.9%)
hold buffers by stage               19 placed, 4 global route, 96 ECO,       19 placed (all removed by the tree step),
                                    102 in the end                           102 ECO, 102 in the end
scan chains                         688 to 689 flops                         688 to 689 flops
power, full load, standard cells    23.365 mW                                21.371 mW
power, partial load, standard cells 16.980 mW                                11.158 mW (-34.3%)
power, idle, standard cells         1.677 mW (7.2% of full)                  1.491 mW (7.0% of full)
power, partial load with SRAMs      37.236 mW, 50.4% of full                 31.414 mW, 43.7% of full
static drop at 1.25 times full      VDD 1.29%, VSS 1.29%                     VDD 1.29%, VSS 1.27%
static drop, sign-off               VDD 0.238%, VSS 0.242% at 19.20 mW       VDD 0.262%, VSS 0.299% at 18.26 mW
coverage, lines and branches        99.78%, 99.51%                           99.79%, 99.51%
mutants, all and control            29 of 30, 19 of 20                       29 of 30, 20 of 20
CI, ``.ci/run``                     515 s on 12 unshared cores               611 s on 12 unshared cores
=================================== ======================================== ==============================================

The insertion delays are those of ``make clock-latency`` at the slow corner. The stage gates moved 2,002 flops from one gate to two. The sinks behind two gates now end 0.028 ns after those behind one, and the latest sink lies 0.431 ns under the limit of 3.0 ns, 0.111 ns earlier than in release 1.2, since the register trees of release 1.3 need no delay buffer on the flops' branch to give the macros their lead.

Hold buffers by stage
---------------------

============ ============= ==================================================================================
stage        new buffers   cause
============ ============= ==================================================================================
placed       19            the setup repair after placement also pads hold, with ideal clocks, at the SRAMs'
                           BIST inputs (as in release 1.2), and the clock tree step took all 19 out again
grt          0             release 1.2 padded ``call_data[9]`` and ``call_data[32]`` here in shift
eco          102           hold on the routed wires, with the margin of 0.08 ns (0.1 ns at the macro inputs)
final        0             102 hold buffers in the final layout
============ ============= ==================================================================================

Of the 102, 67 pad only scan paths into a flop's scan input in shift. Of those, 38 end in the five pipeline units, where neighbouring flops of a chain now hang on different stage gates, against 25 scan ends there in release 1.2. The direct stage-to-stage copies that lost their multiplexer need seven, all on the copy of the well number into ``u_hmm.cost_well`` (one of them also pads that flop's scan input), which is 7% of the buffers. The other 28 end at the registers of the AXI write data and of the frame samples and at the AXI reset synchronizer.

Register file clock and the long nets
-------------------------------------

The stage gates leave the register file as it was. ``make report-regs-clock`` reads its longest gated net as ``clknet_2_0_0__00756_`` below ``u_regs.u_config_gate``, 1,000.7 um and 140.3 fF (release 1.2: 714.9 um and 115.1 fF below the read group's gate). The worst hold slack at its ends is +0.080 ns in the flow and +0.083 ns on the sign-off extraction, and the 1,267 ends move by -0.018 to +0.013 ns between the two (release 1.2: -0.032 to +0.003 ns). That is within the 0.02 ns that FOLD-2 set for a change of the hold margin, the first record to show it. The margin of 0.08 ns is kept in this release.

``make report-cross`` on the sign-off extraction at the slow corner reads the peak bits into ``register_word`` at +4.237 ns, ``run_start`` into the peak gate at +3.055 ns and into a peak flop at +2.719 ns in func (release 1.2: +5.132, +3.098 and +2.977 ns), and at +34.0 ns or more in shift.

Hand-off
--------

The hand-off writes one SPEF for each corner, each at its sign-off capacitance scale, and writes and reads back each Liberty model on its own corner's file (PWR-3). On the layout of release 1.2 the new read-back came within 0.007 ns of the flat block in every model (shift ``scan_out`` at the slow corner the largest), while the slow model compared with the block on the nominal extraction differed by up to 0.156 ns (``frame_valid`` setup) on 14 arcs, which the check now refuses as a damaged case. ``make handoff`` in the clean checkout of release 1.3 (192 s) wrote and read back the GDS, LEF abstract, both netlists, the three SPEF files (one extraction of 34,365 nets at 1.12, 1.0 and 0.88 pF), the SDC of each mode and the Liberty models of func at slow, typical and fast and of bist and shift at slow and fast. Every model came within 0.019 ns of the flat block on its own corner's file (``call_ready`` hold the largest at every corner), against 0.004 ns in release 1.2, where both sides read the one nominal file, and every read-back check refused its damaged input, the slow model against the block on the nominal file among them (``frame_valid`` setup 3.827 against 3.879 ns).

CI
--

``.ci/run`` was measured as in release 1.2, in a clean clone outside the project folder, with an empty home folder, pinned to cores 0 to 11 while no other job used them. On commit caed839 (the layout and checks of ef60548, with the control, HMM and whole-block unit testbenches added to CI) 11 of 11 checks passed in 611 s (10.2 min), against 515 s for release 1.2, and the function checks took 608 s of it. On commit 4dd9d5c, before the three unit testbenches, 8 of 8 passed in 579 s. The port comparison is not in CI, as the list below gives.

Verification
------------

Every bench run passed on the RTL (bench, 16 items) and on the synthesized and final netlists (gatesim, 24 items), with the testbench locked and the lock judged (3 of 3 items). ``make port-compare`` simulated all 12 bench runs on the RTL of commit e9e2f75 and on that of release 1.3 and found every output port equal at every rising edge of both clocks:

============== ============ ===========
run            core edges   axi edges
============== ============ ===========
workload       53,745       26,873
partial        53,735       26,868
idle           33,109       16,555
axi            77,267       38,634
resets         115,111      57,556
errors         14,365       7,183
backpressure   59,977       29,989
bist           318,543      159,272
numbers        648,679      324,340
gaps           44,205       22,103
ties           49,645       24,823
metrics        37,355       18,678
============== ============ ===========

``make port-compare-fails`` shows the comparison failing on a one-line change to the call queue that the bench itself passes (``call_data`` held while ``call_valid`` is low, first difference at core edge 31,831 of ``workload``), and on an empty recording, a failed bench and a missing port. Line coverage is 99.79% (938 of 940) and branch coverage 99.51% (408 of 410). The mutant draw caught 29 of 30 mutants and 20 of 20 control mutants. Its survivor, ``read_check`` never reset, keeps the written argument of runs/08_queue_peak. Of the mutants drawn in the stage gating, every one that changes a value at a port was caught (an inverted enable of ``u_hmm.u_e7_gate`` and of ``u_emission.u_score_gate``, ``init1`` stuck in the enable of ``u_baseline.u_baseline0_gate``, ``cost_valid`` stuck at 0 in that of ``u_hmm.u_e9_gate``). The sign-off command set aside two, ``!rst_n`` stuck at 1 or inverted in the enables of ``u_fit.u_e5_gate`` and ``u_emission.u_e7_gate``, by its rule for changes that only open a gate more often. With either, the gate stays open after reset, so ``u_fit.partial5`` or ``u_emission.step_well`` loads on every edge rather than only on its valid bit. Each has one reader, ``second_partial`` on the edge after ``valid4`` and ``u_hmm.cost_well`` on the edge after ``valid6``, and on that edge it still holds the value of the edge before, which is the load that release 1.2 makes. So no register that is read, no macro pin and no port differs, and a unit testbench could see the change only in a value that nothing reads. This is a written argument, not a proof. The equivalence proof (equiv, 6 items) and the four-state reset check on the synthesized and final netlists passed, and every other project check passed on the final netlist: scan shift through all eight chains, latency 11 cycles at 1.0 well-frame per cycle, the three power workloads and the power by unit, the static drop and the utilization. The register file's unit testbench (``tests/unit/run_control.sh``), which CI did not run, had failed one check since release 1.1, because it still expected 0x054 to be unlisted. It now expects ``QUEUE_PEAK`` and passes, and CI runs it with the HMM and whole-block unit testbenches (``make unit-control``, ``unit-hmm`` and ``unit-smoke``).

The sign-off command printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  crossings    6 of 6 items passed, 59 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  routing      6 of 6 items passed, 391 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 523 s
    PASS  electrical   28 of 28 items passed, 524 s
    PASS  corners      15 of 15 items passed, 524 s
    PASS  slack        63 of 63 items passed, 524 s
    PASS  lvs          12 of 12 items passed, 556 s
    PASS  bench        16 of 16 items passed, 668 s
    PASS  clocks       24 of 24 items passed, 719 s
    PASS  constrained  26 of 26 items passed, 719 s
    PASS  exceptions   3 of 3 items passed, 719 s
    PASS  sdc          30 of 30 items passed, 719 s
    PASS  coverage     3 of 3 items passed, 748 s
    PASS  macros       15 of 15 items passed, 798 s
    PASS  power        4 of 4 items passed, 805 s
    PASS  ir           2 of 2 items passed, 872 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  rtl          7 of 7 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1534 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS miyako_pcl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole ``make signoff`` took 2,083 s at 8 threads, DRC about 8 minutes of it.

Failed or not checked
---------------------

- Three survivors of other mutant draws (seeds 1 to 4 of release 1.2) have neither a test nor a written argument: the BIST sequencer's EXIT case stuck, the low clamp of dye 1's score and ``expected_active`` reloaded in stream gaps (runs/09_release_1_2). They need testbench changes and new generated cases, and the testbench is locked for this release. The other draws were not run again on the RTL of release 1.3.
- The clear of ``QUEUE_PEAK`` that loses to a rise in its cycle is seen only by the call queue's unit testbench, which the mutant check does not run.
- The port comparison reads commit e9e2f75 from the repository's history, so it runs in ``make signoff`` and not in CI, whose checkout depth is not known.
- The fall of the other logic at partial load beyond the removed multiplexers was not traced.
- The share of the register file's gate copies in the idle rise of release 1.2 was not separated from the rest of that release's placement by a layout without them.
- The timer counts each scan flop's clock-pin energy twice, which inflates the sequential group and the saving in mW alike, in both releases.
- SRAM power is the typical-corner estimate, and scan capture is not a signed-off mode.
- The message of commit 0507b11 gives 100 moved pins where the count is 194.
