Miyako-PCL specification
========================

Miyako-PCL is one pulse caller slice of the sequencer chip. It owns 512 wells of the sensor readout. Each cycle it takes one sample pair of one well from the readout front end in the west, and once per phase pair it moves every active well one step through a nine-state hidden Markov model. Pulses leave as 64-bit calls to the read assembler in the east. The block is built flat in IHP SG13G2, runs at 125 MHz (release 2.0, against 115 MHz in release 1.3.1), and holds eleven SRAM macros. Its top module and sign-off level are both named ``miyako_pcl``.

The ports, the register map and the behaviour seen at them are given in the Miyako-PCL interface specification. This document gives the function, the number formats, the pipeline, the memories, clocking, reset, test, power and the floorplan.

This document describes release 3.1, which holds two layouts of one synthesized netlist. The standard outline keeps the outline, floorplan, pin table, macro placement, grid and clock periods of release 2.1, and the compact outline lays out the same netlist on a die 15.3% smaller (section Compact outline). The earlier releases are described in the Miyako-PCL releases chapter. From release 1.2 each register group of the register file takes its clock from its own copy of the unit gate, because the one unit gate of releases 1.0 and 1.1 reached its groups over a wire of about 800 um whose delay the flow and the sign-off extraction read up to 0.06 ns apart (run records Closure: electrical limits and hold, and Release 1.1: queue peak register as a functional ECO). Figures that name a run but no release are those of release 1.2.

Function
--------

Frames and phases
~~~~~~~~~~~~~~~~~

The two lasers fire in turn. A frame carries one sample word for each of the 512 wells, well 0 first, and belongs to one phase (0 for the first laser, 1 for the second). Frames alternate between phase 0 and phase 1, and a phase-0 frame followed by a phase-1 frame is a phase pair, also called a step. Each sample word holds two 12-bit channel values of one well. Samples may arrive every cycle or with gaps, and the block never stalls the stream.

The caller is started by software. It begins at the next first-well sample of a phase-0 frame, whatever its sequence number, and counts steps from there. Words before that one are neither checked nor counted. The first step after a start (step 0) is the initialization step. Every later step runs the full computation below for every active well. Words of inactive wells are checked for framing and counted, but change no memory and make no call.

Baseline
~~~~~~~~

Each well has one baseline for each channel and phase, stored as a 16-bit unsigned value with four fraction bits (12.4). For a sample value ``x`` of channel ``c`` and the stored baseline ``b``:

* the difference is ``x - b[15:4]``, a 13-bit signed value from -4095 to 4095;
* in the initialization step the new baseline is ``x << 4``;
* while the well's stored run state is in a pulse, the baseline is held;
* otherwise the new baseline is ``b + ((x << 4) - b) >>> s``, where ``s`` is the register field ``BASE_SHIFT`` (0 to 15) and ``>>>`` is an arithmetic shift that rounds toward minus infinity.

The difference always uses the stored baseline, before this sample's update. The run state that holds the baseline is the one read for the same sample, which is the state left by the previous step, so the first step of a pulse still moves the baseline by one tracking step. The hold applies in both phases, so a pulse of any length does not leak further into the baseline. Without it, a 400-code pulse with a shift of 6 would raise the baseline by 254 codes over 64 steps and leave the well blind to the following pulses.

Spectral fit
~~~~~~~~~~~~

Each phase has its own signature half: for each dye ``d`` (0 to 3) and channel ``c`` an 8-bit signed coefficient ``a[p][d][c]``. With the differences ``u0`` and ``u1`` of a sample in phase ``p``, the dot product of dye ``d`` is ``u0 * a[p][d][0] + u1 * a[p][d][1]``, at most 1,048,320 in magnitude. It is rounded to a partial sum ``q[p][d] = (dot + 16) >>> 5``, which lies within plus or minus 32,760 and so always fits 16 signed bits with no saturation. The phase-0 partial sums are stored per well. In phase 1 the full fit of dye ``d`` is ``f[d] = q[0][d] + q[1][d]``, a 17-bit signed value.

Emission scorer
~~~~~~~~~~~~~~~

Each well has one 8-bit unsigned gain ``g[d]`` per dye, and the register ``EMIT_BIAS`` holds one 8-bit unsigned bias ``k[d]`` per dye. The emission score of dye ``d`` is the log-likelihood ratio against baseline in fixed point::

    score[d] = clamp(((f[d] * g[d]) >>> 6) - 4 * k[d], -2048, 2047)

The bias stands for the ``A^2/2`` term of a Gaussian likelihood, so the score of a dye is negative until its fit is clearly above noise.

Hidden Markov model
~~~~~~~~~~~~~~~~~~~

The model has ``S = 1 + 4K`` states, where ``K`` is the parameter ``STATES_PER_DYE`` (1 to 3, nominally 2, so nine states). State 0 is baseline. Dye ``d`` owns states ``1 + dK`` to ``K + dK``. Its first state is its start state and its last state may repeat. The transitions and their penalties, all 12-bit unsigned registers, are listed below. No other transition exists. In particular a dye's last state never returns to its own start state, and with ``K`` = 1 the penalty ``PEN_ADVANCE`` is unused.

================================================ =====================
transition                                       penalty
================================================ =====================
baseline to baseline                             0
baseline to start state of dye ``d``             ``PEN_ENTER[d]``
state ``k`` of a dye to state ``k + 1`` (k < K)  ``PEN_ADVANCE``
last state of a dye to itself                    ``PEN_STAY``
last state of a dye to baseline                  ``PEN_LEAVE``
last state of dye ``d`` to start of dye ``e``    ``PEN_SWITCH``
================================================ =====================

Each well stores one 14-bit unsigned metric per state, the distance of that state below the best one (0 is the best, 16383 is saturated). With stored metrics ``m[i]``, emission ``e[j] = 0`` for baseline and ``score[d]`` for every state of dye ``d``, a step computes::

    c[j]  = min over predecessors i of (m[i] + P[i][j]) - e[j]
    low   = min over j of c[j]
    m'[j] = min(16383, c[j] - low)

The best state is the lowest index ``j`` with ``c[j] = low``. The initialization step writes ``m' = 0`` for baseline and 16383 for every other state, and its best state is baseline.

Metric ``j`` is stored at bits ``[14j + 13 : 14j]`` of the concatenated metric words, word ``n`` holding bits ``[32n + 31 : 32n]``. Bits above ``14S - 1`` are written as 0. With ``K`` = 1, 2 or 3 there are 3, 4 or 6 metric macros.

Pulse assembler
~~~~~~~~~~~~~~~

A pulse is a run of consecutive steps whose best state belongs to one dye. The amplitude of a step for dye ``d`` is ``clamp(f[d] >>> 3, 0, 8191)``. Each well keeps a 32-bit run state: in pulse (bit 31), dye (bits 30:29), width in steps (bits 28:21, 1 to 255 while in pulse) and the amplitude sum (bits 20:0). A full-scale run of 255 steps sums to at most 255 x 8191 = 2,088,705, below the 21-bit limit of 2,097,151.

At a non-initialization step ``t`` of a well with stored state (``p``, ``d``, ``n``, ``sum``) and best state of dye ``e`` (or baseline):

* a call is made when ``p`` is set and either ``e`` is not ``d`` or ``n`` is 255. It carries dye ``d``, start step ``t - n`` (modulo 2^28), width ``n``, mean amplitude ``floor(8 * sum / n)`` and ``continued`` set exactly when ``n`` is 255 and ``e`` is ``d``;
* the new state is cleared when the best state is baseline, becomes (1, ``d``, ``n + 1``, ``sum + amplitude``) when the pulse goes on with ``n`` below 255, and otherwise starts a new run (1, ``e``, 1, amplitude of ``e``).

A call belongs to the step in which the phase-1 sample that ends the pulse is taken, which is the first step after the pulse or its 256th step. A pulse of 600 steps therefore gives three calls of widths 255, 255 and 90, whose start steps follow on, the first two with ``continued`` set. A pulse of exactly 255 steps gives one call with ``continued`` clear. The initialization step clears the run state and makes no call. Pulses still open when the caller stops make no call.

The mean uses only the stored sum and width, which are final when the pulse ends, so the divider starts as soon as the run state has been read and works in parallel with the fit. It finds the 16 quotient bits in seven stages, E3 to E9, three bits in each of the first two and two in each of the others. The mean has three fraction bits. Because ``|f[d]|`` is at most 65,520, the amplitude is at most 8,190 and the mean at most 65,520 (0xFFF0), so every bit of the field can be set.

Calls
~~~~~

Calls enter a queue of 16 entries behind an output register and leave in the order made. A call is dropped when, in the cycle it is made, the output register holds a call that is not taken and the queue is full. Dropped calls are counted. The latency of a call that meets no contention (output register and queue empty, ``call_ready`` high) is 11 cycles, counted from the edge that registers the ending sample to the edge at which the receiver takes the call. The limit is 12.

From release 1.1 the queue also keeps its peak occupancy, read as ``QUEUE_PEAK``. The occupancy of a cycle is the queue count plus ``call_valid``, both as registered, from 0 to 17. A five-bit peak register beside the queue loads the occupancy whenever it exceeds the peak. Core reset and the start pulse of the register file (the write that takes ``RUN`` from 0 to 1) clear it, and the clear wins over an update in the same cycle. From the next cycle the peak follows the occupancy again, so calls of an earlier run that still wait after a start are counted. A peak of 17 shows that the queue was full, but only ``DROPS`` shows that a call was lost.

A sticky flag, ``STATUS.DROPPED``, tells software that a call was lost even when a restart has cleared ``DROPS`` since. It is one register beside the error flags in the control and status block of the register file, on the clock of the register file's first unit gate, whose enable already holds the registered drop pulse of the queue and every register access. The drop pulse sets it, a write of 1 to bit 6 of ``STATUS`` with byte strobe 0 clears it, and a set wins over a clear in the same cycle. Core reset clears it. The AXI reset and the start write leave it, so a drop in the cycle of the start write is not counted in ``DROPS`` (the start's clear wins there) but sets ``DROPPED``. It is read by the same path as bits 0 to 5. The flag exists from release 2.2, which made it from spare cells in the metal and via layers of release 2.1, and it is in the RTL from release 2.3 (section Release 2.2 change).

The peak register has its own clock gate, which opens for the clear or for an occupancy above the peak. The gate hangs on the ungated branch of the core clock and not under the queue's unit gate, because that gate is closed whenever the queue is empty, and a start after a run that has drained must still clear the peak.

Throughput
~~~~~~~~~~

The block takes one sample word per cycle with no stall while the queue has room. A step of 512 wells takes 1,024 cycles at full rate, about 8.2 us.

Pipeline
--------

Edges are counted from E0, the edge that registers the sample at the input. Emission, HMM and pulse work only on phase-1 samples of active wells. Every stage carries its own valid, phase and initialization bits, and each unit's clock gate opens from the bits of its own stages, never from the frame phase, because the last phase-1 wells are still in E6 to E11 during the first cycles of the next phase-0 frame. Within the baseline, fit, emission, HMM and pulse units, each stage's data registers are clocked only in the cycles in which the stage takes a word, through a stage gate whose enable is the valid bit of the arriving word (section Clocks and reset).

====== ======================================================================================
edge   work
====== ======================================================================================
E-1    active flag of the expected well read from the map and registered
E0     sample, well, phase and marks registered, macro enables for the E1 reads registered
E1     baseline and signature of the sample's phase read, run state read in both phases
E2     read data registered, run state registered for the divider
E3     baseline subtracted, new baseline formed, first divider stage
E4     dot products registered, baseline write registered
E5     baseline written, partial sums written (phase 0) or read (phase 1), gains and metrics read
E6     read data registered, sums of metric and penalty
E7     full fit, emission sums of products registered ahead of their clamp, minimum over predecessors begins
E8     emission clamp, add, compare and select for every state
E9     minimum over states and best state, divider done
E10    pulse decision, call into the output register or the queue, metric and run-state writes registered
E11    metrics and run state written, receiver takes an uncontended call
====== ======================================================================================

The latency of an uncontended call is therefore 11 cycles.

From release 2.0 the E7 register of each dye's score holds the sum of products less the bias, shifted by 6, as 20 bits, and the clamp to 12 bits lies after it, so it ends in the E8 cost adders of the HMM. At 8.00 ns the RTL of release 1.3.1 kept +0.097 ns after placement on the E7 score, the only path class below +0.3 ns, and the clamp took its last 0.9 ns, while E8 kept +0.624 ns. The register keeps the score's stage gate and reset, since the clamp of zero is zero, so the HMM takes the same score in the same cycle as before and no port changes. No macro access moves, because a register access to the signature, gain and partial-sum macros waits for the cycles that the pipeline leaves free, and a pipeline read moved by one cycle would move the answer of a register read at the AXI port. The trial that set this is in the run record of release 2.0.

A well's next access to any memory comes at least 512 cycles after its last one, so no read meets a write of the same word, and the partial-sum macro, read and written only at E5, never sees two accesses in one cycle.

Memories
--------

Every macro input is driven by a register inside its wrapper with no logic between, and every functional read port feeds a register directly. The BIST collars register one match bit per byte of the read data, one level of logic after the macro, and set the fail flag a cycle later. ``A_DLY`` and ``B_DLY`` are tied high. Bit masks are tied high, because every write covers a whole word. A macro whose port has no access in a cycle has its enables low, and an inactive well never enables any macro.

================== =============================== ===================================== ==============================================
instance           macro                           content                               access
================== =============================== ===================================== ==============================================
u_mem_base0, base1 RM_IHPSG13_2P_512x32_c2_bm_bist baselines of one phase, ch1 in 31:16  port A read at E1, port B write at E5
u_mem_sig0, sig1   RM_IHPSG13_1P_512x64_c2_bm_bist signature half, ``a[d][c]`` at 16d+8c read at E1 in its phase, register access
u_mem_psum         RM_IHPSG13_1P_512x64_c2_bm_bist ``q[0][d]`` at bits 16d               write at E5 in phase 0, read at E5 in phase 1
u_mem_norm         RM_IHPSG13_1P_512x32_c2_bm_bist gain ``g[d]`` at bits 8d              read at E5 in phase 1, register access
u_mem_metric0..3   RM_IHPSG13_2P_512x32_c2_bm_bist metrics as packed above               port A read at E5, port B write at E11
u_mem_run          RM_IHPSG13_2P_512x32_c2_bm_bist run state                             port A read at E1, port B write at E11
================== =============================== ===================================== ==============================================

The signature and gain memories are written and read over the register interface. Such an access waits for a cycle in which the pipeline does not use that macro, at most 512 core cycles. The memories keep their contents through either reset.

In the initialization step no memory is read. The baselines of both phases are loaded from the samples, and the metrics and the run state are written.

Clocks and reset
----------------

``core_clk`` runs at 125 MHz (8.00 ns) from release 2.0, the grade for chips whose neighbouring blocks run at that rate. Release 1.3.1 is the 115 MHz grade (8.70 ns) of the same function. The 512-word macros read in 6.3 to 6.9 ns at the slow corner with the 5% derate, and their clock pins lead the flops by about 1.2 ns, so a read registered at the wrapper keeps about 0.9 ns at 8.00 ns after routing (the pipeline macro reads of the run record of release 2.0). The period is set by the E7 sum of products and by the long register-bus nets, as the trial in the run record of release 2.0 shows. ``axi_clk`` runs at 62.5 MHz (57.5 MHz in release 1.3.1) and is divided from the core clock outside the block, with its rising edges aligned to every other core rising edge. The two are synchronous and the crossings between them are timed, not synchronized. Scan shift runs both at 25 MHz.

The core tree has no gate at its root. Each unit has one gate (``pcl_clock_gate`` on ``sg13g2_slgcp_1``, test enable on ``scan_en``) that opens from its own stage valid bits and while its reset is asserted. Register groups that load on an enable (macro addresses and write data, configuration registers, counters and each byte of the active map) have a second gate beneath, written in the RTL, so no path passes more than two gates.

From release 1.3 the data registers of each pipeline stage of the baseline, fit, emission, HMM and pulse units sit behind a stage gate, a second gate beneath the unit's own. Its enable is the condition on which the stage loaded in release 1.2, which is the valid bit of the arriving word, narrowed by the phase or the initialization bit where the stage loaded only on those, and it is also open while the reset is asserted. The registers take their next value on every edge of the stage clock, with no load multiplexer. Stages that load on the same condition share one gate. The unit gate keeps clocking the stage valid, phase and initialization bits, the registers that hold state across words and the one-bit ``hold2`` of the baseline, which keeps its select on the initialization bit. A stage gate never hangs on the ungated core clock, because it would then toggle its clock pin in every idle cycle. The well sequencer, the call queue, the register file, the active map, the BIST and the macro wrappers are gated as in release 1.2. The sample registers of the well sequencer (E0) stay on its unit gate, since they are the capture end of the worst hold path of release 1.2 and would save only about 0.1 mW. The change of the frozen RTL is made for power alone. The partial-load breakdown of release 1.2 in the Miyako-PCL power document (section Results) shows the clock pins and tree of these registers toggling in most cycles, and the derivation in section Power below puts the saving at about a third of the partial-load standard-cell power.

======== ============ ================================================================================ =====
unit     unit gate    stage gates (enable)                                                             flops
======== ============ ================================================================================ =====
baseline u_clock_gate ``u_e1_gate`` (``sample_valid``), ``u_e2_gate`` (``valid1``),                      198
                      ``u_baseline0_gate`` and ``u_baseline1_gate`` (``valid1`` outside
                      initialization, phase 0 or 1), ``u_e3_gate`` (``valid2``)
fit      u_clock_gate ``u_signature0_gate`` and ``u_signature1_gate`` (``valid1`` in phase 0 or 1),      500
                      ``u_e3_gate`` (``valid2``), ``u_e4_gate`` (``valid3`` in phase 1), ``u_e5_gate``
                      (``valid4``), ``u_e6_gate`` (``valid5``), ``u_e7_gate`` (``valid6``)
emission u_clock_gate ``u_e4_gate`` to ``u_e7_gate`` (the well of each stage), ``u_gain_gate``           148
                      (``read_valid``), ``u_score_gate`` (``valid6`` outside initialization)
HMM      u_clock_gate ``u_e6_gate`` (``read_valid``), ``u_e7_gate`` (``read_data_valid``),               703
                      ``u_e8_gate`` (``step_valid``), ``u_e9_gate`` (``cost_valid``)
pulse    u_clock_gate ``u_e2_gate`` (``valid[1]``), ``divide[3..9].u_stage_gate`` (``valid[2..8]``),     520
                      with the E8 and E9 amplitudes on the gates of stages 8 and 9
======== ============ ================================================================================ =====

The 30 stage gates hold 2,069 flops (2,037 up to release 1.3.1, before the E7 score register took the 20 bits ahead of its clamp). Release 1.2 had 153 gates, seven of them inferred by synthesis for the 35 sample registers of the well sequencer with ``frame_valid`` as enable and the load multiplexers kept. Synthesis of release 1.3 infers none there, and its report counts those 35 bits among sets too small for a gate, so the block has 176 gates. From release 2.0 synthesis is told to leave those registers ungated, because its tighter timing margins would otherwise gate them again. All flops but the six reset-synchronizer stages sit behind gates, against a target of 90%. The five peak flops sit behind the peak's own gate, which hangs on the ungated core clock, since the queue's unit gate is closed while the queue is empty and the start pulse must still clear the peak. The register file's unit gate is repeated once for each of its eight second-level gates, with the same enable, and each copy is placed beside the gate that it drives. The first copy also clocks the handshake, control and status registers directly.

The macros' clock pins hang on an early branch of their own, driven by a buffer next to the ``core_clk`` pin, so that the macros are clocked ahead of the flops. The lead is set by hold at the macro inputs at the fast corner, where it shrinks to about 0.44 of its value at the slow corner in the run below. The macros' fast views need 0.31 to 0.37 ns of hold at their data and address inputs. With 0.14 ns of clock-to-output of the driving flops, 0.05 ns of uncertainty and 0.1 ns of margin, hold needs the macros to lead their driving flops by 0.38 ns at the fast corner. The set lead is 1.2 ns at the slow corner, within 0.1 ns, from release 2.0, and was 1.3 ns before. At 1.3 ns the tree of release 2.0 reached 1.116 ns and took a delay stage on the flops' branch, which put their mean arrival 0.157 ns after release 1.0's. At 1.2 ns it stops at 1.121 ns without that stage, and the fast-corner lead of about 0.5 ns still covers the 0.38 ns that hold needs. Releases 1.0 and 1.1 set 1.4 ns, which on the tree of release 1.2 took a fifth delay buffer on the flops' branch and put the mean flop arrival 0.18 ns after release 1.0's, to which the neighbouring blocks balance. The tree of the run below reaches 1.258 ns there and 0.503 ns at the fast corner, 0.12 ns more than hold needs. From release 1.3 the register trees are built without ``sg13g2_buf_16``, whose internal energy an edge is about twice that of ``sg13g2_buf_8``, because on the ungated trunk it drew about half of the idle power. The macro branch keeps it, since without it the branch is slower and the flops' branch waited three delay buffers for the lead, which put the tree step's mean flop arrival at 2.485 ns against 2.282 ns. From release 3.1 the standard outline's register trees are built without ``sg13g2_buf_1`` as well. With it the trees of the release 3.1 placement were 14 to 16 buffers deep and put the mean flop arrival 0.215 ns after release 1.0's at the slow corner, and without it they are 11 to 14 deep and the arrival lies within 0.1 ns of release 1.0's at every corner. The compact outline keeps ``sg13g2_buf_1``. Setup into the macros keeps more than 4 ns at the slow corner, and the read path out of them gains the lead. The clock tree step delays the earlier of the two branches one buffer at a time until the macro pins lead the flops by the set lead within 0.1 ns, taken between the mean arrivals at the slow corner. The insertion delay, at most 3.0 ns at the slow corner to every flop and macro pin, is budgeted as 1.3 ns of trunk, 0.8 ns for two gates and 0.6 ns of leaf buffers. The AXI tree is balanced to the core tree at the registers that cross between them, by delaying the earlier tree until the two mean arrivals there lie within 0.1 ns.

Hold is mended only on the routed wires, in an ECO stage after routing, which also repairs slew and load on the extracted wires. Its hold margin is 0.08 ns, and 0.1 ns at the macro inputs. The flow's extraction takes the via resistances of the technology LEF and times each corner at the sign-off extraction's capacitance scale (1.12 at the slow corner, 0.88 at the fast). Up to release 1.1 it took the ten times lower via resistances of the platform's estimate, and read the clock trees early at the fast corner. The margin is kept from release 1.0. In release 1.2 flow and sign-off agree within 0.005 ns on the worst hold slack at the register file's ends, but one end moves by 0.032 ns between them. In release 1.3 they agree within 0.004 ns on the worst slack and every end moves by 0.018 ns at most, within the 0.02 ns that a change of the margin would need, and the margin is kept for this release. In ``make signoff`` of release 1.2 the ECO stage inserted 96 hold buffers. The setup repair after placement, which also pads hold, inserted 19 at SRAM inputs timed with ideal clocks, of which the clock tree step took 17 out again, and the repair at global route 4 at the outputs ``call_data[9]`` and ``call_data[32]`` in shift. The final layout holds 102. In release 1.3 the setup repair after placement again inserts 19 at the SRAMs' BIST inputs, and the clock tree step takes all of them out. The ECO stage inserts 102, and the final layout holds those. Of them, 67 pad only scan paths into a flop's scan input in shift, 38 of which end in the five pipeline units, where neighbouring flops of a chain now hang on different stage gates (25 scan ends there in release 1.2). Seven pad the direct copy of the well number into ``u_hmm.cost_well``, which lost its load multiplexer, one of them also that flop's scan input. The other 28 end at the registers of the AXI write data and of the frame samples, and at the AXI reset synchronizer.

Two nets cross about 2.5 mm between the register file at the south-west and the queue by the east pins. The five peak bits enter the register read select (``register_data`` into ``register_word``). The start pulse ``run_start``, decoded from a register write with no register after it, drives the peak gate's enable and the peak's clear select. It stays combinational, because a registered clear would act one cycle later than in release 1.1. Both are timed and repaired in every mode like any other path, and their slack at the slow corner in func, bist and shift is in the release 1.2 run record. The window read from the norm macro into ``ack_rdata`` is the worst path of release 1.0, and in release 1.2 the worst setup path runs from ``u_fit.first_partial`` into ``u_emission.score``.

The tree as built gives the figures below, with the wires estimated from the placement. The insertion delays of the routed layout, which the neighbouring blocks balance to, are given in the Miyako-PCL integration notes, section Clocks.

=================================================== =========== =========== =======================================================================
figure                                              slow corner fast corner run
=================================================== =========== =========== =======================================================================
macro lead, set                                     1.3 ns                  flow settings
macro lead (mean flop arrival less mean macro pin)  1.258 ns    0.503 ns    clock tree step of ``make backend`` in ``make signoff`` of release 1.3
mean arrival at the flops, ``core_clk``             2.282 ns    1.009 ns    same, with no delay buffer on the flops' branch
mean arrival at the macro clock pins                1.024 ns    0.506 ns    same
``axi_clk`` less ``core_clk`` at the crossings      +0.005 ns   -0.005 ns   same, after nine delay buffers on ``axi_clk``
=================================================== =========== =========== =======================================================================

The insertion-delay check times the routed layout on its extracted wires at the slow corner, with the late derate, and gives the latest arrival at every clock pin. It sorts the sinks by the number of clock gates between the ``core_clk`` or ``axi_clk`` pin and the sink. The sinks without a gate are the macro clock pins and the six reset-synchronizer stages. The check counts the scan lockup latch among the sinks behind two gates.

====================================== ======= ======================== ================================================================================
gating level                           sinks   range at the slow corner run
====================================== ======= ======================== ================================================================================
no gate, macro clock pins              36      0.985 to 1.114 ns        insertion-delay check, ``make clock-latency`` in ``make signoff`` of release 1.3
no gate, synchronizer stages           4       2.400 to 2.427 ns        same
one gate                               1,852   2.280 to 2.541 ns        same
two gates, lockup latch included       3,652   2.319 to 2.569 ns        same
====================================== ======= ======================== ================================================================================

Every sink lies within the specification's limit of 3.0 ns, the latest 0.431 ns below it. The stage gates moved 2,002 flops from one gate to two, and the sinks behind two gates end 0.028 ns after those behind one. In release 1.2 the latest sink was at 2.680 ns. The copies of the register file's unit gate replace its one gate on each path, so no sink passes more than two gates.

Each domain has one reset pin, ``core_rst_n`` and ``axi_rst_n``. Each passes a synchronizer that both asserts and releases synchronously to its clock, and the output clears every flop of the domain. The bus synchronizer has two stages and the core synchronizer four. The AXI slave raises no ready while any core stage past the first is low. The second stage falls two ``core_clk`` edges before the core reset takes effect, at the fourth edge to sample the pin low, so the last transfer is taken at that edge or one core edge before it, and is answered with SLVERR. The slave takes transfers again only after the reset has ended inside, at the fourth edge to sample the pin high. Because no reset changes a register between clock edges, no macro pin, port or crossing sees an asynchronous change, and a write in progress in a macro completes or does not start. A reset pin must stay low for at least four cycles of its clock while the clock runs. In ``test_mode`` the synchronizers are bypassed. Each domain sees the other's reset as a registered level. The effect of each reset alone is given in the interface specification.

Test
----

The block has full scan on eight chains, stitched by location after global placement and balanced to within 1%, with a lockup latch where a chain changes clock. The 5,543 scan flops of release 3.1 form chains of 692 and 693 flops, 0.14% apart (5,539 in release 2.0, 5,507 in chains of 688 and 689 in release 1.3). ``scan_out`` is held low outside ``test_mode``. The clock gates' test enables follow ``scan_en``.

While ``bist_mode`` is high, the memory BIST runs March C- on every port of every macro at the core clock, starting when the core reset ends, and again on each write of ``CTRL.BIST_START``. March C- is ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` with all-zero and all-one words, run on every macro at once, first on port A and then on port B of the two-port macros. ``CTRL.BIST_INVERT`` inverts the expected data so that the fail path can be shown. The results are ``bist_done``, ``bist_fail`` and one fail bit per macro. The sequencer drives ``BIST_EN`` only with every ``MEN`` and ``BIST_MEN`` low in the cycle before and the cycle after each change, as the macro datasheet requires, and the memory wrappers carry an assertion on that rule.

A run lasts exactly 10,250 core cycles, counted from the ``core_clk`` edge at which it is started to the edge at which the sequencer raises its internal done. It is started by the edge at which the core reset ends inside, which is the fourth ``core_clk`` rising edge to sample ``core_rst_n`` high, or by the edge at which a write of ``CTRL.BIST_START`` takes effect (Miyako-PCL interface specification, section Transfers). The cycles are these:

==================================== ====== ================================================================
part                                 cycles derivation
==================================== ====== ================================================================
start taken                          1      the sequencer leaves its idle state at the next edge
entry, ``BIST_EN`` high, no access   2      the datasheet's quiet cycle ahead of the first access, and one more
March C- on port A                   5,120  ``up(w0)`` and ``up(r0)`` one cycle a word, the four double elements two, over 512 words (512 + 4 x 1,024 + 512)
March C- on port B                   5,120  the same on the two-port macros, while the one-port macros stay idle
leave, ``BIST_EN`` high, no access   4      the last read's compare and fail flag settle, and the quiet cycle
exit, ``BIST_EN`` low                3      the quiet cycle after ``BIST_EN`` falls, and the result taken
total                                10,250
==================================== ====== ================================================================

``bist_done`` is registered on ``axi_clk``, so it rises at the first ``axi_clk`` edge after the internal done. Counting the first ``core_clk`` edge to sample ``core_rst_n`` high as edge 0, the internal done rises at edge 10,253, and ``bist_done`` at edge 10,254 when edge 0 is an ``axi_clk`` edge and at edge 10,255 when it is not. A write of ``BIST_START`` takes effect at an ``axi_clk`` edge, so ``bist_done`` rises 10,252 core cycles after that edge, and 10,254 after the edge at which the slave takes the write. ``CTRL.BIST_INVERT`` changes only the expected data, so a failing run has the same length. A run one cycle longer moves the port edge from a reset whose edge 0 is an ``axi_clk`` edge, but not from a ``BIST_START`` write, so the length is checked from resets released in both phases of ``axi_clk``. When ``bist_mode`` falls during a run, the sequencer goes from its entry or the march straight to the leave and exit cycles of the table, and the register file refuses window accesses and ``RUN`` until the sequencer is idle, because the macros stay on their BIST ports until ``BIST_EN`` has fallen.

Power
-----

Inactive wells enable no macro and clock no unit beyond the sequencer, and units with no valid stage are gated off, so the idle and partial-load targets come from gating alone. The targets are: idle (clock running, no frames) standard-cell power at most 15% of full load, and partial load (40% of wells active, frames back to back) at most 55% of full load with the SRAMs included.

Release 1.2 drew 16.980 mW in the standard cells at partial load against 23.365 mW at full load, because each unit gate opens while any of its stages holds a word. The stage gates of release 1.3 must lower the partial-load standard-cell power by at least 20%, keep the idle standard-cell power at or below release 1.2's 1.677 mW and keep the full-load standard-cell power within 3% above 23.365 mW. The saving is derived from release 1.2 alone, from the partial run of the power check in ``make signoff`` of release 1.2 (commit e9e2f75), as follows:

#. The duty of a unit gate is the share of core-clock cycles in which its output pulses, and the duty of a stage is the share of cycles in which its enable is high, both read from the run's activity.
#. A flop clocked with its data unchanged draws 43.3 fJ a cycle by the timer. The timer adds the clock-pin group without a condition of the typical view of ``sg13g2_sdfrbpq_1`` to the group of the flop's state, so this is twice the view's 21.6 fJ. The power check uses the timer, so the derivation does too.
#. The tree beneath each unit gate draws, per flop and pulse, the figure of the table below, from the timer's power of the gate, its buffers and its nets.
#. The saving of a stage is its flop count times the pulses that it no longer takes (unit duty less stage duty) times the flop and tree energy at 115 MHz (release 1.3). Each stage gate costs 15.0 fJ on its clock pin at the unit duty and about 15 fJ a pulse on its output.
#. The load multiplexers that the stage gates remove (synthesis builds them from ``sg13g2_a22oi_1`` and ``sg13g2_inv_1``, or folds them into the data logic) draw the power of the cells between each flop's output and its input. That figure is an upper bound, since the folded cells also carry data logic.

========== ========= =========== ====== ======================= ============== ========== ===================
unit       unit duty tree energy flops  pulses saved per cycle  clock saving   with muxes stage gates
========== ========= =========== ====== ======================= ============== ========== ===================
baseline   0.881     24.3 fJ     198    109                     0.834 mW       0.917 mW   5
fit        0.882     17.3 fJ     500    333                     2.306 mW       2.363 mW   7
emission   0.465     24.5 fJ     116    31                      0.238 mW       0.263 mW   6
HMM        0.462     16.6 fJ     703    188                     1.288 mW       1.371 mW   4
pulse      0.479     16.8 fJ     520    149                     1.022 mW       1.049 mW   8
all                              2,037  810                     5.689 mW       5.963 mW   30
========== ========= =========== ====== ======================= ============== ========== ===================

The stage duties are 0.400 for the baseline's sample and difference stages, 0.383 for the fit's E3 coefficients, 0.192 for the stages that load in one phase only (the baseline's baselines, the fit's signature halves and E4 to E7, the HMM's distances and sums, the pulse divider) and 0.200 for the emission, HMM cost and HMM best stages. The derived saving is 5.69 mW, or 33.5% of the partial-load standard-cell power, and 5.96 mW (35.1%) with the multiplexers, less the power of any hold buffers that the direct stage-to-stage copies need. With the view's own clock-pin energy of 21.6 fJ the same count gives 3.67 mW (21.6%) and 3.94 mW (23.2%), which still meets the 20% target, so no further register group needs a gate. The run record of release 1.3 sets the measured saving by unit beside these figures.

The grid has Metal1 rails, Metal5 straps running east to west across the macros' Metal4 supply pins, and TopMetal1 straps running north to south, fed by five taps a rail on the north edge. TopMetal2 stays empty. The static drop may reach 2% at 1.25 times full-load power. Static drop is linear in current, so sign-off holds the full-load workload to 2% / 1.25 = 1.6%.

Floorplan
---------

The macros stand in four rows with their pin edges facing two logic bands that run west to east.

====== ================================ ==========================
row    orientation and pins             macros, west to east
====== ================================ ==========================
N      north edge, pins south, band A   base0, sig0, psum
M1     middle, pins north, band A       base1, sig1, norm
M2     middle, pins south, band B       metric0, metric1
S      south edge, pins north, band B   metric2, metric3, run
====== ================================ ==========================

Band A takes the frame stream from the west and holds the sequencer, the active map, baseline, fit and emission. M1 and M2 start at the west edge and stop short of the east edge, and the junction joins the bands. The HMM sits in band B between the four metric macros. The pulse assembler and the queue sit in the junction beside the east pins. The AXI interface, registers and BIST sequencer sit at the south-west, where the S row leaves the edge free. The peak register sits beside the queue. The register file sends it the start pulse and takes its five bits into the register read select (``register_data`` into ``register_word``), over about 2.5 mm. The clock ports enter at the mouth of the channel between metric2 and metric3, and the trunk climbs that channel to the root near the centre.

The macros take 1.585 mm2. The plan assumed 0.75 mm2 of cells after scan, which at 53% starting utilization would give a core of 4.41 mm2. At RTL freeze synthesis gave 0.578 mm2 of cells with the scan flops counted, so the block needs (0.578 + 1.585) / 0.53 = 4.081 mm2, which at 1.6:1 and on the cell grid gives a die 2,555.52 um wide and 1,598.94 um high. The block has no ring. Its core stands 1.92 um inside the die at the west and east sides and 3.78 um (one cell row) at the north and south sides, so that the rails, wells and implants of the edge rows stay within the die, and the core is 2,551.68 um wide and 1,591.38 um high. The widest row, N, needs 685 + 784 + 784 + 2 x 40 = 2,334 um, which leaves 217 um of the core for the junction's pins and cells at its east end. Band A is 365 um high, and the two middle rows stand 2 um apart.

The final layout of ``K`` = 2 keeps this plan, with the figures below. The utilization is the area of the standard cells, without fill and well taps, and of the macros over the core area. The free ends of the rows are measured from the edge of the core.

========================================== ============================== ===================================================
figure                                     value                          run
========================================== ============================== ===================================================
die                                        2,555.52 x 1,598.94 um         ``make backend`` in ``make signoff``, commit df41dba
core                                       2,551.68 x 1,591.38 um         same
utilization at start, scan flops in        53.28% (0.579 mm2 of cells)    ``make check-utilization``, same
utilization after placement                54.30% (0.620 mm2)             same
utilization after routing                  54.95% (0.647 mm2)             same
channel between neighbours in a row        40.00 um                       ``make backend``, same
free east end of N                         217.23 um                      same
band A, from base0 down to base1           365.00 um                      same
gap from M1 down to M2 (base1 to metric0)  2.00 um                        same
band B, from metric0 down to metric2       345.30 um                      same
free west end of S                         415.21 um                      same
east ends of M1 and M2                     x = 1,968.53 and 1,412.90 um   same
========================================== ============================== ===================================================

The grid of each supply has the layers below. The straps of the two supplies alternate. The supply taps are given in the Miyako-PCL integration notes, section Supply.

========== ============ ======== ============================== ====================================================
layer      direction    width    pitch for each supply          straps
========== ============ ======== ============================== ====================================================
Metal1     east-west    0.44 um  7.56 um (every other row)      rails along the cell rows
Metal5     east-west    2.0 um   20.0 um, over the macros only  to the macros' Metal4 supply pins
TopMetal1  north-south  7.0 um   75.6 um                        34 of VDD from x = 24.9 um, 33 of VSS 37.8 um east
========== ============ ======== ============================== ====================================================

These are the settings of the flow at commit df41dba and the shapes of its final layout in ``make signoff``. Release 1.2 has the same die, core, macro placement, rows, channels and grid, and its utilization is 53.28% at the start, 54.33% after placement and 54.93% after routing (0.646 mm2 of cells, ``make check-utilization`` in ``make signoff``, commit e9e2f75).

At ``K`` = 3 the seven two-port macros of band B do not fit two rows, so norm moves to the east end of N (2.79 mm with channels), run to the east end of M1, metric0 to metric2 fill M2 and metric3 to metric5 fill S. That needs a core at least 2.79 mm wide. At ``K`` = 1, metric2 and run share S.

Compact outline
~~~~~~~~~~~~~~~

From release 3.0 the block has a second outline. Release 2.3 meets the 53% starting utilization that the first chip fixed, and about three quarters of its core outside the macros holds no cell. A chip of 64 slices needs a smaller slice, so the compact outline lays out the synthesized netlist of the standard outline again, the same file byte for byte, on a smaller die with the same flow. The module, the ports and the abstract's macro name stay ``miyako_pcl``, and a chip takes one outline or the other. ``make OUTLINE=compact`` builds it in ``build/compact`` with ``flow/settings_compact.tcl`` read after the standard settings. Each outline has its own sign-off configuration (``signoff/miyako_pcl.toml`` and ``signoff/miyako_pcl_compact.toml``), both of which include the locked limits and the common settings of ``signoff/miyako_pcl.common.toml``. The compact configuration adds a die-area goal of at most 3,460,000 um2, the frozen outline of 2,352.48 x 1,470.42 um rounded up. The standard outline keeps the 53% of this specification, and every other target holds for both.

Cell density does not bound the outline, because the cells fill little of the core. The macro rows do. The macros block Metal1 to Metal4, and M1 and M2 stand back to back, so a net between band A and the rest of the block crosses the M1 and M2 stack only where both rows leave the same x free, on the vertical layers Metal2 and Metal4. ``scripts/compact_outline.py`` reads the synthesized netlist, counts the crossing nets and the junction's cells, and tries every die of ``n`` x 3.78 um high and 1.6 times that wide on the 0.48 um site grid. The outline is the highest starting utilization at which five limits hold:

=== ============================== ================================================================ ===============================================
    limit                          rule                                                             figures
=== ============================== ================================================================ ===============================================
1   crossing nets                  the nets that cross the stack use at most 70% of the tracks of    526 nets by minimum cut, 0.48 um pitch,
                                   the openings, after the router's layer adjustments and the        35% of Metal2 and 85% of Metal4 usable, 4 um
                                   strap via stacks                                                  of each layer lost per strap, a strap every
                                                                                                     37.8 um
2   junction                       the junction, east of M1 and M2 over their heights, holds its     145,673 um2 of cells (queue 1,108 flops,
                                   cells at a density of at most 0.60                                assembler 530 flops, and their logic)
3   south edge                     the edge west of the S row holds the south pins at two Metal2     133 pins at 0.96 um, 9 um a strap, 5 um at
                                   tracks, the straps there and a margin at each end                 each end
4   widest row                     the widest macro row fits the core                                2,334 um (N, with two 40 um channels)
5   strap offset                   a TopMetal1 strap offset keeps every strap 1.5 um clear of every  straps every 37.8 um and 40 um channels, so
                                   macro side inside the core                                        many outlines have none
=== ============================== ================================================================ ===============================================

The 526 crossing nets are 515 signal nets, 8 scan links, ``scan_en``, one clock and one reset. The signal nets are counted by class below. Each net is counted by the minimum cut of the netlist between band A and the rest, which gives a lower bound.

=================================================== =====
class                                               nets
=================================================== =====
access engine (register file to band A memories)    111
active map bus                                      96
configuration and status from ``u_regs``            88
score, step and well to the HMM                     62
results to the junction                             55
metric and run memory controls                      51
BIST commands and fails                             47
test                                                5
all signal nets                                     515
=================================================== =====

The first trial placed the rows that the plan of release 3.0 named (N base0, base1, psum; M1 sig0, sig1, norm; M2 metric0, metric1; S metric2, metric3, run, aligned east). The derivation put it at 392 rows, 2,370.72 x 1,481.76 um and 61.15%, with the crossing limit binding (0.69) and a strap offset of 36.04 um (1.86 um clear). Its global route overflowed in the 2 um gap between the middle rows, because M2's channel lay under sig0 and M1's first channel over metric1, so nets between bands B and A ran up one channel, east along the gap and up the other (run record Release 3.0: the compact outline).

The compact outline therefore keeps the rows of the standard outline. M1's first channel then stands straight over M2's channel, its second channel over the free east end of M2, and 382 um of the core stay free east of M1. Row N (2,334 um) fits the compact core. The highest utilization at which all five limits hold is at 389 rows, where the widest row and the strap offset bind, and 386 to 388 rows fail one of those two. The three openings through the stack (40, 40 and 382 um) hold about 1,030 usable tracks, so the 526 nets take about 51% of them. The junction of about 0.29 mm2 holds its cells at about 0.50, and the free south stretch of 212.2 um holds the 191.7 um that the pins and six straps need.

====== ================================ ==========================
row    orientation and pins             macros, west to east
====== ================================ ==========================
N      north edge, pins south, band A   base0, sig0, psum
M1     middle, pins north, band A       base1, sig1, norm
M2     middle, pins south, band B       metric0, metric1
S      south edge, pins north, band B   metric2, metric3, run, aligned east
====== ================================ ==========================

The core is 2,348.64 um wide and 1,462.86 um high, inside the margins of the standard outline. After the four rows (219.77 um each) and the 2 um gap between M1 and M2, 581.78 um remain for the two bands. They are split in the ratio of the cell areas of band A and band B in release 2.3 (240,143 and 260,307 um2), which gives 279.2 um to band A and 302.6 um to band B.

========================================== ============================== =========================================================
figure                                     value                          run
========================================== ============================== =========================================================
die                                        2,352.48 x 1,470.42 um         trial 2 of the compact outline, commit 052639a
die area                                   3,459,134 um2, 15.3% below     same
                                           release 2.3's 4,086,123 um2
core                                       2,348.64 x 1,462.86 um         same
utilization at start, scan flops in        62.13% (0.550 mm2 of cells)    ``make check-utilization``, same
utilization after placement                64.22%                         same
utilization after routing                  64.97%                         same
band A, from base0 down to base1           279.20 um                      same
band B, from metric0 down to metric2       302.60 um                      same
channel of M2 and first channel of M1      x = 687.41 to 727.41 um        same
second channel of M1                       x = 1,511.89 to 1,551.89 um    same
free east end of M1                        382.03 um                      same
free west end of S                         212.17 um                      same
TopMetal1 strap offset                     17.77 um, 1.89 um clear of     same
                                           the nearest macro side
========================================== ============================== =========================================================

The utilization is that of ``make check-utilization``, with the cells after scan and the macros (1.585 mm2) over the core. The grid keeps the layers, widths and pitches of the standard outline. ``flow/pdn.tcl`` derives the strap offset for the outline on a 0.01 um step as the offset that leaves the largest clearance to the macro sides, and stops if that is below 1.5 um. The floorplan check holds every strap clear of every macro side.

The pins keep the sides of release 1.0's pin table and its order along each edge, and are placed again for the new edges. The west pins are centred on band A at the spacing of the table, and the east pins on the middle of M1 and M2 at the spacing of the table. The south pins are packed at 0.96 um from x = 2.4 um, stepping over the straps. The clock ports enter at the mouth of the channel between metric2 and metric3, as in the standard outline. The pins of the first compact layout were written to ``flow/pins_compact.tsv`` by ``flow/pin_table.py``, and the floorplan check and the abstract's check hold the compact pins to that table and to release 1.0's sides and order. The spans are given in the Miyako-PCL integration notes, section Pins and layers.

The spare stage takes the rule of release 2.3 on the compact regions: every functional flop lies within 250 um of a complete group in the bands and within 100 um in the register corner and the junction. In both outlines every group must lie within 250 um of a free load of a ``core_clk`` net that drives leaf buffers, and a register-corner group also within 250 um of one on ``axi_clk``. The spare table check enforces both trees. In the standard layout the register corner holds only ``axi_clk`` leaf nets, and its groups r00, r01 and r03 to r10 lie 269.1 to 520.2 um from a free ``core_clk`` load in band B beyond the west end of row S (release 3.1 layout). They are listed in the standard settings (``spare_clock_waived``), and the check prints them as WAIVED and fails on a waiver that is no longer needed. The compact outline takes the rule without a waiver. Its register corner also holds only bus-domain logic, so the tree stage serves a group that lacks a free ``core_clk`` load in three steps, each only where the one before cannot. It halves a leaf net near the group with a copy of its driver, or else moves the ``core_clk`` registers of the nearest leaf buffer within reach to a copy of that buffer beside them, or else taps a leaf-driving net with one ``sg13g2_buf_1`` placed beside the group, its output left open, so that the net reaches the group with a free load. On the compact layout of release 3.1 two taps and two halved leaf nets serve all 76 groups, the farthest 218.9 um from a free ``core_clk`` load (j34) and every register-corner group within 125.2 um of one on ``axi_clk`` (tree stage of the release 3.1 clone). Taps on the standard outline's corner were tried and left four groups beyond 250 um after the twelve steps that the stage allows (run record Release 3.1: repairs at the ports).

Spare cells
-----------

From release 2.1 the block holds spare cells in its base layers, so that a later functional fix can be made in the metal and via layers alone. In release 2.1 the RTL and the function were those of release 2.0. The spares stand in 85 groups of 19 cells, placed after global placement and fixed. Every input of a group is tied low within the group, so that a change lifts an input from its tie net by metal alone. A tie cell drives at most eight inputs, the fanout limit of the constraints and of sign-off, so each group holds five. Outputs are unconnected.

=============== ====================== ===== ====== ===========
role            cell                   cells inputs tie
=============== ====================== ===== ====== ===========
flop_0, flop_1  ``sg13g2_sdfrbpq_1``   2     5 each tie_0, tie_1
nand2_0, 1      ``sg13g2_nand2_1``     2     2 each tie_2
nor2_0, 1       ``sg13g2_nor2_1``      2     2 each tie_2
inv_0, 1        ``sg13g2_inv_1``       2     1 each tie_3
aoi21           ``sg13g2_a21oi_1``     1     3      tie_3
oai21           ``sg13g2_o21ai_1``     1     3      tie_3
mux2            ``sg13g2_mux2_1``      1     3      tie_4
xor2            ``sg13g2_xor2_1``      1     2      tie_4
buf             ``sg13g2_buf_4``       1     1      tie_4
clock_buf       ``sg13g2_buf_4``       1     1      tie_4
tie_0 to tie_4  ``sg13g2_tielo``       5     0
=============== ====================== ===== ====== ===========

The mix covers a small fix of control or status logic: a few two-input terms, an and-or term of either polarity, a select, a compare bit and inversions. The data buffer drives a 250 um wire, and the flops are the scan flop with reset that the design's registers use, so that a flop added by a change can join a scan chain by metal. The clock buffer is the tree's most common leaf buffer (467 of 889 leaf buffers of release 2.0 are ``sg13g2_buf_4``). The loads of the ties are 5, 5, 8, 8 and 7. The cells take 283.05 um2 a group (74.88 um of cells in two rows, 37.92 x 7.56 um as placed) and 24,059 um2 in all, 3.9% of the standard-cell area of release 2.0.

A spare flop has data, scan data, scan enable and clock on its tie and its reset held asserted, so it stays at 0, draws no clock power and is no sink of the tree. It stands off the scan chains. Gates, ties and tie nets are kept from repair and buffer removal. The flops are left free, because the tree builder stops on a kept flop. Instance names are ``spare_``, the group (a region letter and two digits) and the role, such as ``spare_j05_mux2``, and the tie nets are ``spare_j05_low_0`` to ``_4``.

A metal-only change can wire a spare flop as a functional register and keep its spare name. The checks of the final netlist and layout therefore sort every flop with a spare's name by the nets on its clock (``CLK``) and reset (``RESET_B``) pins. A pin is live when no tie cell drives its net.

==================== ========== =======================================================
``CLK``, ``RESET_B`` class      treatment in the checks
==================== ========== =======================================================
both on tie-low      spare      left out, and the number left out is printed
both live            used spare counted as a functional register and printed by name
one tied, one live   refused    the check fails with the instance name and the live pin
==================== ========== =======================================================

A flop with one pin tied is refused because a change that uses a spare flop must wire both, and a flop left half wired is either never clocked or never reset. A flop with a pin open or on a tie-high cell is refused as well. The sorting is done by the insertion-delay check, the scan checks of the floorplan check and the chain trace, the gated share (in which spares count as registers behind no gate) and the four-state reset check. A spare group that holds no cell other than used spares, such as a functional flop given a spare's name, is not counted as a group by the floorplan check. The constraint check that ends the placement stage fails on any spare-named flop with a live clock or reset, because no spare is used during layout.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

A change costs a wire from the logic to a group and two or three gates. The pitch of the groups in each region therefore follows from the slack of the paths that a fix there would touch. The pipeline bands keep every functional flop within 250 um (Manhattan) of a complete group. The register corner and the junction hold the register file, AXI slave, queue and the clock gate enables, whose routed slack is under 1 ns, and keep every flop within 100 um, as does the free east end of row N beside them. The regions are found from the macro rows: the register corner west of S, band B between S and M2, the junction east of M2 and M1, band A between M1 and N, and the east end of N.

In release 2.1 the groups stand on staggered rows. With a reach ``D`` (the limit less 10 um for the group's own size and the snap to the rows), ``n`` rows in a region of height ``h`` stand at an edge gap ``b = (h - (n - 1) D) / (n + 1)`` and a row pitch ``D + b``, and the groups of a row at a pitch of at most ``2 (D - b)``, shrunk to fit the width, with alternate rows offset by half a pitch. A point at the region's edge is then within ``b + (D - b) = D`` of a group, and a point between two rows within ``(D + b + D - b) / 2 = D``. The flow takes the row count with the fewest groups, checks every point of the rows on a 5 um grid and lays out a region again 5 um tighter if a point misses its limit. None needed it.

================ ================== ===== ==== ====== ===== ============ ====== ============== ================
region           size (um)          limit rows edge   row   group pitch  groups worst point of placed flops,
                                                      pitch                     the rows (um)  farthest (um)
================ ================== ===== ==== ====== ===== ============ ====== ============== ================
register corner  415.21 x 219.77    100   2    43.3   133   83.0         11     95.2           69, 87.2
junction         1,140.70 x 250.20  100   3    17.5   108   142.6        26     94.7           1,020, 90.4
                 585.07 x 191.34          2    33.8   124   97.5         13
east end of N    217.23 x 191.34    100   2    33.8   124   108.6        5      96.1           0
band A           2,551.68 x 393.43  250   2    51.1   291   364.5        15     244.2          2,004, 236.7
band B           2,551.68 x 345.30  250   2    35.1   275   364.5        15     235.9          2,446, 229.2
================ ================== ===== ==== ====== ===== ============ ====== ============== ================

The figures are those of the flow's spare stage and of ``make check-floorplan`` on the placed design of release 2.1. The floorplan check holds every functional flop to the limit of its region and fails on a placement whose group ``j05`` lacks its multiplexer, where 44 flops of the junction then lie up to 155 um from a complete group.

What a change can add
~~~~~~~~~~~~~~~~~~~~~

The hand-off's spare table times one leg of a change at each group on the routed database, with the wires estimated from the placement at the slow corner: the functional flop farthest from the group within the region's limit drives the group's two inverters into ``flop_0``. The two inverters and that wire added 0.167 to 0.235 ns in the junction (up to 100 um), 0.199 to 0.288 ns in the register corner (up to 100 um), 0.206 to 0.288 ns in band A and 0.220 to 0.280 ns in band B (up to 250 um). A change whose result returns to a functional flop adds a second wire of the same reach, so a change with two gates and both wires at the limit can add about 0.6 ns, and the 100 um limit leaves about 0.5 ns. The plan's estimate of 0.9 to 1.4 ns for 250 um was not met by this probe, which does not see the detours of a real route, and the limits stay as set. A change closes at 8.00 ns when it adds less than its path class's routed slack less 0.1 ns, the setup margin that the routed repair keeps.

The table of the path classes that a control or status fix touches, with the routed slack of release 2.1 and what a change in them can add, is in the run record of release 2.1.

Clocking a spare flop
~~~~~~~~~~~~~~~~~~~~~

A change that uses a spare flop drives its clock pin from the group's clock buffer, whose input joins a net that drives leaf buffers of the tree, so the new flop arrives with the other leaves and not one buffer late. Every one of the 264 nets of release 2.1 that drive leaf buffers has seven loads or fewer, so each has a free load within the fanout limit of eight, and the tree needs no cluster limit of seven. The spare table names the nearest such net for each group, keeps each free load for one group, and names the clock gates above it. A probe in the same session hangs each group's clock buffer on its net and ``flop_0`` behind it, with the wires estimated from the placement at the slow corner. The probe flops arrive from 0.042 ns before to 0.056 ns after the mean of the flops on the net's other leaves, with a slew of at most 0.077 ns. In release 2.1 the median group lies 61.8 um from its net, and 65 of the 85 within 250 um. The other 20 lie 254 to 829 um from theirs, 13 of them in the junction and the east end of N, and the probe's slew and arrival at those groups stay within the figures above. A change lifts the keep of the cells and tie nets that it reconnects.

From release 2.3 every group must lie within 250 um of a net of the core clock tree that drives leaf buffers and has a free load, with each free load kept for one group, and the spare table check fails on any group farther away. The spare stage places the groups where functional flops lie, and the tree leaves a free load near every group. In the sign-off run of release 2.3 the 88 groups lie at most 207.8 um from their nets (group j34), the tree stage halved one leaf net for group j39, and the farthest functional flop lies 87.5 um from a complete group in the register corner, 91.3 um in the junction, and 220.3 and 233.3 um in bands A and B. The east end of row N holds no functional flop and no group.

Release 2.2 change
~~~~~~~~~~~~~~~~~~

Release 2.2 added ``DROPPED`` by a change in Metal1 to Metal5 and Via1 to Via4 alone on the routed database of release 2.1, wired from nine spare cells of groups ``b11`` and ``a03``, with the flag clocked from a net of the gated clock that drives leaf buffers (section Clocking a spare flop). Its RTL, model and testbench were patches on those of release 2.1, and the flag kept the spare name ``spare_b11_flop_0``, which the register checks counted as a used spare. Release 2.3 holds the flag in its RTL exactly as the patch had it, so synthesis and layout build it as an ordinary register of the control and status block. The logic, cells and nets of the change are given in the run record of release 2.2.
