Release 1.0
===========

Release 1.0 is commit 5578dc8. Its flow inputs are those of commit df41dba, and the commits between change only documents, records and ``runs/signoff.csv``. A clean checkout of the release commit was taken through ``make signoff`` at 8 threads, then ``signoff run signoff/miyako_pcl.toml --release`` on the same build, then ``make handoff``.

make signoff
------------

The flow from synthesis to GDS took 93 s and the whole target 29.6 minutes. The project's own checks passed::

    PASS call_latency_cycles 11, at most 12
    PASS well_frames_per_cycle 1.0000, at least 1
    PASS idle standard-cell power is 6.3% of full load, at most 15%
    PASS partial-load total power is 50.4% of full load, at most 55%
    PASS VDD drop at 1.25 times full-load power is 16.57 mV, at most 24.0 mV (2% of 1.2 V)
    PASS VSS drop at 1.25 times full-load power is 15.45 mV, at most 24.0 mV (2% of 1.2 V)
    PASS start utilization 53.28% is within 2 points of 53%
    pass flop   5503 clock pins, worst 2.529 ns, 0 over 3.00 ns
    pass 5499 of 5503 registers behind a clock gate, 99.9% against 90%

The sign-off command passed every check that applies, record included::

    PASS lock 2 of 2; design 14 of 14; size 2 of 2; structure 7 of 7; placement 3 of 3; antenna 1 of 1;
         equiv 6 of 6; grid 7 of 7; routing 6 of 6; parasitics 3 of 3; electrical 28 of 28; corners 15 of 15;
         slack 63 of 63; crossings 6 of 6; constrained 26 of 26; clocks 24 of 24; exceptions 3 of 3; sdc 30 of 30;
         bench 15 of 15; lvs 12 of 12; coverage 3 of 3; macros 15 of 15; power 4 of 4; ir 2 of 2; rtl 7 of 7;
         gatesim 22 of 22; mutants 2 of 2; drc 3 of 3; goals 5 of 5; record 20 of 20
    N/A  rebuilt, frozen, levels, faults
    figures: power_mw=19.016 period_ns=8.7 setup_slack_ns=0.65368 hold_slack_ns=0.046023
      die_area_um2=4.0861e+06 core_area_um2=4.0607e+06 cell_area_um2=6.4696e+05 die_aspect_ratio=1.5983
    SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF and every check report of the project's own checks are byte for byte those of the run on commit df41dba, so the figures of the README, the power document, the integration notes and the specification, which name that run, hold for the release.

signoff run --release
---------------------

The release run on the same build passed the same 30 checks with the release bars, in 13 minutes::

    PASS lock, design, size, structure, crossings, placement, grid, antenna, equiv, parasitics, electrical (28),
         corners, slack (63), bench, exceptions, constrained, clocks (24), sdc (30), routing, coverage, lvs (12),
         macros, drc (3), power, rtl, ir, mutants, gatesim (22), goals, record (20)
    SIGNOFF PASS miyako_pcl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its drc check notes that the kit's extra rules and the density rules were not run in a release of over 10,000 cells. Its mutant check caught 26 of 30 mutants and 16 of 20 control mutants. The survivors are listed below, and no test was added for them in this release:

- ``rtl/pcl_mbist_collar.sv:85``, ``u_mem_metric0.u_collar_b.read_check`` never reset;
- ``rtl/pcl_sram_sp_512x64.sv:46``, ``u_mem_psum.read_enable`` stuck at 1;
- ``rtl/pcl_mbist_collar.sv:105``, the byte match of ``u_mem_sig0.u_collar`` stuck at 1;
- ``rtl/pcl_hmm.sv:261``, ``u_hmm.best_cost[4]`` stuck at 0;
- control: ``rtl/pcl_hmm.sv:268``, ``u_hmm.cost_valid`` stuck at 1 as the condition of ``best_state``;
- control: ``rtl/pcl_regs.sv:167``, bit 0 of the constant in ``state != IDLE`` inverted, in ``u_regs.gate_enable``;
- control: ``rtl/pcl_mbist_collar.sv:40``, ``u_mem_base0.u_collar_a.command_access`` stuck at 1;
- control: ``rtl/pcl_sram_tp_512x32.sv:60``, ``u_mem_base1.b_write`` never reset.

make handoff
------------

``make handoff`` on the same build wrote every view and passed every read-back check, and each check refused its damaged copy::

    pass gds build/handoff/miyako_pcl.gds: top miyako_pcl, 180562 components as in the DEF, ...
    pass netlists: 180562 instances in both, VDD and VSS ports in miyako_pcl_pg.v
    pass sdc build/handoff/func.sdc: clocks {core_clk axi_clk} propagated, ... without a warning
    pass sdc build/handoff/bist.sdc: ...
    pass sdc build/handoff/shift.sdc: ...
    pass abstract build/handoff/miyako_pcl.lef
    pass models: slow typical fast within 0.05 ns of the flat block, table in build/handoff/model_vs_flat.txt

The table of the models against the flat block is the same as that of runs/06_handoff, whose text gives what each view was read back with.

Not checked
-----------

- The Liberty models cover the func mode only, and the SRAM power figures rest on the macros' typical-corner views.
- No chip-level LVS or DRC was run on the abstract or the power-pin netlist.
- Scan capture (``test_mode`` high, ``scan_en`` low) is not a signed-off mode.
