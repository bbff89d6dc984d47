Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a concrete failing case. The table gives the fix now in the specification and the test or run that covers it. Bench runs are named as in the testbench's run table, and flow runs by their stage.

========= ============================================================== ======== ================================================================ ===================================================
finding   failing case                                                   severity fix                                                              covered by
========= ============================================================== ======== ================================================================ ===================================================
DR-1      a 300-step pulse saturates the 8-bit width and overflows the   serious  a run that reaches 255 steps makes a call with ``continued`` set  bench run ``numbers`` (600 steps give calls of 255,
          21-bit sum, and its start comes out 90 frames late                      and starts again at the next step                                255 and 90 with consecutive starts), model tests
DR-2      unit gates that follow the frame phase lose the metric and     serious  each unit gate opens from the valid bits of its own stages       bench run ``workload`` (pulses ending on wells 501
          run-state writes and calls of wells 501 to 511                                                                                           to 511, latency checked)
DR-3      a reset of one domain changes request bits inside the other   serious  both resets are synchronized on assertion and release, every     bench run ``resets``
          domain's capture window, so a wrong word is written or the              flop is cleared from that signal, each domain sees the other's
          bus hangs                                                               reset as a registered level, the core copies each request
DR-4      the middle of the south edge lies on metric3, so the clock    serious  both clock ports enter at the mouth of the metric2 and metric3   floorplan check in CI (pin sides, no pin over a
          ports cannot be reached                                                 channel                                                          macro), clock trunk length after the first tree
DR-5      at ``K`` = 3 seven 685 um macros do not fit rows M2 and S       serious  the ``K`` = 3 variant moves norm to N and run to M1                trial floorplan at the chosen ``K``
DR-6      a 0.5 ns early macro branch leaves about -0.4 ns of hold at    minor    a 0.9 ns early branch, tied masks, one-register BIST data,       hold at both corners after the first tree, with
          the slow corner on about 2,500 macro pins                              budgeted hold buffers                                            the count of hold buffers
DR-7      differences of 400 and 380 with coefficients 100 and 90 do     minor    dot products rounded by 5 bits to 16-bit partial sums, 17-bit    bench run ``numbers``, model tests
          not fit a 16-bit partial sum                                            fit, amplitude shifted by 3 and clamped to 13 bits
DR-8      a start frame counted in frames and a 13-bit mean in a 16-bit  minor    the call carries the start step and a mean with three fraction   structure check on the synthesized and final
          field leave constant call bits                                          bits                                                             netlists, every call field checked by the bench
DR-9      the 28-bit start step wraps after 2^28 steps                   minor    the interface specification states the wrap                      none, no simulation reaches it
DR-10     a signature write taken just after the core reset in BIST      minor    window accesses and a start answer SLVERR while ``bist_mode`` is  bench run ``bist``, assertion in every memory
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
========= ============================================================== ======== ================================================================ ===================================================

A review of the divider found that four stages would need about 7.3 ns each at the slow corner. The run state is read at E1, which leaves seven stages, E3 to E9, of two or three quotient bits each.
