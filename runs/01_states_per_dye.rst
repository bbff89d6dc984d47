Trial synthesis and the choice of STATES_PER_DYE
================================================

The full RTL of commit cb5eee2 was synthesized with the flow's synthesis script at the slow corner, once for each accepted value of ``STATES_PER_DYE`` (``K``), with registers kept by name and clock gating on. The planned size is 31,000 cells. Logic cells leave out buffers and tie cells.

=== ============ ============ ========= ====== =================== ====================
K   cells        logic cells  registers macros cell area (mm2)     macro area (mm2)
=== ============ ============ ========= ====== =================== ====================
1   31,223       29,359       4,962     10     0.464               1.434
2   33,213       31,340       5,291     11     0.495               1.585
3   35,930       33,760       5,713     13     0.535               1.886
=== ============ ============ ========= ====== =================== ====================

``K`` = 2 comes nearest the plan, 340 logic cells (1.1%) above it, so the nine-state model and its four metric macros stay. The floorplan of the specification is drawn for ``K`` = 2, and the variants for ``K`` = 1 and 3 were not placed.

Only 15 clock gates came out, 9 of them unit gates written in the RTL. Synthesis inferred no register-group gates, because it found only small enable groups, so the gated-flop share rests on gates written in the RTL (see the record of the first route).
