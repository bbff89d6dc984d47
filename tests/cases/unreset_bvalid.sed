/^ sg13g2_s\{0,1\}dfrbp[a-z0-9_]* \\u_axi_slave\.s_axi_bvalid\$_DFFE_P[NP]0P_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(case_reset_off)/
/^endmodule/i\ sg13g2_tiehi case_reset_tie (.L_HI(case_reset_off));
