Release 2.0: the 125 MHz speed grade
====================================

Release 2.0 is the block of release 1.3.1 at 125 MHz, for chips whose neighbouring blocks run at that rate. ``core_clk`` runs at 8.00 ns and ``axi_clk`` at 16.00 ns in func and bist, and the port budgets, scan shift, outline, pin table of release 1.0, macro placement, grid and scan chain count stay. Release 1.3.1 remains the 115 MHz grade, signed off against the 8.70 ns limits of its grade (runs/11_release_1_3_1). The testbench of release 1.3.1 and the case folders that its runs read were held equal to the locked copy throughout (sign-off lock, 3 items).

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit c827afb beside the project folder, at 8 threads, unless a row names a run of the working tree. That run ended in ``SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record`` after 3,505 s, with every project check and layout report passing, and renewed ``runs/signoff.csv``.

Trial at 8.00 ns
----------------

The RTL and flow of release 1.3.1 were synthesized, placed and routed unchanged with the constraints at 8.00 and 16.00 ns (commit c498459, ``make backend`` in the working tree). ``flow/report_paths.tcl`` wrote the worst setup path into every timed end at the slow corner, after placement with ideal clocks and the macro branch's planned lead as latency at the macro clock pins, and after routing on the sign-off command's parasitics. ``scripts/timing_classes.py`` tabled them by the edge at which the end loads and by path class (``make report-classes``). The sign-off command's slack check on that layout read +0.478 ns of setup and +0.069 ns of hold.

::


    stage                                     func placed  bist placed  func routed  bist routed  worst path of the last column
    E-1                                            +1.858       +1.858       +1.784       +1.784  frame_data[30] -> u_well_seq.expected_active$_DFFE_PN0P_/D
    E0                                             +0.659       +0.659       +1.224       +1.224  frame_data[30] -> u_well_seq.frame_phase$_DFFE_PN0P_/D
    E1                                             +4.063       +4.063       +4.024       +4.024  u_well_seq.sample_valid$_DFF_PN0_/Q -> u_pulse.valid[1]$_DFF_PN0_/D
    E2                                             +1.540       +1.540       +1.104       +1.104  u_mem_sig1.u_macro/A_DOUT[30] -> u_fit.sig1_data[30]$_DFF_PN0_/D
    E3                                             +0.521       +0.521       +0.759       +0.759  u_regs.cfg_base_shift[2]$_DFFE_PN1P_/Q -> u_baseline.write_data[15]$_DFF_PN0_/D
    E4                                             +0.391       +0.391       +0.960       +0.960  u_pulse.run[54]$_DFF_PN0_/Q -> u_pulse.remainder[8]$_DFF_PN0_/D
    E5                                             +1.634       +1.634       +1.617       +1.617  u_pulse.run[85]$_DFF_PN0_/Q -> u_pulse.remainder[17]$_DFF_PN0_/D
    E6                                             +1.431       +1.431       +1.070       +1.070  g_metric3.u_mem_metric3.u_macro/A_DOUT[20] -> u_hmm.distance[116]$_DFF_PN0_/D
    E7                                             +0.097       +0.097       +0.577       +0.577  u_fit.first_partial[17]$_DFF_PN0_/Q -> u_emission.score[12]$_DFF_PN0_/D
    E8                                             +0.624       +0.624       +0.921       +0.921  u_hmm.state_path[7].dye_state.start.switch_sum[1]$_DFF_PN0_/Q -> u_hmm.cost[119]$_DFF_PN0_/D
    E9                                             +0.511       +0.511       +0.828       +0.828  u_hmm.cost[106]$_DFF_PN0_/Q -> u_hmm.best_state[1]$_DFF_PN0_/D
    E10                                            +0.484       +0.484       +0.845       +0.845  call_ready -> u_call_queue.entry[983]$_DFFE_PN0P_/D
    E11                                            +5.022       +5.022       +4.952       +4.952  u_mem_metric0.b_write$_DFF_PN0_/Q -> u_mem_metric0.u_macro/B_MEN

    class                                     func placed  bist placed  func routed  bist routed  worst path of the last column
    BIST compare                                   +1.281       +1.281       +0.718       +0.718  u_mem_sig1.u_macro/A_DOUT[3] -> u_mem_sig1.u_collar.byte_match[0]$_DFF_PN0_/D
    BIST control                                   +1.978       +1.978       +1.138       +1.138  u_mbist.bist_command[13]$_DFF_PN0_/Q -> u_mem_sig0.u_collar.bist_data$_DFFE_PN0P_/D
    call outputs (east)                            +1.917       +1.917       +1.940       +1.940  u_call_queue.call_valid$_DFF_PN0_/Q -> call_valid
    clock gate enables                             +1.642       +1.642       +0.750       +0.750  u_test_ctrl.u_core_reset_sync.second_stage$_DFF_P_/Q -> u_mem_norm.u_collar.u_clock_gate.u_cell/GATE
    core-AXI crossings                             +2.821       +2.821       +2.673       +2.673  scan_lockup_7_0/Q -> u_axi_slave.s_axi_rdata[21]$_DFF_PN0_/SCD
    frame inputs (west)                            +0.659       +0.659       +1.224       +1.224  frame_data[30] -> u_well_seq.frame_phase$_DFFE_PN0P_/D
    macro writes and addresses                     +3.768       +3.768       +4.502       +4.502  u_mem_psum.u_collar.bist_data$_DFFE_PN0P_/Q -> u_mem_psum.u_macro/A_BIST_DIN[63]
    other registers                                +2.020       +2.020       +1.543       +1.543  u_regs.access_addr[13]$_DFF_PN0_/Q -> u_mem_norm.write_data[16]$_DFF_PN0_/D
    pipeline macro reads                           +1.431       +1.431       +1.070       +1.070  g_metric3.u_mem_metric3.u_macro/A_DOUT[20] -> u_hmm.distance[116]$_DFF_PN0_/D
    pipeline stages                                +0.097       +0.097       +0.577       +0.577  u_fit.first_partial[17]$_DFF_PN0_/Q -> u_emission.score[12]$_DFF_PN0_/D
    queue peak into the register file              +6.800       +6.800       +6.437       +6.437  u_call_queue.queue_peak[2]$_DFF_PN0_/Q -> u_regs.calls[11]$_DFF_PN0_/SCD
    queue with call_ready                          +0.532       +0.532       +0.845       +0.845  call_ready -> u_call_queue.entry[983]$_DFFE_PN0P_/D
    register file and AXI slave                    +0.309       +0.309       +0.478       +0.478  u_regs.well_frames[0]$_DFF_PN0_/Q -> u_regs.well_frames[31]$_DFF_PN0_/D
    register file into the queue (run_start)       +1.786       +1.786       +1.980       +1.696  u_regs.access_data[0]$_DFF_PN0_/Q -> u_call_queue.queue_peak[4]$_DFF_PN0_/D
    register window read                           +1.370       +1.370       +0.753       +0.753  u_mem_norm.u_macro/A_DOUT[13] -> u_regs.ack_rdata[13]$_DFF_PN0_/D
    reset recovery                                 +1.851       +1.851       +1.995       +1.995  u_test_ctrl.u_core_reset_sync.second_stage$_DFF_P_/Q -> u_call_queue.entry[952]$_DFFE_PN0P_/RESET_B
    south inputs                                   +6.754       +6.754       +6.591       +6.591  s_axi_awaddr[11] -> u_axi_slave.req_addr[11]$_DFF_PN0_/D
    south outputs                                  +6.534       +6.534       +6.556       +6.556  u_axi_slave.s_axi_rdata[8]$_DFF_PN0_/Q -> s_axi_rdata[8]

Only the E7 score was below +0.3 ns after placement (+0.097 ns). Its worst path ran from ``u_fit.second_partial[17]`` through the sum of the two partial sums, the product with the gain, and the clamp, which took the last 0.9 ns. The E7 register now holds the 20 bits of the sum of products less the bias, shifted by 6, and the clamp lies after it and ends in the HMM's E8 cost adders, where E8 had +0.624 ns. No other row was below +0.3 ns, and routing cost no row more than its placed margin: the register window read lost 0.62 of its 1.37 ns and ``call_ready`` gained 0.31 ns. So neither took the placement change that the plan keeps for them (SPD-2), and the pins stay those of release 1.0. The register file row (+0.309 ns placed, the 32-bit ``well_frames`` counter) stood at the threshold and was left to the stage's repair.

Fixes and their runs
--------------------

Each row is one layout of the working tree, judged at placement and after routing. The placed figure is the worst row of the tables above, the flow figure the flow's own final report, and the sign-off figures the sign-off command's slack check on that layout.

==== ========================================================== ====================== ====================== ======================
run  change                                                     worst row, placed      flow, routed           sign-off, setup / hold
==== ========================================================== ====================== ====================== ======================
0    trial, release 1.3.1 unchanged (c498459)                   +0.097 E7 score        +0.358                 +0.478 / +0.069
1    E7 register ahead of the clamp (4e44ef5)                   +0.106 E3              +0.187 gate enable     not run
2    setup repair margins 0.3, 0.2 and 0.1 ns, synthesis        +0.193 reset recovery  +0.247                 +0.290 / +0.079
     derate 1.10
3    synthesis times the clock plan's macro lead, leaves out    +0.352 E7 score        +0.396                 +0.493 / +0.074
     the raw reset ports, and adds 0.3 ns of uncertainty
4    sample registers kept out of clock gating                  not tabled             +0.190 E7 score        not run
5    0.5 ns more on the E7 score registers in synthesis         +0.358 E7              +0.264 gate enable     not run
     (396252e)
6    macro lead 1.2 ns (cab9f53)                                +0.345 E7 score        +0.400                 +0.462 / +0.077
==== ========================================================== ====================== ====================== ======================

Run 1 moved the worst path elsewhere, not away. Synthesis builds every path just fast enough for its own wire estimate, and in that run it had also relaxed its aim for the whole clock, because its estimate timed the raw ``axi_rst_n`` through the synchronizer bypass into a clock-gate enable, a path that ``test_mode`` holds off in func. The E7 sum of products came out with a 17-bit carry chain of about 3 ns ahead of the product, since synthesis factors ``first * weight + second * weight`` into ``(first + second) * weight``. After routing the worst path ran from the register file's state register over long nets with weak drivers (up to 1.9 ns of slew) into the gate enable of ``u_mem_sig1``, left at +0.19 ns because its slack was positive.

Run 2 gave setup repair a margin (+0.3 ns after placement, +0.2 ns after the tree, +0.1 ns on the routed wires) and synthesis 5% more late derate than layout, as the synthesis tool's notes advise. Run 3 gave synthesis the timing that the layout will see: the macro clock pins at the clock plan's lead, the reset ports out of timing, and 0.3 ns more setup uncertainty on ``core_clk``, the margin by which placement is judged. Every row then kept +0.35 ns after placement. Synthesis with these margins also gated the well sequencer's 35 sample registers behind ``frame_valid`` again (seven gates with their multiplexers kept), which the specification rules out, so run 4 excepts them and holds the 176 gates of release 1.3. That netlist put the E7 score at +0.19 ns after routing, and run 5 gives its registers 0.5 ns more in synthesis. The synthesis settings are in ``flow/settings.tcl`` and applied by the synthesis script in ``tools/``.

Run 5's tree reached a lead of 1.116 ns with no delay stage, below the 1.3 ns set, took one stage on the flops' branch, and put the mean arrival of ``core_clk`` at the flops at 2.487, 1.540 and 0.999 ns (run 3), 0.157 ns after release 1.0's at the slow corner, outside the 0.1 ns to which the neighbours balance (SPD-3). Run 6 sets the lead to 1.2 ns, which the tree meets at 1.121 ns without that stage. Hold at the macro inputs needs about 0.38 ns of lead at the fast corner, and the ECO's repair keeps 0.1 ns of margin there.

A version of the E7 sum written as rows of partial products, which keeps synthesis from factoring out the sum of the partial sums, was synthesized once and not kept: it added about 3,000 cells and 29,000 um2, and synthesis still built it just fast enough for its aim.

Release figures
---------------

::


    stage                                     placed func  placed bist  routed func  routed bist  worst path of the last column
    E-1                                            +1.171       +1.171       +1.590       +1.590  frame_data[31] -> u_well_seq.expected_active$_DFFE_PN0P_/D
    E0                                             +0.904       +0.904       +1.279       +1.279  frame_data[31] -> u_well_seq.word_taken$_DFF_PN0_/D
    E1                                             +2.988       +2.988       +3.360       +3.360  u_well_seq.sample_valid$_DFF_PN0_/Q -> u_pulse.valid[1]$_DFF_PN0_/D
    E2                                             +1.425       +1.425       +1.095       +1.095  u_mem_sig1.u_macro/A_DOUT[5] -> u_fit.sig1_data[5]$_DFF_PN0_/D
    E3                                             +0.700       +0.700       +0.979       +0.979  u_pulse.run[22]$_DFF_PN0_/Q -> u_pulse.remainder[1]$_DFF_PN0_/D
    E4                                             +0.740       +0.740       +0.920       +0.920  u_baseline.difference[16]$_DFF_PN0_/Q -> u_mem_psum.write_data[63]$_DFF_PN0_/D
    E5                                             +1.729       +1.729       +1.676       +1.676  u_pulse.run[86]$_DFF_PN0_/Q -> u_pulse.remainder[16]$_DFF_PN0_/D
    E6                                             +1.447       +1.447       +0.920       +0.920  u_mem_norm.u_macro/A_DOUT[8] -> u_emission.gain[8]$_DFF_PN0_/D
    E7                                             +0.345       +0.345       +0.776       +0.776  u_emission.gain[12]$_DFF_PN0_/Q -> u_emission.dye_score[1].scaled[14]$_DFF_PN0_/D
    E8                                             +0.866       +0.866       +1.030       +1.030  u_hmm.state_path[6].dye_state.advance.advance_sum[1]$_DFF_PN0_/Q -> u_hmm.cost[104]$_DFF_PN0_/D
    E9                                             +0.874       +0.874       +0.986       +0.986  u_hmm.cost[76]$_DFF_PN0_/Q -> u_hmm.best_cost[14]$_DFF_PN0_/D
    E10                                            +0.644       +0.644       +0.960       +0.960  call_ready -> u_call_queue.entry[544]$_DFFE_PN0P_/D
    E11                                            +5.032       +5.032       +5.014       +5.014  u_mem_metric0.b_write$_DFF_PN0_/Q -> u_mem_metric0.u_macro/B_MEN

    class                                     placed func  placed bist  routed func  routed bist  worst path of the last column
    BIST compare                                   +1.194       +1.194       +0.740       +0.740  u_mem_base0.u_macro/A_DOUT[26] -> u_mem_base0.u_collar_a.byte_match[3]$_DFF_PN0_/D
    BIST control                                   +2.144       +2.144       +1.344       +1.344  u_mbist.bist_command[13]$_DFF_PN0_/Q -> u_mem_run.u_collar_b.bist_read_enable$_DFF_PN0_/D
    call outputs (east)                            +2.236       +2.236       +2.115       +2.115  u_call_queue.call_data[19]$_DFFE_PN0P_/Q -> call_data[19]
    clock gate enables                             +1.381       +1.381       +0.460       +0.460  u_test_ctrl.u_core_reset_sync.second_stage$_DFF_P_/Q -> u_baseline.u_clock_gate.u_cell/GATE
    core-AXI crossings                             +2.823       +2.823       +2.664       +2.664  scan_lockup_7_0/Q -> u_axi_slave.s_axi_rdata[6]$_DFF_PN0_/SCD
    frame inputs (west)                            +0.646       +0.646       +1.146       +1.146  frame_valid -> u_regs.state[2]$_DFFE_PN0P_/D
    macro writes and addresses                     +3.764       +3.764       +3.848       +3.848  u_mem_psum.u_collar.bist_data$_DFFE_PN0P_/Q -> u_mem_psum.u_macro/A_BIST_DIN[63]
    other registers                                +2.634       +2.634       +1.466       +1.466  u_regs.access_data[11]$_DFF_PN0_/Q -> u_mem_norm.write_data[11]$_DFF_PN0_/D
    pipeline macro reads                           +1.425       +1.425       +0.920       +0.920  u_mem_norm.u_macro/A_DOUT[8] -> u_emission.gain[8]$_DFF_PN0_/D
    pipeline stages                                +0.345       +0.345       +0.776       +0.776  u_emission.gain[12]$_DFF_PN0_/Q -> u_emission.dye_score[1].scaled[14]$_DFF_PN0_/D
    queue peak into the register file              +6.816       +6.816       +6.813       +6.813  u_call_queue.queue_peak[1]$_DFF_PN0_/Q -> u_regs.cfg_emit_bias[15]$_DFFE_PN0P_/SCD
    queue with call_ready                          +0.677       +0.677       +0.960       +0.960  call_ready -> u_call_queue.entry[544]$_DFFE_PN0P_/D
    register file and AXI slave                    +1.186       +1.186       +0.933       +0.933  u_regs.state[2]$_DFFE_PN0P_/Q -> u_regs.ack_rdata[27]$_DFF_PN0_/D
    register file into the queue (run_start)       +1.907       +1.741       +1.555       +1.555  u_regs.access_addr[4]$_DFF_PN0_/Q -> u_call_queue.queue_peak[1]$_DFF_PN0_/D
    register window read                           +1.306       +1.306       +0.916       +0.916  u_mem_sig1.u_macro/A_DOUT[4] -> u_regs.ack_rdata[4]$_DFF_PN0_/D
    reset recovery                                 +0.406       +0.406       +1.181       +1.181  u_test_ctrl.u_core_reset_sync.second_stage$_DFF_P_/Q -> u_baseline.hold2$_DFFE_PN0P_/RESET_B
    south inputs                                   +6.707       +6.707       +4.999       +4.999  core_rst_n -> u_test_ctrl.u_core_reset_sync.u_bypass/A1
    south outputs                                  +6.587       +6.587       +6.650       +6.650  u_axi_slave.s_axi_rdata[31]$_DFF_PN0_/Q -> s_axi_rdata[31]

The tables are those of ``make report-classes`` in ``make layout-reports``. Every stage and class keeps at least +0.345 ns after placement, and the worst path on the sign-off extraction is the enable of the baseline's unit gate from the core reset synchronizer (+0.460 ns). The register window read keeps +0.916 ns and ``call_ready`` +0.960 ns after routing, and the start pulse ``run_start`` into the queue's peak +1.555 ns.

=================================== ================================ ================================ =======================================
figure                              release 1.3.1                    release 2.0                      source
=================================== ================================ ================================ =======================================
clocks, func and bist               8.70 and 17.40 ns                8.00 and 16.00 ns                design.json, the limits
setup, every mode and corner        +0.708 ns                        +0.462 ns                        sign-off slack, 63 of 63 items
hold, every mode and corner         +0.080 ns                        +0.077 ns                        same
gate enables, setup                 +1.002 ns (stage gates +1.630)   +0.400 ns (stage gates +1.365)   ``make report-gate-enables``
gate enables, hold                  +0.348 ns                        +0.352 ns                        same
insertion delay, slow corner        2.569 ns                         2.582 ns, 1.253 ns to macros     ``make clock-latency``
mean arrival, ``core_clk``          2.298, 1.427, 0.933 ns           2.313, 1.437, 0.937 ns           sign-off clocks
difference to release 1.0           -0.032, -0.055, -0.067 ns        -0.017, -0.045, -0.063 ns        same
hold buffers                        102                              87                               ``make report-hold-stages``
cells after routing                 0.613 mm2                        0.622 mm2 (54.35% utilization)   sign-off figures, ``make checks``
flops behind clock gates            5,504 of 5,508                   5,536 of 5,540                   ``make gated-share``
scan chains                         688 to 689 flops                 692 to 693 flops (0.14%)         ``make checks``
latency, throughput                 11 cycles, 1.0                   11 cycles, 1.0                   ``make checks``, sign-off goals
static drop, sign-off               VDD 0.262%, VSS 0.299%           VDD 0.248%, VSS 0.385%           sign-off ir
static drop at 1.25 times full load VDD 1.29%, VSS 1.27%             VDD 1.40%, VSS 1.42%             ``make checks``
=================================== ================================ ================================ =======================================

The insertion delay by gating level is 1.149 to 2.548 ns for the 40 sinks behind no gate (the 36 macro clock pins and the four synchronizer stages), 2.253 to 2.582 ns for the 1,852 behind one gate and 2.286 to 2.575 ns for the 3,684 behind two, all under the cap of 3.0 ns. The setup repair after placement inserted 34 hold buffers, the clock tree step took 32 of them out and added 9, leaving 11, and the ECO stage inserted 76, so the final layout holds 87 against release 1.3's 102.

Power at 125 MHz
----------------

================================== ================ ================ ========== ===================
figure                             release 1.3.1    release 2.0      ratio      ratio to 1.0875
================================== ================ ================ ========== ===================
full load, standard cells          21.371 mW        23.574 mW        1.103      1.014
full load, with SRAMs              71.957 mW        78.586 mW        1.092      1.004
partial load, standard cells       11.158 mW        12.236 mW        1.097      1.008
partial load, with SRAMs           31.414 mW        34.264 mW        1.091      1.003
idle, standard cells               1.491 mW         1.505 mW         1.009      0.928
================================== ================ ================ ========== ===================

Idle is 6.4% of full load (at most 15%) and partial load with the SRAMs 43.6% (at most 55%). The SRAM figures remain typical-corner estimates from the macros' access energies. The Miyako-PCL power document (section Release 2.0) gives the causes.

Function
--------

``make port-compare`` recorded every output port of release 1.3.1 (commit 0db4869) and of release 2.0 at every edge of all twelve bench runs at 8.00 ns, and found them equal (``PORT COMPARE PASS: every output equal at every edge of 12 runs``). The bench passed on the RTL and on both netlists (bench 16 items, gatesim 24 items from four start states), with line coverage 99.79% (938 of 940) and branch coverage 99.51% (408 of 410). The equivalence proof (6 items, 5,539 registers) and the four-state reset check on the synthesized and final netlists passed. The ten planted faults applied unchanged to the retimed files and were all caught (faults, 10 of 10). The unit testbench of the emission scorer (``make unit-emission``), new in this release, checks the retimed score at both clamps, the floor of the shift, phase-0 and initialization words, gaps and resets, and was seen to fail on six mutated copies.

======= ============== ============== ===============================================================================
draw    all            control        survivors
======= ============== ============== ===============================================================================
default 29 of 30       20 of 20       ``read_check`` never reset
seed 1  27 of 30       20 of 20       ``accepting`` term, ``frame_phase`` never reset, the write-data gate enable term
seed 2  28 of 30       20 of 20       ``sample_phase`` never reset, the ``!bist_mode`` term of the BIST gate
======= ============== ============== ===============================================================================

The default draw comes from the sign-off run, the seeds from ``signoff run --only mutants --seed N`` in the working tree at the same commit. Every survivor lies in logic that release 2.0 did not change and keeps the written argument of runs/11_release_1_3_1 (A1 to A8). No draw took a mutant in the retimed score register or its clamp, which the emission scorer's unit testbench covers. Release 1.3.1's testbench drew 29, 27 and 28 of 30 with the same seeds.

Hand-off
--------

``make handoff``, run in the working tree on the layout of the release run (final netlist and routed DEF equal to the clean run's byte for byte), wrote every view from the routed database of release 2.0 and read each back: GDS, netlists, SPEF per corner, the SDC of func, bist and shift (periods 8.0000 and 16.0000 ns in func and bist), the LEF abstract and the Liberty models of func, bist and shift, each written in a session of its own corner. The integration notes give the changes at the boundary against release 1.3.1.

CI
--

``.ci/run`` in a clean clone of commit 699fc9b outside the project folder, with an empty home folder on cores 0 to 11, passed 14 of 14 checks in 825 s (release 1.3.1: 12 checks in 716 s). The sign-off function checks took 822 s of it, and the two new landing checks, ``periods`` and ``unit-emission``, took 1 s and 22 s.

Failed or unchecked
-------------------

- Every survivor argument is an argument, not a proof, as in release 1.3.1.
- The idle power rose 0.9% against a clock ratio of 8.75%, and the cause was not traced.
- The power figures stay typical-corner estimates, and scan capture is not a signed-off mode.
- The synthesis margins make each netlist just fast enough for a larger aim, not for a known layout. Two netlists of these runs that differed only in clock gating of 35 bits landed the E7 score 0.2 ns apart after routing.
- The reset and scan cases of ``make checks-fail``, which ``make signoff`` does not run, matched flop names that synthesis no longer writes. The reset case changed only a tie cell, and the scan case stopped on its guard (``cut_scan.sed changed nothing``). Both now match the names of either form, and ``make checks-fail``, ``make report-classes-fails`` and ``make clock-checks-fail`` passed on the final netlist of the working tree (every check failed on its bad input). The case now matches both names, and its guard requires the reset pin to be cut.
- ``tb/README.rst`` is locked with the testbench and still names 8.70 ns as the period of ``+period_ns``.
- The window read and ``call_ready`` kept more than their placed margin after routing, so the placement change that the plan holds for them was not made or tried.
