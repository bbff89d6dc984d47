/^ sg13g2_sdfrbpq_1 spare_r05_flop_0 (/,/;/s/\.CLK(spare_r05_low_0)/.CLK(_00758_)/
