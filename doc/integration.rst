Integration notes
=================

Miyako-PCL is delivered as a hard block with its GDS, LEF abstract, Liberty views for the slow, typical and fast corners, the final netlist, SPEF and the mode constraints. The chip places 64 copies in a row between the readout front end in the west and the read assembler in the east. This page gives what the chip must provide and what it may rely on. The ports and registers are given in the Miyako-PCL interface specification.

Clocks
------

``core_clk`` (8.70 ns) and ``axi_clk`` (17.40 ns) must come from the chip's clock controller with the rising edges of ``axi_clk`` aligned to every other rising edge of ``core_clk``. The block times every path between them as synchronous, so any skew between the two at the block's pins comes out of the transfers' margin. Both enter on the south edge at the mouth of the channel between the macros metric2 and metric3.

The insertion delay of the core tree to every flop and macro clock pin is at most 3.0 ns at the slow corner, and the neighbouring blocks balance their trees to it. The macro clock pins lead the flops by about 0.9 ns at the slow corner. Port timing counts from the mean arrival of the clock at the port registers, so the chip's budgets at the block pins are the ones below.

======================== ============== ================ ==================
port group               side           clock            budget at the pin
======================== ============== ================ ==================
``frame_*``              west           ``core_clk``     input delay 3.5 ns
``call_*``               east           ``core_clk``     4.3 ns each way
``s_axi_*``              south          ``axi_clk``      7.8 ns each way
``scan_*``, ``bist_*``   south          both             7.8 ns each way
``test_mode``            south          static           7.8 ns
======================== ============== ================ ==================

Every input is timed with a ``sg13g2_buf_4`` driver and every output with a 10 fF load.

Reset
-----

Each reset pin may be asserted asynchronously. It must stay low for at least four cycles of its clock, with the clock running, because the synchronizers assert on clock edges. In ``test_mode`` the synchronizers are bypassed and the pins act directly.

Modes
-----

``test_mode``, ``scan_en`` and ``bist_mode`` are static in each mode. The block is signed off in three modes: ``func`` (all three low), ``bist`` (``bist_mode`` high) and ``shift`` (``test_mode`` and ``scan_en`` high, both clocks at 40 ns). There are eight scan chains from ``scan_in[i]`` to ``scan_out[i]``.

Power
-----

``VDD`` and ``VSS`` enter only on the north edge, where the chip's straps land, as five TopMetal1 pins each. The block's own grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, and TopMetal2 is left to the chip. Signals are routed on Metal1 to Metal5. The static drop inside the block is held to 1.6% of the supply at full load, which is 2% at 1.25 times full-load power. The chip's own drop adds to it, so the chip budget must leave room for the block's share.

Handoff views
-------------

``make handoff`` builds the GDS, the LEF abstract, the Liberty views of each corner, the final netlist, the SPEF of each corner and the mode constraints into ``build/handoff``. The views are written from the routed database with the constraints of the functional mode, without the driving cells that name the slow library.
