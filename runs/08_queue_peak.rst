Release 1.1: queue peak register as a functional ECO
=====================================================

Release 1.1 adds ``QUEUE_PEAK`` (Miyako-PCL interface specification, section Register map) as a functional ECO on the routed database of release 1.0. The RTL and the patch of model, testbench and cases are in ``eco/queue_peak``, and ``make`` applies them to a copy in ``build/queue_peak``. The release 1.0 RTL, testbench, model, constraints and flow scripts are not edited, so the release 1.0 database is still rebuilt by the same stages. Every figure below comes from ``make signoff`` in a clean checkout of commit ec3408d at 8 threads, unless the text names another run.

Surviving mutants of release 1.0
--------------------------------

The function check of release 1.0 caught 26 of 30 mutants and 16 of 20 control mutants (runs/07_release). Each survivor got a better test in the testbench, and the design was not changed:

============================================================== ================================================================= ==========
survivor                                                       test                                                              result
============================================================== ================================================================= ==========
``u_mem_psum.read_enable`` stuck at 1                          the testbench's SRAM models check every enable pin of the eleven  caught
                                                               macros, no access of an inactive well in ``partial``, and every
                                                               enable low in core reset
byte match of ``u_mem_sig0.u_collar`` stuck at 1               ``bist`` ends with eight BIST runs, each with one read bit stuck   caught
                                                               in one byte lane of chosen macros, and ``BIST_FAILS`` must hold
                                                               exactly those macros
``u_hmm.best_cost[4]`` stuck at 0                              new run ``metrics``: every metric word written compared with the  caught
                                                               reference model's
``u_regs.gate_enable``, bit 0 of ``state != IDLE`` inverted    four core resets of the shortest length around a write that the   caught
                                                               slave takes as the reset arrives
``u_mem_base0.u_collar_a.command_access`` stuck at 1           the SRAM models check that no access comes next to a change of    caught
                                                               ``BIST_EN``
``u_mem_base1.b_write`` never reset                            core resets in a phase-1 frame while base1 is written, with every caught
                                                               macro enable low in reset
``u_mem_metric0.u_collar_b.read_check`` never reset            none, see below                                                   survives
``u_hmm.cost_valid`` stuck at 1 as the condition of            none, see below                                                   survives
``best_state``
============================================================== ================================================================= ==========

``read_check`` loads ``launch_check`` on every edge of the collar's clock, which runs during a reset, and ``launch_check`` is held at 0 there. So ``read_check`` is 0 from the first edge inside any reset, and its only load, ``match_check``, is held at 0 through the reset. Every legal sequence starts with a reset of at least four cycles, so no register, macro pin or port differs. ``cost`` loads only with ``step_valid``, and ``cost_valid`` is ``step_valid`` one edge later on the same gated clock, so while ``cost_valid`` is low ``cost`` still holds the value that ``best_state`` was last loaded from. By induction from reset, where cost 0 gives winner 0, the reset value of ``best_state``, loading it on every edge gives the same value. Both stay listed as survivors.

The function check of the release 1.0 configuration then caught 29 of 30 mutants (96.7%) and 19 of 20 control mutants (95%), with 12 bench runs taking about 15 s together. On the patched copy the same draw catches 29 of 30 and 19 of 20 control mutants as well, with the same two survivors.

Cone comparison
---------------

The patched RTL is synthesized by the release's own script, and ``eco/queue_peak/compare.py`` compares the two netlists before any layout work. Both are cut at their registers, clock gates, macros and ports into one miter, and one SAT sweep decides every point: the next state of each register, taken as (the enables of its gates) ? D : Q so that a hold moved between a gate and a feedback mux counts as no change, its raw D, its reset, every gate enable and macro pin, and every output port::

    points compared: 20066, proven equal: 19954, differing or undecided: 112
    registers whose next state or reset changed: 100
    pins connected anew: 11
    gate enables that changed with no register below them changing: 1
    registers and gates added: 6
    cells in the copied cones: 278
    cells selected, cones and added registers and gates: 284

The 100 registers are ``register_word``, ``map_word`` and ``ack_rdata`` (32 bits each), ``state[2:1]``, ``ack`` and ``ack_error`` of the register file. ``map_word``, ``ack_rdata`` and ``register_word[31:5]`` change only through the enables of the read and the answer gates, so their D cones are not copied. The 11 pins that get new cones are ``register_word[4:0]/D``, ``state[1]/D``, ``state[2]/D``, ``ack/D``, ``ack_error/D`` and the enables of ``u_read_gate`` and ``u_answer_gate`` (ECO-2). The enable of ``u_config_gate`` changes too, since a write to 0x054 is now a register write, but no register beneath it changes, so it is left as in release 1.0. The added cells are the five flops ``u_call_queue.queue_peak[4:0]`` and the gate ``u_call_queue.u_peak_gate.u_cell``. A net of the patch that also reaches a proven pin of an unchanged register, gate or macro is taken from that pin in the layout, and buffers are not copied.

The goal of the ECO's sign-off configuration is therefore at most 2 x 284 = 568 cells added (ECO-3), with no start cell moved. The plan had estimated about 190 selected cells. The difference is the read select of five bits over 18 words and the decode of the read state machine, which are copied whole because gate names differ between the netlists.

Layout
------

The patch stage (``eco/queue_peak/patch.tcl``) reads the routed release 1.0 database, locks every start cell and marks it so that no repair resizes or removes it, and copies the cones in. The new flops and gate are placed among the cells of the call queue. A copied cell whose inputs all come from within 200 um is placed there and sends its result on, and any other is placed at the registers and gates that it feeds. The gate hangs on the net that clocks the queue's unit gate, a leaf of the ungated core clock tree (ECO-1), and drives the five flops through one ``sg13g2_buf_4``, since the gate alone gave their clock pins 190 ps edges against the limit of 150 ps. The flops join chain 4 behind ``u_call_queue.entry[461]``, the nearest core clock scan flop. The 93 gates left without load are swept, the new nets get repeaters against the placement's wires (at least every 500 um, and setup repaired with 1 ns in hand in all three modes), and the touched nets are routed again. The release's own ECO stage then repairs slew, load and hold on the extracted wires, once in ``build/queue_peak/first`` and once more on its own result, and the final stage writes the views.

Three attempts led there, each judged by the sign-off command's slack and electrical checks:

================================================================= ============================================================================
attempt                                                           sign-off result
================================================================= ============================================================================
cones copied and placed, no repeaters before routing              electrical: a repeater of the flow's repair drove 339 fF (limit 300) at slow
repeaters every 800 um, setup repair in func only                 slack: bist setup -0.434 ns on the clear path, weak copied cells driving
                                                                  170 to 190 fF, which the sign-off's 12% more capacitance slows by 0.46 ns
repeaters every 500 um, 1 ns setup margin in all modes            electrical: one repeater of the flow's repair at 307 fF; slack passed
the same, with the flow's ECO stage run twice                     all timing checks pass (this release)
================================================================= ============================================================================

A fourth trial, a 30% load margin with a second round of repeaters, added 626 cells in the patch stage alone and missed setup by 0.173 ns, and was dropped.

Results
-------

=================================================== ======================================== ===============================================
figure                                              release 1.0                              release 1.1
=================================================== ======================================== ===============================================
cells added, removed, resized, moved                n/a                                      455, 93, 0, 0 (goal at most 568 added, 0 moved)
nets routed again                                   n/a                                      1,103
repeaters of the patch stage                        n/a                                      130
hold buffers of the ECO                             n/a                                      11 (8 in the first round, 3 in the second)
setup, sign-off, worst of all modes                 +0.654 ns, ``u_fit.first_partial[1]``    +0.084 ns, ``u_regs.access_write`` to the
                                                    to ``u_emission.score[7]``               enable of ``u_regs.u_well_frames_gate``
hold, sign-off, worst of all modes                  +0.046 ns, ``u_axi_slave.req_wdata[14]`` +0.018 ns, ``u_axi_slave.req_wdata[2]`` to
                                                    to ``u_regs.access_data[14]``            ``u_regs.access_data[2]``
peak flops to ``register_word``, slow, flow timer   no such path                             +5.786 ns after the patch stage, +5.826 ns
                                                                                             final
clear path into the peak flops, slow, flow timer    no such path                             +1.721 ns after the patch stage, +1.690 ns
                                                                                             final (from ``u_regs.access_addr[9]``)
scan chains                                         687 to 688 flops                         687 to 693 flops (0.87%), chain 4 grows by 5
clock insertion delay, slow, worst flop and macro   2.529 ns and 1.031 ns                    2.594 ns and 1.045 ns, limit 3.0 ns
registers behind a clock gate                       5,499 of 5,503 (99.9%)                   5,504 of 5,508 (99.9%)
full load, cells and total                          23.272 mW, 73.857 mW                     23.396 mW, 73.982 mW
partial load, total and share of full load          37.192 mW, 50.4%                         37.315 mW, 50.4% (limit 55%)
idle, cells and share of full load                  1.458 mW, 6.3%                           1.480 mW, 6.3% (limit 15%)
static drop at 1.25 times full load, VDD and VSS    1.38%, 1.29%                             1.39%, 1.29% (limit 2%)
utilization after routing                           54.95%                                   55.03%
=================================================== ======================================== ===============================================

The release 1.0 column is that of the same ``make signoff`` run, whose release 1.0 layout is the release's byte for byte. Power is at the typical corner with the SRAMs counted from their accesses, as the Miyako-PCL power document describes. The flow timer's figures are the flow's own extraction at nominal RC, and the sign-off reads the slow corner with 12% more capacitance, which is why the worst paths of the two differ. The new long paths are not the worst of the block: the worst setup path is a release 1.0 path of the register file whose start register now also feeds a copied cone, and the worst hold path is the crossing into the register file on its gated tree, as in release 1.0.

The clock gate of the peak hangs on ``clknet_leaf_7_core_clk``, the leaf that clocks the queue's own unit gate, so the clear at a start reaches the peak with the queue empty (ECO-1). The first round of the flow's ECO stage found 13 slew and 33 load faults against its 20% and 15% margins and inserted 29 buffers, and the second round found one load fault and resized its driver.

Sign-off and hand-off
---------------------

``make signoff`` in a clean checkout of commit ec3408d took 70 minutes at 8 threads and ended with both configurations signed off. The run of the ECO configuration::

    PASS  design (14), size, structure, placement, equiv (6), crossings, frozen (7), antenna, routing, grid,
          parasitics, electrical (28), corners (15), slack (63), constrained (26), exceptions, clocks (24),
          sdc (30), lvs (12), bench (16), coverage, power, macros, ir, rtl, mutants, gatesim (24), drc (3),
          goals (7)
    N/A   rebuilt, lock, levels, faults, record
    SIGNOFF PASS miyako_pcl_queue_peak: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release 1.0 configuration in the same run ended in SIGNOFF PASS with 28 checks passed. Both runs wrote ``runs/signoff.csv`` (``--record``), so record is not judged in them. The clean checkout held no copy of the locked limits to compare, so lock was not applicable there, and ``--only lock`` passed for both configurations in the working checkout.

``make handoff`` on the same build then wrote and read back every view of both releases in 5.5 minutes. For release 1.1 (``build/handoff_1.1``) the GDS holds 180,807 components as in the DEF and nothing on TopMetal2, the three SDC files, the abstract and the func models at three corners passed as for release 1.0, and the Liberty models of bist and shift lie within 0.040 ns of the flat block at the slow corner and 0.016 ns at the fast corner, the worst arc in each being the hold check of ``call_ready``, as in the func models. Each read-back check refused its damaged input (a wrong port name, a LEF of the wrong size, a pin on the wrong layer, a missing tap, a TopMetal2 obstruction, a fast model against the slow block, a slow bist model against the fast block, a fast shift model against the slow block, and the shift model read back under the bist constraints).

CI was run as ``.ci/run`` in a clean clone of commit ec3408d with an empty home folder on three cores shared with the sign-off run, and passed 9 of 9 checks in 44 minutes, 20 of them in the release 1.0 function check and 23 in that of the ECO configuration.

Not checked
-----------

- The clear not winning over an update in its cycle is seen at no port of the block: it leaves what a clear one cycle earlier would leave, and the interface gives no cycle for the clear. The top-level testbench bounds the peak between the occupancy after the start was taken and after it was answered, and this fault passes every run of it. A unit testbench of the patched call queue (``tests/unit/pcl_call_queue_tb.sv`` in the patch, ``make queue-peak-unit``, run in CI) checks the peak cycle by cycle against its own reference, the clear against a rise included, and fails on that fault (``clear against a rise, cycle 18: queue_peak is 5, expected 0``), on the gate hung on the queue's unit clock and on an occupancy without ``call_valid``. It runs with the behavioural model of the clock gate, and with ``scan_en`` low.
- The peak keeps its maximum through its clock gate alone: the flops load the occupancy whenever the gate opens, and the gate opens on the clear or on an occupancy above the peak. With ``scan_en`` high the gate is open and the peak follows the occupancy, which only the shift mode does, where the register's value has no use.
- No mutant of the patched draw falls in the peak logic, so the mutant figures of the ECO configuration say nothing about it.
- The Liberty models of the bist and shift modes have no arc for ``scan_en``, which every mode holds by case analysis, and none for ``scan_in`` and ``scan_out`` in bist.
- The power figures rest on the typical corner and on the SRAMs' typical views, as in release 1.0.
