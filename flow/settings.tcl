set design miyako_pcl

# sign-off reads the flow platform's views of the kit, so the layout takes the same ones
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc kit_view {kind name} {
  global platform kit
  if {[file exists $platform/$kind/$name]} { return $platform/$kind/$name }
  return $kit/sg13g2_sram/$kind/$name
}

# cells and macros
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { kit_view lef $master.lef }]

# corners, macros' fast views are characterized at -55 C
# the macros' Liberty is the kit's own. The platform's copy of the 512x64 views gives A_DOUT a max_capacitance
# of 6.4e-14 in a library counted in pF, which no load can meet, and the kit's copy reads 0.064 as sign-off does.
dict set corner_suffix slow {cells slow_1p08V_125C macros slow_1p08V_125C}
dict set corner_suffix typical {cells typ_1p20V_25C macros typ_1p20V_25C}
dict set corner_suffix fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
proc corner_libs {corner} {
  global platform kit macro_masters corner_suffix
  set libs [list $platform/lib/sg13g2_stdcell_[dict get $corner_suffix $corner cells].lib]
  foreach master $macro_masters {
    lappend libs $kit/sg13g2_sram/lib/${master}_[dict get $corner_suffix $corner macros].lib
  }
  return $libs
}

# synthesis builds every path just fast enough for its own wire estimate, which placement at 8.0 ns found up to
# 0.5 ns short on the E7 sum of products, so it times late paths 5% slower than layout and with 0.3 ns more setup
# uncertainty on the core clock, the margin by which placement is judged
set synthesis_late_derate 1.10
set synthesis_core_uncertainty [expr {0.26 + 0.3}]
# the E7 score registers take 0.5 ns more, since their sum of products still came out 0.2 ns short of that margin
# after routing in one of two runs
set synthesis_score_registers {u_emission.dye_score*}
set synthesis_score_margin 0.5

# cells kept out of synthesis and repair
set dont_use {
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}
set clock_gate_cell sg13g2_slgcp_1

# the delay cells fall under sg13g2_dl* with the latches, and only hold repair may take them
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# floorplan, frozen at RTL freeze: (0.578 mm2 of cells after scan + 1.585 mm2 of macros) / 0.53 at 1.6:1
# CORE_SIZE="" sizes it from the netlist again
set core_size [expr {[info exists ::env(CORE_SIZE)] ? $::env(CORE_SIZE) : {2555.52 1598.94}}]
set utilization 0.53
# the core stands one row and four sites inside the die, so that the rails, via stacks, wells and implants
# of the edge rows stay within the die that the chip abuts
set core_margin {1.92 3.78}
set aspect_ratio 1.6
set band_a_height 365.0
set macro_channel 40.0
# back-to-back macro rows stand apart, so that their edge shapes keep the spacing rules
set macro_row_gap 2.0
# rows stop short of a macro's sides, since a cell's NWell within 1.8 um of the macro's breaks NW.b1
# only the x halo is given, because a y halo of 0 put the rails onto the macros' Metal1
set row_halo 2.5
set pin_margin 5.0
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# macro rows from north to south, each row west to east
set macro_rows {
  north   {orient R0 align west macros {u_mem_base0 u_mem_sig0 u_mem_psum}}
  middle1 {orient MX align west macros {u_mem_base1 u_mem_sig1 u_mem_norm}}
  middle2 {orient R0 align west macros {u_mem_metric0 u_mem_metric1}}
  south   {orient MX align east macros {u_mem_metric2 u_mem_metric3 u_mem_run}}
}
set macro_master {
  u_mem_base0 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_mem_base1 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_mem_sig0 RM_IHPSG13_1P_512x64_c2_bm_bist
  u_mem_sig1 RM_IHPSG13_1P_512x64_c2_bm_bist
  u_mem_psum RM_IHPSG13_1P_512x64_c2_bm_bist
  u_mem_norm RM_IHPSG13_1P_512x32_c2_bm_bist
  u_mem_metric0 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_mem_metric1 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_mem_metric2 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_mem_metric3 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_mem_run RM_IHPSG13_2P_512x32_c2_bm_bist
}

# pins
set pin_groups {
  west  {frame_valid frame_data*}
  east  {call_valid call_data* call_ready}
  south {s_axi_* scan_* test_mode bist_* core_rst_n axi_rst_n}
}
set clock_ports {core_clk axi_clk}
set clock_channel {u_mem_metric2 u_mem_metric3}
set clock_pin_spacing 10.0
set east_pin_window 400.0
set strap_clearance 1.0

# routing
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers {horizontal Metal3 vertical Metal2}
# the pins of release 1.0, which later releases keep; empty places them anew by the groups above
set pin_table flow/pins_release_1_0.tsv
# the table that the floorplan check and the abstract's check hold the placed pins to
set pin_check_table flow/pins_release_1_0.tsv
# a table whose sides and order along each edge a new outline keeps, at pin_pitch on its own edges
set pin_order_table ""
set async_inputs {core_rst_n axi_rst_n}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
# wide straps, since the drop grows along the 1.6 mm from the north taps
# the offset keeps every strap 1.5 um clear of the macros' sides, where the macro grid's TopVia1 arrays
# on its overhanging Metal5 met those of the rail stacks (42 TopVia1 markers at 10 um and offset 20)
set strap_width 7.0
set strap_pitch 75.6
set strap_offset 23.0
set strap_side_clearance 1.5
# the via stacks down to the rails stay about 4 um wide, so the straps take no more Metal2 and Metal4 tracks than before
set strap_via_columns 8
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0
set supply_taps 5
set supply_tap_length 10.0

# placement
set rc_script $platform/setRC.tcl
set place_density 0.60
set tie_separation 5.0
set port_buffer_cell sg13g2_buf_2

# spare groups, placed after global placement, each cell on the row of its list from west to east
# every input of a group is tied low within it, a tie cell drives at most eight, and the flops' reset is held
set spare_prefix spare_
set spare_rows {
  {flop_0 sg13g2_sdfrbpq_1 tie_0 sg13g2_tielo tie_2 sg13g2_tielo nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
   nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 tie_3 sg13g2_tielo inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
   aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1}
  {flop_1 sg13g2_sdfrbpq_1 tie_1 sg13g2_tielo tie_4 sg13g2_tielo mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
   buf sg13g2_buf_4 clock_buf sg13g2_buf_4}
}
set spare_ties {
  tie_0 {flop_0}
  tie_1 {flop_1}
  tie_2 {nand2_0 nand2_1 nor2_0 nor2_1}
  tie_3 {inv_0 inv_1 aoi21 oai21}
  tie_4 {mux2 xor2 buf clock_buf}
}
set spare_tie_limit 8
set spare_flop_master sg13g2_sdfrbpq_1
set spare_tie_master sg13g2_tielo
# farthest Manhattan distance from a functional flop to a complete group by region
set spare_regions {
  register_corner {letter r distance 100}
  junction        {letter j distance 100}
  north_east      {letter n distance 100}
  band_a          {letter a distance 250}
  band_b          {letter b distance 250}
}
set spare_other_distance 250
# the part of the limit kept for the final placement, which can still move a flop after the groups are placed
set spare_margin 10.0
# farthest Manhattan distance from a group's clock buffer to a free load of a net that drives leaf buffers, with
# each free load given to one group
set spare_clock_distance 250
# trees that load is drawn from: any, or region (core_clk for every group, axi_clk too in the register corner)
set spare_clock_trees any
# Groups with no free core_clk load within the limit, each with a WAIVED line in the spare table check. The register
# corner holds only axi_clk leaf nets, and the nearest core_clk ones lie in band B beyond the S row's west end. Taps
# of those nets left r05, r07 and r08 beyond the limit after twelve steps, on stubs of about 500 um.
set spare_clock_waived {
  r00 core_clk r01 core_clk r03 core_clk r04 core_clk r05 core_clk r06 core_clk r07 core_clk r08 core_clk r09 core_clk
  r10 core_clk
}
# groups keep clear of each other and of the macro channels' soft blockages
set spare_clearance 5.0

# scan
set scan_chains 8
set scan_stripe 40.0
set scan_domains {core_clk axi_clk}
set lockup_cell sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set tie_high {sg13g2_tiehi L_HI}

# clock tree
set tree_cluster_size 8
set tree_max_skew 0.25
# no sg13g2_buf_16 in the register trees: it takes about twice the internal energy an edge of sg13g2_buf_8, and on
# the ungated trunk, which toggles in every idle cycle, its 52 copies drew half of the idle power (0.857 of 1.663 mW)
# the macro branch keeps it, since without it the branch is slower and the flops' branch must wait for the lead,
# which put their mean arrival 0.16 ns after release 1.0's
# no sg13g2_buf_1 either: on the standard placement of release 3.1 the register trees with it were 14 to 16 deep and
# put the mean core_clk arrival 0.215 ns after release 1.0's at the slow corner; without it they are 11 to 14 deep and
# the arrival lies within 0.1 ns of release 1.0's at every corner (run record of release 3.1). The compact outline keeps
# it in its own settings.
set tree_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
# hold at the macro inputs needs a lead of about 0.86 ns at the slow corner; at 1.4 ns the tree of release 1.2
# took a fifth delay stage on the flops' branch and put their mean arrival 0.18 ns after release 1.0's, to which
# the neighbours balance. At 1.3 ns the tree of release 2.0 reached 1.116 ns with no delay stage, and the stage
# that it then took put the flops' mean arrival 0.157 ns after release 1.0's, so the lead is 1.2 ns from release 2.0
set macro_lead 1.2
set macro_lead_tolerance 0.1
set branch_head_cell sg13g2_buf_8
set branch_delay_cell sg13g2_buf_2
set crossing_tolerance 0.1

# global and detailed route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/rcx_patterns.rules
# the sign-off extraction scales capacitance by corner
set wire_cap_scale {slow 1.12 typical 1.0 fast 0.88}

# electrical repair after the tree, at global route and on the routed database
# the sign-off extraction reads capacitance at the slow corner 1.12 times the nominal rules, and slew grows with it
set electrical_slew_margin 20
set electrical_cap_margin 15

# setup repair aims above zero, at the +0.3 ns by which placement is judged and at 0.1 ns once routed, since
# at 8.0 ns weak drivers on long register-bus nets into the signature gate enables were left at +0.19 ns
set setup_margin_placed 0.3
set setup_margin_tree 0.2
set setup_margin_routed 0.1

# hold is mended on the routed wires only
# up to release 1.1 the extraction took the platform's via resistances, and sign-off read the long clock wires up
# to 0.06 ns later at the fast corner; the margin stays until a run shows the two within 0.02 ns
set hold_margin 0.08
set macro_hold_margin 0.1

# outline, standard unless the build asks for the compact one
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "standard"}]
if {$outline eq "compact"} {
  source flow/settings_compact.tcl
} elseif {$outline ne "standard"} {
  error "OUTLINE is $outline, not standard or compact"
}
