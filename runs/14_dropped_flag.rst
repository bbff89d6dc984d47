Release 2.2: the dropped-call flag as a metal-only change
=========================================================

Release 2.2 adds ``STATUS.DROPPED`` (the Miyako-PCL interface specification, section Register map) to the routed database of release 2.1 by a change in Metal1 to Metal5 and Via1 to Via4 alone. ``make signoff`` rebuilds release 2.1 from its sources, byte for byte, signs it off, and then runs the change on its routed database: ``eco/dropped_flag.tcl`` wires spare cells, routes the touched nets again, and ``flow/final.tcl`` writes the final views into ``build/eco/flow/final``. The RTL, model and testbench of release 2.2 are patches in ``eco/`` applied to copies under ``build/eco/src``. The sign-off configuration of the change, ``signoff/miyako_pcl_eco.toml``, includes the locked limits, takes the patched RTL resynthesized for equivalence, and holds a ``[frozen]`` table against the routed DEF of release 2.1 with goals of no cell added, removed, moved or resized.

The sign-off run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit fb3826f beside the project folder, so that the lock was judged. It took 6,877 s at 8 threads and ended in SIGNOFF PASS for both configurations: release 2.1 with 30 checks passed (frozen, rebuilt, levels and record not applicable) and release 2.2 with 31 passed (rebuilt, levels and record not applicable), the lock judged and all ten planted faults caught in each. Release 2.1's final netlist and routed DEF equal those of its own release run byte for byte (6b8c58d7..., 2a821cc0...), and the final views of the change equal the working tree's (DEF a0b35acc..., netlist d525a44d...). Every project check passed on both final netlists.

Objects and groups
------------------

The script finds every object by query and stops if one is missing. The status write decode is the one net two cells back from the D pins of all three error flags, and the ``STATUS`` read select the one net that each error flag meets in an ``a22oi`` of the read multiplexer of its bit. Each tapped net is the branch of its buffer tree, of the root's polarity and with fewer than eight loads, nearest the flag's group.

=================================== ======================================= ===== ================
object                              found                                   loads distance (um)
=================================== ======================================= ===== ================
registered drop pulse               ``u_call_queue.call_dropped``           4     20.0
status write decode                 ``_02839_``                             3     120.7
write data bit 6                    ``_02744_``, a branch of ``u_regs.``    5     126.1
                                    ``access_data[6]``
``STATUS`` read select              ``net6259``                             5     93.3
gated clock, a net of leaf buffers  ``clknet_0__00757_``                    4     22.4
reset of the control registers      ``net5727``                             7     115.0
scan enable                         ``net7818``                             2     20.0
scan link                           ``u_regs.calls[3]`` to                  3     21.4
                                    ``u_regs.cfg_emit_bias[11]``
flag group                          ``b11`` in band B                             182.2 from the
                                                                                  error flags
read group                          ``a03`` in band A                             48.5 from the read
                                                                                  data register
=================================== ======================================= ===== ================

The plan looked for one group in the register corner. The control and status registers of the register file and the read multiplexer of bit 6 lie in band B near (1,100, 505) um, but the read data register of bit 6 lies in band A near (1,104, 1,089) um, 580 um north, and the register corner at the south-west corner holds neither. The flag therefore uses the free group nearest the error flags, ``b11``, which also lies 20 um from the drop pulse's branch to the unit gate enable, and the read uses ``a03`` beside the read data register. One long net, from ``b11``'s data buffer to ``a03``, carries the read term, so neither the existing read path nor the drop pulse's net to the gate enable gets a long branch.

Cells and nets
--------------

================================== ==================== ===================================================
cell                               master               use
================================== ==================== ===================================================
``spare_b11_nand2_0``              ``sg13g2_nand2_1``   clear term, decode and write data bit 6
``spare_b11_aoi21``                ``sg13g2_a21oi_1``   next state inverted, the drop pulse wins
``spare_b11_inv_0``                ``sg13g2_inv_1``     next state
``spare_b11_flop_0``               ``sg13g2_sdfrbpq_1`` the flag, output net ``u_regs.dropped``
``spare_b11_clock_buf``            ``sg13g2_buf_4``     clock from ``clknet_0__00757_``
``spare_b11_nand2_1``              ``sg13g2_nand2_1``   read term, ``STATUS`` select and flag
``spare_b11_buf``                  ``sg13g2_buf_4``     drives the read term to ``a03``
``spare_a03_inv_0``                ``sg13g2_inv_1``     the other sources of bit 6, inverted
``spare_a03_nand2_0``              ``sg13g2_nand2_1``   the OR of both into the read data register
================================== ==================== ===================================================

The change reconnected 24 nets, 9 of them new, and added 633.4 um of wire in all. The read term's net is the longest new one (1,202.5 um). The old net of bit 6, which ran 2,576 um from its buffer beside the read multiplexer to the read data register, now ends at ``a03``'s inverter beside that register and is 1,338 um long. The tie net ``spare_b11_low_0`` keeps its tie cell with no load: the first run took the tie off its net, and the sign-off's frozen check then counted that cell, written with no connection, as removed (``cells_removed`` 1), so the tie stays on its net.

====================================== ====== ====== =========== ===========
net                                    loads  loads  wire (um)   wire (um)
                                       before after  before      after
====================================== ====== ====== =========== ===========
``u_call_queue.call_dropped``          4      5      720.2       736.5
``_02839_`` (status write decode)      3      4      49.5        193.8
``_02744_`` (write data bit 6)         5      6      755.6       890.4
``net6259`` (``STATUS`` read select)   5      6      152.5       263.7
``clknet_0__00757_``                   4      5      342.0       349.8
``net5727`` (reset)                    7      8      106.9       168.9
``net7818`` (scan enable)              2      3      20.9        31.8
``u_regs.calls[3]`` (scan link)        3      3      31.2        42.1
``net4390`` (old read data bit 6)      1      1      2,575.9     1,337.8
``u_regs.dropped``                     0      3      0           60.8
``eco_status_dropped_far_n``           0      1      0           1,202.5
other new nets (7)                     0      1      0           4.3 to 40.9
tie nets of ``b11`` and ``a03`` (6)    5 to 8 0 to 7 8.0 to 19.6 0 to 9.8
====================================== ====== ====== =========== ===========

Every fanout stays within eight, which the script checks before it routes and sign-off electrical checks after (28 of 28 items). Detailed routing ended with 0 violations and the antenna check with none, so no jump to a higher layer was needed.

Timing of the change
--------------------

The script times each path through the change before and after at every mode and corner, on the flow's extraction (``build/eco/flow/dropped/paths.tsv``). The class slacks of release 2.1 after routing were +0.525 ns for the clock gate enables, +0.930 ns for the register window read and +0.979 ns for the register file and AXI slave (runs/13_spare_cells). Setup at the slow corner and hold at the fast corner, func mode:

=============================== ============ ============ ============ ============
path (worst endpoint)           setup before setup after  hold before  hold after
=============================== ============ ============ ============ ============
gate enables, every clock gate  +0.465       +0.454       +0.313       +0.313
read data bit 6                 +1.611       +1.679       +0.715       +0.426
set and clear into the flag     none         +2.244       none         +0.277
flag to read data bit 6         none         +5.975       none         +0.426
scan in (shift: hold)           none         +6.747       none         +0.135
scan out (shift: hold)          +6.862       +6.799       +0.145       +0.108
reset of the flag (recovery)    none         +4.077       none         +1.155
=============================== ============ ============ ============ ============

The tap of the drop pulse cost the gate enables 0.011 ns. Read data bit 6 gained setup, because its long net now ends at the read group's inverter, and lost hold, which stays above 0.4 ns. The flag's clock arrives at 2.482 ns at the slow corner, against 2.518 and 2.509 ns at its scan neighbours, because its clock buffer hangs on the net that drives the leaf buffers, parallel to them. No hold or slew fault needed spare cells or a detour.

Sign-off of the change: setup +0.519 ns and hold +0.078 ns over every mode and corner (release 2.1 in the same run: +0.530 and +0.078 ns), 63 of 63 slack items.

Checks of the final netlist
---------------------------

``make eco-checks`` ran the project's checks on the final views of the change with the patched testbench (``+release=2.2``), beside ``make checks`` on release 2.1 in the same run:

==================================== ================================= =================================
check                                release 2.2                       release 2.1
==================================== ================================= =================================
scan chains, every one shifted       692 to 693, chain 4 693 with the  692 to 693
                                     flag, 0.14% apart
registers with a reset, known in     5,536, 0 unknown                  5,535, 0 unknown
reset
used spares counted                  ``spare_b11_flop_0``              none
insertion delay, slow corner         2.633 ns to flops, 1.253 ns to    2.631 ns, 1.253 ns
                                     macro pins
flops behind clock gates             5,537 of 5,710 (97.0%)            5,536 of 5,710 (97.0%)
full-load power, standard cells      23.518 mW (78.530 mW with SRAMs)  23.504 mW (78.516 mW)
partial-load power, standard cells   12.203 mW (34.231 mW, 43.6%)      12.189 mW (34.217 mW, 43.6%)
idle power, standard cells           1.474 mW (6.3%)                   1.473 mW (6.3%)
static drop at 1.25 times full load  VDD 1.393%, VSS 1.393%            1.393%, 1.393%
sign-off static drop                 0.301% at 19.87 mW                0.301% at 19.86 mW
throughput, call latency             1.0000, 11 cycles                 1.0000, 11 cycles
utilization after routing            54.93%                            54.93%
==================================== ================================= =================================

The change adds 0.014 mW at full load, the clock and switching of the flag and of the nets that it loads. The mean arrival of ``core_clk`` at the registers is 2.332, 1.436 and 0.927 ns at the slow, typical and fast corners, against 2.330, 1.435 and 0.926 ns in release 2.1 and 2.330, 1.482 and 1.000 ns in release 1.0, so it stays within 0.1 ns of release 1.0's.

Layers and ports
----------------

The layer XOR of the two GDS (``make gds-xor``) finds differences only on Metal2 to Metal5 and Via1 to Via4, and none on Metal1, TopVia1, TopMetal1 or any base layer:

=========== ======== ============
layer       polygons area (um2)
=========== ======== ============
Via1        30       0.69
Metal2      772      118.40
Via2        109      3.93
Metal3      313      354.76
Via3        49       1.77
Metal4      675      371.95
Via4        87       3.14
Metal5      261      930.87
=========== ======== ============

The port comparison runs every bench run on the RTL of release 2.1 with ``+release=2.1`` and on the patched RTL with ``+release=2.2``, both under the patched testbench, and both end in ``BENCH PASS``. Eleven runs are equal at every edge. In ``backpressure`` 11 ``STATUS`` answers differ in bit 6 alone (0x01 against 0x41, and once 0x00 against 0x40). The comparison first accepted a difference only at the AXI edge of such a beat, as the design review asks (DRP-2), and then failed, because ``s_axi_rdata`` is a register that shows the answer from the edge at which it is presented and holds it after the beat until the next answer, and the recording samples every edge of both clocks: 5 beats were accepted and 70 edges rejected, all of them bit 6 of a ``STATUS`` answer. The rule now accepts bit 6 alone wherever both sides show the data of a read beat that answers ``STATUS``, before or after that beat, and lists each beat with its count of edges. A difference of bit 6 in the answer of another register, of another bit in a ``STATUS`` answer, or of another port still fails, each seen once on a bad input (``make port-compare-eco-fails``).

Hand-off
--------

``make handoff`` in the release clone, after its sign-off run, wrote the views of both releases and read each one back. The abstract of release 2.2 equals that of release 2.1 at the boundary (2,555.52 by 1,598.94 um, 236 pins of 244 shapes, obstructions on 6 layers in 187 rectangles, 0 differences). The spare table of release 2.2 marks the used cells of groups ``a03`` and ``b11`` and probes 84 groups, since ``b11`` has no free buffer left. The hand-off has no scan chain file, and the chain lengths stand in the integration notes. The bad inputs (an abstract with ``frame_valid`` moved by 2 um, and the release 2.1 table read against the release 2.2 layout) fail in ``make eco-handoff-fail``, which was run in the working tree.

Testbench and mutants
---------------------

The patched testbench passes all twelve runs on both RTLs under the sign-off command's simulator (16 of 16 bench items each), and fails on six broken copies of the patched register file (clear winning over set, start clearing the flag, AXI reset clearing it, strobe 0 ignored, set only while ``RUN`` is high, reset value 1). The same-cycle scenes were confirmed by a probe copy of the RTL that printed the drop pulse, the clear and the start each cycle, which is not part of the patch. Mutants on the patched RTL with the default draw: 29 of 30 and 20 of 20, coverage 99.79% of lines and 99.51% of branches. The survivor is ``read_check`` of the BIST collar never reset, the same as in releases 1.3 to 2.1, for which no legal reset sequence shows a difference. No mutant of the default draw falls on the new lines, and no draw of another seed was run. The ten planted faults are caught in the change's configuration too.

Hold buffers of release 2.1
---------------------------

Release 2.1's routed repair added 141 hold buffers against 76 in release 2.0 (both rebuilt here from their commits). Before that repair, 135 endpoints of release 2.1 lay below the hold margin of 0.08 ns at the fast corner, against 90 in release 2.0, and in func mode 48 of them were scan data pins against 30. 47 of those 48 scan links are the same register pairs in both releases, so the stitching did not cause it. Timed on the routed databases before the repair, those 48 links lost 0.053 ns of hold slack on average from release 2.0 to 2.1, of which 0.043 ns is clock skew: the launching flops are clocked 0.022 ns earlier and the capturing flops 0.020 ns later. The extra buffers therefore follow from the clock tree that release 2.1 built on its own placement, mostly at the register file's answer and read data registers and at the sig1 macro's inputs. Why the tree builder's clusters changed there was not traced. A metal-only change adds no buffer, and release 2.2 keeps release 2.1's 168.

What failed or went unchecked
-----------------------------

- The first run hung the flag's clock buffer on a leaf net, which clocks the flag one buffer after its neighbours. The Miyako-PCL specification (section Clocking a spare flop) asks for a net that drives leaf buffers, and the script now picks one.
- The first frozen check counted the tie taken off its net as a removed cell, as above.
- The port comparison's first rule could not pass, as above.
- Group ``a03`` is now partly used (its ``inv_0`` and ``nand2_0``), so the spare table gives it no data probe, and group ``b11`` has no free buffer left for a clock probe.
- The read term crosses 1,202 um of the die on one ``sg13g2_buf_4``. Its path keeps +5.975 ns, so it was not split.
- Mutant draws of other seeds, and a mutant on the new lines, were not run.
- The landing checks now also build the patched testbench for the sign-off command's bench check, a second simulator build of about 520 s that runs beside the function checks. ``.ci/run`` on a clean clone of commit 6c62905 with an empty home folder passed 16 of 16 checks in 733 s on 15 cores, and in 1,365 s when pinned to 7 cores, which is over the 20-minute aim.
