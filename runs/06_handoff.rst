Hand-off views
==============

``make handoff`` was run on the routed layout of commit 205f167 with the hand-off scripts of commit 3d08acf, at 4 threads. From a finished backend it took 1 minute 55 seconds. Every view was written, and every read-back check passed except the GDS check, which found the layout reaching out of the die (last section).

Each view is written from the routed database, ``build/flow/final/miyako_pcl.odb``, and read back with a tool other than the one that wrote it. The GDS is the flow's own merged stream, ``final/miyako_pcl.gds``, copied. KLayout reads it back and checks that there is one top cell and that each DEF component is placed as often in the GDS. It also checks that each of the 11 SRAM macros comes with its own drawn layout (active and poly, not an abstract), and that nothing is on TopMetal2. The netlist is the flow's ``final/miyako_pcl.v``. ``miyako_pcl_pg.v`` is the same netlist written again with ``write_verilog -include_pwr_gnd``. The two hold the same 181,507 instances, and the second has the VDD and VSS ports. Both include the fill cells.

The SPEF, ``miyako_pcl.spef``, is one extraction with the platform's ``rcx_patterns.rules``. Those rules hold a single process corner, so this one file serves the slow, typical and fast views, and the RC does not vary with the corner.

The SDC files ``func``, ``bist`` and ``shift`` come from ``constraints/MODE.sdc``. Each was read with the hand-off SPEF and the slow and fast libraries, the two corners that the flow's reports use, then given ``set_propagated_clock`` and written with ``write_sdc``. The budgets of the interface table (3.5, 4.3 and 7.8 ns) therefore appear as ``set_input_delay`` and ``set_output_delay`` with a ``-reference_pin`` on the register that is nearest the mean clock arrival. ``flow/handoff_check_sdc.tcl`` reads each SDC into OpenROAD's timer with the hand-off netlist and SPEF, in a session of its own, and fails on any warning or error while the netlist, SPEF or SDC is read. All three files passed. A copy of ``func.sdc`` with ``frame_valid`` renamed to ``frame_vaild`` was refused, with ``[WARNING STA-0366] port 'frame_vaild' not found``.

The LEF abstract, ``miyako_pcl.lef``, comes from ``flow/abstract_lef.tcl``. It has SIZE 2555.52 BY 1598.94, the die, with ORIGIN from the die's corner. It has all 234 signal pins with their routed shapes: Metal3 on the west and east edges and Metal2 on the south. ``core_clk`` and ``axi_clk`` are USE CLOCK, and every signal pin gives the antenna gate, diffusion and metal areas of its net. VDD and VSS are on TopMetal1, taken from the supply bterms, as five ports each. Metal1 to Metal5 and TopMetal1 are obstructed over the whole die, which is every layer up to the highest one with a shape in the database. Around each pin the obstruction is cut back to a clearance of one pitch of the pin's layer (at least that layer's spacing). Inside a cut-out, the shapes of other nets stay obstructed as they are drawn (126 rectangles on Metal2, 9 on Metal3). TopMetal2 is left free.

``flow/handoff_check_lef.tcl`` reads the abstract with OpenROAD's ``read_lef`` beside the routed DEF and compares them. It checks that the size and origin equal the die. It checks that the pins equal the final netlist's 234 port bits with the same direction. It checks that each pin has the database's shape, on the side and layer that the pin plan in ``flow/settings.tcl`` gives it. It checks for 5 VDD and 5 VSS ports on TopMetal1 at the north edge, and that nothing is on TopMetal2. Finally it checks that no obstruction comes within its layer's spacing of a pin, and that every open area lies within two pitches of a pin. The abstract passed. A copy with the size 1 um wider, ``frame_valid`` on TopMetal1, one VDD tap removed and an obstruction on TopMetal2 was refused on each of these points.

The Liberty models, ``miyako_pcl_slow``, ``_typical`` and ``_fast.lib``, cover the func mode. Each corner was written by ``write_timing_model`` in its own session, with the hand-off SPEF and the func constraints without their ``set_driving_cell`` lines. ``flow/handoff_check_model.tcl`` reads each model into OpenROAD with the LEF abstract, as the only instance of an empty top whose ports carry the block's names. It then compares the figures with the flat block: the hand-off netlist and SPEF at the same corner. Both sides read the hand-off ``func.sdc`` with the reference pins taken out, since a model has no register to count a budget from. So the budgets count from the clock ports here. This makes the input hold slacks negative and lowers the setup slacks by the clock's arrival at the reference registers. Under the sign-off SDC those are 2.17 ns (``core_clk``) and 2.20 ns (``axi_clk``) at the slow corner, 1.39 and 1.41 ns at the typical corner, and 0.95 and 0.96 ns at the fast corner. The largest difference is 0.035 ns, on the ``call_ready`` hold at the slow corner, where the model is pessimistic. The check fails on a difference over 0.05 ns. Given the slow block's figures, the fast model was refused (setup of ``frame_valid`` 4.482 against 3.864 ns). The full table, with the register at the far end of each path, is ``build/handoff/model_vs_flat.txt``.

==================== ====================== ========= ========== ========= ========== ========= ==========
ports                figure                 slow flat slow model typ. flat typ. model fast flat fast model
==================== ====================== ========= ========== ========= ========== ========= ==========
``frame_valid``      setup slack            +3.864    +3.864     +4.262    +4.261     +4.482    +4.482
``frame_valid``      hold slack             -1.784    -1.784     -1.166    -1.165     -0.810    -0.810
``frame_data[*]``    setup slack            +3.544    +3.544     +4.065    +4.063     +4.352    +4.352
``frame_data[*]``    hold slack             -1.726    -1.727     -1.144    -1.144     -0.800    -0.802
``call_ready``       setup slack            +3.567    +3.567     +3.791    +3.791     +3.940    +3.940
``call_ready``       hold slack             -1.567    -1.602     -1.034    -1.055     -0.716    -0.731
``s_axi_awvalid``    setup slack            +9.167    +9.164     +9.162    +9.160     +9.170    +9.168
``s_axi_awvalid``    hold slack             -1.571    -1.571     -1.021    -1.021     -0.724    -0.724
``s_axi_wdata[*]``   setup slack            +10.241   +10.241    +9.863    +9.863     +9.641    +9.640
``s_axi_wdata[*]``   hold slack             -1.808    -1.808     -1.189    -1.189     -0.838    -0.838
``call_valid``       clock-to-output late   3.552     3.553      2.254     2.256      1.501     1.503
``call_valid``       setup slack            +0.588    +0.587     +1.886    +1.884     +2.639    +2.637
``call_valid``       clock-to-output early  3.141     3.141      1.982     1.982      1.328     1.328
``call_valid``       hold slack             +3.091    +3.091     +1.932    +1.932     +1.278    +1.278
``call_data[*]``     clock-to-output late   3.446     3.446      2.185     2.186      1.459     1.460
``call_data[*]``     setup slack            +0.694    +0.694     +1.955    +1.954     +2.681    +2.680
``call_data[*]``     clock-to-output early  2.656     2.656      1.689     1.689      1.135     1.135
``call_data[*]``     hold slack             +2.606    +2.606     +1.639    +1.639     +1.085    +1.085
``s_axi_rdata[*]``   clock-to-output late   3.185     3.187      2.023     2.025      1.365     1.366
``s_axi_rdata[*]``   setup slack            +5.915    +5.913     +7.077    +7.075     +7.735    +7.734
``s_axi_rdata[*]``   clock-to-output early  2.709     2.708      1.722     1.721      1.167     1.166
``s_axi_rdata[*]``   hold slack             +2.659    +2.658     +1.672    +1.671     +1.117    +1.116
==================== ====================== ========= ========== ========= ========== ========= ==========

Not checked, or not covered:

- The models cover only the func mode. bist and shift have their SDC and no model, and there is no model at any other corner. The fast model is at the cells' -40 C while the macros' fast views are at -55 C.
- The SPEF has one RC corner. The sign-off command extracts the layout itself and takes its slow and fast corners as the nominal capacitance times 1.12 and 0.88, so its SPEF differs from the hand-off one by that factor.
- No LVS or DRC of the GDS or of the abstract at chip level was run. ``miyako_pcl_pg.v`` was only counted, not compared with the layout.
- The model check times only the port groups above, and only at budgets that count from the ports. Paths through the model that start and end inside it, and the max transition and capacitance limits on the model's pins, were not compared. The ``area`` that the model gives, 4,022,210 um2, is not the die's 4,086,123 um2.
- The layout reaches up to 0.63 um out of its die on 16 GDS layers: the Metal1 rails of the edge rows, their via stacks up to TopMetal1, and the cells' implants and active. Neither the LEF outline nor its obstructions show this. The GDS check fails on it, so ``make handoff`` ends with an error after writing every view, and ``make -k handoff`` runs the other checks. The cause is a core equal to the die. Placing the core one row and four sites inside the die overflowed global routing along the south edge, where the pins' nets took the new strip under the macros, and was not pursued.

The checks were each seen to refuse a damaged copy (``make handoff-checks-fail``)::

    FAIL sdc build/handoff/checks/cases/wrong_name.sdc: [WARNING STA-0366] port 'frame_vaild' not found.
    FAIL size 2556.52 by 1598.94 um, the die is 2555.52 by 1598.94 um
    FAIL pin frame_valid on TopMetal1, the west side takes Metal3
    FAIL pin VDD has 4 ports of 4 shapes, not 5
    FAIL 1 obstructions on TopMetal2, which is the chip's
    FAIL fast frame_valid setup_slack: model 4.482, flat 3.864
