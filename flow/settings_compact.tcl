# compact outline: the settings that differ from the standard outline's, read after them

# floorplan, derived in the specification from the openings through the middle rows, the junction, the south edge
# and the widest band A row
set core_size {2352.48 1470.42}
set utilization 0.621

# band A takes the bands' height in the ratio of the two bands' cell area in release 2.3 (240,143 and 260,307 um2)
set band_a_height 279.2

# pins keep the sides and the order along each edge of release 1.0's table, placed anew for these edges
set pin_table ""
set pin_order_table flow/pins_release_1_0.tsv
set pin_pitch 0.96
set pin_check_table flow/pins_compact.tsv

# the TopMetal1 straps keep the standard pitch, with the offset derived from these macro sides
set strap_offset derive

# every spare group near a free core_clk load, and a register-corner group near an axi_clk one as well
set spare_clock_trees region
set spare_clock_waived {}

# the register trees keep sg13g2_buf_1, with which the compact layout of release 3.0 and 3.1 closed; the window
# around release 1.0's mean arrival binds the standard outline alone, and the compact arrivals are published
set tree_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
