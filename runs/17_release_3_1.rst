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

Clock tree
----------

The first standard layout of the new netlist put the mean ``core_clk`` arrival at 2.545, 1.578 and 1.030 ns (sign-off command on the layout of commit 7da0d27), 0.215 ns after release 1.0's at the slow corner and outside the window of 0.1 ns, with the latest flop at 2.843 ns against 2.509 ns in release 3.0. The macro branch reached its lead with no delay stage on the flops' branch::

    macro branch 1.283 ns ahead of the flops at the slow corner
    delay stages: axi_clk 14, core_clk 0
    slow corner: flops 2.564 ns, macros 1.281 ns, crossing registers core_clk 2.568 ns axi_clk 2.539 ns

so the delay lay in the register trees themselves. The tree builder made them 14 to 16 buffers deep from the root to a register, with 1,208 buffers, against 11 to 14 in the kept layout of release 2.3, and gave their latency as 2.495 to 2.607 ns. Release 2.3 had met the same depth on one placement (its run A) and found that the buffer list alone bears on it.

The tree stage and the stages after it were run again on the same placed database with ``sg13g2_buf_1`` left out of the register trees' list, first in a scratch folder at 4 threads, where the unchanged list gave the first layout again byte for byte, and then by ``make backend`` at 8 threads, which gave the same final DEF as the scratch run. The trees came out 11 to 14 deep with 1,180 buffers, the macro branch reached 1.124 ns with no delay stage, and the routed layout kept its timing and its hold buffers close to the first one's. The sign-off command read the mean arrival as 2.275, 1.408 and 0.911 ns, inside the window at every corner. Release 2.3 had kept ``sg13g2_buf_1`` because on its kept placement the tree without it led to 120 hold buffers against 76. On this placement the count is 85 against 81. The standard settings leave it out from commit 74b573f. The compact outline keeps it, since the window binds the standard outline alone and the compact layout closed with it. The message of commit 74b573f gives 2.522 ns as the largest insertion delay, which is the latest two-gate sink. The latest sink is a one-gate flop at 2.563 ns.

=================================== ========================== ==========================
standard outline, same placement    with ``sg13g2_buf_1``      without
=================================== ========================== ==========================
register tree depth, buffers        14 to 16                   11 to 14
register tree buffers               1,208                      1,180
mean ``core_clk`` arrival, sign-off 2.545, 1.578, 1.030 ns     2.275, 1.408, 0.911 ns
latest flop, macro pin              2.843, 1.367 ns            2.563, 1.248 ns
setup, hold, flow                   +0.496, +0.080 ns          +0.448, +0.080 ns
hold buffers, ECO stage             81                         85
standard cells, full and idle       24.158, 1.806 mW           23.735, 1.717 mW
=================================== ========================== ==========================

Compact layout
--------------

Earlier records give the compact layout's global route as ending with gcell edges short of tracks (380 in release 3.0, 279 in the first layout of release 3.1). Those counts come from the router's last round. Its closing summary of the same run leaves no edge without a free track, with 1,269 edges over their adjusted capacity by 4,126 tracks, and the two incremental routes of the stage end likewise (1,243 edges and 4,269 tracks after the last). A rerun of the stage's first global route on a copy of the tree stage's database, stopped after 19 rounds, also closed with every edge on a free track. So the compact global route is not short of tracks at its end. It carries about twice the standard layout's overflow against the adjusted capacity (842 edges and 2,626 tracks at the end of the standard stage), almost all of it vertical, in the two 40 um macro channels through the middle row (x = 687 to 727 um and 1,512 to 1,552 um) and in a strip of 1.92 um between the west edge and metric0. Both layouts cross the middle row with about 400 nets, but the compact outline's opening east of M1 is 382 um wide against 587 um, which moves about 50 nets into the two channels, most of them between the register file, the active map, the AXI slave and the BIST collars, and scan links. The release 3.0 log was not read again.

The compact layout's ECO stage adds 185 hold buffers against 81 in the first standard layout (85 in the released one). Of these, 84 sit on 53 data inputs of the macros, fed by their own collar registers, where the first standard layout needs none. At the fast corner the macro clock pins of the compact layout are clocked 0.57 to 0.61 ns after the root against 0.52 to 0.55 ns in the standard one, and the collar registers 0.02 to 0.05 ns earlier, so the macros lead their collar registers by 0.34 to 0.39 ns against 0.43 to 0.48 ns. With the macros' hold time of about 0.35 ns, hold slack at those pins is 0.070 to 0.101 ns before the ECO stage, under the stage's macro margin of 0.1 ns, against 0.166 to 0.319 ns in the standard layout. The remaining buffers are on scan links (58 against 36) and on data and port ends (43 against 45). Why the compact macro branch arrives later was not looked into, and a shorter lead at the fast corner is the likely lever. These figures come from timing copies of the routed databases at the fast corner, the compact one equal byte for byte to the released compact layout and the standard one that of commit 7da0d27.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 74b573f beside the project folder, at 8 threads and eight sign-off jobs. The standard outline's layout, project checks and sign-off ran first. Its sign-off run took about 12,300 s, most of it in the DRC (done at 8,499 s) and in the planted-fault check (4,003 s), which compiled eight fault benches at a time at about half an hour each, and the whole run could not have ended within the session at that pace. So the recipe's shell was stopped while the standard half went on, and the compact half was started in the same clone when the standard half ended, by the same target with more sign-off jobs (``make signoff-outline OUTLINE=compact SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``). The compact layout and its project checks had been made in that clone beforehand by ``make OUTLINE=compact backend`` and ``make OUTLINE=compact checks``, which the half found up to date. The compact final DEF equals that of the first compact layout byte for byte, since its settings and netlist did not change.

The two sign-off runs ended::

    PASS  faults       16 of 16 items passed, 4003 s
    SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  gatesim      24 of 24 items passed, 5027 s
    SIGNOFF PASS miyako_pcl_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on both final netlists, and the layout reports and the spare table checks with their bad inputs passed for both outlines. The compact sign-off run took about 5,100 s at fourteen jobs.

A first release run on commit 7da0d27, before the tree was changed, passed 29 standard sign-off checks and every standard project check. The machine's memory limit then killed its sign-off run while the planted-fault check built sixteen fault benches at once beside compact checks made by hand in the same clone, and that run was stopped at the start of the compact sign-off. ``make signoff`` has passed ``-j 8`` to the sign-off command since (``SIGNOFF_JOBS``).

In the standard run the default mutant draw caught 29 of 30 mutants and 19 of 20 control mutants. The survivor of the whole draw is ``read_check`` of a BIST collar never reset, with the written argument of runs/08_queue_peak. The control survivor inverts bit 0 of the constant ``IDLE`` in the register file's unit gate enable, which then compares the state with ``RELEASE`` and keeps the gate open while idle, so only power changes. The bench sees no gate, and the register file's unit testbench fails on that mutant (section Unit testbenches). Coverage was 99.79% of lines and 99.28% of branches. All sixteen planted faults were caught, and of their first messages only that of ``bist_one_cycle_longer`` changed, to ``bist_done`` rising 10,256 core cycles after edge 0 against the 10,254 expected.

============================== ============================== ==============================
figure                         standard, 74b573f              compact, 74b573f
============================== ============================== ==============================
setup, hold, flow              +0.448 ns, +0.080 ns           +0.535 ns, +0.075 ns
setup, hold, sign-off          +0.561 ns, +0.078 ns           +0.615 ns, +0.072 ns
global route, at its end       no edge short, 842 edges over  no edge short, 1,243 edges over
                               by 2,626 tracks                by 4,269 tracks
hold buffers, ECO stage        85                             185
insertion delay, flops         2.563 ns (macros 1.248 ns)     2.767 ns (macros 1.352 ns)
mean ``core_clk`` arrival      2.275, 1.408, 0.911 ns         2.432, 1.514, 0.994 ns
gated share                    96.7% (5,538 of 5,728)         97.2% (5,538 of 5,696)
utilization, start and final   52.57%, 54.95%                 62.13%, 64.79%
power, full, partial, idle     23.735, 12.477, 1.717 mW       23.680, 12.463, 1.758 mW
idle and partial share         7.2%, 43.8%                    7.4%, 43.8%
static drop at 1.25x           1.39%, 1.39%                   1.19%, 1.32%
static drop, sign-off          0.29%                          0.33%
scan                           5,543 flops, 692 to 693        5,543 flops, 692 to 693
reset                          5,537 registers, 0 unknown     5,537 registers, 0 unknown
spare groups                   92, waiver of 10               76, two taps, two splits
============================== ============================== ==============================

The standard layout of release 3.0 had setup +0.807 ns and insertion 2.509 ns, and its compact layout +0.315 ns and 2.798 ns. Release 3.1 adds three flops (two core synchronizer stages and the registered start pulse), 5,543 in the scan chains against 5,540.

Unit testbenches
----------------

The register file's unit testbench checks that the unit gate stays closed on an idle port. The control mutant of the sign-off command's draw that compares the state with ``RELEASE`` in place of ``IDLE`` in the gate enable fails it (open in 8 of 8 cycles) in a scratch copy of the RTL, while the bench, which sees no gate, passes it. The BIST unit testbench lets ``bist_mode`` fall in each entry, leave and exit cycle and in the march of each port, and checks the idle edge, the ``BIST_EN`` rule, that no access follows the fall of ``BIST_EN``, that the results read low and that the next run is whole and passes. The register file's unit testbench refuses windows and ``RUN`` while ``bist_active`` is high with ``bist_mode`` low, with the one-edge boundary. Ten broken copies of the sequencer and the register file each failed the new checks, and none of the earlier unit checks caught an ``active`` output tied to the march or a refusal blind to ``bist_active``. They land after commit 74b573f and change no RTL or layout.

Not run or open
---------------

``make handoff`` ran in the release clone for the standard outline (every view written and read back, each read-back refusing its damaged input), and ``make OUTLINE=compact handoff`` was not run there, for lack of time before the release landed. The compact half wrote and checked its spare table. ``make port-compare`` was not run. The top-level bench lets ``bist_mode`` fall in the entry and the march only. CI was not run on commit 74b573f as a whole before landing.
