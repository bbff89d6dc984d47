Release 3.1: repairs at the ports
=================================

Release 3.1 repairs four faults that release 3.0 (commit 16d054e) shows at its ports, found by simulating it from its ports alone with ``STATES_PER_DYE`` at 1, 2 and 3. The repairs change the RTL of the synthesized netlist that both outlines share, so synthesis runs again and both outlines are laid out again from it. The outlines, rows, pins, grid and periods of release 3.0 stay.

The faults and their repairs
----------------------------

An untaken write landed. The AXI slave raised ``awready`` and ``wready`` at edge A under a waiting write, and at A + 1 moved to its request state and loaded the address, data and strobes without looking at the valids. A master whose reset falls between A and A + 1 lowers its valids, so nothing is taken at A + 1, yet the core executed the write with whatever the data bus then carried, and the slave's own reset acted only two ``axi_clk`` edges after the pin fell. The slave now moves to its request state only when the valids are high at that edge, and returns to idle otherwise. The read channel had the same gap and has the same repair. In the bench, release 3.0 read::

    untaken write of 158 with the data bus at 187 to PEN_STAY: 0024 reads 000000bb, expected 00000321

Transfers were taken while the core reset was in effect. The slave decided its readies from its registered copy of the core's synchronized reset, so it could raise a ready up to two core edges after the core reset had taken effect and take the transfer two edges later. The core reset synchronizer now has four stages, two more than the bus side, and the slave raises no ready while any stage past the first is low. The second stage falls two core edges before the core reset takes effect, so no ready that the slave raises can meet a valid after that edge. Counting the first ``core_clk`` edge to sample ``core_rst_n`` low as edge 0, the core reset takes effect at edge 3 (edge 1 in release 3.0), and the BIST after a reset starts two edges later. The first transfer after the rise is still taken by the fourth ``axi_clk`` edge to sample the pin high, and after an AXI reset one edge earlier than in release 3.0, since the readies no longer wait for the slave's registered copy of the core reset, which the AXI reset clears. Release 3.0 in the bench::

    AXI slave takes a write at core edge 84097, edge 5 of a core reset that took effect at edge 3 and has not ended inside

A start counted one call of the draining run. The pulse units register each call made and each drop, and the register file counts these pulses an edge later, while the start write clears the counters at its own edge X with no register. The count of a call made at X therefore landed at X + 1, after the clear. The register file now registers the start pulse and does not count the pulse that arrives with it, in ``CALLS``, ``DROPS`` and ``WELL_FRAMES``. No word can be taken at the edge of a start, so the mask on ``WELL_FRAMES`` never acts. Release 3.0 in the bench::

    CALLS: 0044 reads 00000004, expected 00000003

The BIST ran on after ``bist_mode`` fell. The sequencer used ``bist_mode`` only to start and to clear its result, so the march went on with ``BIST_EN`` high and wrote every word, while the register file refused windows and ``RUN`` only while the pin was high. Window writes answered OKAY were lost, and a write of ``RUN`` started the pipeline on macros that the BIST still held. The sequencer now goes from its entry or the march to its leave and exit cycles when ``bist_mode`` is low, which keeps the datasheet's quiet cycles around the change of ``BIST_EN``, and the register file refuses windows and ``RUN`` until the sequencer is idle, at most seven core edges after the fall. Release 3.0 in the bench::

    window write taken at edge 3 answered OKAY

Each fault has a scene in the top-level bench that fails on the RTL of release 3.0 and passes on release 3.1 (``axi``, ``resets``, ``backpressure`` and ``bist``), and the bench's own model of the core reset follows the four-stage synchronizer. A review of the repairs (design review, RST-1 to RST-6) found the bench still on the two-stage timing, two statements of the documents too broad, and ``bist_mode`` without a synchronizer, which the integration notes now cover.

Layout
------

The first layout of the new netlist stopped at the final placement of the compact outline::

    spare reach other                1 flops, farthest 274.2 um from a complete group, limit 250 um
    Error: place.tcl, 63 1 flops beyond the limit of their region from a complete group: {u_test_ctrl.u_core_reset_sync.stage\[3\]$_DFF_P_ (other, 274.2 um)}

The spare groups were topped up on the positions of global placement, and legalizing then pushed the last core synchronizer stage, which global placement had left in a macro channel beside the bypass multiplexer that drives the reset tree, 72 um along the channel (from x = 618.1 to 690.2 um). The top-up now runs on legal positions, with a second legalization for any group added.

The standard outline is laid out anew, so its register-corner groups were first drawn to ``core_clk`` loads as the compact outline's are. After the twelve split, copy and tap steps that the tree stage allows, four on taps with stubs of about 500 um, r05, r07, r08 and j27 were still beyond 250 um::

    Error: cts.tcl, 169 spare groups beyond 250 um of a free load on a leaf net: r07 314.2 um (core_clk), r08 291.4 um (core_clk), r05 269.3 um (core_clk), j27 268.4 um (core_clk)

The standard outline keeps drawing from any tree, with its ``core_clk`` waiver, which now rests on its floorplan: the register corner holds only ``axi_clk`` leaf nets. In the new layout r02 lies within 250 um of a free ``core_clk`` load, and the spare table check refused its waiver as stale, so the waiver lists r00, r01 and r03 to r10 (269.1 to 520.2 um).

The power checks required activity on 99% of the pins. The 92 spare groups of the new standard layout leave 1,288 outputs that drive nothing, which have no net in the simulated netlist, and the share fell to 98.997%. The checks now count the share over the pins that drive a load, and print the unloaded outputs beside it. Every unannotated pin of both layouts is such an output (1,288 standard, 1,066 compact, the two taps' among them).

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 7da0d27 beside the project folder, at 8 threads. The standard outline's layout, checks and sign-off ran first. The final netlist and routed DEF of the standard outline equal byte for byte those of the working-tree layout made with the flow of commit c1bb209, whose spare table check, floorplan bad inputs and equivalence proof passed. While the standard outline's sign-off run went on, the compact layout and its project checks were made in the same clone by ``make OUTLINE=compact backend`` and ``make OUTLINE=compact checks``, the targets that ``make signoff`` runs next. The machine's memory limit killed the standard outline's sign-off run while its planted-fault check built the sixteen fault benches at once (``Out of memory: Killed process 31324 (python3)``, 4.4 GB resident, beside sixteen compilers of up to 3.7 GB and the compact checks). ``make signoff`` then went on, and it was stopped at the start of the compact outline's sign-off run, because the rest of it could not end within the session. So the compact outline's sign-off command, and the layout reports and spare table checks of both outlines in that clone, did not run, and ``runs/signoff.csv`` keeps the rows of release 3.0. ``make signoff`` now passes ``-j 8`` to the sign-off command. A first clone of commit f9857a8 had passed the same standard checks and the sign-off command's bench, coverage, mutant, LVS and timing checks, and was stopped because the floorplan check's bad input of an incomplete junction group no longer found a flop beyond the limit on the new layout (commit 7da0d27 mends the query).

The standard sign-off run had passed every check that it finished before it was killed::

    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        5 of 5 items passed
    bash: line 4: 31324 Killed                  signoff run signoff/miyako_pcl.toml --record --out build/signoff/miyako_pcl

The mutant draw caught 29 of 30 in the whole draw and 19 of 20 in the control draw. The control survivor inverts a bit of the idle state in the register file's unit gate enable, which then stays open while idle and changes only power. The standard outline's mean ``core_clk`` arrival, read by the sign-off command on the equal working-tree layout, is 2.545, 1.578 and 1.030 ns, 0.215 ns after release 1.0's at the slow corner and outside the window of 0.1 ns, which stands in ``signoff/pending``.

============================== ============================== ==============================
figure                         standard, 7da0d27              compact, 7da0d27
============================== ============================== ==============================
setup, hold, flow              +0.496 ns, +0.080 ns           +0.535 ns, +0.075 ns
setup, hold, sign-off          +0.601 ns, +0.082 ns           not run
global route                   0 edges short (2,856 tracks)   279 edges short (5,298 tracks)
hold buffers, ECO stage        81                             185
insertion delay, flops         2.843 ns (macros 1.367 ns)     2.767 ns (macros 1.352 ns)
gated share                    96.7% (5,538 of 5,728)         97.2% (5,538 of 5,696)
utilization, start and final   52.57%, 55.00%                 62.13%, 64.79%
power, full, partial, idle     24.158, 12.762, 1.806 mW       23.680, 12.463, 1.758 mW
idle and partial share         7.5%, 43.9%                    7.4%, 43.8%
static drop at 1.25x           1.40%, 1.39%                   1.19%, 1.32%
scan                           5,543 flops, 692 to 693        5,543 flops, 692 to 693
reset                          5,537 registers, 0 unknown     5,537 registers, 0 unknown
spare groups                   92, waiver of 10               76, two taps, two splits
============================== ============================== ==============================

The standard layout of release 3.0 had setup +0.807 ns and insertion 2.509 ns, and its compact layout +0.315 ns and 2.798 ns. Release 3.1 adds three flops (two core synchronizer stages and the registered start pulse), 5,543 in the scan chains against 5,540, and its clock trees differ from release 3.0's.

Not run or open
---------------

The compact outline's sign-off command did not run on release 3.1, and neither did ``make layout-reports``, ``make spare-checks`` or ``make handoff`` in the release clone. The spare table check passed on the standard layout in the working tree (equal byte for byte), and the compact outline's was not run on this layout. ``make port-compare`` was not run. ``bist_mode`` falling during the leave or exit cycles of a run is not simulated. CI was not run on commit 7da0d27 as a whole, but its parts were: the unit testbenches, model tests, generated cases, period check, floorplan checks with their bad inputs, equivalence and early checks of both outlines, and the function checks inside the sign-off run.

