Release 1.2: release 1.1 folded into the sources, on a new layout
=================================================================

Release 1.2 has the function of release 1.1, cycle for cycle, built from ordinary sources and laid out anew. The RTL and verification patches of the release 1.1 ECO were applied to ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and ``make cases`` regenerated the cases byte for byte. The peak register is ordinary RTL in the call queue, behind its own gate on the ungated core clock (ECO-1), and ``run_start`` stays combinational into its gate and clear select (FOLD-1). The bist and shift Liberty models with their checks moved under the hand-off rules of ``flow/``, the call queue's unit testbench got ``make unit-call-queue``, and only then did the ECO's patches, scripts and configuration leave the head (FOLD-3). All figures below come from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit e9e2f75 cloned beside the project folder, so that the lock was judged, unless a row names another run.

Register file clock
-------------------

In releases 1.0 and 1.1 the register file's one unit gate fed its eight second-level gates through a level-0 buffer of the tree, and its own registers as well. Each group's gate now takes its clock from its own copy of the unit gate (``u_regs.u_request_unit_gate`` and so on), which the placer put 3.8 to 9.0 um from the gate that it drives (origin to origin). ``make report-regs-clock`` lists every gated clock net of the register file and the hold slack at the fast corner at every end that has a timed hold path, with the flow's extraction and with sign-off's.

=============================================== ====================================== ====================================== ======================================
figure                                          release 1.0 (commit 5578dc8)           release 1.1 (commit ec3408d)           release 1.2
=============================================== ====================================== ====================================== ======================================
gates and gated nets of the register file       9 and 121                              9 and 121                              17 and 89
longest gated net                               ``clknet_0__00691_``, 1,158 um, 192 fF ``clknet_0__00691_``, 1,164 um, 223 fF ``clknet_0__00690_``, 715 um, 117 fF
worst hold at its ends, flow                    +0.083 ns                              +0.083 ns                              +0.085 ns
worst hold at its ends, sign-off extraction     +0.046 ns                              +0.018 ns                              +0.079 ns
worst hold path, sign-off extraction            into ``u_regs.access_data[14]``        ``u_axi_slave.req_wdata[2]`` into      ``u_axi_slave.req_wdata[8]`` into
                                                                                       ``u_regs.access_data[2]``              ``u_regs.access_data[8]``
flow less sign-off, end by end                  not compared                           -0.152 to +0.058 ns, mean -0.033 ns    -0.032 to +0.003 ns, mean -0.004 ns
=============================================== ====================================== ====================================== ======================================

The figures of releases 1.0 and 1.1 come from the same report on their routed databases and the sign-off extraction of the ``make signoff`` run on commit ec3408d. The longest gated net of release 1.2 is the read group's own level-0 net, whose 64 registers include ``map_word``, next to the active map. The copies made the nets between the unit gate and the second-level gates a few um long, but they did not remove the gap between flow and sign-off.

That gap came from the extraction. The platform's RC script, which the flow sources for its placement estimates, sets the via cuts to 2 ohm, and every extraction after it took that value, where the technology LEF and the sign-off extraction have 20 ohm. On the first layout of release 1.2 the AXI write data into ``u_regs.access_data[24]`` read +0.082 ns of hold in the flow and +0.009 ns at sign-off. With the LEF's cut resistances and sign-off's capacitance scale for each corner (1.12 at slow, 0.88 at fast), the flow read +0.0092 ns there against sign-off's +0.0090 ns (commit 8f10e97). The flow also picked the registers that the port budgets count from before the extracted wires were read, so in shift it timed ``frame_data`` from a register 0.08 ns later than sign-off's and read +0.064 ns of hold where sign-off read +0.008 ns (commit 3a5dcba). On the final layout the worst hold is +0.061 ns in the flow's final report and +0.067 ns at sign-off.

At the register file's ends flow and sign-off now agree within 0.005 ns on the worst slack, but one end, ``u_regs.held_low[5]``, moves by 0.032 ns, so the record does not show them within 0.02 ns everywhere and the hold margin of 0.08 ns stays.

Nets between the register file and the queue
--------------------------------------------

``make report-cross`` times the peak bits into ``register_word`` and the start pulse into the peak gate's enable and the peak flops at the slow corner in every mode. Both are repaired like any other path. The start pulse runs from ``u_regs.access_addr[3]`` through 24 nets and 5.7 mm of wire, the longest net 3,465 um.

================================ ========= ========= ========== ========= =========
worst setup slack, slow corner   func 1.2  bist 1.2  shift 1.2  func 1.1  bist 1.1
================================ ========= ========= ========== ========= =========
peak bits into ``register_word`` +5.132 ns +5.132 ns +36.433 ns +5.707 ns +5.707 ns
``run_start`` into the gate      +3.098 ns +3.098 ns +34.398 ns +1.296 ns +1.234 ns
``run_start`` into a peak flop   +2.977 ns +2.977 ns +34.277 ns +1.218 ns +1.155 ns
================================ ========= ========= ========== ========= =========

All are on the sign-off extraction of the slow corner. The flow's own extraction reads the three paths of release 1.2 at +5.095, +3.008 and +2.885 ns in func.

Pins, clock arrival and lead
----------------------------

The pin stage assigned pins within their spans from the netlist, so the new netlist would have moved 194 of the 234 signal pins along their edges (a trial of the pin stage without the table). The pin stage now places every signal pin from ``flow/pins_release_1_0.tsv``, written by ``flow/pin_table.py`` from the routed DEF of release 1.0, and the floorplan check holds each pin to it. The message of commit 0507b11 gives the number of moved pins wrongly as 100.

With those pins the tree starts with the macros 0.88 ns ahead of the flops. At the lead of 1.4 ns set for release 1.0, the balancing took a fifth delay stage on the flops' branch and sign-off read the mean arrival at the registers as 2.508, 1.592 and 1.073 ns, 0.178 ns after release 1.0 at the slow corner (FOLD-5). The lead is now set to 1.3 ns, which four stages meet at 1.282 ns, still 0.19 ns more at the fast corner than hold at the macro inputs needs (commit 44a80db).

============================================== ============ ============ ============
mean arrival at the registers, sign-off        slow         typical      fast
============================================== ============ ============ ============
``core_clk``, release 1.0 (commit df41dba)     2.330 ns     1.482 ns     1.000 ns
``core_clk``, release 1.1 (commit ec3408d)     2.349 ns     1.495 ns     1.009 ns
``core_clk``, release 1.2                      2.420 ns     1.540 ns     1.039 ns
``axi_clk``, release 1.0                       2.341 ns     1.465 ns     0.975 ns
``axi_clk``, release 1.2                       2.402 ns     1.505 ns     1.003 ns
============================================== ============ ============ ============

Every release 1.2 figure lies within 0.1 ns of release 1.0's. The integration notes give them, section Clocks.

Hold buffers by stage
---------------------

``make report-hold-stages`` names the stage whose database first holds each hold buffer.

============ ============= ==================================================================================
stage        new buffers   cause
============ ============= ==================================================================================
placed       19            the setup repair after placement also pads hold, with ideal clocks, at SRAM inputs
                           (BIST data and addresses of base0, metric0, metric1 and run) that missed by up to
                           0.016 ns; the clock tree step took 17 of them out again
grt          4             the repair at global route padded ``call_data[9]`` and ``call_data[32]`` in shift
                           at the fast corner, at +0.026 and +0.029 ns without them
eco          96            hold on the routed wires, with the margin of 0.08 ns (0.1 ns at the macro inputs)
final        0             102 hold buffers in the final layout
============ ============= ==================================================================================

Release 1.1 against release 1.2
-------------------------------

=============================== ===================================================== =====================================================
figure                          release 1.1 (commit ec3408d)                          release 1.2
=============================== ===================================================== =====================================================
cells placed                    38,093                                                37,463
standard-cell area              0.650 mm2                                             0.646 mm2
utilization, start and final    53.28%, 55.03%                                        53.28%, 54.93%
setup, worst of all modes       +0.084 ns, ``u_regs.access_write`` into the enable of +0.700 ns, ``u_fit.second_partial[0]`` into
                                                                                      ``u_emission.score[8]``
                                ``u_well_frames_gate``
hold, worst of all modes        +0.018 ns, ``u_axi_slave.req_wdata[2]`` into          +0.067 ns, ``frame_data[15]`` into
                                                                                      ``u_well_seq.sample_data[15]``
                                ``u_regs.access_data[2]``
insertion delay, slow corner    2.594 ns to flops, 1.045 ns to macro clock pins       2.680 ns to flops, 1.237 ns to macro clock pins
mean arrival, ``core_clk``      2.349, 1.495, 1.009 ns                                2.420, 1.540, 1.039 ns
gated registers                 5,504 of 5,508 (99.9%)                                5,504 of 5,508 (99.9%)
hold buffers                    not counted by stage (an ECO on release 1.0)          19 placed, 4 global route, 96 ECO, 102 in the end
scan chains                     687 to 693 flops                                      688 to 689 flops
power, full load                73.982 mW (cells 23.396 mW)                           73.951 mW (cells 23.365 mW)
power, partial load             50.4% of full                                         50.4% of full (37.236 mW)
power, idle, standard cells     6.3% of full                                          7.2% of full (1.677 mW)
static drop at 1.25 times full  VDD 1.39%, VSS 1.29%                                  VDD 1.29%, VSS 1.29%
static drop, sign-off           VDD 0.327%, VSS 0.290% at 19.10 mW                    VDD 0.238%, VSS 0.242% at 19.20 mW
mutants, all and control        29 of 30, 19 of 20                                    29 of 30 (96.7%), 19 of 20 (95%)
CI, ``.ci/run``                 44 min on 3 cores shared with a sign-off run          515 s (8.6 min) on 12 unshared cores
=============================== ===================================================== =====================================================

Idle power of the standard cells rose from 6.3% to 7.2% of full load, 1.677 mW of which 1.653 mW is clock power. The cause was not traced.

CI
--

``.ci/run`` now runs the model's tests, the cases check, the sign-off function checks (lock, design, bench, coverage, mutants) of the one configuration, the call queue's unit testbench, the flow through placement, the equivalence proof, the early check and the floorplan check, each once on a bad input where it has one (FOLD-4). It was measured in a clean clone of commit e9e2f75 outside the project folder (so its lock check was not applicable), with an empty home folder, pinned to cores 0 to 11 while no other job used them: 8 of 8 checks passed in 515 s. An earlier measurement on commit 2560abb, before the testbench changes, took 478 s.

The function checks take 513 s of it and run beside the others, which take 78 s together. Of the function checks, the bench takes 338 s, nearly all in one build of the testbench: the simulator's C++ holds the testbench's main sequence as one function of about 150,000 lines, because every task is expanded at each call, and that one file compiles for about five minutes at the sign-off command's optimization level. The coverage and mutant builds reuse the sources and add 34 s and 139 s. The sign-off command fixes the build's options, and cores given with ``-j`` do not shorten it (a bench run with ``-j 12`` took 331 s). The time is within the aim, so the testbench was not restructured.

Verification of the folded sources
----------------------------------

``make signoff`` ran every check of the sign-off command on commit e9e2f75 and ended in SIGNOFF PASS with 29 checks passed and the lock judged. Every bench run passed on the RTL (bench, 16 items) and on the synthesized and final netlists from three random starts and from all ones (gatesim, 24 items). Line coverage was 99.78% (907 of 909) and branch coverage 99.51% (409 of 411), against 90%. The mutant draw caught 29 of 30 mutants and 19 of 20 control mutants, with the two survivors of releases 1.0 and 1.1 and their written argument (runs/08_queue_peak). No mutant of this draw falls in the peak logic. The draws of seeds 1 to 4 held three there, all caught. The ECO-1, ECO-2 and ECO-4 cases, the read in the first cycle after each reset and the unit testbench's clear against a rise stay in (``backpressure``, ``axi``, ``make unit-call-queue``). Every project check passed on the final netlist: scan shift through all eight chains, the four-state reset on the synthesized and final netlists, latency 11 cycles at 1.0 well-frame per cycle, the three power workloads, the static drop and the utilization. ``make layout-reports`` ran as part of ``make signoff``, and ``make handoff`` (194 s) wrote and read back the GDS, LEF abstract, both netlists, SPEF, the SDC of each mode and the Liberty models of func at slow, typical and fast and of bist and shift at slow and fast, each read-back check refusing its damaged input. The bist and shift models came within 0.004 ns of the flat block.

The sign-off command printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  grid         7 of 7 items passed, 387 s
    PASS  crossings    6 of 6 items passed, 399 s
    PASS  placement    3 of 3 items passed, 419 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  macros       15 of 15 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 598 s
    PASS  electrical   28 of 28 items passed, 599 s
    PASS  corners      15 of 15 items passed, 599 s
    PASS  slack        63 of 63 items passed, 599 s
    PASS  bench        16 of 16 items passed, 602 s
    PASS  lvs          12 of 12 items passed, 684 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  exceptions   3 of 3 items passed, 735 s
    PASS  constrained  26 of 26 items passed, 735 s
    PASS  clocks       24 of 24 items passed, 735 s
    PASS  sdc          30 of 30 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  gatesim      24 of 24 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 2132 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS miyako_pcl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 2,613 s at 8 threads, DRC alone about 16 minutes.

Failed or not checked
---------------------

- Other draws of the mutant check (``--seed 1`` to ``4``, run in the working tree) caught every mutant of the peak logic (three were drawn) but left survivors elsewhere. Commit 66039e7 gave four of them tests (a request still up from before a core reset, ``s_axi_rresp`` never reset, one byte's zero check of a two-port collar, a BIST run about 20% long). After it seed 1 caught 28 of 30 and 20 of 20, seed 2 27 of 30 and 19 of 20, seed 3 27 of 30 and 18 of 20, and seed 4 (run once, before the BIST tests) 30 of 30 and 19 of 20. Survivors with a written argument but no test: ``accepting`` taking ``araddr`` one edge early while it must be stable, ``frame_phase``, ``taking``, ``run_seen`` and ``read_check`` never reset (each reloads a value held at 0 in reset, or is overwritten before it is read), ``sample_phase`` (proved equivalent in one run, undecided in the rerun), two gate-enable terms that matter only if ``bist_mode`` changes without a reset, and ``calls[28]`` stuck at 0 (2^28 calls). Survivors with neither: the BIST sequencer's EXIT case stuck (at most one cycle of BIST length), the low clamp of dye 1's score (needs a generated case with strongly negative fits at high gain) and ``expected_active`` reloaded in stream gaps (needs a gaps case with only some wells active).
- The mutant ``if (peak_clear)`` stuck at 0, a clear that loses to a rise in its cycle, was not drawn. Only the unit testbench can see it, and the mutant check does not run that testbench.
- The Liberty models and the mode constraints are written from the nominal SPEF at every corner, while sign-off scales capacitance by corner, so the models' slow arcs are slightly optimistic against sign-off.
- The commit message of 0507b11 gives 100 moved pins where the count is 194.
- SRAM power is the typical-corner estimate, and scan capture is not a signed-off mode, as in release 1.1.
