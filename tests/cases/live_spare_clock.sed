/^ sg13g2_sdfrbpq_1 @spare_flop@ (/,/;/s/\.CLK(@spare_tie@)/.CLK(@gated_clock@)/
