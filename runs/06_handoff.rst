Hand-off views
==============

``make handoff`` was run on the routed layout of commit df41dba, at 3 threads. From a finished backend it took 2 minutes 24 seconds. Every view was written and every read-back check passed. On the earlier layout of commit 205f167 the GDS check had failed, because the layout reached up to 0.63 um out of the die (runs/05_closure, section Die edge).

Each view is written from the routed database, ``build/flow/final/miyako_pcl.odb``, and read back with a tool other than the one that wrote it. The GDS is the flow's own merged stream, ``final/miyako_pcl.gds``, copied. KLayout reads it back and checks that there is one top cell and that each DEF component is placed as often in the GDS. It also checks that each of the 11 SRAM macros comes with its own drawn layout (active and poly, not an abstract), and that nothing is on TopMetal2. The netlist is the flow's ``final/miyako_pcl.v``. ``miyako_pcl_pg.v`` is the same netlist written again with ``write_verilog -include_pwr_gnd``. The two hold the same 180,562 instances, and the second has the VDD and VSS ports. Both include the fill cells.

The SPEF, ``miyako_pcl.spef``, is one extraction with the platform's ``rcx_patterns.rules``. Those rules hold a single process corner, so this one file serves the slow, typical and fast views, and the RC does not vary with the corner.

The SDC files ``func``, ``bist`` and ``shift`` come from ``constraints/MODE.sdc``. Each was read with the hand-off SPEF and the slow and fast libraries, the two corners that the flow's reports use, then given ``set_propagated_clock`` and written with ``write_sdc``. The budgets of the interface table (3.5, 4.3 and 7.8 ns) therefore appear as ``set_input_delay`` and ``set_output_delay`` with a ``-reference_pin`` on the register that is nearest the mean clock arrival. ``flow/handoff_check_sdc.tcl`` reads each SDC into OpenROAD's timer with the hand-off netlist and SPEF, in a session of its own, and fails on any warning or error while the netlist, SPEF or SDC is read. All three files passed. A copy of ``func.sdc`` with ``frame_valid`` renamed to ``frame_vaild`` was refused, with ``[WARNING STA-0366] port 'frame_vaild' not found``.

The LEF abstract, ``miyako_pcl.lef``, comes from ``flow/abstract_lef.tcl``. It has SIZE 2555.52 BY 1598.94, the die, with ORIGIN from the die's corner. It has all 234 signal pins with their routed shapes: Metal3 on the west and east edges and Metal2 on the south. ``core_clk`` and ``axi_clk`` are USE CLOCK, and every signal pin gives the antenna gate, diffusion and metal areas of its net. VDD and VSS are on TopMetal1, taken from the supply bterms, as five ports each. Metal1 to Metal5 and TopMetal1 are obstructed over the whole die, which is every layer up to the highest one with a shape in the database. Around each pin the obstruction is cut back to a clearance of one pitch of the pin's layer (at least that layer's spacing). Inside a cut-out, the shapes of other nets stay obstructed as they are drawn. TopMetal2 is left free.

``flow/handoff_check_lef.tcl`` reads the abstract with OpenROAD's ``read_lef`` beside the routed DEF and compares them. It checks that the size and origin equal the die. It checks that the pins equal the final netlist's 234 port bits with the same direction. It checks that each pin has the database's shape, on the side and layer that the pin plan in ``flow/settings.tcl`` gives it. It checks for 5 VDD and 5 VSS ports on TopMetal1 at the north edge, and that nothing is on TopMetal2. Finally it checks that no obstruction comes within its layer's spacing of a pin, and that every open area lies within two pitches of a pin. The abstract passed. A copy with the size 1 um wider, ``frame_valid`` on TopMetal1, one VDD tap removed and an obstruction on TopMetal2 was refused on each of these points.

The Liberty models, ``miyako_pcl_slow``, ``_typical`` and ``_fast.lib``, cover the func mode. Each corner was written by ``write_timing_model`` in its own session, with the hand-off SPEF and the func constraints without their ``set_driving_cell`` lines. ``flow/handoff_check_model.tcl`` reads each model into OpenROAD with the LEF abstract, as the only instance of an empty top whose ports carry the block's names. It then compares the figures with the flat block: the hand-off netlist and SPEF at the same corner. Both sides read the hand-off ``func.sdc`` with the reference pins taken out, since a model has no register to count a budget from. So the budgets count from the clock ports here. This makes the input hold slacks negative and lowers the setup slacks by the clock's arrival at the reference registers. Under the hand-off SDC those are 2.18 ns (``core_clk``) and 2.14 ns (``axi_clk``) at the slow corner, 1.40 and 1.37 ns at the typical corner, and 0.955 and 0.93 ns at the fast corner. The largest difference is 0.040 ns, on the ``call_ready`` hold at the slow corner, where the model is pessimistic. The check fails on a difference over 0.05 ns. Given the slow block's figures, the fast model was refused (setup of ``frame_valid`` 4.364 against 3.444 ns). The full table, with the register at the far end of each path, is ``build/handoff/model_vs_flat.txt``.

==================== ====================== ========= ========== ========= ========== ========= ==========
ports                figure                 slow flat slow model typ. flat typ. model fast flat fast model
==================== ====================== ========= ========== ========= ========== ========= ==========
``frame_valid``      setup slack            +3.444    +3.444     +4.041    +4.040     +4.364    +4.364
``frame_valid``      hold slack             -1.760    -1.760     -1.156    -1.155     -0.808    -0.808
``frame_data[*]``    setup slack            +3.667    +3.667     +4.160    +4.160     +4.465    +4.464
``frame_data[*]``    hold slack             -1.733    -1.739     -1.145    -1.148     -0.800    -0.801
``call_ready``       setup slack            +3.095    +3.095     +3.489    +3.489     +3.748    +3.748
``call_ready``       hold slack             -1.482    -1.522     -0.980    -1.004     -0.695    -0.711
``s_axi_awvalid``    setup slack            +9.266    +9.264     +9.226    +9.225     +9.216    +9.214
``s_axi_awvalid``    hold slack             -1.454    -1.454     -0.948    -0.948     -0.680    -0.680
``s_axi_wdata[*]``   setup slack            +10.247   +10.247    +9.866    +9.866     +9.637    +9.637
``s_axi_wdata[*]``   hold slack             -1.744    -1.744     -1.148    -1.148     -0.808    -0.808
``call_valid``       clock-to-output late   3.350     3.351      2.134     2.135      1.429     1.430
``call_valid``       setup slack            +0.790    +0.789     +2.006    +2.005     +2.711    +2.710
``call_valid``       clock-to-output early  2.975     2.975      1.888     1.888      1.271     1.271
``call_valid``       hold slack             +2.925    +2.925     +1.838    +1.838     +1.221    +1.221
``call_data[*]``     clock-to-output late   3.407     3.408      2.169     2.170      1.452     1.452
``call_data[*]``     setup slack            +0.733    +0.732     +1.971    +1.970     +2.688    +2.688
``call_data[*]``     clock-to-output early  2.611     2.611      1.669     1.669      1.127     1.127
``call_data[*]``     hold slack             +2.561    +2.561     +1.619    +1.619     +1.077    +1.077
``s_axi_rdata[*]``   clock-to-output late   3.147     3.149      1.991     1.994      1.336     1.336
``s_axi_rdata[*]``   setup slack            +5.953    +5.951     +7.109    +7.106     +7.764    +7.764
``s_axi_rdata[*]``   clock-to-output early  2.632     2.632      1.669     1.669      1.127     1.127
``s_axi_rdata[*]``   hold slack             +2.582    +2.582     +1.619    +1.619     +1.077    +1.077
==================== ====================== ========= ========== ========= ========== ========= ==========

Not checked, or not covered:

- The models cover only the func mode. bist and shift have their SDC and no model, and there is no model at any other corner. The fast model is at the cells' -40 C while the macros' fast views are at -55 C.
- The SPEF has one RC corner. The sign-off command extracts the layout itself and takes its slow and fast corners as the nominal capacitance times 1.12 and 0.88, so its SPEF differs from the hand-off one by that factor.
- No LVS or DRC of the GDS or of the abstract at chip level was run. ``miyako_pcl_pg.v`` was only counted, not compared with the layout.
- The model check times only the port groups above, and only at budgets that count from the ports. Paths through the model that start and end inside it, and the max transition and capacitance limits on the model's pins, were not compared. The ``area`` that the model gives, 4,022,210 um2, is not the die's 4,086,123 um2.

The checks were each seen to refuse a damaged copy (``make handoff-checks-fail``)::

    FAIL sdc build/handoff/checks/cases/wrong_name.sdc: [WARNING STA-0366] port 'frame_vaild' not found.
    FAIL size 2556.52 by 1598.94 um, the die is 2555.52 by 1598.94 um
    FAIL pin frame_valid on TopMetal1, the west side takes Metal3
    FAIL pin VDD has 4 ports of 4 shapes, not 5
    FAIL 1 obstructions on TopMetal2, which is the chip's
    FAIL fast frame_valid setup_slack: model 4.364, flat 3.444
