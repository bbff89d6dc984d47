Miyako-PCL integration notes
============================

Miyako-PCL is delivered as a hard block in one of two outlines, which lay out the same synthesized netlist. The standard outline keeps the outline, floorplan and pins of release 2.1, and the compact outline is the smaller outline first laid out in release 3.0 (the Miyako-PCL specification, section Compact outline). This document describes release 3.1, whose figures below are those of the layouts and project checks of its release clone (commit 7da0d27), where a run names no other release. A chip takes one outline or the other for all its slices, because both have the module name, ports and abstract name ``miyako_pcl``.

======== ============================ ============================ =========================
outline  die                          core                         die area
======== ============================ ============================ =========================
standard 2,555.52 x 1,598.94 um       2,551.68 x 1,591.38 um       4,086,123 um2
compact  2,352.48 x 1,470.42 um       2,348.64 x 1,462.86 um       3,459,134 um2
======== ============================ ============================ =========================

In both the core stands 1.92 um inside the die at the west and east sides and 3.78 um (one cell row) at the north and south sides, so that the rails, wells and implants of the edge rows stay within the die, and the GDS check of ``make handoff`` confirms that no shape crosses the die edge. Unless a section names the compact outline, the figures of this document are those of the standard outline. The chip places 64 copies in a row between the readout front end in the west and the read assembler in the east. This document gives what the chip must provide and what it may rely on at the block's boundary. The ports, the registers and the behaviour seen at them are given in the Miyako-PCL interface specification, and the function and the floorplan in the Miyako-PCL specification. Figures that come from a run name it. The others are settings of the block's constraints and flow.

Pins and layers
---------------

Signals are routed inside the block on Metal2 to Metal5 (Metal1 holds the cells and the rails), and the supply grid takes TopMetal1 over the whole block. The chip must route over the block on TopMetal2 only. The block's pins stand on the edges below, on the vertical layer Metal2 along the south edge and on the horizontal layer Metal3 along the west and east edges.

================================================================================= ===== ========= ==============================
pins                                                                              side  layer     span along the edge
================================================================================= ===== ========= ==============================
``frame_valid``, ``frame_data``                                                   west  Metal3    y = 1,037.0 to 1,151.2 um
``call_valid``, ``call_data``, ``call_ready``                                     east  Metal3    y = 590.1 to 662.3 um
``s_axi_*``, ``scan_*``, ``bist_*``, ``test_mode``, ``core_rst_n``, ``axi_rst_n`` south Metal2    x = 2.4 to 411.4 um
``core_clk``, ``axi_clk``                                                         south Metal2    x = 1,116.0 and 1,126.1 um
``VDD``, ``VSS``                                                                  north TopMetal1 five taps each, section Supply
================================================================================= ===== ========= ==============================

The spans are those of the final layout of ``make signoff``, commit df41dba. Releases 1.1 and 1.2 keep every pin of release 1.0 in place, release 1.2 by placing its pins from a table of the release 1.0 layout. The clock pins stand at the mouth of the channel between the macros metric2 and metric3, where the clock trunk starts.

The compact outline keeps the side, layer and order along each edge of every pin of release 1.0, and places them again for its own edges. The west pins are centred on band A and the east pins on the middle of the rows M1 and M2, both at the spacing of release 1.0's table. The south pins are packed at 0.96 um from x = 2.4 um and step over the supply straps. The clock pins stand at the mouth of the channel between metric2 and metric3. The compact outline's pin table gives every pin's place.

================================================================================= ===== ========= ==============================
pins, compact outline                                                             side  layer     span along the edge
================================================================================= ===== ========= ==============================
``frame_valid``, ``frame_data``                                                   west  Metal3    y = 1,050.00 to 1,164.24 um
``call_valid``, ``call_data``, ``call_ready``                                     east  Metal3    y = 710.64 to 782.88 um
``s_axi_*``, ``scan_*``, ``bist_*``, ``test_mode``, ``core_rst_n``, ``axi_rst_n`` south Metal2    x = 2.40 to 165.60 um
``core_clk``, ``axi_clk``                                                         south Metal2    x = 912.00 and 922.08 um
``VDD``, ``VSS``                                                                  north TopMetal1 five taps each, section Supply
================================================================================= ===== ========= ==============================

The spans are those of the final layout of the release 3.0 sign-off run, and the pins stand at the same places in release 3.1.

Clocks
------

``core_clk`` (8.00 ns) and ``axi_clk`` (16.00 ns) must come from the chip's clock controller, with every rising edge of ``axi_clk`` aligned to a rising edge of ``core_clk``. The block times every path between them as synchronous, so any skew between the two at the block's pins comes out of the margin of those transfers. The block's ``axi_clk`` tree is balanced to its ``core_clk`` tree at the registers that cross between them.

The neighbouring blocks balance their trees to the mean arrival of each clock at the block's registers, which is also the reference of every port budget below. The sign-off command takes the mean over the rising-edge registers, midway between the early and late arrival with the derates of 5% applied, and it leaves out the macros and the clock gates. The final timing reports give the latest and the earliest clock pin of each corner, the latest with the late derate and the earliest with the early derate. The insertion-delay check gives the latest arrival at every flop, latch and macro clock pin at the slow corner with the late derate, and it alone is compared with the specification's limit of 3.0 ns at the slow corner to every flop and macro pin. The macro clock pins hang on an early branch, so they are the earliest sinks. All three time the routed layout on extracted wires. The arrivals of release 2.3, which are those of the standard outline of release 3.0, are given in section Releases.

The compact outline has a clock tree of its own, with the structure and the macro lead of release 2.0. Its arrivals below are the compact slice's own figures, and the neighbours of a compact slice balance their trees to them. The window of 0.1 ns around the arrivals of release 1.0 belongs to the standard outline alone.

============================================ ============= ============= ============= ===========================================================
insertion delay, compact outline             slow          typical       fast          run
============================================ ============= ============= ============= ===========================================================
``core_clk``, mean at the registers          2.372 ns      1.486 ns      0.979 ns      sign-off command, release 3.0 sign-off run
``axi_clk``, mean at the registers           2.287 ns      1.428 ns      0.954 ns      same
latest flop or latch clock pin, late derate  2.798 ns      not timed     not timed     insertion-delay check, ``make clock-latency``, same run
latest macro clock pin, late derate          1.202 ns      not timed     not timed     same
``core_clk``, mean, release 3.1              2.432 ns      1.514 ns      0.994 ns      sign-off command, release 3.1 sign-off run
``axi_clk``, mean, release 3.1               2.436 ns      1.520 ns      1.012 ns      same
latest flop or latch clock pin, 3.1          2.767 ns      not timed     not timed     insertion-delay check, same run
latest macro clock pin, 3.1                  1.352 ns      not timed     not timed     same
============================================ ============= ============= ============= ===========================================================

============================================ ============= ============= ============= ===========================================================
insertion delay                              slow          typical       fast          run
============================================ ============= ============= ============= ===========================================================
``core_clk``, mean at the registers          2.330 ns      1.435 ns      0.926 ns      sign-off command, ``make signoff`` of release 2.1
``axi_clk``, mean at the registers           2.359 ns      1.466 ns      0.974 ns      same
latest flop or latch clock pin, late derate  2.631 ns      not timed     not timed     insertion-delay check, ``make clock-latency``, same run
latest macro clock pin, late derate          1.253 ns      not timed     not timed     same
``core_clk``, mean, release 3.1              2.275 ns      1.408 ns      0.911 ns      sign-off command, release 3.1 sign-off run
``axi_clk``, mean, release 3.1               2.219 ns      1.380 ns      0.920 ns      same
latest flop or latch clock pin, 3.1          2.563 ns      not timed     not timed     insertion-delay check, same run
latest macro clock pin, 3.1                  1.248 ns      not timed     not timed     same
``core_clk``, mean, release 2.0              2.313 ns      1.437 ns      0.937 ns      sign-off command, ``make signoff`` of release 2.0
``axi_clk``, mean, release 2.0               2.306 ns      1.435 ns      0.956 ns      same
latest register clock pin, late derate, 2.0  2.61 ns       not reported  1.04 ns       final timing reports of ``make backend``, same run
earliest macro clock pin, early derate, 2.0  1.04 ns       not reported  0.43 ns       same
latest flop or latch clock pin, 2.0          2.582 ns      not timed     not timed     insertion-delay check, ``make clock-latency``, same run
``core_clk``, mean, release 1.3              2.298 ns      1.427 ns      0.933 ns      sign-off command, ``make signoff`` of release 1.3
``axi_clk``, mean, release 1.3               2.283 ns      1.423 ns      0.945 ns      same
``core_clk``, mean, release 1.2              2.420 ns      1.540 ns      1.039 ns      sign-off command, ``make signoff`` of release 1.2
``axi_clk``, mean, release 1.2               2.402 ns      1.505 ns      1.003 ns      same
``core_clk``, mean, release 1.0              2.330 ns      1.482 ns      1.000 ns      sign-off command, ``make signoff``, commit df41dba
``axi_clk``, mean, release 1.0               2.341 ns      1.465 ns      0.975 ns      same
============================================ ============= ============= ============= ===========================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the macros' views at -55 C). In release 1.3 the latest register clock pin at the slow corner was the same flop, ``u_baseline.hold2``, in the final timing report and in the insertion-delay check, which read it 0.02 ns earlier, because the two extract the wires separately.

Releases 1.2 and 1.3 each have a clock tree of their own. The mean arrivals of release 1.3 lie within 0.1 ns of those of release 1.0, which releases 1.0 and 1.1 share: ``core_clk`` is 0.032, 0.055 and 0.067 ns earlier at the slow, typical and fast corners, and ``axi_clk`` 0.058, 0.042 and 0.030 ns earlier. Release 1.2 was 0.090, 0.058 and 0.039 ns later for ``core_clk``. A neighbour balanced to release 1.0 within its usual tolerance of 0.1 ns needs no change, and one that balances more closely takes the release 1.3 figures above. The stage gates of release 1.3 put a second gate on the path to 2,002 more flops, and the register trees are built without ``sg13g2_buf_16``, so the tree differs from that of release 1.2 below every unit gate. The insertion delay of each clock-gate level and the lead of the macro branch are given in the Miyako-PCL specification, section Clocks and reset.

Release 2.0 has a clock tree of its own too. Its mean arrivals of ``core_clk`` lie 0.017, 0.045 and 0.063 ns before those of release 1.0, and those of ``axi_clk`` 0.035, 0.030 and 0.019 ns before, so a neighbour balanced to release 1.0 within 0.1 ns needs no change. The macro branch leads the flops by 1.2 ns from release 2.0, against 1.3 ns before, because the tree reached 1.12 ns without a delay stage on the flops' branch, and the stage that a lead of 1.3 ns took put the flops' mean arrival 0.157 ns after release 1.0's at the slow corner. The macros are therefore clocked about 0.15 ns later than in release 1.3 relative to the flops.

Port budgets
------------

The chip must meet the budgets below at the block's pins. Each delay counts from the mean arrival of the port's clock at the block's registers, as given above. For an input the budget is the latest arrival at the pin after that edge, and for an output the part of the period that the receiver may take before the next edge. The minimum of 0 is the hold side, so an input must hold its value until the edge, and an output holds its value until the edge. Every input is timed with a ``sg13g2_buf_4`` driver and every output with a 10 fF load.

================================================= ===================== =============== =============
ports                                             clock                 func and bist   shift
================================================= ===================== =============== =============
``frame_valid``, ``frame_data``, input            ``core_clk``          3.5 ns, min 0   7.8 ns, min 0
``call_valid``, ``call_data``, output             ``core_clk``          4.3 ns, min 0   7.8 ns, min 0
``call_ready``, input                             ``core_clk``          4.3 ns, min 0   7.8 ns, min 0
``s_axi_*`` inputs                                ``axi_clk``           7.8 ns, min 0   7.8 ns, min 0
``s_axi_*`` outputs, ``bist_done``, ``bist_fail`` ``axi_clk``           7.8 ns, min 0   7.8 ns, min 0
``scan_in``, input, and ``scan_out``, output      ``core_clk`` in shift held constant   7.8 ns, min 0
``scan_en``, ``test_mode``, ``bist_mode``         none                  held constant   held constant
``core_rst_n``, ``axi_rst_n``                     own clock in shift    at most 8.00 ns 7.8 ns, min 0
================================================= ===================== =============== =============

In every mode the pins that select the mode are held constant by case analysis, and so are ``scan_in`` and ``scan_out`` in func and bist. The reset pins carry no clock in func and bist. The path from each reset pin to the first stage of its synchronizer is held to one core period there, and hold is not checked on it. In shift the reset pins act directly through the synchronizer bypass and are timed on their own clock.

Supply
------

``VDD`` and ``VSS`` enter only on the north edge, each at five taps. Each tap is a TopMetal1 pin of 7.0 um by 10.0 um, from y = 1,588.94 um to the edge, on the end of a strap of the block's grid. The chip's supply must land on all ten taps. The other straps of the block end at the north edge without a pin, and the chip must not connect to them.

====== ====================================================
rail   tap centres, x (um)
====== ====================================================
VDD    24.9, 629.7, 1,310.1, 1,914.9, 2,519.7
VSS    62.7, 667.5, 1,272.3, 1,877.1, 2,481.9
====== ====================================================

The taps are those of the final layout of ``make signoff``, commit df41dba, and releases 1.1 and 1.2 have the same. They lie on fixed straps, which the grid places from the core's west edge, so they move only if the grid or the core moves. The block leaves TopMetal2 empty, so the chip may run its own grid and signals over the block on TopMetal2. The block's own static drop is held to 2% of the supply at 1.25 times full-load power, and the chip's drop adds to it. The full-load power and the block's drop are given in the Miyako-PCL power document.

The compact outline keeps the grid's layers and pitches with a strap offset of its own (17.77 um from the core's west edge, against 23.0 um), and its taps stand at the x below, from y = 1,460.42 um to the edge.

====== ====================================================
rail   tap centres, compact outline, x (um)
====== ====================================================
VDD    19.7, 624.5, 1,153.7, 1,758.5, 2,287.7
VSS    57.5, 662.3, 1,191.5, 1,796.3, 2,325.5
====== ====================================================

Reset, modes and test
---------------------

The reset pins, their minimum width and the effect of each reset are given in the Miyako-PCL interface specification, section Resets. The memory BIST is given in its section Memory BIST, and scan access in its section Test mode. The block is signed off in the three modes below, and ``test_mode``, ``scan_en`` and ``bist_mode`` must be static within each. The one exception is a fall of ``bist_mode`` during a BIST run, which abandons the run. ``bist_mode`` is not synchronized inside and is held by case analysis in every mode, so it must then fall from a register on ``core_clk``.

======== ============= =========== ============= ======================================================
mode     ``test_mode`` ``scan_en`` ``bist_mode`` clocks
======== ============= =========== ============= ======================================================
func     0             0           0             ``core_clk`` 8.00 ns, ``axi_clk`` 16.00 ns
bist     0             0           1             as func
shift    1             1           0             both 40 ns, rising edges aligned
======== ============= =========== ============= ======================================================

In shift every clock gate is held open by ``scan_en``, and the reset synchronizers are bypassed, so each reset pin acts directly. Capture, with ``test_mode`` high and ``scan_en`` low, is not one of the signed-off modes.

The block has eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, with no inversion along any chain. A chain that passes from one clock's registers to the other's has a lockup latch there. ``scan_out`` is held low outside ``test_mode``.

============ ========== ======================================================
chains       flops      run
============ ========== ======================================================
0 to 2       693 each   ``make check-scan`` in ``make signoff`` of release 2.0
3 to 7       692 each   same
all          5,539      same
4            693        release 2.2, ``make signoff`` of commit fb3826f
all          5,540      same
0 to 3       693 each   release 2.3, ``make check-scan`` in ``make signoff``
4 to 7       692 each   same
all          5,540      same
all          5,540      compact outline, release 3.0 sign-off run (692 to 693 a chain)
0 to 6       693 each   release 3.1, both outlines, ``make check-scan`` in the release clone
7            692        same
all          5,543      same
============ ========== ======================================================

Releases
--------

Release 1.0 is the block as first signed off (commit 5578dc8). Release 1.1 (commit ec3408d) adds the read-only register ``QUEUE_PEAK`` (offset 0x054, given in the Miyako-PCL interface specification, section Register map) and was made as a functional ECO on the routed database of release 1.0, keeping its ports, pin shapes, outline, placement and clock tree. Release 1.2 has the function of release 1.1 and a new layout from the sources, with the outline, pins, macro placement, power grid and scan chain count of release 1.0, so the pin table, the supply taps and the port budgets of this document hold for all three. At the boundary release 1.2 differs from release 1.1 only in its clock arrivals, given under Clocks, and in the Liberty arcs that follow from its own layout. Release 1.3 keeps the function of release 1.2 cycle for cycle at every port and adds stage clock gates inside the pipeline for power. It lays the block out anew with the same outline, pin table, macro placement, grid and scan chain count, so at the boundary it too differs only in its clock arrivals and Liberty arcs, and in its power, given in the Miyako-PCL power document (section Release 1.3): 21.371 mW of standard cells at full load, 11.158 mW at partial load and 1.491 mW at idle, against 23.365, 16.980 and 1.677 mW for release 1.2. The hand-off of release 1.3 also changes its parasitic files, as the next section gives. Register reads of offset 0x054 answer SLVERR in release 1.0 and OKAY from release 1.1 on.

Release 2.0 is the 125 MHz grade, for chips whose neighbouring blocks run at that rate, and release 1.3.1 stays the 115 MHz grade. It keeps the function of release 1.3.1 cycle for cycle at every port, the register map, the outline, the pin table of release 1.0, the macro placement, the grid and the scan chain count. At the boundary it differs in these:

================================= ===================================================== =========================================
item                              release 2.0                                           release 1.3.1
================================= ===================================================== =========================================
clock periods, func and bist      ``core_clk`` 8.00 ns, ``axi_clk`` 16.00 ns            8.70 ns and 17.40 ns
port budgets                      unchanged in ns (3.5, 4.3 and 7.8 ns), so the south   the same budgets of a 17.40 ns period
                                  edge keeps 8.2 ns of a 16.00 ns period for its wire
mean clock arrival, ``core_clk``  2.313, 1.437 and 0.937 ns                             2.298, 1.427 and 0.933 ns
Liberty models                    arcs of the release 2.0 layout, written at 8.00 ns    arcs of the release 1.3 layout at 8.70 ns
standard-cell power               23.574, 12.236 and 1.505 mW at full, partial and idle 21.371, 11.158 and 1.491 mW
power with the SRAMs              78.586 and 34.264 mW at full and partial load         71.957 and 31.414 mW
================================= ===================================================== =========================================

The arrivals are those of the sign-off command and the power figures those of ``make check-power``, both in the sign-off run of release 2.0 (run record Release 2.0: the 125 MHz speed grade) and of release 1.3. Scan shift stays at 40 ns, and its budgets and the reset budgets in shift do not change. Each release is rebuilt from its own commit, as the Miyako-PCL releases chapter gives.

Release 2.1 is the 125 MHz block of release 2.0 with 85 groups of spare cells in its base layers, so that a later functional fix can be made in the metal and via layers alone (the Miyako-PCL specification, section Spare cells). Its RTL equals that of release 2.0 file for file, and it keeps the function, register map, clocks, outline, pin table of release 1.0, macro placement, grid, scan chain count and port budgets. The LEF abstract has the outline and the 236 pin shapes of release 2.0 exactly, and the same blocked layers. At the boundary it differs in these:

================================= ===================================================== =========================================
item                              release 2.1                                           release 2.0
================================= ===================================================== =========================================
mean clock arrival, ``core_clk``  2.330, 1.435 and 0.926 ns                             2.313, 1.437 and 0.937 ns
mean clock arrival, ``axi_clk``   2.359, 1.466 and 0.974 ns                             2.306, 1.435 and 0.956 ns
Liberty models                    arcs of the release 2.1 layout, written at 8.00 ns    arcs of the release 2.0 layout
standard-cell power               23.504, 12.189 and 1.473 mW at full, partial and idle 23.574, 12.236 and 1.505 mW
power with the SRAMs              78.516 and 34.217 mW at full and partial load         78.586 and 34.264 mW
netlist                           1,615 spare cells named ``spare_*``, outputs open     no spares
================================= ===================================================== =========================================

The mean arrivals of ``core_clk`` lie 0.000, 0.047 and 0.074 ns before those of release 1.0 and those of ``axi_clk`` 0.018 ns after to 0.001 ns before them, so a neighbour balanced to release 1.0 within 0.1 ns needs no change. The spare flops have their clock tied and add no clock sink. The hand-off adds the spare table (``spares.tsv``), from which a metal-only change starts: each group's place, its cells, its tie nets with their loads, and the clock net near it with a free load.

Release 2.2 adds the sticky flag ``STATUS.DROPPED`` (bit 6, the Miyako-PCL interface specification, section Register map) to release 2.1 as a change in its metal and via layers alone, made from its spare cells on its routed database. Every cell, cell place, fill cell, pin, the outline, TopMetal1 and TopVia1 are those of release 2.1, so the chip's masks of the base layers, TopVia1 and TopMetal1 stay, and the masks of Metal1 to Metal5 and Via1 to Via4 are made again. The layer XOR of the two layouts differs on Metal2 to Metal5 and Via1 to Via4 only (Metal1 happens not to change). The LEF abstract equals release 2.1's at the boundary: outline, the 236 pins with their 244 shapes and the obstructions on 6 layers. At the boundary release 2.2 differs in these:

================================= ===================================================== =========================================
item                              release 2.2                                           release 2.1
================================= ===================================================== =========================================
``STATUS`` bit 6                  ``DROPPED``, sticky, write 1 to clear                 reads 0
mean clock arrival, ``core_clk``  2.332, 1.436 and 0.927 ns                             2.330, 1.435 and 0.926 ns
Liberty models                    arcs of the release 2.2 layout                        arcs of the release 2.1 layout
standard-cell power               23.518, 12.203 and 1.474 mW at full, partial and idle 23.504, 12.189 and 1.473 mW
scan chains                       chain 4 holds 693 flops, with ``spare_b11_flop_0``    chain 4 holds 692
netlist                           9 spare cells of groups ``b11`` and ``a03`` wired     every spare cell unconnected at its output
================================= ===================================================== =========================================

The block offers software no way to tell release 2.2 from release 2.1. ``ID`` and every other register read the same, and bit 6 of ``STATUS`` reads 0 in both until a call is dropped. Firmware written for release 2.2 that runs on a release 2.1 part would read ``DROPPED`` as 0 after lost calls, and with ``DROPS`` cleared by a restart it would miss the loss that the flag exists to show. Firmware must therefore read the chip's own mask revision before it relies on ``DROPPED``.

Release 2.3 has the function of release 2.2 cycle for cycle at every port, with ``DROPPED`` in its RTL, and is laid out anew from the sources with the outline, floorplan, pin table of release 1.0, macro placement, grid, scan chain count and clocks of release 2.1. The pin table, the supply taps and the port budgets of this document hold for it. At the boundary it differs from release 2.2 in these:

================================= ===================================================== =========================================
item                              release 2.3                                           release 2.2
================================= ===================================================== =========================================
mean clock arrival, ``core_clk``  2.266, 1.407 and 0.920 ns                             2.332, 1.436 and 0.927 ns
Liberty models                    arcs of the release 2.3 layout                        arcs of the release 2.2 layout
parasitics                        extraction of the release 2.3 layout                  extraction of the release 2.2 layout
LEF abstract                      release 2.2's outline, 236 pins with 244              outline, 236 pins with 244 shapes,
                                  shapes and 6 blocked layers (``make handoff``)        obstructions on 6 layers
================================= ===================================================== =========================================

The neighbours balance to the mean arrivals of release 1.0 within 0.1 ns (section Clocks). Where an arrival of release 2.3 lies outside that window, its figure is the one the neighbours must take. No register tells releases 2.1, 2.2 and 2.3 apart, since ``ID`` reads the same in all three and bit 6 of ``STATUS`` reads 0 in each until a call is dropped, so firmware must read the chip's mask revision before it relies on ``DROPPED``.

Release 3.0 adds the compact outline to release 2.3. Its standard outline is release 2.3 byte for byte (final netlist and routed DEF, and an empty GDS XOR against release 2.3 built from commit 62fd005), so everything that this document gives for release 2.3 holds for it. The compact outline lays out the same synthesized netlist, with the function, register map, clocks, scan chain count and port budgets of release 2.3. ``ID`` reads the same in both, and software cannot tell them apart. At the boundary the compact outline differs from the standard one in these:

================================= ===================================================== =========================================
item                              release 3.0, compact outline                          release 3.0, standard outline (2.3)
================================= ===================================================== =========================================
die                               2,352.48 x 1,470.42 um, 3,459,134 um2                 2,555.52 x 1,598.94 um, 4,086,123 um2
pins                              release 1.0's sides and order, placed for the         the pin table of release 1.0
                                  compact edges (the compact outline's pin table)
supply taps                       five a rail on the north edge, on straps 17.77 um     five a rail, straps 23.0 um from the
                                  from the core's west edge                             core's west edge
mean clock arrival, ``core_clk``  2.372, 1.486 and 0.979 ns                             2.266, 1.407 and 0.920 ns
mean clock arrival, ``axi_clk``   2.287, 1.428 and 0.954 ns                             that of release 2.3
Liberty models                    arcs of the compact layout                            arcs of the release 2.3 layout
parasitics                        extraction of the compact layout                      extraction of the release 2.3 layout
LEF abstract                      compact outline, 236 pins, 6 blocked layers           release 2.2's outline, 236 pins with 244
                                                                                        shapes and 6 blocked layers
standard-cell power               23.830, 12.516 and 1.629 mW at full, partial and idle   23.463 mW at full load, 1.673 mW idle
================================= ===================================================== =========================================

Hand-off views
--------------

Release 3.1 repairs four faults that release 3.0 shows at its ports: an AXI write or read that the slave never took was executed after an AXI reset, the slave took transfers while the core reset was in effect, a start that met a call of a draining run counted it, and the BIST ran on after ``bist_mode`` fell (the Miyako-PCL interface specification gives the behaviour). Both outlines are laid out again from the new synthesized netlist, with the outlines, pins, supply taps and clocks of release 3.0. Release 3.1 is signed off on commit 74b573f. At the boundary it differs from release 3.0 in these:

================================= ===================================================== =========================================
item                              release 3.1                                           release 3.0
================================= ===================================================== =========================================
core reset                        takes effect at the fourth ``core_clk`` edge to       at the second edge to sample it low, ends
                                  sample ``core_rst_n`` low, ends at the fourth edge    at the second edge to sample it high
                                  to sample it high
BIST after a core reset           ``bist_done`` at edge 10,254 or 10,255                10,252 or 10,253
first transfer after AXI reset    the fourth ``axi_clk`` edge to sample it high         the fifth
``bist_mode`` falling in a run    the run stops, windows and ``RUN`` are refused until  the march runs on, window writes are lost
                                  the sequencer is idle
standard-cell power, standard     23.735, 12.477 and 1.717 mW at full, partial and idle 23.463 and 1.673 mW at full and idle
standard-cell power, compact      23.680, 12.463 and 1.758 mW                           23.830, 12.516 and 1.629 mW
insertion delay, latest flop      standard 2.563 ns, compact 2.767 ns                   2.509 ns and 2.798 ns
Liberty models, parasitics        of the release 3.1 layouts                            of the release 3.0 layouts
scan chains                       5,543 flops, 692 to 693 a chain                       5,540
================================= ===================================================== =========================================

The mean ``core_clk`` arrivals of the standard outline of release 3.1 are 2.275, 1.408 and 0.911 ns and those of ``axi_clk`` 2.219, 1.380 and 0.920 ns (sign-off command, release 3.1 sign-off run). ``core_clk`` lies 0.055, 0.074 and 0.089 ns before release 1.0, so a neighbour balanced to release 1.0 within 0.1 ns needs no change. The compact outline's arrivals are its own, 2.432, 1.514 and 0.994 ns for ``core_clk`` and 2.436, 1.520 and 1.012 ns for ``axi_clk`` in the same run.

``make handoff`` writes one release's views below, at 8.00 ns, from its routed database into ``build/handoff``, and reads each one back. Release 2.2 also delivered the views of release 2.1, and its spare table marked the cells that the change used. From release 3.0 each outline has its own set of the same views, the standard outline's in ``build/handoff`` and the compact outline's in ``build/compact/handoff`` (``make OUTLINE=compact handoff``). The abstract of the standard outline is compared with release 2.2's at the boundary. The spare table of each outline gives every group's nearest free load on ``core_clk`` and ``axi_clk`` and its distance.

============================= =================== ====================================================================
view                          corners and modes   notes
============================= =================== ====================================================================
GDS                           none                the routed layout merged with the cell and macro layouts
netlist and power-pin netlist none                the final netlist, without and with ``VDD`` and ``VSS`` connected
SPEF                          slow, typical, fast one extraction, each file with its corner's capacitance scale
SDC                           func, bist, shift   port budgets resolved against the final layout
LEF abstract                  none                outline, pins, and obstructions over every layer that the block uses
Liberty timing model          slow, typical, fast func only, with the input arcs starting at the pins
Liberty timing model          slow, fast          bist and shift, one mode and corner a session
spare table                   none                spare groups, tie nets and a clock net with a free load for each
============================= =================== ====================================================================

Each view is read back as ``flow/handoff.mk`` and ``flow/handoff_modes.mk`` list, and each Liberty model is timed under an empty top with the abstract and compared with the flat block in its own mode and corner. In the bist and shift models ``scan_en`` has no arc, because every mode holds it by case analysis, and in the bist models ``scan_in`` and ``scan_out`` have none either.

The extraction rules hold a single process corner, so the layout is extracted once at their nominal capacitance. The block's sign-off scales that capacitance by 1.12 at the slow corner and by 0.88 at the fast corner, and from release 1.3 the hand-off writes one SPEF for each corner (``miyako_pcl_slow.spef``, ``miyako_pcl_typical.spef`` and ``miyako_pcl_fast.spef``) that differ only in their capacitance unit, 1.12, 1.0 and 0.88 pF. The chip reads each corner's file as it is. Each Liberty model is written from its own corner's file, and its read-back times the flat block on the same file within 0.05 ns. Each mode's SDC serves every corner, and its port budgets count from registers picked with the slow and fast files loaded together. Release 1.2 delivered one nominal SPEF and wrote every model from it, so its slow-corner arcs were up to 0.16 ns optimistic against sign-off (``frame_valid`` setup) and its fast-corner arcs slightly pessimistic. The Liberty models of release 1.0 cover func alone, and those from release 1.1 on also bist and shift. The models leave out the neighbours' driving cells, which the block's own constraints name from the slow library.

The power figures rest on the typical corner only. The macros' power in them is estimated from the access energies of the macros' typical-corner views, which give no array supply power, and no view gives the block's power at the slow or fast corner. The pin positions, the taps and the blocked layers that the chip sees come from the abstract, so the chip's floorplan and routing are only as good as the abstract of the layout it was written from.
