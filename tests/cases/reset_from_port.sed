/^ sg13g2_s\{0,1\}dfrbp[a-z0-9_]* \\u_regs\.abandoned\$_/,/;/s/\.RESET_B([^)]*)/.RESET_B(call_ready)/
