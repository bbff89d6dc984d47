Design review
=============

The plan of release 1.0 was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a concrete failing case. The table gives the fix now in the specification and the test or run that covers it. Bench runs are named as in the testbench's run table, and flow runs by their stage.

The plan of release 1.1, which adds ``QUEUE_PEAK`` as a functional ECO on the routed release 1.0 database, was reviewed by one reviewer who was given the requirements and the whole plan and worked cases through it against the released RTL and the run records. Its findings are ECO-1 to ECO-5. ECO-2 and ECO-3 concern the ECO itself and were covered by the sign-off of release 1.1 (commit ec3408d). Release 1.2 lays the block out anew from the sources, so they no longer apply, while the bench runs of ECO-1 and ECO-4 stay.

The plan of release 1.2, which folds release 1.1 into the sources and lays the block out anew, was reviewed by one reviewer in the same way, against the released RTL, scripts and run records. Its findings are FOLD-1 to FOLD-5.

The plan of release 1.3, which adds stage clock gates to recover partial-load power, was reviewed by one reviewer in the same way, against the release 1.2 RTL, documents, run records and the kit's typical Liberty views. Its findings are PWR-1 to PWR-3.

The plan of release 1.3.1, which closes holes in the verification of release 1.3 with the design unchanged, was reviewed by one reviewer in the same way, against the release 1.3 RTL, testbench, sign-off configuration and run records. Its findings are VER-1 to VER-5.

Findings FLD-1 to FLD-5 concern the plan of release 2.3, which folds release 2.2 into the sources and lays the block out anew.

The plan of release 3.0, which adds a compact outline of release 2.3, was reviewed by one reviewer against the release 2.3 settings, floorplan script, pin table, specification and run record, the kit's SRAM abstracts and the top-level connections of the RTL. The plan as reviewed fixed the compact outline at 65%. Its findings are CMP-1 to CMP-5. CMP-6 to CMP-8 were found in the derivation and the layout trials of the compact outline and not in the review.

Findings PRT-1 to PRT-4 are faults of release 3.0 that were found by simulation from its ports alone, with ``STATES_PER_DYE`` at 1, 2 and 3, and not in a review. Release 3.1 repairs them. The repairs were reviewed by one reviewer who had no part in them, against the change, the RTL, the documents and the requirements, working each case edge by edge in both phases of ``axi_clk``. Its findings are RST-1 to RST-6. The mask that PRT-3 puts on ``WELL_FRAMES`` never acts, since no word can be taken at the edge of a start.

========= ============================================================== ======== ================================================================ ===================================================
finding   failing case                                                   severity fix                                                              covered by
========= ============================================================== ======== ================================================================ ===================================================
DR-1      a 300-step pulse saturates the 8-bit width and overflows the   serious  a run that reaches 255 steps makes a call with ``continued`` set bench run ``numbers`` (600 steps give calls of 255,
          21-bit sum, and its start comes out 90 frames late                      and starts again at the next step                                255 and 90 with consecutive starts), model tests
DR-2      unit gates that follow the frame phase lose the metric and     serious  each unit gate opens from the valid bits of its own stages       bench run ``workload`` (pulses ending on wells 501
          run-state writes and calls of wells 501 to 511                                                                                           to 511, latency checked)
DR-3      a reset of one domain changes request bits inside the other    serious  both resets are synchronized on assertion and release, every     bench run ``resets``
          domain's capture window, so a wrong word is written or the              flop is cleared from that signal, each domain sees the other's
          bus hangs                                                               reset as a registered level, the core copies each request
DR-4      the middle of the south edge lies on metric3, so the clock     serious  both clock ports enter at the mouth of the metric2 and metric3   floorplan check in CI (pin sides, no pin over a
          ports cannot be reached                                                 channel                                                          macro), clock trunk length after the first tree
DR-5      at ``K`` = 3 seven 685 um macros do not fit rows M2 and S      serious  the ``K`` = 3 variant moves norm to N and run to M1              trial floorplan at the chosen ``K``
DR-6      a 0.5 ns early macro branch leaves about -0.4 ns of hold at    minor    a 0.9 ns early branch, tied masks, one-register BIST data,       hold at both corners after the first tree, with
          the slow corner on about 2,500 macro pins                               budgeted hold buffers                                            the count of hold buffers
DR-7      differences of 400 and 380 with coefficients 100 and 90 do     minor    dot products rounded by 5 bits to 16-bit partial sums, 17-bit    bench run ``numbers``, model tests
          not fit a 16-bit partial sum                                            fit, amplitude shifted by 3 and clamped to 13 bits
DR-8      a start frame counted in frames and a 13-bit mean in a 16-bit  minor    the call carries the start step and a mean with three fraction   structure check on the synthesized and final
          field leave constant call bits                                          bits                                                             netlists, every call field checked by the bench
DR-9      the 28-bit start step wraps after 2^28 steps                   minor    the interface specification states the wrap                      none, no simulation reaches it
DR-10     a signature write taken just after the core reset in BIST      minor    window accesses and a start answer SLVERR while ``bist_mode`` is bench run ``bist``, assertion in every memory
          mode executes while ``BIST_EN`` changes                                 high, the sequencer keeps every enable low around each change    wrapper
DR-11     ``run`` cleared mid-frame with the stream halted never stops   minor    the caller stops once the wells in flight leave the pipeline     bench run ``errors``
          the caller, so every active-map write fails
DR-12     with ``call_ready`` held low the first call waits at least 27  minor    the latency limit applies to uncontended calls, back-pressure    bench run ``backpressure``
          cycles, so a latency check on every call fails                          runs check order and the drop count
R2-1      ``core_rst_n`` falls just before the edge that captures a      serious  as DR-3: synchronous assertion of each reset, unit gates held    bench run ``resets`` (reset at several points in a
          signature write, and an asynchronous clear moves the                    open while it is asserted                                        core cycle with a signature write waiting)
          address inside the capture window
R2-2      a 400-code pulse raises a tracking baseline by 254 codes in    serious  the run state is read in both phases and the baselines of a      bench run ``numbers`` (255 and 600-step pulses),
          64 steps, and phase 0 cannot see that a pulse is open                   well are held while it is in a pulse                             model tests
ECO-1     run 1 meets back-pressure and the peak reaches 9, the queue    serious  the peak's gate hangs on the ungated core clock branch and opens bench run ``backpressure`` (a start with the queue
          drains and software starts run 2, and the start pulse enables           for the clear or for an occupancy above the peak                 empty after a run that filled it, then a read)
          the peak's gate, but that gate hangs under the queue's unit
          gate, which is closed while the queue is empty, so
          ``QUEUE_PEAK`` reads 9 through run 2
ECO-2     0x054 is refused in release 1.0, so the read state machine,    serious  the patched netlist is compared with the release 1.0 netlist     sign-off equivalence of the ECO netlist with the
          its answer registers, ``register_word[4:0]`` and the enables            before placement, and the cone of every changed register and     patched synthesis, bench run ``axi`` (a read of
          of the read and answer clock gates change, and with only the            clock-gate enable is copied                                      ``QUEUE_PEAK`` right after a read of another
          cones of the new and data registers copied a read of                                                                                     register)
          ``STATUS`` then ``QUEUE_PEAK`` returns the ``STATUS`` value
          with OKAY
ECO-3     the five 18-way read-select bits and their decode (about 95    serious  the goal is twice the cells that the cone comparison selects,    frozen and goals checks of the ECO's sign-off
          cells), the read state machine (about 50), the peak logic               counted and derived before the ECO runs                          configuration, with the count in the run record
          (about 30) and repeaters on six 2.5 mm nets (at least 15) make
          about 190 cells, over a goal of 150
ECO-4     17 calls fill the output register and the queue and            minor    the interface specification states that 17 means a full queue    bench run ``backpressure`` (a queue filled without
          ``call_ready`` rises before an 18th call, so the peak reads 17          and that only ``DROPS`` tells whether a call was lost            a drop)
          with ``DROPS`` at 0, which looks like a drop
ECO-5     the plan places the setup hazard on the norm macro's window    minor    the plan names the new path, from the peak flops to              slack of that path at the slow corner before and
          read into ``ack_rdata``, but 0x054 is register space, so the            ``register_word`` across about 2.5 mm on the register file's     after, in the release 1.1 run record
          peak enters ``register_data`` and is registered in                      gated tree
          ``register_word``, and that window read is untouched
FOLD-1    the start pulse ``run_start`` is decoded in the register file  serious  the start pulse stays combinational, since a registered clear    slack of both crossing nets at the slow corner in
          at the south-west with no register after it and crosses about           would move the clear by one cycle and change the 1.1 function,   func, bist and shift in the release 1.2 run record
          2.5 mm to the peak gate's enable and the peak's clear select,           and it is repaired in every mode like any other path             (``make report-cross``), and the call queue's unit
          at +1.69 ns in the 1.1 flow and -0.434 ns in bist at sign-off                                                                            testbench (a clear against a rise)
          in a 1.1 trial, while the plan named only the peak bits as a
          long path
FOLD-2    the 800 um wire is that of a level-0 buffer that the tree step serious  each register group's gate takes its clock from its own copy of  longest gated clock net of the register file and
          placed for the register file's one cluster of second-level              the unit gate, placed at the group, and the 0.08 ns margin stays the flow against sign-off hold slack at its ends,
          gates, so a buffered tree on every gated net repeats release            until a record shows flow and sign-off within 0.02 ns at the     before and after, in the release 1.2 run record
          1.0, and a longer detour on a new layout can push the 0.05 to           register file's ends                                             (``make report-regs-clock``)
          0.062 ns gap between flow and sign-off past the 0.08 ns hold
          margin
FOLD-3    the bist and shift Liberty models with their checks and the    serious  the mode models and their checks move under the hand-off rules   ``make handoff`` builds and reads back the bist and
          make rule of the call queue's unit testbench lived in the               of ``flow/`` and the unit testbench gets a target of its own     shift models of release 1.2, CI runs
          ECO's folder, so deleting it leaves ``make handoff`` with func          before the ECO's folder leaves                                   ``make unit-call-queue``
          models only and drops the only test that catches a clear
          losing to a rise in its cycle
FOLD-4    the only CI run took 44 minutes on three cores shared with a   minor    CI is measured in a clean clone with an empty home folder on     CI time in the release 1.2 run record
          sign-off run, so the time of the kept checks was not known              unshared cores, and where it is over 20 minutes the time is
                                                                                  found and cut without weakening a test
FOLD-5    a rebuilt tree and the gate copies move the mean flop arrival  minor    the mean stays within 0.1 ns of release 1.0's, or the new        mean arrivals of releases 1.0 and 1.2 side by side
          that the neighbours balance their trees to (2.330, 1.482 and            figures are published in the integration notes as a change for   in the release 1.2 run record and the integration
          1.000 ns), and the block's own port checks count from its own           the neighbours                                                   notes
          mean, so they cannot see it
PWR-1     at partial load the plan took every unit gate as open in 97%   serious  the saving is derived per unit in the specification from the     derived and measured saving by unit side by side in
          of cycles, while the emission, HMM and pulse gates open in              release 1.2 partial run (unit and stage duties, flop counts,     the release 1.3 run record, from ``make check-
          about half, so the saving was overstated and fell short of 25%          tree energy), the target is 20%, the stage gates replace the     power-units`` of releases 1.2 and 1.3
                                                                                  load multiplexers and the hold buffers count against the saving
PWR-2     a stage gate on the trunk toggles its clock pin in every idle  serious  every stage gate hangs beneath its unit's gate                   idle standard-cell power of releases 1.2 and 1.3 in
          cycle, and the pulse unit's eight alone would put idle power                                                                             the release 1.3 run record, and the gated-share
          above release 1.2's                                                                                                                      check of at most two gates on a clock path
PWR-3     models written at the sign-off capacitance scale would be read minor    each corner's SPEF is written at its sign-off scale, and the     the read-back of every Liberty model of release 1.3
          back against the nominal extraction, so the 0.05 ns check               flat side of each read-back is timed on the same file, with the  within 0.05 ns in ``make handoff``, each check
          either fails or must be widened until it catches nothing                limit kept                                                       refusing its damaged input
VER-1     ``bist_done`` is registered on ``axi_clk``, so a BIST run one  serious  the specification counts the run to the sequencer's done (10,250 bench run ``bist`` (exact ``bist_done`` edge from
          cycle longer can give the same port edge, and a start by                cycles) and gives the port edge for either phase of the reset;   resets released in both phases and from
          ``BIST_START`` always falls in the blind phase                          the bench releases the core reset in both phases                 ``BIST_START``), planted fault of a run one cycle
                                                                                                                                                   longer
VER-2     a peak-clear test that accepts any peak in a range passes on   serious  the interface gives the core edge at which a write takes effect, bench run ``backpressure`` (exact ``QUEUE_PEAK``
          the wrong priority, since both priorities load the same value           and the test makes a call leave across it and reads the peak     across the start), planted fault of the swapped
          unless a call leaves right after the clear                              exactly                                                          priority
VER-3     the ``sample_phase`` mutant was proved equivalent in one run   serious  a written argument that cites the RTL lines, with the command's  mutant table of the release 1.3.1 run record
          and undecided in another, so a proof decided in every run is            verdict given per draw
          outside the project's control
VER-4     the bench already has twelve runs, the most, and the new       serious  the clamp scene is a second replay of ``metrics``, judged on     bench runs ``metrics`` and ``gaps`` (second
          cases come from the model's generator, while a low clamp                metric words and calls, and the partial-activity scene a second  replays, with the clamps and gap positions reached
          changed to 0 rarely changes a call                                      replay of ``gaps``; the generator may change                     printed), ``make cases-check``
VER-5     the GDS holds its time of writing, so two runs never give the  serious  netlist and routed DEF are compared byte for byte, the GDS by a  ``make compare-layouts`` in the release 1.3.1 run
          same bytes                                                              layout XOR that must be empty                                    record, failing on its bad inputs in
                                                                                                                                                   ``make compare-layouts-fails``
SPD-1     the E7 relief named in the plan was already built, and its one serious  every macro keeps its access cycle, relief comes only after the  trial table of the release 2.0 run record, ``make
          new step, the current product in E6, moves the norm macro read          read registers (the E7 score registered ahead of its clamp), and port-compare`` against release 1.3.1 in all twelve
          and so the answer of a gain read at the AXI port                        a row that cannot close without a port change stays pending      bench runs
SPD-2     the register window read and ``call_ready`` were left out, and serious  both are rows of the trial table, cured by placement only where  window-read and ``call_ready`` rows of the trial
          neither can take a register without a cycle at a port                   placed slack is below +0.3 ns or routing costs more than the     table and of the release 2.0 figures
                                                                                  margin
SPD-3     the clock-arrival window was moved to release 1.3's figures    medium   the window stays 0.1 ns around release 1.0's arrivals (2.330,    mean-arrival row of the release 2.0 run record and
                                                                                  1.482 and 1.000 ns), and figures outside it are published for    the integration notes, section Clocks
                                                                                  the neighbours
SPD-4     the project's own runs keep 8.7 ns                             medium   design.json's clocks are the one definition of the constraints'  ``make periods-check`` in the landing checks, power
                                                                                  periods and of every project run's period                        and IR rows of the release 2.0 run record at 8.00
                                                                                                                                                   ns
SPR-1     spare flops with a tied clock fail the insertion-delay,        serious  every check that counts registers or clock sinks leaves the      ``make check-floorplan-fails``, ``clock-checks-fail``
          constraint and floorplan scan checks unchanged                          ``spare_`` flops out by name, prints how many, and fails on a    and ``checks-fail``, CI on commit 0a43b86 with the
                                                                                  functional flop given a spare's name                             placed netlist's equivalence proof
SPR-2     one tie cell a group breaks the fanout limit of eight          serious  five tie cells a group, at most eight inputs each, tied before   sign-off electrical, the spare table's tie nets
                                                                                  the tie repair that the groups would miss                        with their loads, read back against the routed DEF
SPR-3     a spare flop cannot be clocked by metal within the clock       serious  a clock buffer of the leaf type in each group, and a net that    the spare table's clock net and probe columns, the
          limits                                                                  drives leaf buffers with a free load named for each group        specification's section Spare cells
SPR-4     the 250 um rule assumes slack that the control logic lacks     serious  100 um in the register corner, the junction and the east end of  ``make check-floorplan`` and its bad input, the
                                                                                  N, 250 um in the bands, and what a change adds by path class     data probe of the spare table, the class table of
                                                                                                                                                   the release 2.1 run record
SPR-5     the port comparison cannot see release 2.1                     medium   the claim is dropped, and the function rests on the equivalence  equivalence and gate-level bench of the release 2.1
                                                                                  proofs and the bench on both netlists with the spares present    sign-off run
DRP-1     counting a used spare flop as functional breaks the bad        serious  three classes (both tied: spare, left out; both live: used,      CI's floorplan bad input, ``make checks-fail`` and
          inputs of release 2.1 and edits its layout inputs                       counted and printed; one of each: refused), the rule in the      ``clock-checks-fail`` on the new cases, release 2.1
                                                                                  checks under scripts/ only, new bad inputs                       stages reused unchanged in the sign-off run
DRP-2     the port comparison against release 2.1 cannot pass            serious  both RTLs under the patched testbench, told the release; only    the comparison of every bench run in ``make
                                                                                  ``s_axi_rdata[6]`` on beats answering ``STATUS`` may differ,     signoff``, its accepted beats in the release 2.2
                                                                                  each listed                                                      run record, one bad input that differs elsewhere
DRP-3     software cannot tell release 2.2 from release 2.1              minor    no block change (``ID`` is fixed), the integration notes tell    none, the integration notes carry it
                                                                                  firmware to read the chip's revision first
DRP-4     nets other than clock and reset gain loads without a fanout    minor    each net is tapped on a branch with a free load, found by        sign-off electrical on the change's layout, the
          plan                                                                    query, and the change script stops on a fanout above eight       table of tapped nets in the release 2.2 run record
FLD-1     once ``DROPPED`` is in the RTL, the unit testbenches of the    serious  both testbenches expect the flag and clear it by a write of one, ``make unit-control`` and ``make unit-counters`` in
          register file and of the counters fail, because they expect             in the fold's own change                                         CI
          bit 6 of ``STATUS`` to read 0 after calls were dropped
FLD-2     a port comparison of release 2.3 against the patched release   serious  ``make signoff`` compares ``rtl/`` file for file with the RTL of ``make fold-check`` in ``make signoff``, failing on
          2.2 simulates the same RTL files on both sides, so it passes            commit fb3826f after its patch, the function of the layout rests its three bad inputs in ``make fold-check-fails``,
          whatever the fold did                                                   on the equivalence proofs and the bench on both netlists, and    and the equivalence and gate-level bench of the
                                                                                  the comparison against release 1.3.1 leaves ``make checks``      release 2.3 sign-off run
FLD-3     the rule that a spare flop can be clocked from a net with a    serious  the spare stage places the groups where functional flops are,    the spare table check in ``make signoff`` and
          free load near its group is only reported, and 20 of the 85             the clock tree leaves a free load near every group, and the      ``make handoff``, with its bad input
          groups of release 2.1 lie 254 to 829 um from their net with             spare table check fails on a group more than 250 um from its net
          every check passing
FLD-4     the mean ``core_clk`` arrival of release 2.1 at the fast       medium   the tree keeps the macro lead of release 2.0, and figures        mean-arrival row of the release 2.3 run record
          corner (0.926 ns, 0.074 ns before release 1.0's) had 0.026 ns           outside the window go into the integration notes and the open
          of its window left, and a new tree can leave it                         items
FLD-5     an older release rebuilt after a later lock fails the lock     minor    the release table of the README states that a rebuild is judged  none
          check                                                                   against the lock of its own time
CMP-1     at 65% band A reaches the rest of the block through one 160 um serious  the outline is derived from the crossing nets, the junction, the the derivation in the specification, the global
          opening in the middle rows (run in M2), and about 450 to 540            south edge and the widest row, and run moves to S                route of trial 1 of the compact outline
          crossing nets meet about 350 tracks
CMP-2     at 65% the junction (79,600 um2) cannot hold the queue (1,108  medium   the junction is sized from its own cells as one limit of the     the derivation in the specification, the placed
          flops, 70,400 um2) and the assembler                                    derivation                                                       report of the compact trials
CMP-3     the kept strap offset of 23.0 um puts TopMetal1 straps over    medium   the offset is derived for each outline, and the floorplan check  the floorplan check and its bad input, DRC of the
          the sides of sig1, norm and run on the compact rows                     holds every strap clear of every macro side, with a bad input    compact sign-off run
CMP-4     CI took 1,548 s at 8 cores, and the plan adds a second layout  medium   the compact placement runs beside the function checks, and CI is the CI figure in the run record of release 3.0
                                                                                  measured on the machine and at 8 cores
CMP-5     the spare table check accepts a group on any tree, so r05      minor    each region's trees are enforced (``core_clk`` everywhere,       the spare table check and its bad inputs
          passed on an ``axi_clk`` net                                            ``axi_clk`` too in the register corner), with bad inputs
CMP-6     the plan's rows leave the channels of the middle rows          serious  the compact outline keeps the rows of the standard outline, with the global route of trial 2 of the compact outline
          staggered, and global route overflows in the 2 um gap between           M1's first channel over M2's channel
          them (found in the layout trial, not in the review)
CMP-7     with the straps every 37.8 um and 40 um channels, no strap     medium   the derivation takes a strap offset at least 1.5 um clear of     the derivation in the specification, the floorplan
          offset clears every macro side on many outlines, among them             every inner macro side as a fifth limit                          check's strap-sides item and its bad input
          the 60.2% outline (found in the derivation)
CMP-8     the compact register corner holds only bus-domain logic, so    minor    the tree stage taps a ``core_clk`` leaf-driving net with one     the spare table check of the compact sign-off run
          no leaf-net split brings a free ``core_clk`` load to r01,               unloaded buffer beside a group that no split or copy can serve
          r02 and r04 (found in the layout trial)
PRT-1     a master in reset lowers its valids under the raised readies,  serious  the slave takes a transfer only at an edge with valid and ready  bench run axi (untaken writes and reads at an AXI
          and the slave still executes the write with whatever the data           high, and returns to idle otherwise                              reset)
          bus carries (release 3.0)
PRT-2     the slave takes a transfer up to three core edges after the    serious  the core synchronizer has four stages, and the slave raises no   bench run resets (180 transfers against core resets
          core reset has taken effect, from its registered copy of that           ready while a stage past the first is low                        of four to nine cycles), handshake monitor in every
          reset (release 3.0)                                                                                                                      run
PRT-3     a start write that takes effect in the cycle of a call of a    medium   the pulse that follows the start write is not counted, in CALLS, bench run backpressure (a start on the edge of a
          draining run counts that call in CALLS and DROPS, since the             DROPS and WELL_FRAMES                                            call, with the call taken, dropped, or alone
          counters take the registered pulse an edge after the clear                                                                               dropped)
          (release 3.0)
PRT-4     bist_mode falls during a BIST run and the march runs on with   serious  the sequencer leaves its run through the quiet cycles, and       bench run bist (bist_mode falling at five points of
          BIST_EN high, so window writes answered OKAY are lost (release          windows and RUN are refused until it is idle                     a run, accesses around the refusal edge)
          3.0)
RST-1     the testbench still held the two-stage core synchronizer, so   serious  the bench follows the four-stage synchronizer from the pin       bench runs resets, bist and backpressure
          resets, bist and backpressure failed on the repaired RTL
RST-2     the specification had the slave stop taking transfers one      minor    the text gives the last transfer at edge 2 or 3, answered with   bench run resets (the sweep)
          axi_clk cycle before the core reset takes effect, while a               SLVERR
          write presented at edge 0 is taken at edge 3
RST-3     the refusal up to edge 6 after bist_mode falls does not hold   minor    the refusal is stated against the sequencer's idle edge          bench run bist for a fall in the march; BIST unit
          for a fall during the leave or exit cycles, where the                                                                                    testbench for a fall in each entry, leave and exit
          sequencer is idle earlier                                                                                                                cycle and in the march of each port; register file
                                                                                                                                                   unit testbench for the refusal against bist_active
RST-4     bist_mode is not synchronized and is held by case analysis in  minor    none in the RTL; the integration notes ask that it fall from a   none
          every mode, so a fall during a run meets no timed path                  register on core_clk
RST-5     no test guarded any of the four repairs                        medium   bench scenes for PRT-1 to PRT-4, each seen to fail on the RTL of the bench runs of PRT-1 to PRT-4
                                                                                  release 3.0
RST-6     documents, the crossing reason and the testbench notes still   minor    reworded                                                         the documents
          gave two-stage figures
========= ============================================================== ======== ================================================================ ===================================================

A review of the divider found that four stages would need about 7.3 ns each at the slow corner. The run state is read at E1, which leaves seven stages, E3 to E9, of two or three quotient bits each.

The review of the release 1.1 plan also checked the scan balance (693 against 687 flops, 0.87%), the gated share (5,504 of 5,508), the insertion delay of sinks behind two gates (2.49 ns against 3.0 ns), that offset 0x054 is unused in release 1.0, and that the release 1.0 database still rebuilds byte for byte, and found them sound.

The review of the release 2.2 plan also checked that the register file's unit gate enable covers both the set (the drop pulse) and the clear (every register access), that the drop in the cycle of the start write matches ``DROPS``, whose clear wins, that core reset clears the flag and the AXI reset keeps it, that one group holds enough gates for the set, the clear and the read, that the chains stay within 1%, that the gated share stays above 90%, that every net driving leaf buffers has a free load, that the frozen table holds nothing that a new sink breaks, and that the equivalence proof takes the renamed flop. The change uses a second group for the read, because the read data register of bit 6 lies about 580 um from the read multiplexer, which the plan did not foresee.

The review of the release 3.0 plan also checked the row widths (2,235, 2,066, 2,136 and 1,411 um), the south and east pin room, the space for the clock pins in the mouth of the channel between metric2 and metric3, and the static drop with the new strap count and length, and found them sound.
