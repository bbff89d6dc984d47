Release 1.3.1: verification closure on the release 1.3 design
=============================================================

Release 1.3.1 is the design of release 1.3 with the holes of its verification closed. Only the testbench, the model's case generator and its cases, the unit testbenches, the sign-off configuration, the checks of the project and the documents changed. No file under ``rtl/``, ``constraints/`` or ``flow/`` differs from commit ef60548 (``git diff --stat ef60548 0db4869 -- rtl constraints flow`` is empty). All figures below come from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 0db4869 cloned beside the project folder, so that the lock was judged, unless a row names another run. The release 1.3 figures come from ``make signoff`` of commit ef60548 (runs/10_release_1_3).

Design unchanged
----------------

The flow repeats exactly at a fixed thread count, so the final views of the two clean sign-off runs, both at 8 threads, were compared with ``make compare-layouts`` in the checkout of release 1.3.1, with ``REFERENCE`` set to the final folder of the clean checkout of release 1.3:

::

    equal netlist: 9281297 and 9281297 bytes, sha256 660a2816a1299381 and 660a2816a1299381
    equal routed DEF: 52183573 and 52183573 bytes, sha256 1b922e4f31db5ecb and 1b922e4f31db5ecb
    empty XOR of miyako_pcl over 35 layers (49697425 polygons in the reference)
    LAYOUTS EQUAL

``make compare-layouts-fails`` saw the comparison fail on the same views with one Metal2 shape of the GDS moved by 5 nm (``NOT EMPTY XOR``) and with one cell of the DEF moved to the west edge (``DIFFERENT routed DEF``). The GDS is compared by an XOR of every layer of the top cell, with the texts as a set, because it holds its time of writing in the library and structure records (VER-5).

New tests
---------

========================== ==================================================== ============================================================
hole of release 1.3        test                                                 seen failing on
========================== ==================================================== ============================================================
BIST run one cycle longer  ``bist``: ``bist_done`` at the exact edge of the     sequencer exit one cycle longer (from the reset released on
or shorter (VER-1)         specification (section Test) in every complete run,  an ``axi_clk`` edge only, as derived) and one cycle shorter
                           from resets released on and between ``axi_clk``      (every run), planted fault ``bist_one_cycle_longer``
                           edges and from ``BIST_START`` writes, passing and
                           inverted
clear of ``QUEUE_PEAK``    ``backpressure``: a start taking effect 10 cycles    the rise winning over the clear, and the clear lost
against a rise (VER-2)     after a stop, as the stopped run's one call enters   (``QUEUE_PEAK`` reads 1), planted fault ``peak_clear_loses``
                           at the edge before and leaves at that edge,
                           ``QUEUE_PEAK`` exactly 0
score clamps (VER-4)       ``metrics``, second replay ``clamps``: every metric  dye 1's low clamp set to 0 (metric word 512 of ``metric1``
                           word against the model, clamp counts printed, a      differs), a clamp count of 0, a missing count file, an
                           clamp never reached fails                            edited metric word
active wells in gaps       ``gaps``, second replay ``gaps_partial``: 250 wells  the sequencer's active flag reloaded on every cycle (a base0
(VER-4)                    active, gaps by position, an ``ACTIVE`` write in a   access at an inactive well), ``ACTIVE`` writes taken while
                           300-cycle gap                                        running
counter carries            ``make unit-counters``: WELL_FRAMES, CALLS, DROPS    ``calls[28]`` stuck at 0, saturating counters, bits 31:28
                           and STEP from deposited values across bit 28 and the not incremented, STEP saturating
                           wrap, the clear by the start
transfer during a core     ``resets``: a read presented during a core reset     the slave's gate blind to the core reset (the read is taken
reset                      with the AXI side idle is not taken until the reset  and answered SLVERR)
                           ends
unaligned addresses        ``axi``: reads and writes at seven addresses whose   ``aligned`` stuck at 1 (24 failures)
                           two low bits are not zero
========================== ==================================================== ============================================================

The two replays run inside existing bench runs, since ``design.json`` already lists twelve runs. ``clamps`` (5 steps, all 512 wells, gains 200 to 255) takes dyes 0 to 3 to -2048 in 872, 806, 862 and 793 samples and to 2047 in 799, 799, 797 and 824. ``gaps_partial`` (8 steps, 250 wells active in runs of one to three) holds 1,205 gaps inside frames, 498 of them ahead of an inactive well followed by an active one, 8 between the frames of a step, 7 between steps and one of 300 cycles. The amplitude clamp at 8191 cannot be reached, because the largest fit gives 8,190. The interface now gives the core edge at which a register write takes effect (section Transfers), and the specification the exact BIST length and its port edges (section Test). The bench still passes every run on the RTL of release 1.2, and ``make port-compare`` found every output equal at every edge of all 12 runs.

Every line of ``tb/`` and of the existing cases that changed is an addition but these: the run table's dispatch of ``gaps`` calls ``run_gaps``, which replays ``gaps`` as before and then ``gaps_partial`` with the ``ACTIVE`` write beside its stream; the SRAM models count each metric trace from its own first write (``metric_pass``), so that each replay is compared with its own trace; and the run table rows of ``tb/README.rst`` were extended. The generator's other cases are byte for byte those of release 1.3 (``make cases-check``).

Mutant draws
------------

The default draw ran in the sign-off run. The draws of seeds 1 to 4 ran on commit ae0ac7d, whose testbench and RTL equal those of commit 0db4869, each with ``signoff run ... --only mutants --seed N`` in the working tree. The bars are 26 of 30 (85%) and 14 of 20 (70%).

======= ============ ============ ========================================================================================
draw    caught, all  control      survivors
======= ============ ============ ========================================================================================
default 29 of 30     20 of 20     ``read_check`` never reset (A1)
seed 1  27 of 30     20 of 20     ``accepting`` with ``READ_ACCEPT`` compared as ``IDLE`` (A2), ``frame_phase`` never reset
                                  (A3), the write data gate's enable inverted (A4)
seed 2  28 of 30     20 of 20     ``sample_phase`` never reset (A5), ``!bist_mode`` stuck at 0 in the BIST gate's enable (A6)
seed 3  28 of 30     18 of 20     ``taking`` and ``run_seen`` never reset (A7), ``bist_done`` stuck at 0 in the AXI slave's
                                  gate enable (A8), ``calls[28]`` stuck at 0 (``make unit-counters``)
seed 4  30 of 30     20 of 20     none
======= ============ ============ ========================================================================================

The same five draws, run in the working tree on the testbench of release 1.3 before any change, caught 29/20, 27/18, 27/19, 28/18 and 30/19 (all, control). The new tests caught the BIST sequencer's EXIT case stuck (seed 2), the constant of dye 1's low clamp (seed 2), ``expected_active`` loaded with ``take`` stuck at 1 (seed 4), the core reset term of the AXI slave's gate (seed 1) and ``aligned`` stuck at 1 (seed 1). The arguments:

- A1. While the reset is asserted the collar's gate is open (``rtl/pcl_mbist_collar.sv``, line 51), so ``read_check`` loads ``launch_check``, which the reset holds at 0, and a held value would still be dropped by the restart's clear, which passes the same stages. The new ``bist`` resets fall in the last read element of each port with ``read_check`` at 1, and the run after each passes.
- A2. The address register then loads one edge early, in ``IDLE`` with ``arvalid`` high, and not at the edge that takes the read. AXI requires ``araddr`` stable while ``arvalid`` is high, so the case is outside the interface. An address that changed would be seen by the data compares of ``check_register`` and of the paired reads in ``backpressure``.
- A3. ``frame_phase`` is 1 at 8 of the 12 core resets of ``resets`` and at the core reset of ``backpressure``, and it is overwritten by the start word of the next run before anything reads it.
- A4. The write data register then loads at the edge before the handshake, where AXI already holds ``wdata`` stable, and at edges after it, but not at the handshake. The register file takes the request at the first ``core_clk`` edge after the handshake (the write takes effect at the second, interface section Transfers), before the register's next load at the next ``axi_clk`` edge. The bench changes ``wdata`` right after every handshake (``scramble_write_payload``), and no write is affected.
- A5. ``sample_valid`` loads ``take & word_active`` (``rtl/pcl_well_seq.sv``, line 177), and ``take`` and ``word_active`` imply ``capture`` (lines 84, 85 and 99), so ``sample_phase`` is loaded in every cycle that ends with ``sample_valid`` set (lines 187 and 188). Every reader qualifies it with ``sample_valid``: the baseline's ``phase1`` (``rtl/pcl_baseline.sv``, lines 71 and 72), the fit's ``phase1`` (``rtl/pcl_fit.sv``, lines 75 and 76) and the pulse assembler's gate enable and valid chain (``rtl/pcl_pulse.sv``, lines 58 and 72). Its reset value is therefore never read. The command's verdict was "survived" in the seed 2 draw, the only one of the five that drew it (VER-3).
- A6. The term lets the BIST gate clear the results when ``bist_mode`` falls without a reset. The interface gives ``bist_mode`` as a static pin (section Ports), so the case is outside it.
- A7. Both are 1 at every one of the 12 core resets of ``resets``. While the reset is asserted the well sequencer's gate is open and ``cfg_run`` is 0, so both load 0 on the next edge. A new check reads ``STATUS`` in the run before each core reset.
- A8. With ``bist_done`` taken as 0 the term reads ``core_bist_done``, which still opens the gate for every rise. The done falls only at a ``BIST_START`` write or a core reset, and the gate is then open for the transfer or for the change of ``core_ready``. The exact ``bist_done`` checks have the AXI side idle around each rise, and the port edges equal those of the RTL.

Planted faults
--------------

The faults check applied each patch of ``tests/faults/`` to a copy of the project and ran the named bench run there. Every patch changes one line of the RTL and is drawn from a risk that the specification names.

========================== ================= ==========================================================================
fault                      run that failed   message
========================== ================= ==========================================================================
``run_read_inactive``      ``partial``       ``run port A at address 0: access for an inactive well`` (macro model)
``base_other_phase``       ``workload``      ``call 0 is 0c0001000000100a, expected 00d001000000130f``
``fit_other_well``         ``workload``      ``call 0 is 02000100000014c5, expected 00d001000000130f``
``switch_as_leave``        ``ties``          ``call 115 is 000002000000124c, expected 0000010000002651``
``cost_gate_early``        ``gaps``          ``call 0 is 0088010000001654, expected 00d001000000130f``
``width_one_short``        ``numbers``       ``call 0 is ffd80200000062c8, expected ffe50300000052c8``
``queue_full_accepts``     ``backpressure``  ``call 02c4020000001060 is not among the expected calls from 18 on``
``collar_blind_byte``      ``bist``          ``BIST with byte lane 0 stuck at 0, base0 intact: bist_fail 0 with bist_done``
``peak_clear_loses``       ``backpressure``  ``start clearing QUEUE_PEAK as a call enters: QUEUE_PEAK reads 1, expected 0``
``bist_one_cycle_longer``  ``bist``          ``bist_done rose 10254 core cycles after edge 0 on an axi_clk edge, expected
                                             10252``
========================== ================= ==========================================================================

All ten were caught (faults, 10 of 10 items, 486 s).

Sign-off
--------

The sign-off command ended in SIGNOFF PASS with 30 checks passed, the lock judged (its one locked file, the limits) and the faults check applicable for the first time. Every bench run passed on the RTL (bench, 16 items) and on the synthesized and final netlists (gatesim, 24 items). Line coverage is 99.79% (938 of 940) and branch coverage 99.51% (408 of 410), as in release 1.3. Every project check of ``make checks`` passed on the final netlist, ``make layout-reports`` ran, and ``make handoff`` wrote and read back every view, each read-back check refusing its damaged input. ``--record`` left ``runs/signoff.csv`` unchanged, since every recorded figure equals release 1.3's. The whole ``make signoff`` took 2,566 s at 8 threads, against 2,083 s, the faults check and the longer bench runs most of the difference. It printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  slack        63 of 63 items passed, 427 s
    PASS  bench        16 of 16 items passed, 491 s
    PASS  lvs          12 of 12 items passed, 734 s
    PASS  coverage     3 of 3 items passed, 862 s
    PASS  gatesim      24 of 24 items passed, 1021 s
    PASS  mutants      2 of 2 items passed, 1169 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  faults       10 of 10 items passed, 486 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record

Release 1.3 against release 1.3.1
---------------------------------

=================================== ======================================== ========================================
figure                              release 1.3 (commit ef60548)             release 1.3.1 (commit 0db4869)
=================================== ======================================== ========================================
design files against release 1.3    not applicable                           no difference
final netlist, routed DEF, GDS      not applicable                           equal, equal, empty XOR
setup, hold, worst of all modes     +0.708 ns, +0.080 ns                     +0.708 ns, +0.080 ns
cells placed, standard-cell area    33,576, 0.613 mm2                        33,576, 0.613 mm2
mean arrival, ``core_clk``          2.298, 1.427, 0.933 ns                   2.298, 1.427, 0.933 ns
power, full, partial, idle          21.371, 11.158, 1.491 mW                 21.371, 11.158, 1.491 mW
sign-off IR drop                    0.262%, 0.299% at 18.26 mW               0.299% worst at 18.26 mW
bench runs, simulated time          12 runs                                  12 runs, two with a second replay
coverage, lines and branches        99.79%, 99.51%                           99.79%, 99.51%
mutants, default draw               29 of 30, 20 of 20                       29 of 30, 20 of 20
mutant draws, seeds 1 to 4          27 to 30 of 30, 18 to 19 of 20           27 to 30 of 30, 18 to 20 of 20
planted faults                      none (faults not applicable)             10 of 10 caught
unit testbenches in CI              call queue, control, HMM, whole block    the same and the counters
sign-off checks passed              29                                       30
``make signoff``                    2,083 s                                  2,566 s
=================================== ======================================== ========================================

CI
--

``.ci/run`` was measured as in release 1.3, in a clean clone of commit 0db4869 outside the project folder, with an empty home folder, pinned to cores 0 to 11 while no other job used them. 12 of 12 checks passed in 716 s (11.9 min), against 611 s for release 1.3, and the function checks took 714 s of it, the longer bench runs and the default mutant draw most of the rise. The new check ``unit-counters`` takes about 7 s.

Failed or not checked
---------------------

- The amplitude clamp at 8191 is out of reach of any input, and the clamp at 0 is reached in 5 to 8 calls a dye of ``clamps`` only.
- A gap ahead of an active well followed by an inactive one would make a sequencer that reloads its active flag skip a sample, which only the calls and metric words can show, with no macro access at an inactive well.
- ``run_read_inactive`` is seen only by the SRAM models of the bench, whose ``$error`` stops the run, since the extra reads change no output.
- The metric macros take their address from a register that only holds active wells, so the fault of a metric macro enabled for an inactive well could not be planted in one line; it was planted on the run-state macro.
- The counter testbench deposits values by force, so a design that kept state across the real 2^28 increments would not be seen. The wrap of the call word's start step, modulo 2^28, is not reached.
- The bench prints ``FIGURE stream_start_ns`` and ``stream_end_ns`` twice in ``gaps`` and ``metrics``. The power checks read only ``workload``, ``partial`` and ``idle``.
- In ``resets``, core resets 8 to 11 are printed as falling in a phase-0 frame, while they fall in wells 0 to 3 of the next phase-1 frame, and ``read_expect_error`` prints "returned with SLVERR" also when the answer was OKAY. Both are messages only and were left as they are.
- The port comparison reads commit e9e2f75 from the repository's history, so it runs in ``make signoff`` and not in CI.
- Open from release 1.3: the fall of the other logic at partial load beyond the removed multiplexers, the share of the register file's gate copies in the idle rise of release 1.2, the timer's doubled clock-pin energy of scan flops, SRAM power at the typical corner only, scan capture not a signed-off mode, and the message of commit 0507b11, which gives 100 moved pins where the count is 194.
