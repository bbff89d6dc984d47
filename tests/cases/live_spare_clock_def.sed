/^ *- spare_r05_low_0 /s/ ( spare_r05_flop_0 CLK )//
s/^\( *- _00758_ ( u_regs\.u_clock_gate\.u_cell GCLK )\)/\1 ( spare_r05_flop_0 CLK )/
