/^ *- @spare_tie@ /s/ ( @spare_flop@ CLK )//
s/^\( *- @gated_clock@ ( u_regs\.u_clock_gate\.u_cell GCLK )\)/\1 ( @spare_flop@ CLK )/
